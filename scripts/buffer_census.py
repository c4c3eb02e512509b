#!/usr/bin/env python3
# ==============================================================================
# buffer_census.py -- repair buffers by name, hold buffers by path
# ==============================================================================

import argparse
import csv
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict

# Output pins of the ASAP7 cells and the fakeram macros, used without --lef
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

PORT = ""
BIT = re.compile(r"\[\d+\]$")


class CensusError(Exception):
    pass


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


def base_pin(pin):
    return BIT.sub("", pin)


# ------------------------------------------------------------------------------
# Layout data
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.places = {}
        self.ports = {}
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.die = None
        self.output_pins = OUTPUT_PINS
        self.lef_pins = None

    def connect(self, net, inst, pin):
        self.nets[net].append((inst, pin))
        if inst != PORT:
            self.pins[inst][pin] = net

    def is_output(self, inst, pin):
        if inst == PORT:
            return self.ports.get(pin) == "INPUT"
        if self.lef_pins is not None:
            direction = self.lef_pins.get((self.cells.get(inst), base_pin(pin)))
            if direction is not None:
                return direction == "OUTPUT"
        return base_pin(pin) in self.output_pins

    def finish(self):
        self.driver = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                    break

    def loads(self, net):
        return [t for t in self.nets.get(net, ()) if not self.is_output(*t)]

    def input_nets(self, inst):
        return [n for p, n in self.pins[inst].items() if not self.is_output(inst, p)]

    def output_net(self, inst):
        for pin, net in self.pins[inst].items():
            if self.is_output(inst, pin):
                return net
        return None


def read_lef(paths):
    directions = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        with opener(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, pin):
                    if words[1] == pin:
                        pin = None
                    else:
                        macro = pin = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "SIZE" and macro and pin is None:
                    try:
                        sizes[macro] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise CensusError(f"{path} line {number}: unreadable SIZE of {macro}")
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[(macro, base_pin(pin))] = words[1].rstrip(";")
    if not directions:
        raise CensusError("no pin directions in " + " ".join(paths))
    return directions, sizes


def check_sizes(layout, sizes, paths):
    missing = sorted({cell for cell in layout.cells.values() if cell not in sizes})
    if missing:
        raise CensusError(f"{layout.label}: no SIZE for {len(missing)} masters ({', '.join(missing[:4])}) "
                          f"in {' '.join(paths)}")


# ------------------------------------------------------------------------------
# Sign-off power table
# ------------------------------------------------------------------------------

POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
POWER_KEYS = ("internal_mw", "switching_mw", "leakage_mw", "total_mw")
COSTS = ("area_um2",) + POWER_KEYS


