#!/usr/bin/env python3
# ==============================================================================
# decode_fix_cost.py -- spare cost of the 0F 0E decode fix
# ==============================================================================
#
# Reads the netlist and DEF of a placed or routed layout, the cell LEF, the
# slow Liberty, the spare plan and regions. The nets pass finds and proves a
# join for every start byte and writes the join points (--nets) for
# scripts/decode_fix_paths.tcl and its own state (--state). The report pass
# (--slack) reads that script's slack table with the state, fits the joins to
# the clusters with at least --min-slack ps of setup slack after the fix and
# writes the report (--report). An unreadable input, an unparsed line, an
# unproved join, an unfitted start byte or a solver without an answer exits
# non-zero.

import argparse
import csv
import functools
import gzip
import itertools
import math
import pickle
import random
import re
import subprocess
import sys
import traceback

FEMMS_MAP_0F = 0x0E
ESCAPE = 0x0F
LINE_BYTES = 64
BODY_BITS = 11
LENGTH_BITS = range(8)
VECTORS = 4096
SECOND_VECTORS = 8192
GATE_COST_PS = 30.0
PROVED_JOINS = 3
FIT_WAYS = 24
MAX_CELLS = 6
SERVED_WEIGHT = 1000
EXACT_JOINS = 2
SOLVER_CALLS = 40

# Kinds of one cluster, as the specification's section on spare cells lists them
CLUSTER_MIX = {"inv": 2, "nand2": 2, "nor2": 2, "and2": 1, "or2": 1, "aoi21": 1,
               "oai21": 1, "aoi22": 1, "xor2": 1, "nand3": 1, "nor3": 1,
               "dff": 1, "buf": 1}

BYTE_REGISTER = re.compile(r"^u_decode\.g_f1\[(\d+)\]\.byte_q\[(\d+)\]\$_DFF_P_$")
MODE_REGISTER = re.compile(r"^u_decode\.g_f1\[(\d+)\]\.mode_q\[(\d+)\]\$_DFF_P_$")
BODY_REGISTER = re.compile(r"^u_decode\.g_f2\[(\d+)\]\.body_q\[(\d+)\]\$_DFF_P_$")
SPECIAL_BYTES = (0x0F, 0x0E, 0x38, 0x3A, 0xC4, 0xC5, 0x62, 0x77, 0xF6, 0xF7, 0x66, 0x67,
                 0x48, 0x4C, 0x04, 0x05, 0x0C, 0x0D, 0x84, 0x20, 0x25, 0x80, 0x8F, 0xE8,
                 0x0A, 0x1E, 0x4E, 0x8E, 0xCE, 0x70, 0xBA)


class ReadError(Exception):
    pass


class Output:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        print(text, flush=True)
        self.lines.append(text)


say = Output()