def read_power(path):
    """Internal, switching, leakage and total power in mW by instance."""
    if not os.path.isfile(path):
        raise CensusError(f"{path}: no such file")
    table = {}
    with opener(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [c for c in ("instance", "cell") + POWER_COLUMNS if c not in (reader.fieldnames or ())]
        if missing:
            raise CensusError(f"{path}: no column {missing[0]}, not a power table")
        for number, row in enumerate(reader, 2):
            try:
                values = [float(row[column]) * 1e3 for column in POWER_COLUMNS]
            except (TypeError, ValueError):
                values = [math.nan]
            if not all(math.isfinite(value) for value in values):
                raise CensusError(f"{path} line {number}: unreadable power row")
            name = plain(row["instance"])
            if name in table:
                raise CensusError(f"{path} line {number}: {name} listed twice")
            table[name] = (row["cell"], values)
    if not table:
        raise CensusError(f"{path}: no instances")
    return table


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

def statements(lines, first, section):
    """Yields the token lists of one section's statements up to its END."""
    tokens = []
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens:
                raise CensusError(f"line {number}: {section} statement left open")
            return
        for word in words:
            if word == ";":
                yield number, tokens
                tokens = []
            else:
                tokens.append(word)
    raise CensusError(f"{section} from line {first} has no END {section}")


def read_def(path, layout):
    units = None
    counts = {}
    done = set()
    with opener(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif key == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) >= 4:
                    layout.die = numbers[:4]
            elif key in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                try:
                    counts[key] = int(words[1])
                except ValueError:
                    raise CensusError(f"line {number}: bad {key} count")
                found = read_section(key, number, lines, layout)
                if found != counts[key]:
                    raise CensusError(f"{key} declares {counts[key]} entries, {found} read")
                done.add(key)
            elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
                done.add("DESIGN")
    if units is None:
        raise CensusError("no UNITS DISTANCE MICRONS line")
    for needed in ("COMPONENTS", "NETS", "DESIGN"):
        if needed not in done:
            raise CensusError(f"no complete {needed} section" if needed != "DESIGN"
                              else "no END DESIGN, the file is cut short")
    for inst, xy in layout.places.items():
        layout.places[inst] = (xy[0] / units, xy[1] / units)
    if layout.die:
        layout.die = [v / units for v in layout.die]


def read_component_names(path):
    names = set()
    inside = False
    with opener(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "-" and len(words) > 1:
                names.add(plain(words[1]))
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                return names
    raise CensusError(f"{path}: no complete COMPONENTS section")


def read_section(key, first, lines, layout):
    if key == "NETS":
        return read_nets(first, lines, layout)
    found = 0
    for number, tokens in statements(lines, first, key):
        if not tokens or tokens[0] != "-" or len(tokens) < 3:
            raise CensusError(f"line {number}: unreadable {key} entry")
        found += 1
        name = plain(tokens[1])
        if key == "COMPONENTS":
            layout.cells[name] = tokens[2]
            for at, word in enumerate(tokens):
                if word in ("PLACED", "FIXED", "COVER") and len(tokens) > at + 3:
                    layout.places[name] = (float(tokens[at + 2]), float(tokens[at + 3]))
                    break
        else:
            fields = dict(zip(tokens, tokens[1:]))
            layout.ports[name] = fields.get("DIRECTION", "INOUT")
            if fields.get("USE") not in ("POWER", "GROUND"):
                layout.connect(plain(fields.get("NET", tokens[1])), PORT, name)
    return found


def read_nets(first, lines, layout):
    found = 0
    net = None
    wiring = False
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["END", "NETS"]:
            if net is not None:
                raise CensusError(f"line {number}: net {net} left open")
            return found
        at = 0
        if net is None:
            if words[0] != "-" or len(words) < 2:
                raise CensusError(f"line {number}: unreadable NETS entry")
            net = plain(words[1])
            layout.nets[net]
            wiring = False
            found += 1
            at = 2
        if not wiring:
            while at < len(words):
                word = words[at]
                if word == "(":
                    if at + 3 >= len(words) or words[at + 3] not in (")", "+"):
                        raise CensusError(f"line {number}: unreadable pin of net {net}")
                    inst, pin = words[at + 1], words[at + 2]
                    if inst == "PIN":
                        layout.nets[net].append((PORT, plain(pin)))
                    else:
                        layout.connect(net, plain(inst), plain(pin))
                    at = words.index(")", at) + 1
                elif word in ("+", ";"):
                    wiring = True
                    break
                else:
                    raise CensusError(f"line {number}: unexpected {word!r} in net {net}")
        if words[-1] == ";":
            net = None
    raise CensusError(f"NETS from line {first} has no END NETS")


# ------------------------------------------------------------------------------
# Verilog reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[.(),{}\[\]:;=]")


def read_verilog(path, layout):
    with opener(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    tokens = TOKEN.findall(text)
    statement = []
    instances = []
    for token in tokens:
        if token == ";":
            if statement:
                read_statement(statement, layout, alias, root, instances)
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise CensusError("netlist ends inside a statement, the file is cut short")
    if not instances:
        raise CensusError("no cell instances in the netlist")
    for inst, pin, net in instances:
        layout.connect(root(net), inst, pin)
    for port in layout.ports:
        layout.nets[root(port)].append((PORT, port))


def bits(tokens):
    """Net bits of one connection expression, most significant first."""
    out = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in ("{", "}", ","):
            at += 1
            continue
        name = plain(token)
        if at + 1 < len(tokens) and tokens[at + 1] == "[":
            close = tokens.index("]", at)
            inside = tokens[at + 2:close]
            if ":" in inside:
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                out += [f"{name}[{i}]" for i in range(high, low + step, step)]
            else:
                out.append(f"{name}[{inside[0]}]")
            at = close + 1
        else:
            out.append(None if "'" in token else name)
            at += 1
    return out


def read_statement(words, layout, alias, root, instances):
    head = words[0]
    if head in ("module", "endmodule", "wire", "supply0", "supply1"):
        return
    if head in ("input", "output", "inout"):
        names = words[1:]
        width = None
        if names and names[0] == "[":
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            name = plain(name)
            direction = {"input": "INPUT", "output": "OUTPUT"}.get(head, "INOUT")
            if width is None:
                layout.ports[name] = direction
            else:
                high, low = width
                for i in range(min(high, low), max(high, low) + 1):
                    layout.ports[f"{name}[{i}]"] = direction
        return
    if head == "assign":
        equal = words.index("=")
        left, right = bits(words[1:equal]), bits(words[equal + 1:])
        for a, b in zip(left, right):
            if a and b and root(a) != root(b):
                alias[root(a)] = root(b)
        return
    if len(words) < 3 or words[2] != "(":
        raise CensusError("unreadable netlist statement: " + " ".join(words[:8]))
    cell, inst = words[0], plain(words[1])
    layout.cells[inst] = cell
    at = 3
    while at < len(words):
        if words[at] != ".":
            at += 1
            continue
        pin = words[at + 1]
        depth = 0
        end = at + 2
        while end < len(words):
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        nets = bits(words[at + 3:end])
        if len(nets) == 1:
            if nets[0]:
                instances.append((inst, pin, nets[0]))
        else:
            for index, net in enumerate(nets):
                if net:
                    instances.append((inst, f"{pin}[{len(nets) - 1 - index}]", net))
        at = end + 1


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

def kind(cell):
    if cell is None:
        return "port"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("FILLER", "DECAP", "TAP")):
        return "physical"
    return "logic"


def unit(inst):
    if inst.startswith("spare_"):
        return "spare"
    if "." in inst:
        return inst.split(".", 1)[0]
    return "top"


def prefix(inst):
    if re.fullmatch(r"_\d+_(_\d+)?", inst):
        return "_N_ (synthesis)"
    if "." in inst or "$" in inst:
        return f"{unit(inst)} (RTL name)"
    if inst.startswith("spare_"):
        name = re.sub(r"_+", "_", re.sub(r"\d+", "", inst))
    else:
        name = re.split(r"\d", inst, 1)[0]
    return name.strip("_") or inst


def port_group(port):
    return base_pin(port)


# ------------------------------------------------------------------------------
# Clock gates of the registers
# ------------------------------------------------------------------------------

class ClockTree:
    def __init__(self, layout):
        self.layout = layout
        self.memo = {}

    def gate(self, inst):
        net = self.layout.pins[inst].get("CLK")
        if net is None:
            return "no clock"
        return self.net_gate(net)

    def net_gate(self, net):
        seen = []
        result = None
        while result is None:
            if net in self.memo:
                result = self.memo[net]
                break
            seen.append(net)
            driver = self.layout.driver.get(net)
            if driver is None:
                result = "undriven"
            elif driver[0] == PORT:
                result = "ungated"
            else:
                inst = driver[0]
                cell_kind = kind(self.layout.cells.get(inst))
                inputs = self.layout.input_nets(inst)
                if cell_kind == "gate":
                    result = inst
                elif cell_kind in ("buffer", "inverter") and len(inputs) == 1 and len(seen) < 100:
                    net = inputs[0]
                else:
                    result = "logic " + inst
        for each in seen:
            self.memo[each] = result
        return result


# ------------------------------------------------------------------------------
# Hold buffer paths
# ------------------------------------------------------------------------------

class HoldPaths:
    def __init__(self, layout, hold_prefix):
        self.layout = layout
        pattern = re.compile(re.escape(hold_prefix) + r"\d")
        self.holds = {i for i, c in layout.cells.items() if pattern.match(i)}
        self.clock = ClockTree(layout)
        self.forward_memo = {}
        self.back_memo = {}
        self.cone_memo = {}
        self.ends_memo = {}

    def sinks(self, inst):
        if inst in self.forward_memo:
            return self.forward_memo[inst]
        self.forward_memo[inst] = frozenset()
        found = set()
        net = self.layout.output_net(inst)
        for term in self.layout.loads(net) if net else ():
            if term[0] in self.holds:
                found |= self.sinks(term[0])
            else:
                found.add(term)
        self.forward_memo[inst] = frozenset(found)
        return self.forward_memo[inst]

    def root(self, inst):
        """First hold buffer of the chain and the chain depth down to inst."""
        depth = 1
        seen = {inst}
        while True:
            inputs = self.layout.input_nets(inst)
            driver = self.layout.driver.get(inputs[0]) if inputs else None
            if driver is None or driver[0] not in self.holds or driver[0] in seen:
                return inst, driver, depth
            inst = driver[0]
            seen.add(inst)
            depth += 1

    def origin(self, driver):
        """Steps back over plain buffers and inverters to the cell that starts the path."""
        steps = 0
        while driver is not None and driver[0] != PORT and steps < 50:
            cell_kind = kind(self.layout.cells.get(driver[0]))
            inputs = self.layout.input_nets(driver[0])
            if cell_kind not in ("buffer", "inverter") or len(inputs) != 1:
                break
            driver = self.layout.driver.get(inputs[0])
            steps += 1
        return driver

    def cone_units(self, inst, limit=4000):
        if inst in self.cone_memo:
            return self.cone_memo[inst]
        units = Counter()
        queue = [inst]
        seen = {inst}
        while queue and len(seen) < limit:
            here = queue.pop()
            for net in self.layout.input_nets(here):
                driver = self.layout.driver.get(net)
                if driver is None:
                    continue
                if driver[0] == PORT:
                    units["port " + port_group(driver[1])] += 1
                    continue
                cell_kind = kind(self.layout.cells.get(driver[0]))
                if cell_kind in ("flop", "macro", "gate"):
                    units[unit(driver[0]) if cell_kind != "macro" else "macro"] += 1
                elif cell_kind in ("logic", "buffer", "inverter") and driver[0] not in seen:
                    seen.add(driver[0])
                    queue.append(driver[0])
        self.cone_memo[inst] = units
        return units

    def endpoints(self, inst, limit=2000):
        """Register, macro, gate and port pins that a logic cell reaches."""
        if inst in self.ends_memo:
            return self.ends_memo[inst]
        found = set()
        queue = [inst]
        seen = {inst}
        while queue and len(seen) < limit:
            here = queue.pop()
            for pin, net in self.layout.pins[here].items():
                if not self.layout.is_output(here, pin):
                    continue
                for term in self.layout.loads(net):
                    cell_kind = "port" if term[0] == PORT else kind(self.layout.cells.get(term[0]))
                    if cell_kind in ("logic", "buffer", "inverter") and not term[0].startswith("spare_"):
                        if term[0] not in seen:
                            seen.add(term[0])
                            queue.append(term[0])
                    else:
                        found.add(term)
        self.ends_memo[inst] = found
        return found

    def driver_class(self, start):
        if start is None:
            return "undriven"
        inst, pin = start
        if inst == PORT:
            return "port " + port_group(pin)
        cell_kind = kind(self.layout.cells.get(inst))
        if cell_kind == "flop":
            return "flop " + unit(inst)
        if cell_kind == "macro":
            return "macro " + base_pin(pin)
        if cell_kind == "gate":
            return "clock gate"
        if cell_kind == "tie":
            return "tie cell"
        units = self.cone_units(inst)
        if not units:
            return "logic, no start found"
        names = sorted(units)
        if len(names) <= 2:
            return "logic from " + "+".join(names)
        # Ties go to the first name, since the DEF and the netlist meet the
        # cone's units in different orders
        leader = min(units.items(), key=lambda item: (-item[1], item[0]))[0]
        return "logic from " + leader + " and more"

    def sink_class(self, term, start):
        inst, pin = term
        if inst == PORT:
            return "output port " + port_group(pin)
        cell_kind = kind(self.layout.cells.get(inst))
        base = base_pin(pin)
        if cell_kind == "macro":
            return "macro " + base
        if cell_kind == "gate":
            return "clock gate " + base
        if inst.startswith("spare_") and cell_kind != "flop":
            return "spare input"
        if cell_kind in ("logic", "buffer", "inverter"):
            ends = sorted({self.sink_class(t, start) for t in self.endpoints(inst)})
            if len(ends) == 1:
                return ends[0] + ", through logic"
            return "logic to " + (" + ".join(ends) if 1 < len(ends) <= 2 else "several endpoints")
        if cell_kind != "flop":
            return kind(self.layout.cells.get(inst)) + " input"
        if base == "SI":
            if start is None or start[0] == PORT or kind(self.layout.cells.get(start[0])) != "flop":
                return "scan in, chain start"
            if "spare" in (unit(inst), unit(start[0])):
                return "scan link, spare flop"
            if self.clock.gate(inst) == self.clock.gate(start[0]):
                return "scan link, same clock gate"
            return "scan link, across clock gates"
        if base == "SE":
            return "scan enable"
        if base == "D":
            return "D " + unit(inst)
        return "flop " + base


def census(layout, hold_prefix, stages):
    paths = HoldPaths(layout, hold_prefix)
    rows = []
    for inst in sorted(paths.holds, key=lambda n: (len(n), n)):
        first, driver, depth = paths.root(inst)
        start = paths.origin(driver)
        sinks = paths.sinks(inst)
        classes = sorted({paths.sink_class(t, start) for t in sinks})
        if not classes:
            sink = "no sink"
        elif len(classes) == 1:
            sink = classes[0]
        elif len(classes) == 2:
            sink = "mixed: " + " + ".join(classes)
        else:
            sink = "mixed"
        x, y = layout.places.get(inst, (math.nan, math.nan))
        rows.append({
            "buffer": inst,
            "cell": layout.cells[inst],
            "x_um": x,
            "y_um": y,
            "chain_start": first,
            "depth": depth,
            "stage": next((name for name, names in stages if inst in names), "last" if stages else ""),
            "sink_class": sink,
            "driver_class": paths.driver_class(start),
            "driver": "PIN " + start[1] if start and start[0] == PORT else (start[0] if start else ""),
            "sinks": " ".join(("PIN " if t[0] == PORT else t[0] + "/") + t[1] for t in sorted(sinks)[:4])
                     + (f" (+{len(sinks) - 4})" if len(sinks) > 4 else ""),
        })
    return rows


def add_costs(rows, sizes, power, power_path):
    missing = []
    for row in rows:
        if sizes is not None:
            row["area_um2"] = sizes[row["cell"]]
        if power is None:
            continue
        entry = power.get(row["buffer"])
        if entry is None:
            missing.append(row["buffer"])
        elif entry[0] != row["cell"]:
            raise CensusError(f"{power_path}: {row['buffer']} is {entry[0]}, the layout has "
                              f"{row['cell']}")
        else:
            row.update(zip(POWER_KEYS, entry[1]))
    if missing:
        raise CensusError(f"{power_path}: no row for {len(missing)} of {len(rows)} hold buffers "
                          f"({', '.join(missing[:4])})")


def check_netlist(rows, path, netlist_rows):
    """The netlist must hold the DEF's hold buffers with the same masters and classes."""
    others = {row["buffer"]: row for row in netlist_rows}
    names = {row["buffer"] for row in rows}
    lost = sorted(names - set(others))
    extra = sorted(set(others) - names)
    if lost or extra:
        raise CensusError(f"{path}: {len(lost)} hold buffers of the DEF missing, {len(extra)} not in the DEF, "
                          f"{(lost + extra)[0]} first")
    for row in rows:
        other = others[row["buffer"]]
        for key in ("cell", "sink_class", "driver_class"):
            if other[key] != row[key]:
                raise CensusError(f"{path}: {row['buffer']} has {key} {other[key]!r}, "
                                  f"the DEF {row[key]!r}")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

SCAN_LINKS = ("scan link, same clock gate", "scan link, across clock gates", "scan link, spare flop")


def prefix_table(layout):
    table = defaultdict(Counter)
    for inst, cell in layout.cells.items():
        name = prefix(inst)
        cell_kind = kind(cell)
        table[name]["cells"] += 1
        if cell_kind in ("buffer", "inverter"):
            table[name][cell_kind + "s"] += 1
    return table


def costs(rows):
    return [key for key in COSTS if rows and key in rows[0]]


def class_table(rows, field):
    groups = defaultdict(list)
    for row in rows:
        groups[row[field]].append(row)
    table = {}
    for name, members in groups.items():
        xs = [r["x_um"] for r in members if not math.isnan(r["x_um"])]
        ys = [r["y_um"] for r in members if not math.isnan(r["y_um"])]
        table[name] = {
            "buffers": len(members),
            "chains": len({r["chain_start"] for r in members}),
            "x_um": sum(xs) / len(xs) if xs else math.nan,
            "y_um": sum(ys) / len(ys) if ys else math.nan,
        }
        for key in costs(members):
            table[name][key] = sum(r[key] for r in members)
    return table


def number(value, key=""):
    if isinstance(value, float) and math.isnan(value):
        return ""
    if not isinstance(value, float):
        return str(value)
    digits = 6 if key.endswith("_mw") else 4 if key.endswith("_um2") else 1
    return f"{value:.{digits}f}"


def write_layout_files(out, label, rows, prefixes):
    with open(os.path.join(out, f"{label}_hold.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({k: number(v, k) for k, v in row.items()})
    with open(os.path.join(out, f"{label}_prefixes.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["prefix", "cells", "buffers", "inverters"])
        for name, counts in sorted(prefixes.items(), key=lambda kv: -kv[1]["cells"]):
            writer.writerow([name, counts["cells"], counts["buffers"], counts["inverters"]])


def comparison(results, field, listed=None, group=None, total_name="all"):
    labels = [label for label, _, _, _ in results]
    chosen = {label: [r for r in rows if listed is None or r[field] in listed] for label, _, rows, _ in results}
    extras = {label: costs(rows) for label, _, rows, _ in results}
    tables = {label: class_table(chosen[label], field) for label in labels}
    if listed is None:
        names = sorted({n for t in tables.values() for n in t},
                       key=lambda n: (-max(t.get(n, {}).get("buffers", 0) for t in tables.values()), n))
    else:
        names = list(listed)
    group = group or field.replace("_class", "")
    lines = []
    for name in names:
        line = {"group": group, "class": name}
        for label in labels:
            entry = tables[label].get(name, {"x_um": math.nan, "y_um": math.nan})
            for key in ["buffers", "chains", "x_um", "y_um"] + extras[label]:
                line[f"{label} {key}"] = entry.get(key, 0)
        lines.append(line)
    total = {"group": group, "class": total_name}
    for label in labels:
        members = chosen[label]
        total[f"{label} buffers"] = len(members)
        total[f"{label} chains"] = len({r["chain_start"] for r in members})
        total[f"{label} x_um"] = math.nan
        total[f"{label} y_um"] = math.nan
        for key in extras[label]:
            total[f"{label} {key}"] = sum(r[key] for r in members)
    lines.append(total)
    if len(labels) > 1:
        first, last = labels[0], labels[-1]
        for line in lines:
            line["change"] = line[f"{last} buffers"] - line[f"{first} buffers"]
            if f"{first} area_um2" in line and f"{last} area_um2" in line:
                line["change area_um2"] = line[f"{last} area_um2"] - line[f"{first} area_um2"]
    return lines


def text_table(lines, labels, first="class"):
    areas = [l for l in labels if f"{l} area_um2" in lines[0]]
    powers = [l for l in labels if f"{l} total_mw" in lines[0]]
    head = [first] + [f"{l} buf" for l in labels] + [f"{l} um2" for l in areas]
    head += [f"{l} mW" for l in powers] + [f"{l} x,y um" for l in labels]
    if len(labels) > 1:
        head.append("change")
        if "change area_um2" in lines[0]:
            head.append("um2 change")
    body = []
    for line in lines:
        row = [line["class"]] + [str(line[f"{l} buffers"]) for l in labels]
        row += [f"{line[f'{l} area_um2']:.2f}" for l in areas]
        row += [f"{line[f'{l} total_mw']:.3f}" for l in powers]
        row += [("" if math.isnan(line[f"{l} x_um"]) else f"{line[f'{l} x_um']:.0f},{line[f'{l} y_um']:.0f}")
                for l in labels]
        if len(labels) > 1:
            row.append(f"{line['change']:+d}")
            if "change area_um2" in line:
                row.append(f"{line['change area_um2']:+.2f}")
        body.append(row)
    widths = [max(len(r[i]) for r in [head] + body) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)), rule]
    out += ["  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(r, widths)))
            for r in body]
    return out + [rule]


def write_report(out, results):
    labels = [label for label, _, _, _ in results]
    sinks = comparison(results, "sink_class")
    links = comparison(results, "sink_class", SCAN_LINKS, "scan link", "all scan links")
    drivers = comparison(results, "driver_class")
    masters = comparison(results, "cell", group="master")
    staged = any(row["stage"] for _, _, rows, _ in results for row in rows)
    stages = comparison(results, "stage") if staged else []
    with open(os.path.join(out, "census.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(sinks[0]))
        writer.writeheader()
        for line in sinks + links + drivers + masters + stages:
            writer.writerow({k: number(v, k) for k, v in line.items()})

    report = []
    for label, path, rows, prefixes in results:
        report.append(f"{label}: {path}")
        repair = [(n, c) for n, c in prefixes.items() if c["buffers"] + c["inverters"]]
        repair.sort(key=lambda kv: -(kv[1]["buffers"] + kv[1]["inverters"]))
        report.append("  buffers and inverters by name prefix: " + ", ".join(
            f"{n} {c['buffers'] + c['inverters']}" for n, c in repair))
        depths = Counter(r["depth"] for r in rows)
        chains = len({r["chain_start"] for r in rows})
        report.append(f"  hold buffers {len(rows)} in {chains} chains, "
                      f"depth {', '.join(f'{d}: {n}' for d, n in sorted(depths.items()))}")
        sums = {key: sum(r[key] for r in rows) for key in costs(rows)}
        if "area_um2" in sums:
            report.append(f"  hold buffers' area {sums['area_um2']:.2f} um2")
        if "total_mw" in sums:
            report.append(f"  hold buffers' power {sums['total_mw']:.3f} mW: internal {sums['internal_mw']:.3f}, "
                          f"switching {sums['switching_mw']:.3f}, leakage {sums['leakage_mw']:.4f}")
        report.append("")
    report.append("Hold buffers by the sink their chain feeds")
    report += text_table(sinks, labels)
    report.append("")
    report.append("Hold buffers on scan links, by the clock gates of the two flops")
    report += text_table(links, labels)
    mixed = [(label, sum(1 for r in rows if r["sink_class"].startswith("mixed") and "scan link" in r["sink_class"]))
             for label, _, rows, _ in results]
    if any(count for _, count in mixed):
        report.append("Mixed chains that feed a scan link beside other sinks are left out: "
                      + ", ".join(f"{label} {count}" for label, count in mixed))
    report.append("")
    report.append("Hold buffers by the cell that drives their chain")
    report += text_table(drivers, labels)
    report.append("")
    report.append("Hold buffers by master")
    report += text_table(masters, labels, "master")
    if stages:
        report.append("")
        report.append("Hold buffers by the stage that inserted them")
        report += text_table(stages, labels)
    text = "\n".join(report) + "\n"
    with open(os.path.join(out, "census.txt"), "w") as handle:
        handle.write(text)
    return text


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def by_label(items, labels, option):
    found = {}
    for item in items:
        label, _, path = item.rpartition("=")
        if not label:
            if len(labels) != 1:
                raise CensusError(f"{option} {item}: give LABEL=FILE with more than one layout")
            label = labels[0]
        if label not in labels:
            raise CensusError(f"{option} {item}: no layout labelled {label}")
        if label in found:
            raise CensusError(f"{option}: {label} given twice")
        found[label] = path
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Counts repair buffers by name prefix and sorts hold buffers by the path they sit on, "
                    "with their area and power.")
    parser.add_argument("layouts", nargs="+", metavar="LABEL=FILE",
                        help="DEF (or netlist with --verilog), .gz allowed; the first is the reference")
    parser.add_argument("--verilog", action="store_true", help="the files are netlists, not DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF for pin directions and cell areas; every master of a layout needs a SIZE")
    parser.add_argument("--power-table", action="append", default=[], metavar="[LABEL=]TSV",
                        help="sign-off power by instance (power/instances.tsv); every hold buffer needs a row")
    parser.add_argument("--netlist", action="append", default=[], metavar="[LABEL=]FILE",
                        help="netlist of a DEF layout, which must hold the same hold buffers, masters and classes")
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL:STAGE=DEF",
                        help="earlier DEF of one layout; a hold buffer counts in the first stage whose DEF holds it, else in \"last\"")
    parser.add_argument("--out", default=".", help="folder for the CSV files and census.txt")
    args = parser.parse_args()

    layouts = []
    for item in args.layouts:
        label, _, path = item.rpartition("=")
        layouts.append((label or os.path.splitext(os.path.basename(path))[0], path))
    labels = [label for label, _ in layouts]
    power_paths = by_label(args.power_table, labels, "--power-table")
    netlists = by_label(args.netlist, labels, "--netlist")
    if netlists and args.verilog:
        raise CensusError("--netlist goes with DEF layouts")

    os.makedirs(args.out, exist_ok=True)
    directions, sizes = read_lef(args.lef) if args.lef else (None, None)
    results = []
    for label, path in layouts:
        if not os.path.isfile(path):
            raise CensusError(f"{path}: no such file")
        layout = Layout(label)
        layout.lef_pins = directions
        (read_verilog if args.verilog else read_def)(path, layout)
        if not layout.cells:
            raise CensusError(f"{path}: no instances")
        unknown = sorted(set(layout.pins) - set(layout.cells))
        if unknown:
            raise CensusError(f"{path}: {len(unknown)} instances on nets are missing from the components, {unknown[0]} first")
        if sizes is not None:
            check_sizes(layout, sizes, args.lef)
        layout.finish()
        stages = []
        for stage in args.stage:
            owner, _, rest = stage.partition(":")
            name, _, stage_path = rest.partition("=")
            if not stage_path:
                raise CensusError(f"--stage {stage}: give LABEL:STAGE=DEF")
            if owner == label:
                stages.append((name, read_component_names(stage_path)))
        rows = census(layout, args.hold_prefix, stages)
        if not rows:
            raise CensusError(f"{path}: no instance named {args.hold_prefix}<number>")
        power = read_power(power_paths[label]) if label in power_paths else None
        add_costs(rows, sizes, power, power_paths.get(label))
        if label in netlists:
            if not os.path.isfile(netlists[label]):
                raise CensusError(f"{netlists[label]}: no such file")
            netlist = Layout(label)
            netlist.lef_pins = directions
            read_verilog(netlists[label], netlist)
            netlist.finish()
            check_netlist(rows, netlists[label], census(netlist, args.hold_prefix, []))
        results.append((label, path, rows, prefix_table(layout)))
        print(f"{label}: {len(layout.cells)} instances, {len(layout.nets)} nets, "
              f"{len(rows)} hold buffers", file=sys.stderr)
    for label, _, rows, prefixes in results:
        write_layout_files(args.out, label, rows, prefixes)
    sys.stdout.write(write_report(args.out, results))


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"buffer_census: FAIL: {error}", file=sys.stderr)
        sys.exit(2)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"buffer_census: FAIL: {error}", file=sys.stderr)
        sys.exit(2)