def opened(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", encoding="latin-1")
        return open(path, encoding="latin-1")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
LIB_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')
LIB_STATE = re.compile(r"^\s*(ff|latch|statetable|memory)\s*\(")
FUNCTION_TOKENS = re.compile(r"\s*(\(|\)|!|\*|\+|\^|[A-Za-z_][A-Za-z0-9_]*|0|1)")


def compile_function(text, pins, where):
    # Liberty's !, * and + become Python's ~, & and | on bit vectors
    out = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKENS.match(text, position)
        if not match or match.end() == position:
            raise ReadError(f"{where}: function '{text}' not understood")
        token = match.group(1)
        position = match.end()
        if token in ("(", ")"):
            out.append(token)
        elif token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in ("0", "1"):
            out.append("ZERO" if token == "0" else "ONES")
        elif token in pins:
            out.append(f"v['{token}']")
        else:
            raise ReadError(f"{where}: function '{text}' names {token}, not an input")
    if text.strip() == "":
        raise ReadError(f"{where}: empty function")
    return compile(" ".join(out), where, "eval")


def smt_function(text, pins, where):
    # The same function as an SMT-LIB term with {PIN} placeholders
    tokens = [match.group(1) for match in FUNCTION_TOKENS.finditer(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise ReadError(f"{where}: function '{text}' not understood")
            return inner
        if token in ("0", "1"):
            return "false" if token == "0" else "true"
        if token in pins:
            return "{" + token + "}"
        raise ReadError(f"{where}: function '{text}' not understood")

    def product():
        items = [factor()]
        while peek() == "*":
            take()
            items.append(factor())
        return items[0] if len(items) == 1 else f"(and {' '.join(items)})"

    def exclusive():
        items = [product()]
        while peek() == "^":
            take()
            items.append(product())
        return items[0] if len(items) == 1 else f"(xor {' '.join(items)})"

    def alternatives():
        items = [exclusive()]
        while peek() == "+":
            take()
            items.append(exclusive())
        return items[0] if len(items) == 1 else f"(or {' '.join(items)})"

    result = alternatives()
    if position != len(tokens):
        raise ReadError(f"{where}: function '{text}' not understood")
    return result


def read_liberty(paths):
    cells = {}
    for path in paths:
        found = 0
        with opened(path) as file:
            cell = pin = None
            for line in file:
                match = LIB_CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "state": False})
                    pin = None
                    found += 1
                    continue
                if cell is None:
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                    continue
                if LIB_STATE.match(line):
                    cell["state"] = True
                    continue
                if pin is None:
                    continue
                match = LIB_DIRECTION.match(line)
                if match:
                    pin["direction"] = match.group(1)
                    continue
                match = LIB_FUNCTION.match(line)
                if match:
                    pin["function"] = match.group(1)
        if not found:
            raise ReadError(f"{path}: no cell in the file")
    return cells


def prepare_cells(cells, used):
    for master in sorted(used):
        cell = cells.get(master)
        if cell is None:
            continue
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        cell["inputs"] = inputs
        cell["outputs"] = {}
        cell["smt"] = {}
        for name, pin in cell["pins"].items():
            if pin["direction"] != "output":
                continue
            if cell["state"]:
                cell["outputs"][name] = None
            elif pin["function"] is None:
                raise ReadError(f"Liberty cell {master}: output {name} has no function")
            else:
                cell["outputs"][name] = compile_function(pin["function"], inputs, f"{master}/{name}")
                cell["smt"][name] = smt_function(pin["function"], inputs, f"{master}/{name}")

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

NET_STATEMENT = re.compile(r"^(wire|input|output|inout)\b")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}()]*\}|[^(){}\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")


class Netlist:
    def __init__(self):
        self.instances = {}
        self.driver = {}
        self.loads = {}


def read_netlist(path, top):
    with opened(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        raise ReadError(f"{path}: no module {top}")
    start = text.index(");", match.end()) + 2
    end = text.find("endmodule", start)
    if end < 0:
        raise ReadError(f"{path}: module {top} has no endmodule")
    netlist = Netlist()
    line = text.count("\n", 0, start) + 1
    for statement in text[start:end].split(";"):
        body = statement.strip()
        here = line + statement.count("\n", 0, len(statement) - len(statement.lstrip()))
        line += statement.count("\n")
        if not body or NET_STATEMENT.match(body):
            continue
        if body.startswith("assign"):
            if not ASSIGN.match(body):
                raise ReadError(f"{path}:{here}: assign not understood")
            continue
        match = INSTANCE.match(body)
        if not match:
            raise ReadError(f"{path}:{here}: statement not understood: {body[:60]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                net = [item.strip() for item in net[1:-1].split(",")]
            pins[pin] = net
        if CONNECTION.sub("", connections).replace(",", "").strip():
            raise ReadError(f"{path}:{here}: connections of {name} not understood")
        name = name.lstrip("\\")
        if name in netlist.instances:
            raise ReadError(f"{path}:{here}: instance {name} listed twice")
        netlist.instances[name] = (master, pins)
    if not netlist.instances:
        raise ReadError(f"{path}: no instances in {top}")
    return netlist


def connect(netlist, cells):
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            raise ReadError(f"netlist: {name} is a {master}, which no Liberty file holds")
        for pin, nets in pins.items():
            if pin not in cell["pins"]:
                raise ReadError(f"netlist: {name} pin {pin} is not a pin of {master}")
            direction = cell["pins"][pin]["direction"]
            for net in (nets if isinstance(nets, list) else [nets]):
                if not net:
                    continue
                if direction == "output":
                    if net in netlist.driver:
                        raise ReadError(f"netlist: net {net} has two drivers")
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads.setdefault(net, []).append((name, pin))

# ------------------------------------------------------------------------------
# LEF, DEF, plan and regions
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        found = 0
        with opened(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) == 2:
                    macro = fields[1]
                elif fields[0] == "SIZE" and macro is not None:
                    match = re.fullmatch(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line.strip())
                    if not match:
                        raise ReadError(f"{path}:{number}: SIZE line not understood")
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
                    found += 1
                elif fields[0] == "END" and len(fields) == 2 and fields[1] == macro:
                    macro = None
        if not found:
            raise ReadError(f"{path}: no MACRO with a SIZE")
    return sizes


DEF_COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
DEF_PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


def read_def_components(path):
    units = None
    components = {}
    declared = None
    with opened(path) as file:
        lines = iter(enumerate(file, 1))
        for number, line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                if fields[1:3] != ["DISTANCE", "MICRONS"] or len(fields) < 4:
                    raise ReadError(f"{path}:{number}: UNITS line not understood")
                units = int(fields[3])
            elif fields[0] == "COMPONENTS":
                if len(fields) != 3 or not fields[1].isdigit():
                    raise ReadError(f"{path}:{number}: COMPONENTS line not understood")
                declared = int(fields[1])
                pending = ""
                for number, line in lines:
                    if not pending and line.strip().startswith("END COMPONENTS"):
                        break
                    pending += " " + line.strip()
                    if pending.rstrip().endswith(";"):
                        match = DEF_COMPONENT.match(pending.strip())
                        if not match:
                            raise ReadError(f"{path}:{number}: component not understood")
                        name, master, rest = match.groups()
                        place = DEF_PLACED.search(rest)
                        if place is None:
                            raise ReadError(f"{path}:{number}: component {name} is not placed")
                        components[name.replace("\\", "")] = (master, int(place.group(2)),
                                                              int(place.group(3)), place.group(4))
                        pending = ""
                else:
                    raise ReadError(f"{path}: COMPONENTS section has no end")
                break
    if units is None or declared is None:
        raise ReadError(f"{path}: no UNITS or no COMPONENTS")
    if len(components) != declared:
        raise ReadError(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    return units, components


def read_csv(path, fields):
    try:
        with open(path, newline="") as file:
            rows = list(csv.reader(line for line in file if line.strip() and not line.startswith("#")))
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if not rows or tuple(field.strip() for field in rows[0]) != fields:
        raise ReadError(f"{path}: header is not {','.join(fields)}")
    table = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(fields):
            raise ReadError(f"{path}:{number}: {len(row)} fields, expected {len(fields)}")
        table.append(dict(zip(fields, (value.strip() for value in row))))
    if not table:
        raise ReadError(f"{path}: no rows")
    return table


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReadError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ReadError(f"{where}: '{text}' is not a number")
    return value


def read_clusters(plan_path, regions_path, sizes, units, components):
    regions = []
    for row in read_csv(regions_path, ("region", "xmin_um", "ymin_um", "xmax_um", "ymax_um",
                                       "clusters", "limit_um")):
        box = tuple(number(row[key], regions_path) for key in ("xmin_um", "ymin_um", "xmax_um", "ymax_um"))
        regions.append({"name": row["region"], "box": box, "limit": number(row["limit_um"], regions_path)})
    clusters = {}
    for row in read_csv(plan_path, ("instance", "master", "kind", "region", "cluster",
                                    "x_um", "y_um", "orient")):
        placed = components.get(row["instance"])
        if placed is None:
            raise ReadError(f"{plan_path}: spare {row['instance']} is not in the DEF")
        if row["master"] not in sizes:
            raise ReadError(f"{plan_path}: no LEF size for {row['master']}")
        width, height = sizes[row["master"]]
        left, bottom = placed[1] / units, placed[2] / units
        cluster = clusters.setdefault(row["cluster"], {"name": row["cluster"], "region": row["region"],
                                                       "box": [math.inf, math.inf, -math.inf, -math.inf],
                                                       "kinds": {}})
        box = cluster["box"]
        box[0], box[1] = min(box[0], left), min(box[1], bottom)
        box[2], box[3] = max(box[2], left + width), max(box[3], bottom + height)
        if row["kind"] != "tielo":
            cluster["kinds"][row["kind"]] = cluster["kinds"].get(row["kind"], 0) + 1
    for cluster in clusters.values():
        if cluster["kinds"] != CLUSTER_MIX:
            raise ReadError(f"{plan_path}: cluster {cluster['name']} does not hold the planned mix")
    return regions, clusters


def centre_of(name, components, sizes, units):
    placed = components.get(name)
    if placed is None:
        raise ReadError(f"DEF: logic cell {name} is not placed")
    master, x, y, orient = placed
    if master not in sizes:
        raise ReadError(f"LEF: no size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


def distance(point, box):
    x, y = point
    dx = box[0] - x if x < box[0] else (x - box[2] if x > box[2] else 0.0)
    dy = box[1] - y if y < box[1] else (y - box[3] if y > box[3] else 0.0)
    return dx + dy


def region_of(point, regions):
    for region in regions:
        box = region["box"]
        if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
            return region
    raise ReadError(f"logic cell at ({point[0]:.2f}, {point[1]:.2f}) lies in no spare region")

# ------------------------------------------------------------------------------
# Decode tables
# ------------------------------------------------------------------------------

# Byte classes and the body decode of rtl/lpd_decode_byte.sv and
# rtl/lpd_decode_body.sv at 64 offsets. The netlist is checked against this
# model before the model judges any fix.

@functools.lru_cache(maxsize=None)
def byte_classes(value, femms_fixed):
    mod, rm, low5, low3 = value >> 6, value & 7, value & 31, value & 7
    one_modrm, one_fixed, one_variable, one_branch, one_group = False, 0, 0, False, False
    if mod == 0:
        one_modrm = not (value >> 2) & 1
        one_fixed = 1 if low3 == 4 else 0
        one_variable = 1 if low3 == 5 else 0
    if value in (0x62, 0x63, 0xC4, 0xC5, 0xFE, 0xFF) or 0x84 <= value <= 0x8F \
            or 0xD0 <= value <= 0xD3 or 0xD8 <= value <= 0xDF:
        one_modrm = True
    elif value in (0x6A, 0xA8, 0xCD, 0xD4, 0xD5, 0xEB) or 0x70 <= value <= 0x7F \
            or 0xB0 <= value <= 0xB7 or 0xE0 <= value <= 0xE7:
        one_fixed = 1
    elif value in (0x68, 0xA9):
        one_variable = 1
    elif value in (0x6B, 0x80, 0x82, 0x83, 0xC0, 0xC1, 0xC6):
        one_modrm, one_fixed = True, 1
    elif value in (0x69, 0x81, 0xC7):
        one_modrm, one_variable = True, 1
    elif value in (0xC2, 0xCA):
        one_fixed = 2
    elif value == 0xC8:
        one_fixed = 3
    elif value in (0x9A, 0xEA):
        one_fixed, one_variable = 2, 1
    elif 0xA0 <= value <= 0xA3:
        one_variable = 3
    elif 0xB8 <= value <= 0xBF:
        one_variable = 2
    elif value in (0xE8, 0xE9):
        one_variable, one_branch = 1, True
    elif value == 0xF6:
        one_modrm, one_fixed, one_group = True, 1, True
    elif value == 0xF7:
        one_modrm, one_variable, one_group = True, 1, True

    two_modrm, two_register, two_immediate, two_branch = True, False, False, False
    if 0x04 <= value <= 0x0C or 0x30 <= value <= 0x3F or value == 0x77 \
            or 0xA0 <= value <= 0xA2 or 0xA7 <= value <= 0xAA or 0xC8 <= value <= 0xCF:
        two_modrm = False
    elif 0x20 <= value <= 0x25:
        two_register = True
    elif value in (0x0F, 0xA4, 0xAC, 0xBA, 0xC2) or 0x70 <= value <= 0x73 or 0xC4 <= value <= 0xC6:
        two_immediate = True
    elif 0x80 <= value <= 0x8F:
        two_modrm, two_branch = False, True
    if femms_fixed and value == FEMMS_MAP_0F:
        two_modrm = False

    return {
        "escape_0f": value == ESCAPE, "escape_38": value == 0x38, "escape_3a": value == 0x3A,
        "lead_c4": value == 0xC4, "lead_c5": value == 0xC5, "lead_62": value == 0x62,
        "vex_form": mod == 3,
        "vex_map": (low5 == 1, low5 == 2, low5 == 3),
        "evex_map": (low3 == 1, low3 == 3, low3 not in (0, 4, 7)),
        "one_modrm": one_modrm, "one_fixed": one_fixed, "one_variable": one_variable,
        "one_branch": one_branch, "one_group": one_group,
        "two_modrm": two_modrm, "two_register": two_register,
        "two_immediate": two_immediate, "two_branch": two_branch,
        "vex_immediate": (value >> 2) == 0b011100 or value in (0xC2, 0xC4, 0xC5, 0xC6),
        "vex_no_modrm": value == 0x77,
        "modrm_sib": mod != 3 and rm == 4, "modrm_disp8": mod == 1,
        "modrm_disp16": mod == 2 or (mod == 0 and rm == 6),
        "modrm_disp32": mod == 2 or (mod == 0 and rm == 5),
        "modrm_mod0": mod == 0, "modrm_reg_low": ((value >> 4) & 3) == 0,
        "sib_base5": rm == 5,
    }


PAST_LINE = {key: ((False,) * 3 if isinstance(value, tuple) else 0)
             for key, value in byte_classes(0, False).items()}


def body_word(start, line, mode64, femms_fixed):
    return body_decode(start, line, mode64, femms_fixed)[0]


def body_decode(start, line, mode64, femms_fixed):
    def classes(position):
        if position >= LINE_BYTES:
            return PAST_LINE
        return byte_classes(line[position], femms_fixed)

    first, second = classes(start), classes(start + 1)
    at = {offset: classes(start + offset) for offset in range(1, 7)}
    vex_valid = (first["lead_c4"] or first["lead_c5"] or first["lead_62"]) and (mode64 or second["vex_form"])
    form_one = not first["escape_0f"] and not vex_valid
    form_0f = first["escape_0f"] and not second["escape_38"] and not second["escape_3a"]
    form_38 = first["escape_0f"] and second["escape_38"]
    form_3a = first["escape_0f"] and second["escape_3a"]
    form_c5 = first["lead_c5"] and vex_valid
    form_c4 = first["lead_c4"] and vex_valid
    form_62 = first["lead_62"] and vex_valid
    modrm_at = {1: form_one, 2: form_0f, 3: form_38 or form_3a or form_c5, 4: form_c4, 5: form_62}
    escape_bytes = 0
    if form_0f:
        escape_bytes = 1
    if form_38 or form_3a or form_c5:
        escape_bytes = 2
    if form_c4:
        escape_bytes = 3
    if form_62:
        escape_bytes = 4
    map_invalid = (form_c4 and not any(second["vex_map"])) or (form_62 and not second["evex_map"][2])

    has_modrm = ((form_one and first["one_modrm"]) or (form_0f and second["two_modrm"])
                 or form_38 or form_3a
                 or (form_c5 and not at[2]["vex_no_modrm"])
                 or (form_c4 and not (second["vex_map"][0] and at[3]["vex_no_modrm"]))
                 or form_62)
    memory = has_modrm and not (form_0f and second["two_register"])
    group_taken = not first["one_group"] or second["modrm_reg_low"]
    near64_one = mode64 and first["one_branch"]
    near64_two = mode64 and second["two_branch"]
    fixed, variable = 0, 0
    if form_one and group_taken:
        fixed = 4 if near64_one else first["one_fixed"]
        variable = 0 if near64_one else first["one_variable"]
    if form_0f:
        fixed = 4 if near64_two else int(second["two_immediate"])
        variable = 1 if (second["two_branch"] and not mode64) else 0
    if form_3a:
        fixed = 1
    if form_c5:
        fixed = int(at[2]["vex_immediate"])
    if form_c4:
        fixed = int((second["vex_map"][0] and at[3]["vex_immediate"]) or second["vex_map"][2])
    if form_62:
        fixed = int((second["evex_map"][0] and at[4]["vex_immediate"]) or second["evex_map"][1])

    sib = memory and any(modrm_at[i] and at[i]["modrm_sib"] for i in range(1, 6))
    base5 = any(modrm_at[i] and at[i]["modrm_mod0"] and at[i + 1]["sib_base5"] for i in range(1, 6))
    disp16 = disp32 = 0
    if memory and any(modrm_at[i] and at[i]["modrm_disp8"] for i in range(1, 6)):
        disp16 = disp32 = 1
    if memory and any(modrm_at[i] and at[i]["modrm_disp16"] for i in range(1, 6)):
        disp16 = 2
    if memory and (any(modrm_at[i] and at[i]["modrm_disp32"] for i in range(1, 6)) or (sib and base5)):
        disp32 = 4

    last16 = (escape_bytes + int(has_modrm)) & 7
    last32 = (last16 + int(sib)) & 7
    length16 = (1 + escape_bytes + int(has_modrm) + disp16 + fixed) & 15
    length32 = (1 + escape_bytes + int(has_modrm) + int(sib) + disp32 + fixed) & 15
    if map_invalid:
        length16 = length32 = 0
    if start + last16 >= LINE_BYTES:
        length16 = 15
    if start + last32 >= LINE_BYTES:
        length32 = 15
    rex_w_before = start > 0 and mode64 and (line[start - 1] >> 3) == 0b01001
    word = length32 | (length16 << 4) | (variable << 8) | (int(rex_w_before) << 10)
    signals = {
        "start byte is 0F": first["escape_0f"],
        "second byte is 0E": start + 1 < LINE_BYTES and line[start + 1] == FEMMS_MAP_0F,
        "second byte has ModRM in map 0F": bool(second["two_modrm"]),
        "map 0F form": form_0f,
        "map 0F form with ModRM": form_0f and bool(second["two_modrm"]),
        "has ModRM": bool(has_modrm),
        "memory operand": bool(memory),
    }
    return word, signals

# ------------------------------------------------------------------------------
# Bit-parallel simulation
# ------------------------------------------------------------------------------

class Stimulus:
    def __init__(self, lines, modes):
        self.lines = lines
        self.modes = modes
        self.count = len(lines)
        self.mask = (1 << self.count) - 1

    def word(self, bits):
        value = 0
        for index, bit in enumerate(bits):
            if bit:
                value |= 1 << index
        return value


def make_stimulus(start, count, seed):
    # Half the lines hold 0F and every second byte at the start byte, a
    # quarter put 0F 0E near it, and the rest are random with common classes.
    generator = random.Random(seed)

    def any_byte():
        return generator.choice(SPECIAL_BYTES) if generator.random() < 0.5 else generator.randrange(256)

    lines = []
    for index in range(count):
        line = [any_byte() for _ in range(LINE_BYTES)]
        share = index % 4
        if share in (0, 1) and start + 1 < LINE_BYTES:
            line[start] = ESCAPE
            line[start + 1] = (index // 2) % 256
        elif share == 2:
            place = generator.randrange(max(0, start - 7), min(LINE_BYTES - 2, start + 2) + 1)
            line[place], line[place + 1] = ESCAPE, FEMMS_MAP_0F
        lines.append(line)
    modes = [generator.randrange(3) for _ in range(count)]
    return Stimulus(lines, modes)


class Simulator:
    def __init__(self, netlist, cells, stimulus):
        self.netlist = netlist
        self.cells = cells
        self.stimulus = stimulus
        self.values = {}
        self.env = {"ZERO": 0, "ONES": stimulus.mask}

    def is_start(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return True
        cell = self.cells.get(self.netlist.instances[driver[0]][0])
        return cell is None or cell["state"]

    def inputs_of(self, instance):
        master, pins = self.netlist.instances[instance]
        return [(pin, pins[pin]) for pin in self.cells[master]["inputs"] if pins.get(pin)]

    def cone(self, nets):
        order, starts, seen = [], set(), set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if self.is_start(net):
                starts.add(net)
                continue
            stack.append((net, True))
            for _, source in self.inputs_of(self.netlist.driver[net][0]):
                stack.append((source, False))
        return order, starts

    def start_value(self, net):
        stimulus = self.stimulus
        driver = self.netlist.driver.get(net)
        name = driver[0] if driver else ""
        match = BYTE_REGISTER.match(name)
        if match:
            position = int(match.group(1)) * 16 + int(match.group(2)) // 8
            bit = int(match.group(2)) % 8
            stored = stimulus.word((line[position] >> bit) & 1 for line in stimulus.lines)
            return ~stored & stimulus.mask
        match = MODE_REGISTER.match(name)
        if match:
            bit = int(match.group(2))
            stored = stimulus.word((mode >> bit) & 1 for mode in stimulus.modes)
            return ~stored & stimulus.mask
        return random.Random(net).getrandbits(stimulus.count)

    def gate(self, instance, pin, inputs):
        master = self.netlist.instances[instance][0]
        self.env["v"] = inputs
        return eval(self.cells[master]["outputs"][pin], self.env) & self.stimulus.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        order, starts = self.cone([net])
        for start in starts:
            if start not in self.values:
                self.values[start] = self.start_value(start)
        for item in order:
            if item in self.values:
                continue
            instance, pin = self.netlist.driver[item]
            inputs = {name: self.values[source] for name, source in self.inputs_of(instance)}
            self.values[item] = self.gate(instance, pin, inputs)
        return self.values[net]

    def forward(self, loads):
        # Nets driven beyond the given load pins, and the register pins they reach
        driven, ends, seen = set(), set(), set()
        stack = []
        for instance, pin in loads:
            if self.is_register(instance):
                ends.add((instance, pin))
            else:
                stack.append(instance)
        while stack:
            instance = stack.pop()
            if instance in seen:
                continue
            seen.add(instance)
            master, pins = self.netlist.instances[instance]
            for pin in self.cells[master]["outputs"]:
                net = pins.get(pin)
                if not net:
                    continue
                driven.add(net)
                for load in self.netlist.loads.get(net, []):
                    if self.is_register(load[0]):
                        ends.add(load)
                    else:
                        stack.append(load[0])
        return driven, ends

    def is_register(self, instance):
        cell = self.cells.get(self.netlist.instances[instance][0])
        return cell is None or cell["state"]

    def replaced(self, net, loads, new_value):
        # Values at the register pins after the given loads of net see new_value
        driven, ends = self.forward(loads)
        cut = set(loads)
        memo = {}

        def evaluate(item):
            if item not in driven:
                return self.value(item)
            if item in memo:
                return memo[item]
            instance, pin = self.netlist.driver[item]
            inputs = {}
            for name, source in self.inputs_of(instance):
                inputs[name] = new_value if (instance, name) in cut else evaluate(source)
            memo[item] = self.gate(instance, pin, inputs)
            return memo[item]

        result = {}
        for instance, pin in ends:
            source = self.netlist.instances[instance][1][pin]
            result[(instance, pin)] = new_value if (instance, pin) in cut else evaluate(source)
        return result

# ------------------------------------------------------------------------------
# Proof of a fix
# ------------------------------------------------------------------------------

PLACEHOLDER = re.compile(r"\{(\w+)\}")
FIXED_LENGTH = 2


def symbol(prefix, net):
    if "|" in net or "\\" in net:
        raise ReadError(f"net name {net} cannot be written as an SMT symbol")
    return f"|{prefix}:{net}|"


def prove(simulator, start, fix, solver, timeout, workfile):
    # The patched cone against the original one: where the start byte is 0F
    # and the next is 0E, length32 and length16 must read 2, and every other
    # body bit and every other case must be unchanged. Returns True, False or
    # None when the solver gives no answer.
    netlist, cells = simulator.netlist, simulator.cells
    registers = kept_registers(netlist, start)
    d_nets = {bit: netlist.instances[name][1]["D"] for bit, name in registers.items()}
    first, second = byte_nets(netlist, start), byte_nets(netlist, start + 1)
    roots = list(d_nets.values()) + [fix["net"]] + [cube["net"] for cube in fix["cubes"]] + first + second
    if fix["complement"]:
        roots.append(fix["complement"])
    order, starts = simulator.cone(roots)
    driven, ends = simulator.forward(fix["loads"])
    cut = set(fix["loads"])
    text = ["(set-option :produce-models false)"]
    modes = {}
    for net in sorted(starts):
        text.append(f"(declare-const {symbol('o', net)} Bool)")
        driver = netlist.driver.get(net)
        match = MODE_REGISTER.match(driver[0]) if driver else None
        if match:
            modes.setdefault(int(match.group(2)), []).append(net)

    def expression(instance, pin, reference):
        master, pins = netlist.instances[instance]
        template = cells[master]["smt"][pin]
        return PLACEHOLDER.sub(lambda item: reference(instance, item.group(1), pins[item.group(1)]), template)

    for net in order:
        instance, pin = netlist.driver[net]
        body = expression(instance, pin, lambda i, p, source: symbol("o", source))
        text.append(f"(define-fun {symbol('o', net)} () Bool {body})")

    signals = {"n": symbol("o", fix["net"])}
    if fix["complement"]:
        signals["nbar"] = symbol("o", fix["complement"])
    for name, cube in zip(fix["names"], fix["cubes"]):
        signals[name] = symbol("o", cube["net"])
    smt_kind = {
        "inv": "(not {0})", "and2": "(and {0} {1})", "or2": "(or {0} {1})",
        "nand2": "(not (and {0} {1}))", "nor2": "(not (or {0} {1}))",
        "nand3": "(not (and {0} {1} {2}))", "nor3": "(not (or {0} {1} {2}))",
        "aoi21": "(not (or (and {0} {1}) {2}))", "oai21": "(not (and (or {0} {1}) {2}))",
    }
    for kind, inputs, output in fix["gates"]:
        body = smt_kind[kind].format(*(signals[name] for name in inputs))
        signals[output] = f"|g:{output}|"
        text.append(f"(define-fun {signals[output]} () Bool {body})")

    def patched(instance, pin, source):
        if (instance, pin) in cut:
            return signals["fix"]
        return symbol("p" if source in driven else "o", source)

    for net in order:
        if net in driven:
            instance, pin = netlist.driver[net]
            text.append(f"(define-fun {symbol('p', net)} () Bool {expression(instance, pin, patched)})")

    # Register bits hold the complement of their QN
    def stored(nets, value):
        return "(and " + " ".join((f"(not {symbol('o', net)})" if (value >> bit) & 1 else symbol("o", net))
                                  for bit, net in enumerate(nets)) + ")"

    select = f"(and {stored(first, ESCAPE)} {stored(second, FEMMS_MAP_0F)})"
    wrong = []
    for bit, register in registers.items():
        net = d_nets[bit]
        after = patched(register, "D", net)
        before = symbol("o", net)
        if bit in LENGTH_BITS:
            value = "true" if ((FIXED_LENGTH >> (bit % 4)) & 1) else "false"
            expected = f"(ite {select} {value} {before})"
        else:
            expected = before
        wrong.append(f"(distinct {after} {expected})")

    # Every group holds the same mode, and mode 3 is not used
    for bit, nets in modes.items():
        for other in nets[1:]:
            text.append(f"(assert (= {symbol('o', nets[0])} {symbol('o', other)}))")
    if 0 in modes and 1 in modes:
        text.append(f"(assert (or {symbol('o', modes[0][0])} {symbol('o', modes[1][0])}))")
    text.append(f"(assert (or {' '.join(wrong)}))")
    text.append("(check-sat)")
    try:
        with open(workfile, "w") as file:
            file.write("\n".join(text) + "\n")
        result = subprocess.run([solver, "-smt2", f"-T:{timeout}", workfile], capture_output=True,
                                text=True, timeout=timeout + 30)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReadError(f"solver on {workfile}: {error}")
    answer = result.stdout.strip().splitlines()[-1:] or [""]
    if answer[0] == "unsat":
        return True
    if answer[0] == "sat":
        return False
    return None

# ------------------------------------------------------------------------------
# Fix search for one start byte
# ------------------------------------------------------------------------------

def body_bits(stimulus, start, femms_fixed):
    words = [body_word(start, line, mode == 2, femms_fixed) for line, mode in zip(stimulus.lines, stimulus.modes)]
    return [stimulus.word((word >> bit) & 1 for word in words) for bit in range(BODY_BITS)]


def body_registers(start):
    group, base = start // 16, (start % 16) * BODY_BITS
    return [f"u_decode.g_f2[{group}].body_q[{base + bit}]$_DFF_P_" for bit in range(BODY_BITS)]


def kept_registers(netlist, start):
    # Synthesis drops a body register that can only hold zero, as the REX.W
    # bit of start byte 0, which has no byte before it. The fix search then
    # requires the table model to read zero there.
    return {bit: name for bit, name in enumerate(body_registers(start)) if name in netlist.instances}


def byte_nets(netlist, position):
    group, base = position // 16, (position % 16) * 8
    nets = []
    for bit in range(8):
        name = f"u_decode.g_f1[{group}].byte_q[{base + bit}]$_DFF_P_"
        if name not in netlist.instances:
            raise ReadError(f"netlist: no register {name}")
        pins = netlist.instances[name][1]
        if "QN" not in pins or not pins["QN"]:
            raise ReadError(f"netlist: {name} has no QN net")
        nets.append(pins["QN"])
    return nets


def cube_nets(simulator, position):
    # Nets that depend on the second byte alone, evaluated on all 256 values,
    # and those among them that are a product term (or its complement) that
    # holds for 0E.
    netlist, cells = simulator.netlist, simulator.cells
    full = (1 << 256) - 1
    values = {}
    for bit, net in enumerate(byte_nets(netlist, position)):
        values[net] = ~sum(1 << value for value in range(256) if (value >> bit) & 1) & full
    frontier, visited = list(values), set()
    env = {"ZERO": 0, "ONES": full}
    while frontier:
        net = frontier.pop()
        for instance, _ in netlist.loads.get(net, []):
            if instance in visited or simulator.is_register(instance):
                continue
            inputs = simulator.inputs_of(instance)
            if not all(source in values for _, source in inputs):
                continue
            visited.add(instance)
            master, pins = netlist.instances[instance]
            env["v"] = {name: values[source] for name, source in inputs}
            for pin, code in cells[master]["outputs"].items():
                if pins.get(pin):
                    values[pins[pin]] = eval(code, env) & full
                    frontier.append(pins[pin])

    found = []
    for net, value in values.items():
        for polarity, function in (("P", value), ("Q", ~value & full)):
            if not (function >> FEMMS_MAP_0F) & 1:
                continue
            members = [v for v in range(256) if (function >> v) & 1]
            literals = {}
            for bit in range(8):
                seen = {(v >> bit) & 1 for v in members}
                if len(seen) == 1:
                    literals[bit] = seen.pop()
            if len(members) == 2 ** (8 - len(literals)):
                found.append({"net": net, "polarity": polarity, "literals": literals})
    return found


def cube_text(literals):
    return "".join(str(literals[bit]) if bit in literals else "x" for bit in range(7, -1, -1))


# Gate kinds a realization may use, with the Python form of each
KIND_FUNCTION = {
    "inv": lambda a: ~a, "and2": lambda a, b: a & b, "or2": lambda a, b: a | b,
    "nand2": lambda a, b: ~(a & b), "nor2": lambda a, b: ~(a | b),
    "nand3": lambda a, b, c: ~(a & b & c), "nor3": lambda a, b, c: ~(a | b | c),
    "aoi21": lambda a1, a2, b: ~((a1 & a2) | b), "oai21": lambda a1, a2, b: ~((a1 | a2) & b),
}


def term_options(signals):
    # Ways to AND the cubes of the signals with spare kinds. A P signal is its
    # cube and a Q signal the complement. Returns (gates, output, polarity).
    polarities = tuple(polarity for _, polarity in signals)
    names = {f"s{index}": name for index, (name, _) in enumerate(signals)}
    options = []
    for gates, output, polarity in term_shapes(polarities):
        options.append(([(kind, [names.get(item, item) for item in inputs], out) for kind, inputs, out in gates],
                        names.get(output, output), polarity))
    return options


@functools.lru_cache(maxsize=None)
def term_shapes(polarities):
    shapes = []

    def search(pool, gates):
        if len(gates) > 4:
            return
        if len(pool) == 1:
            shapes.append((tuple(gates), pool[0][0], pool[0][1]))
            return
        ps = [item for item in pool if item[1] == "P"]
        qs = [item for item in pool if item[1] == "Q"]
        steps = []
        for size, kind, out in ((3, "nand3", "Q"), (2, "nand2", "Q"), (2, "and2", "P")):
            if len(ps) >= size:
                steps.append((kind, ps[:size], out))
        for size, kind, out in ((3, "nor3", "P"), (2, "nor2", "P"), (2, "or2", "Q")):
            if len(qs) >= size:
                steps.append((kind, qs[:size], out))
        if ps and qs:
            steps.append(("inv", ps[:1], "Q"))
            steps.append(("inv", qs[:1], "P"))
        for kind, used, out in steps:
            name = f"t{len(gates)}"
            rest = [item for item in pool if item not in used]
            search(rest + [(name, out)], gates + [(kind, tuple(item[0] for item in used), name)])

    search([(f"s{index}", polarity) for index, polarity in enumerate(polarities)], [])
    # Keep the cheapest shape for each output polarity, last gate and mix
    kept = {}
    for gates, output, polarity in shapes:
        key = (polarity, gates[-1][0] if gates else "", tuple(sorted(gate[0] for gate in gates)))
        if key not in kept or len(gates) < len(kept[key][0]):
            kept[key] = (gates, output, polarity)
    return tuple(kept.values())


def join_options(operation, term, complement):
    # Gates that join the term into the cut net n. Returns (gates, series)
    # where series counts the gates added on the path of n.
    gates, output, polarity = term
    options = []
    if operation == "or":
        if polarity == "P":
            options.append((gates + [("or2", ["n", output], "fix")], 1))
        else:
            if complement:
                options.append((gates + [("nand2", ["nbar", output], "fix")], 1))
            options.append((gates + [("inv", [output], "tp"), ("or2", ["n", "tp"], "fix")], 1))
        last = gates[-1] if gates else None
        if complement and last and last[0] == "nor2" and last[2] == output:
            options.append((gates[:-1] + [("oai21", last[1] + ["nbar"], "fix")], 1))
    else:
        if polarity == "Q":
            options.append((gates + [("and2", ["n", output], "fix")], 1))
        else:
            if complement:
                options.append((gates + [("nor2", ["nbar", output], "fix")], 1))
            options.append((gates + [("inv", [output], "tq"), ("and2", ["n", "tq"], "fix")], 1))
        last = gates[-1] if gates else None
        if complement and last and last[0] == "and2" and last[2] == output:
            options.append((gates[:-1] + [("aoi21", last[1] + ["nbar"], "fix")], 1))
    return options


def scarcity(gates):
    return sum(1.0 / CLUSTER_MIX[kind] for kind, _, _ in gates)


def evaluate_gates(gates, signals, mask):
    values = dict(signals)
    for kind, inputs, output in gates:
        values[output] = KIND_FUNCTION[kind](*(values[name] for name in inputs)) & mask
    return values["fix"]


def find_fix(simulator, start, fail, solver, timeout, workfile, exact):
    netlist = simulator.netlist
    stimulus = simulator.stimulus
    mask = stimulus.mask
    registers = body_registers(start)
    original = body_bits(stimulus, start, False)
    fixed = body_bits(stimulus, start, True)
    kept = kept_registers(netlist, start)
    for bit, name in enumerate(registers):
        if name not in kept.values() and (original[bit] != 0 or fixed[bit] != 0):
            raise ReadError(f"netlist: no register {name}")
    d_nets = [netlist.instances[name][1]["D"] for name in kept.values()]

    # Model against the netlist, then the bits that the fix changes
    for bit, net in zip(kept, d_nets):
        if simulator.value(net) != original[bit]:
            fail(f"start byte {start}: body bit {bit} of the netlist differs from the table model")
            return None
    changed = {registers[bit] for bit in range(BODY_BITS) if original[bit] != fixed[bit]}
    if not changed:
        return {"start": start, "changed": 0}

    second = stimulus.word(line[start + 1] == FEMMS_MAP_0F for line in stimulus.lines)
    order, _ = simulator.cone(d_nets)
    own = set(kept.values())

    # Cut points: a net and those of its loads whose cone ends in this body only
    cuts = []
    for net in order + [n for n in d_nets if n not in order]:
        loads = []
        for load in netlist.loads.get(net, []):
            _, ends = simulator.forward([load])
            if ends and all(end[0] in own and end[1] == "D" for end in ends):
                loads.append(load)
        if not loads:
            continue
        _, ends = simulator.forward(loads)
        if not changed <= {end[0] for end in ends}:
            continue
        cuts.append((net, loads))

    def proves(net, loads, new_value):
        result = simulator.replaced(net, loads, new_value)
        for (instance, pin), got in result.items():
            match = BODY_REGISTER.match(instance)
            if match and pin == "D" and instance in own:
                if got != fixed[registers.index(instance)]:
                    return False
            elif got != simulator.value(netlist.instances[instance][1][pin]):
                return False
        return True

    valid = []
    for net, loads in cuts:
        value = simulator.value(net)
        for operation, new_value in (("or", value | second), ("and_not", value & ~second & mask)):
            if new_value != value and proves(net, loads, new_value):
                valid.append((net, loads, operation))
    if not valid:
        fail(f"start byte {start}: no single join point takes the 0E term")
        return None

    # Existing complement of each cut net
    signature = {}
    for item in order:
        signature.setdefault(simulator.value(item), item)

    # Term inputs: existing product terms of the second byte
    cubes = cube_nets(simulator, start + 1)
    literal_sets = [frozenset(cube["literals"].items()) for cube in cubes]
    covers = []
    for size in range(1, 6):
        for combination in itertools.combinations(range(len(cubes)), size):
            union = frozenset().union(*(literal_sets[index] for index in combination))
            if (exact or size == 5) and len(union) != 8:
                continue
            if any(literal_sets[index] <= frozenset().union(*(literal_sets[other] for other in combination
                                                                if other != index))
                   for index in combination):
                continue
            covers.append((combination, union))

    candidates = []
    for number_, (net, loads, operation) in enumerate(valid):
        complement = signature.get(~simulator.value(net) & mask)
        for combination, union in covers:
            if exact and len(union) != 8:
                continue
            signals = [(f"c{index}", cubes[index]["polarity"]) for index in combination]
            choice = None
            for option in term_options(signals):
                for gates, series in join_options(operation, option, complement is not None):
                    key = (len(gates), series, scarcity(gates), len(combination), number_)
                    if choice is None or key < choice[0]:
                        choice = (key, gates, series)
            if choice is not None:
                candidates.append((choice[0], net, loads, operation, complement, combination, choice,
                                   len(union) != 8))
    candidates.sort(key=lambda item: item[0])

    # Cheapest first: the stimulus rejects most wrong ones, the solver proves.
    # A few proved joins are kept, with every way to build each, so that the
    # whole array can be fitted to the clusters afterwards.
    proved = []
    refuted = 0
    calls = 0
    # Terms with don't-cares are tried a limited number of times, and a few
    # exact terms are kept beside them
    exact_limit = PROVED_JOINS if exact else EXACT_JOINS
    counts = {True: 0, False: 0}
    for key, net, loads, operation, complement, combination, choice, loose in candidates:
        loose_done = exact or counts[True] >= PROVED_JOINS or calls >= SOLVER_CALLS
        if loose_done and counts[False] >= exact_limit:
            break
        if (loose and loose_done) or (not loose and counts[False] >= exact_limit):
            continue
        # An exact join already proved covers all its exact terms
        if not loose and any(pair["exact"] and pair["net"] == net and pair["loads"] == loads
                             and pair["operation"] == operation for pair in proved):
            continue
        value = simulator.value(net)
        candidate = {"key": key, "net": net, "loads": loads, "operation": operation,
                     "complement": complement, "cubes": [cubes[index] for index in combination],
                     "names": [f"c{index}" for index in combination], "gates": choice[1],
                     "series": choice[2]}
        signals = {"n": value}
        if complement:
            signals["nbar"] = simulator.value(complement)
        for name, cube in zip(candidate["names"], candidate["cubes"]):
            signals[name] = simulator.value(cube["net"])
        if not proves(net, loads, evaluate_gates(choice[1], signals, mask)):
            continue
        calls += loose
        verdict = prove(simulator, start, candidate, solver, timeout, workfile)
        if verdict is None:
            fail(f"start byte {start}: the solver gave no answer on {net}")
            return None
        if not verdict:
            if not proved:
                refuted += 1
            continue
        counts[loose] += 1
        # Every exact cover gives the same term, so each is a way to build
        # this join; a term with don't-cares keeps its own cover only.
        covers_here = [combination] if loose else [item for item, union in covers if len(union) == 8]
        proved.append({"net": net, "loads": loads, "operation": operation, "complement": complement,
                       "exact": not loose, "covers": covers_here, "proof": candidate,
                       "driver": netlist.driver.get(net, ("", ""))[0]})
    if not proved:
        fail(f"start byte {start}: no realization of the 0E term with spare kinds was proved")
        return None

    best = dict(proved[0]["proof"])
    best.update({"start": start, "changed": len(changed), "kinds": kind_count(best["gates"]),
                 "refuted": refuted, "pairs": proved, "cubes_all": cubes,
                 "driver": proved[0]["driver"]})
    return best


def input_depths(gates):
    # Gates from each input to the join output
    depth = {"fix": 0}
    for kind, inputs, output in reversed(gates):
        for name in inputs:
            depth[name] = max(depth.get(name, 0), depth[output] + 1)
    return depth


def pair_options(fix, number_, pair):
    cubes = fix["cubes_all"]
    proof = pair["proof"]
    options = []
    for combination in pair["covers"]:
        names = [f"c{index}" for index in combination]
        signals = [(name, cubes[index]["polarity"]) for name, index in zip(names, combination)]
        for option in term_options(signals):
            for gates, series in join_options(pair["operation"], option, pair["complement"] is not None):
                if len(gates) > MAX_CELLS:
                    continue
                chosen_cubes = [cubes[index] for index in combination]
                options.append({
                    "start": fix["start"], "pair": number_, "net": pair["net"], "loads": pair["loads"],
                    "operation": pair["operation"], "complement": pair["complement"],
                    "cubes": chosen_cubes, "names": names, "gates": gates, "series": series,
                    "kinds": kind_count(gates), "key": (len(gates), series, scarcity(gates)),
                    "driver": pair["driver"], "point": pair["point"], "region": pair["region"],
                    "reach": pair["reach"],
                    "proved": (gates == proof["gates"] and [c["net"] for c in chosen_cubes]
                               == [c["net"] for c in proof["cubes"]]),
                })
    return options


def kind_count(gates):
    kinds = {}
    for kind, _, _ in gates:
        kinds[kind] = kinds.get(kind, 0) + 1
    return kinds


def inventory(simulator, start):
    # Nets of the netlist that equal a signal of the table model, either way up
    stimulus = simulator.stimulus
    decoded = [body_decode(start, line, mode == 2, False)[1]
               for line, mode in zip(stimulus.lines, stimulus.modes)]
    registers = kept_registers(simulator.netlist, start)
    roots = [simulator.netlist.instances[name][1]["D"] for name in registers.values()]
    order, _ = simulator.cone(roots)
    nets = list(order)
    for position in (start, start + 1):
        for cube in cube_nets(simulator, position):
            if cube["net"] not in nets:
                nets.append(cube["net"])
    by_value = {}
    for net in nets:
        by_value.setdefault(simulator.value(net), []).append(net)
    found = {}
    for name in decoded[0]:
        value = stimulus.word(item[name] for item in decoded)
        same = by_value.get(value, [])
        inverse = by_value.get(~value & stimulus.mask, [])
        found[name] = [(net, "true") for net in same] + [(net, "complement") for net in inverse]
    return found


def recheck(netlist, cells, fix, seed, fail):
    # A second, larger stimulus on the chosen gates alone
    stimulus = make_stimulus(fix["start"], SECOND_VECTORS, seed)
    simulator = Simulator(netlist, cells, stimulus)
    mask = stimulus.mask
    registers = body_registers(fix["start"])
    fixed = body_bits(stimulus, fix["start"], True)
    signals = {"n": simulator.value(fix["net"])}
    if fix["complement"]:
        signals["nbar"] = simulator.value(fix["complement"])
    for name, cube in zip(fix["names"], fix["cubes"]):
        signals[name] = simulator.value(cube["net"])
    new_value = evaluate_gates(fix["gates"], signals, mask)
    result = simulator.replaced(fix["net"], fix["loads"], new_value)
    for (instance, pin), got in result.items():
        if instance in registers and pin == "D":
            want = fixed[registers.index(instance)]
        else:
            want = simulator.value(netlist.instances[instance][1][pin])
        if got != want:
            fail(f"start byte {fix['start']}: second stimulus finds {instance}/{pin} wrong")
            return False
    return True

# ------------------------------------------------------------------------------
# Clusters in reach and the provision
# ------------------------------------------------------------------------------

def in_reach(point, regions, clusters):
    region = region_of(point, regions)
    reach = [(distance(point, cluster["box"]), name) for name, cluster in clusters.items()]
    return region, sorted((gap, name) for gap, name in reach if gap <= region["limit"])


def assign(fixes, clusters, solver, timeout, workfile, min_slack):
    # One way per start byte and a cluster in its reach for every gate, no
    # cluster giving more of a kind than it holds. The integer program serves
    # as many start bytes as it can, then uses as few cells as it can. With
    # min_slack None the ways are fitted by count alone.
    objective, rows, bounds, integers, binaries = [], [], [], [], []
    used = {}
    names = {}
    for fix in fixes:
        options = fit_options(fix, min_slack)
        fix["count_ways" if min_slack is None else "fit_ways"] = len(options)
        if not options:
            continue
        served = f"s_{fix['start']}"
        binaries.append(served)
        objective.append(f"+ {SERVED_WEIGHT} {served}")
        choices = []
        for index, option in enumerate(options):
            choose = f"x_{fix['start']}_{index}"
            names[choose] = (fix, option, index)
            binaries.append(choose)
            choices.append(choose)
            objective.append(f"- {sum(option['kinds'].values())} {choose}")
            for kind, count in option["kinds"].items():
                shares = []
                for _, cluster in option["reach"]:
                    share = f"a_{fix['start']}_{index}_{kind}_{cluster}"
                    shares.append(share)
                    integers.append(share)
                    bounds.append(f" 0 <= {share} <= {count}")
                    used.setdefault((cluster, kind), []).append(share)
                rows.append(f" k_{fix['start']}_{index}_{kind}: {' + '.join(shares)} - {count} {choose} = 0")
        rows.append(f" one_{fix['start']}: {' + '.join(choices)} - {served} = 0")
    for (cluster, kind), shares in sorted(used.items()):
        rows.append(f" cap_{cluster}_{kind}: {' + '.join(shares)} <= {clusters[cluster]['kinds'].get(kind, 0)}")
    text = ["Maximize", " obj: " + " ".join(objective), "Subject To"] + rows + ["Bounds"] + bounds
    text += ["General", " " + " ".join(integers), "Binary", " " + " ".join(binaries), "End"]
    solution = workfile + ".sol"
    try:
        with open(workfile, "w") as file:
            file.write("\n".join(text) + "\n")
        command = f"set limits time {timeout} read {workfile} optimize write solution {solution} quit"
        subprocess.run([solver, "-c", command], capture_output=True, text=True, timeout=timeout + 60)
        with open(solution) as file:
            lines = file.read().splitlines()
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReadError(f"integer program {workfile}: {error}")
    if not lines or not lines[0].startswith("solution status:"):
        raise ReadError(f"{solution}: no solution status")
    status = lines[0].split(":", 1)[1].strip()
    if status == "infeasible" or "no solution" in status:
        raise ReadError(f"{solution}: {status}")
    values = {}
    for line in lines[1:]:
        fields = line.split()
        if not fields or fields[0] == "objective":
            continue
        try:
            values[fields[0]] = round(float(fields[1]))
        except (IndexError, ValueError):
            raise ReadError(f"{solution}: line '{line}' not understood")
    chosen = {}
    for choose, (fix, option, index) in names.items():
        if values.get(choose, 0) != 1:
            continue
        placement = []
        for kind in option["kinds"]:
            for _, cluster in option["reach"]:
                placement += [(kind, cluster)] * values.get(f"a_{fix['start']}_{index}_{kind}_{cluster}", 0)
        if sum(option["kinds"].values()) != len(placement):
            raise ReadError(f"{solution}: start byte {fix['start']} placed in part")
        chosen[fix["start"]] = (option, placement)
    cells = sum(sum(option["kinds"].values()) for option, _ in chosen.values())
    fit = {"served": len(chosen), "cells": cells, "cells_least": status == "optimal solution found",
           "status": status}
    return chosen, fit


def max_flow_by_kind(fixes, clusters):
    # Each kind is placed on its own: a start byte may draw a kind from any
    # cluster in its reach, up to that cluster's count.
    result = {}
    kinds = sorted({kind for fix in fixes for kind in fix["kinds"]})
    for kind in kinds:
        demand = [(fix["start"], fix["kinds"].get(kind, 0), [name for _, name in fix["reach"]])
                  for fix in fixes if fix["kinds"].get(kind, 0)]
        capacity = {name: cluster["kinds"].get(kind, 0) for name, cluster in clusters.items()}
        units = []
        for start, count, names in demand:
            units.extend([(start, names)] * count)
        owner = {}

        def place(index, seen):
            for name in units[index][1]:
                for slot in range(capacity[name]):
                    key = (name, slot)
                    if key in seen:
                        continue
                    seen.add(key)
                    if key not in owner or place(owner[key], seen):
                        owner[key] = index
                        return True
            return False

        placed = sum(1 for index in range(len(units)) if place(index, set()))
        reachable = set(name for _, _, names in demand for name in names)
        result[kind] = {"needed": len(units), "placed": placed,
                        "held": sum(capacity[name] for name in reachable)}
    return result

# ------------------------------------------------------------------------------
# Slack table
# ------------------------------------------------------------------------------

SLACK_FIELDS = ("start", "kind", "index", "net", "slack_ps", "arrival_ps", "endpoint", "startpoint")


def read_slack(path):
    table = {}
    with opened(path) as file:
        rows = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    if not rows or tuple(rows[0]) != SLACK_FIELDS:
        raise ReadError(f"{path}: header is not {' '.join(SLACK_FIELDS)}")
    for number_, row in enumerate(rows[1:], 2):
        if len(row) != len(SLACK_FIELDS) or row[1] not in ("join", "input", "body"):
            raise ReadError(f"{path}:{number_}: row not understood")
        entry = dict(zip(SLACK_FIELDS, row))
        for key in ("slack_ps", "arrival_ps"):
            entry[key] = number(entry[key], f"{path}:{number_}")
        key = (int(entry["start"]), entry["kind"], entry["index"] if entry["kind"] == "join"
               else entry["net"])
        table[key] = entry
    if not table:
        raise ReadError(f"{path}: no rows")
    return table


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def kinds_text(kinds):
    order = list(CLUSTER_MIX)
    return ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds, key=order.index))


def build(args, netlist, cells, components, sizes, units, regions, clusters, starts, detail, fail):
    fixes = []
    for start in starts:
        stimulus = make_stimulus(start, VECTORS, args.seed + start)
        simulator = Simulator(netlist, cells, stimulus)
        try:
            fix = find_fix(simulator, start, fail, args.solver, args.timeout, args.nets + ".smt2",
                           args.term == "exact")
        except ReadError as error:
            fail(str(error))
            fix = None
        if fix is None:
            continue
        if fix["changed"] == 0:
            say(f"start byte {start}: the fix changes no body bit")
            continue
        if not recheck(netlist, cells, fix, args.seed + 1000 + start, fail):
            continue
        if start in detail:
            # The solver must refute a join that leaves the net as it was
            planted = dict(fix, gates=[("inv", ["n"], "t0"), ("inv", ["t0"], "fix")])
            verdict = prove(simulator, start, planted, args.solver, args.timeout, args.nets + ".smt2")
            fix["planted"] = verdict
            if verdict is not False:
                fail(f"start byte {start}: the solver did not refute the planted no-op join")
            fix["inventory"] = inventory(simulator, start)
            fix["products"] = sorted(fix["cubes_all"], key=lambda cube: -len(cube["literals"]))
        for pair in fix["pairs"]:
            if not pair["driver"]:
                raise ReadError(f"start byte {start}: join net {pair['net']} has no driving cell")
            point = centre_of(pair["driver"], components, sizes, units)
            pair["point"] = point
            pair["region"], pair["reach"] = in_reach(point, regions, clusters)
        first = fix["pairs"][0]
        fix["point"], fix["region"], fix["reach"] = first["point"], first["region"], first["reach"]
        fixes.append(fix)
        say(f"start byte {start:2d}: join {fix['net']} ({fix['operation']}), term "
            f"{' & '.join(cube_text(cube['literals']) for cube in fix['cubes'])}, "
            f"{kinds_text(fix['kinds'])}, {len(fix['reach'])} clusters in reach, "
            f"{len(fix['pairs'])} joins proved")

    # Join points and term inputs for the timing script
    try:
        with open(args.nets, "w") as file:
            file.write("start\tkind\tindex\tnet\tloads\n")
            for fix in fixes:
                inputs = {cube["net"] for cube in fix["cubes_all"]}
                for number_, pair in enumerate(fix["pairs"]):
                    loads = " ".join(f"{instance}/{pin}" for instance, pin in pair["loads"])
                    file.write(f"{fix['start']}\tjoin\t{number_}\t{pair['net']}\t{loads}\n")
                    if pair["complement"]:
                        inputs.add(pair["complement"])
                for net in sorted(inputs):
                    file.write(f"{fix['start']}\tinput\t-\t{net}\t-\n")
    except OSError as error:
        fail(f"cannot write {args.nets}: {error}")
    return fixes


def timed_options(fix, table):
    # Every way of every proved join, with its setup slack after the fix:
    # each gate between an input and the join output costs GATE_COST_PS.
    options = []
    for number_, pair in enumerate(fix["pairs"]):
        join = table.get((fix["start"], "join", str(number_)))
        if join is None or join["net"] != pair["net"]:
            raise ReadError(f"start byte {fix['start']}: no slack row for join {pair['net']}")
        required = join["arrival_ps"] + join["slack_ps"]
        for option in pair_options(fix, number_, pair):
            depths = input_depths(option["gates"])
            after = math.inf
            for name, depth in depths.items():
                if name == "n":
                    after = min(after, join["slack_ps"] - GATE_COST_PS * depth)
                    continue
                if name == "nbar":
                    net = pair["complement"]
                elif name in option["names"]:
                    net = option["cubes"][option["names"].index(name)]["net"]
                else:
                    continue
                entry = table.get((fix["start"], "input", net))
                if entry is None:
                    raise ReadError(f"start byte {fix['start']}: no arrival row for {net}")
                after = min(after, required - entry["arrival_ps"] - GATE_COST_PS * depth)
            option["after_ps"] = after
            option["timing"] = join
            options.append(option)
    return options


def fit_options(fix, min_slack):
    # Ways within two cells of the cheapest, the best-timed one for each mix
    # and join
    pool = [option for option in fix["options"] if min_slack is None or option["after_ps"] >= min_slack]
    if not pool:
        return []
    least = min(sum(option["kinds"].values()) for option in pool)
    kept, seen = [], set()
    for option in sorted(pool, key=lambda item: (item["key"][0], -item["after_ps"], item["key"][2])):
        mark = (tuple(sorted(option["kinds"].items())), option["pair"])
        if sum(option["kinds"].values()) <= least + 2 and mark not in seen:
            seen.add(mark)
            kept.append(option)
    return kept[:FIT_WAYS]


def main():
    parser = argparse.ArgumentParser(description="spare cost of the 0F 0E fix in the decode array")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--detail", default="3,30,60")
    parser.add_argument("--starts", default="0-62")
    parser.add_argument("--nets", required=True, help="join points for the timing script")
    parser.add_argument("--slack", help="slack table of the timing script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--state", required=True, help="fixes kept between the two passes")
    parser.add_argument("--top", default="lpd")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--term", choices=("any", "exact"), default="any",
                        help="exact: the term is 'second byte is 0E' with no don't-care")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--fit-solver", default="scip", help="integer program solver")
    parser.add_argument("--fit-timeout", type=int, default=300)
    parser.add_argument("--min-slack", type=float, default=0.0,
                        help="least setup slack after the fix, in ps")
    args = parser.parse_args()

    problems = []

    def fail(text):
        problems.append(text)
        say(f"FAIL {text}")

    try:
        match = re.fullmatch(r"(\d+)-(\d+)", args.starts)
        if not match:
            raise ReadError(f"--starts '{args.starts}' is not FIRST-LAST")
        starts = list(range(int(match.group(1)), int(match.group(2)) + 1))
        if not math.isfinite(args.min_slack):
            raise ReadError(f"--min-slack {args.min_slack} is not a number")
        detail = [int(item) for item in args.detail.split(",")]
        if not starts or any(start not in starts for start in detail) or starts[-1] >= LINE_BYTES - 1:
            raise ReadError("start bytes out of range")

        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist, args.top)
        prepare_cells(cells, {master for master, _ in netlist.instances.values()})
        connect(netlist, cells)
        sizes = read_lef_sizes(args.lef)
        units, components = read_def_components(args.def_path)
        regions, clusters = read_clusters(args.plan, args.regions, sizes, units, components)
        slack = read_slack(args.slack) if args.slack else None
    except ReadError as error:
        say(f"FAIL {error}")
        return 2

    say(f"decode fix 0F 0E without ModRM, {args.netlist}")
    say(f"{len(netlist.instances)} instances, {len(clusters)} spare clusters")

    if slack is None:
        fixes = build(args, netlist, cells, components, sizes, units, regions, clusters,
                      starts, detail, fail)
        try:
            with open(args.state, "wb") as file:
                pickle.dump({"fixes": fixes, "problems": problems}, file)
        except OSError as error:
            fail(f"cannot write {args.state}: {error}")
        say(f"wrote {args.nets} and {args.state}; run the timing script, then this one with --slack")
        return 1 if problems else 0

    # The report pass takes the fixes of the nets pass, whose join points the
    # slack table was made for
    try:
        with open(args.state, "rb") as file:
            state = pickle.load(file)
    except (OSError, pickle.UnpicklingError, EOFError) as error:
        say(f"FAIL cannot read {args.state}: {error}")
        return 2
    fixes = state["fixes"]
    for text in state["problems"]:
        fail(text)
    try:
        for fix in fixes:
            fix["options"] = timed_options(fix, slack)
            body = slack.get((fix["start"], "body", "-"))
            if body is None:
                raise ReadError(f"start byte {fix['start']}: no slack row for the length bits")
            fix["body_slack_ps"] = body["slack_ps"]
        # By count alone, then with setup met
        counted, count_fit = assign(fixes, clusters, args.fit_solver, args.fit_timeout,
                                    args.nets + ".count.lp", None)
        chosen, fit = assign(fixes, clusters, args.fit_solver, args.fit_timeout,
                             args.nets + ".fit.lp", args.min_slack)
    except ReadError as error:
        fail(str(error))
        return 2
    fit["count"] = count_fit
    fit["counted_kinds"] = {}
    for option, _ in counted.values():
        for kind, number_ in option["kinds"].items():
            fit["counted_kinds"][kind] = fit["counted_kinds"].get(kind, 0) + number_

    # Prove each fitted way that was not the one the solver saw
    for fix in fixes:
        fix["cheapest"] = dict(fix["kinds"])
        fix["best_after_ps"] = max((option["after_ps"] for option in fix["options"]), default=-math.inf)
        pick = chosen.get(fix["start"])
        if pick is None:
            fail(f"start byte {fix['start']}: no way keeps {args.min_slack:g} ps of setup slack "
                 f"and fits the clusters in reach")
            fix["placement"] = None
            continue
        option, placement = pick
        if not option["proved"]:
            stimulus = make_stimulus(fix["start"], 64, args.seed)
            verdict = prove(Simulator(netlist, cells, stimulus), fix["start"], option,
                            args.solver, args.timeout, args.nets + ".smt2")
            if verdict is not True:
                fail(f"start byte {fix['start']}: the fitted way on {option['net']} is not proved")
        for key in ("net", "loads", "operation", "complement", "cubes", "names", "gates", "series",
                    "kinds", "driver", "point", "region", "reach", "after_ps", "timing"):
            fix[key] = option[key]
        fix["placement"] = placement

    flows = max_flow_by_kind([fix for fix in fixes if fix.get("placement")], clusters)
    write_report(args, fixes, detail, clusters, flows, slack, problems, fit)
    if problems:
        say(f"FAIL {len(problems)} problems")
        return 1
    say("done")
    return 0


def write_report(args, fixes, detail, clusters, flows, slack, problems, fit):
    lines = []
    lines.append(f"decode fix 0F 0E without ModRM, from {args.netlist}")
    lines.append("term: " + ("exactly 'second byte is 0E'" if args.term == "exact"
                             else "any product of the second byte that the solver proves"))
    lines.append(f"timing: {args.slack}, {GATE_COST_PS:.0f} ps for each added gate in series, "
                 f"at least {args.min_slack:g} ps of setup slack after the fix")
    lines.append("")
    lines.append("start  join net      op       term (second byte)                         fitted kinds"
                 "                  clusters        slack_ps  after_ps  best_ps  bits_ps")
    for fix in fixes:
        placed = fix.get("placement")
        clusters_used = ",".join(sorted({name.replace("decode_", "d").replace("strip_", "s")
                                         .replace("chains_", "c") for _, name in placed})) if placed else "-"
        timing = fix.get("timing") if placed else None
        lines.append(f"{fix['start']:5d}  {fix['net']:12s}  {fix['operation']:7s}  "
                     f"{' & '.join(cube_text(c['literals']) + c['polarity'] for c in fix['cubes']):42s} "
                     f"{(kinds_text(fix['kinds']) if placed else 'none'):29s} {clusters_used:14s} "
                     f"{(format(timing['slack_ps'], '8.1f') if timing else '       -')}  "
                     f"{(format(fix['after_ps'], '8.1f') if timing else '       -')}  "
                     f"{fix['best_after_ps']:7.1f}  {fix['body_slack_ps']:7.1f}")
    lines.append("")
    for start in detail:
        fix = next((item for item in fixes if item["start"] == start), None)
        if fix is None:
            lines.append(f"start byte {start}: no fix found")
            continue
        lines.append(f"start byte {start}")
        lines.append(f"  join net        {fix['net']} driven by {fix['driver']} at "
                     f"({fix['point'][0]:.2f}, {fix['point'][1]:.2f}) um, {len(fix['loads'])} loads cut, "
                     f"op {fix['operation']}")
        lines.append(f"  complement net  {fix['complement'] or 'none'}")
        lines.append(f"  proof           {len(fix['pairs'])} joins proved, {fix['refuted']} cheaper joins "
                     f"refuted; planted no-op join "
                     f"{'refuted' if fix.get('planted') is False else 'NOT refuted'}")
        for signal, nets in fix.get("inventory", {}).items():
            shown = ", ".join(f"{net} ({way})" for net, way in nets[:3]) or "none"
            lines.append(f"  existing net    {signal:32s} {shown}")
        widest = fix.get("products", [])[:4]
        if widest:
            lines.append("  widest products " + ", ".join(
                f"{cube['net']} {cube_text(cube['literals'])}{'' if cube['polarity'] == 'P' else ' (complement)'}"
                for cube in widest))
        lines.append(f"  cheapest way    {kinds_text(fix['cheapest'])}")
        if not fix.get("placement"):
            lines.append("  fitted way      none")
            continue
        for name, cube in zip(fix["names"], fix["cubes"]):
            lines.append(f"  term input      {name} = {cube['net']} ({cube_text(cube['literals'])}, "
                         f"{'true' if cube['polarity'] == 'P' else 'complement'})")
        for kind, inputs, output in fix["gates"]:
            lines.append(f"  gate            {output} = {kind}({', '.join(inputs)})")
        lines.append("  clusters        " + ", ".join(f"{name} {gap:.1f} um" for gap, name in fix["reach"]))
        lines.append("  fitted to       " + ", ".join(f"{kind} in {name}" for kind, name in fix["placement"]))
        timing = fix["timing"]
        lines.append(f"  worst path      {timing['startpoint']} to {timing['endpoint']}")
        lines.append(f"  slack           {timing['slack_ps']:.1f} ps through the cut loads at "
                     f"{timing['arrival_ps']:.1f} ps, {fix['after_ps']:.1f} ps after the fix, "
                     f"least at the length bits {fix['body_slack_ps']:.1f} ps")
    lines.append("")
    total, cheapest = {}, {}
    for fix in fixes:
        for kind, count in fix["cheapest"].items():
            cheapest[kind] = cheapest.get(kind, 0) + count
        if fix.get("placement"):
            for kind, count in fix["kinds"].items():
                total[kind] = total.get(kind, 0) + count
    counted = fit["counted_kinds"]
    count_fit = fit["count"]
    lines.append(f"start bytes with a proved fix {len(fixes)}; cheapest ways {sum(cheapest.values())} cells")
    lines.append(f"fit by count alone: {count_fit['served']} start bytes served with {count_fit['cells']} cells, "
                 f"integer program {count_fit['status']}")
    lines.append(f"fit with setup met: {fit['served']} start bytes served with {fit['cells']} cells, "
                 f"integer program {fit['status']}")
    union = sorted({name for fix in fixes for pair in fix["pairs"] for _, name in pair["reach"]})
    lines.append(f"clusters in reach of some join: {len(union)} ({', '.join(union)})")
    lines.append("kind    cheapest  by count  setup met  placed  held by those clusters")
    for kind in sorted(set(total) | set(cheapest) | set(counted), key=list(CLUSTER_MIX).index):
        flow = flows.get(kind, {"placed": 0})
        held = sum(clusters[name]["kinds"].get(kind, 0) for name in union)
        lines.append(f"{kind:7s} {cheapest.get(kind, 0):8d}  {counted.get(kind, 0):8d}  {total.get(kind, 0):9d}  "
                     f"{flow['placed']:6d}  {held:6d}")
    placed = [fix for fix in fixes if fix.get("placement")]
    if placed:
        lines.append(f"slack through the joins before the fix: least "
                     f"{min(fix['timing']['slack_ps'] for fix in placed):.1f} ps, most "
                     f"{max(fix['timing']['slack_ps'] for fix in placed):.1f} ps; after the fitted fix: least "
                     f"{min(fix['after_ps'] for fix in placed):.1f} ps")
    short = [fix["start"] for fix in fixes if fix["best_after_ps"] < args.min_slack]
    lines.append(f"start bytes with no way that meets setup: {len(short)}"
                 + (f" ({', '.join(str(start) for start in short)})" if short else ""))
    if problems:
        lines.append("")
        lines.extend(f"FAIL {text}" for text in problems)
    try:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    except OSError as error:
        problems.append(f"cannot write {args.report}: {error}")
    for line in lines:
        say(line)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReadError as error:
        say(f"FAIL {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(3)
