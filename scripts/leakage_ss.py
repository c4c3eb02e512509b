#!/usr/bin/env python3
# ==============================================================================
# leakage_ss.py -- slow-corner leakage of a layout from Liberty
# ==============================================================================

import argparse
import gzip
import os
import re
import sys
import traceback

KIT_LIBS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/lib/NLDM")
FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE")
THRESHOLDS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
SLOW_TEMPERATURE = 100.0
SLOW_VOLTAGE = 0.63

NO_MODEL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
REPAIR = re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire|input|output)")

THRESHOLD_ROWS = ("LVT", "RVT", "SLVT", "macro", "no model")
PURPOSE_ROWS = ("register", "clock tree", "hold buffers", "repair buffers",
                "logic", "fill, decap, tap", "macros")


class ReadError(Exception):
    pass


class Output:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        print(text, flush=True)
        self.lines.append(text)


say = Output()

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

UNIT_SCALE = {"": 1e3, "m": 1.0, "u": 1e-3, "n": 1e-6, "p": 1e-9, "f": 1e-12}
CELL = re.compile(r'\bcell\s*\(\s*"?([^"()\s]+)"?\s*\)\s*\{')
LEAKAGE_GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
CELL_LEAKAGE = re.compile(r'\bcell_leakage_power\s*:\s*"?([-+0-9.eE]+)')
VALUE = re.compile(r'\bvalue\s*:\s*"?([-+0-9.eE]+)')
WHEN = re.compile(r'\bwhen\s*:\s*"([^"]*)"')


def library_attribute(text, name, path):
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";\s]+)"?\s*;', text[:20000])
    if not match:
        raise ReadError(f"{path}: no {name}")
    return match.group(1)


def read_library(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")

    unit = library_attribute(text, "leakage_power_unit", path)
    match = re.fullmatch(r"([0-9.]+)([munpf]?)W", unit)
    if not match:
        raise ReadError(f"{path}: leakage_power_unit {unit} not understood")
    scale = float(match.group(1)) * UNIT_SCALE[match.group(2)]
    temperature = float(library_attribute(text, "nom_temperature", path))
    voltage = float(library_attribute(text, "nom_voltage", path))

    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    return {"unit": unit, "scale": scale, "temperature": temperature,
            "voltage": voltage, "cells": cells}


def state_mean(body):
    states = {}
    unconditional = None
    for group in LEAKAGE_GROUP.finditer(body):
        value = VALUE.search(group.group(1))
        if not value:
            return None, None
        when = WHEN.search(group.group(1))
        if when:
            key = re.sub(r"\s+", "", when.group(1))
            states[key] = states.get(key, 0.0) + float(value.group(1))
        else:
            unconditional = (unconditional or 0.0) + float(value.group(1))
    if states:
        return sum(states.values()) / len(states), unconditional
    return unconditional, None


def corner_text(library):
    return f"{library['temperature']:g} C, {library['voltage']:g} V, unit {library['unit']}"


def load_standard_cells(library_dir, thresholds):
    models = {}
    worst = (0.0, "")
    for threshold in ("LVT", "RVT", "SLVT"):
        if threshold not in thresholds:
            say(f"  {threshold:5} not read, no {threshold} cell in the layouts")
            continue
        paths = []
        for family in FAMILIES:
            pattern = re.compile(rf"asap7sc7p5t_{family}_{threshold}_SS_nldm_.*\.lib\.gz$")
            found = sorted(name for name in os.listdir(library_dir) if pattern.match(name))
            if len(found) != 1:
                raise ReadError(f"{library_dir}: {len(found)} files for {family} {threshold} SS")
            paths.append(found[0])
        paths.append(f"asap7sc7p5t_SEQ_{threshold}_SS_nldm_220123.lib")

        for name in paths:
            library = read_library(os.path.join(library_dir, name))
            say(f"  {threshold:5} {name:48} {corner_text(library)}")
            if (abs(library["temperature"] - SLOW_TEMPERATURE) > 1e-6
                    or abs(library["voltage"] - SLOW_VOLTAGE) > 1e-6):
                raise ReadError(f"{name} is not the slow corner "
                                f"({SLOW_TEMPERATURE:g} C, {SLOW_VOLTAGE:g} V)")
            for cell, body in library["cells"].items():
                if cell in models:
                    raise ReadError(f"{cell} is defined in {models[cell][1]} and {name}")
                value, unconditional = state_mean(body)
                if value is None:
                    raise ReadError(f"{name}: {cell} has no leakage_power value")
                models[cell] = (value * library["scale"], name)
                if unconditional:
                    difference = abs(value - unconditional) / unconditional
                    worst = max(worst, (difference, cell))
    return models, worst


def load_macros(paths):
    macros = {}
    for path in paths:
        library = read_library(path)
        say(f"  macro {os.path.basename(path):48} {corner_text(library)}")
        for cell, body in library["cells"].items():
            match = CELL_LEAKAGE.search(body)
            if not match:
                raise ReadError(f"{path}: {cell} has no cell_leakage_power")
            macros[cell] = (float(match.group(1)) * library["scale"], path, library)
    return macros

# ------------------------------------------------------------------------------
# DEF components
# ------------------------------------------------------------------------------

def read_components(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            declared = None
            for line in file:
                header = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if header:
                    declared = int(header.group(1))
                    break
            if declared is None:
                raise ReadError(f"{path}: no COMPONENTS section")
            section = []
            complete = False
            for line in file:
                if line.lstrip().startswith("END COMPONENTS"):
                    complete = True
                    break
                section.append(line)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if not complete:
        raise ReadError(f"{path}: COMPONENTS section has no end")

    components = []
    statements = "".join(section).split(";")
    if statements[-1].strip():
        raise ReadError(f"{path}: unterminated component: {statements[-1].strip()[:80]}")
    for statement in statements[:-1]:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2].startswith("+"):
            raise ReadError(f"{path}: component not understood: {statement.strip()[:80]}")
        components.append((fields[1], fields[2]))
    if len(components) != declared:
        raise ReadError(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    return components


def threshold_of(master):
    for suffix, threshold in THRESHOLDS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return threshold
    return None

# ------------------------------------------------------------------------------
# Leakage of one layout
# ------------------------------------------------------------------------------

def purpose_of(instance, master):
    if instance.startswith("clkbuf") or CLOCK_GATE.match(master):
        return "clock tree"
    if REGISTER.match(master):
        return "register"
    if instance.startswith("hold"):
        return "hold buffers"
    if REPAIR.match(instance):
        return "repair buffers"
    return "logic"


def leakage(path, components, models, macros):
    by_threshold = {row: [0, 0.0] for row in THRESHOLD_ROWS}
    by_purpose = {row: [0, 0.0] for row in PURPOSE_ROWS}
    zero_masters = {}
    unknown = {}

    for instance, master in components:
        if master in macros:
            value = macros[master][0]
            threshold, purpose = "macro", "macros"
        elif master in models:
            value = models[master][0]
            threshold, purpose = threshold_of(master), purpose_of(instance, master)
        elif NO_MODEL.match(master):
            value = 0.0
            threshold, purpose = "no model", "fill, decap, tap"
            zero_masters[master] = zero_masters.get(master, 0) + 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        if threshold is None:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        by_threshold[threshold][0] += 1
        by_threshold[threshold][1] += value
        by_purpose[purpose][0] += 1
        by_purpose[purpose][1] += value

    if unknown:
        for master, count in sorted(unknown.items()):
            say(f"ERROR {path}: {count} instances of {master}, which has no leakage model")
        raise ReadError(f"{path}: masters without a model: {' '.join(sorted(unknown))}")

    total = sum(row[1] for row in by_threshold.values())
    macro_total = by_threshold["macro"][1]
    return {"path": path, "threshold": by_threshold, "purpose": by_purpose,
            "zero": zero_masters, "total": total, "cells": total - macro_total,
            "count": len(components)}


def print_table(result):
    say()
    say(f"Layout {result['path']} ({result['count']} components)")
    say()
    say(f"  {'Threshold':22} {'Cells':>8} {'Leakage mW':>12}")
    for row in THRESHOLD_ROWS:
        count, value = result["threshold"][row]
        say(f"  {row:22} {count:8d} {value:12.6f}")
    say()
    say(f"  {'Purpose':22} {'Cells':>8} {'Leakage mW':>12}")
    for row in PURPOSE_ROWS:
        count, value = result["purpose"][row]
        say(f"  {row:22} {count:8d} {value:12.6f}")
    say()
    say(f"  {'total':22} {result['count']:8d} {result['total']:12.6f}")
    say(f"  {'total without macros':22} "
        f"{result['count'] - result['threshold']['macro'][0]:8d} {result['cells']:12.6f}")
    say()
    say("  No model, counted as zero:")
    for master, count in sorted(result["zero"].items()):
        say(f"    {master:30} {count:8d}")
    if not result["zero"]:
        say("    none")

# ------------------------------------------------------------------------------
# Pending list
# ------------------------------------------------------------------------------

def read_pending(path):
    keys = set()
    try:
        with open(path) as file:
            for line in file:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    return keys

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def fall_percent(base, eco):
    if base <= 0:
        raise ReadError("base leakage is zero, so no fall can be taken")
    return 100.0 * (base - eco) / base


def write_masters(arguments):
    say("Leakage at the slow corner (SS, 0.63 V, 100 C), each standard cell")
    say()
    say("Files read:")
    models, _ = load_standard_cells(arguments.lib_dir, set(THRESHOLDS.values()))
    try:
        with open(arguments.masters, "w") as file:
            file.write("# generated by scripts/leakage_ss.py --masters\n")
            file.write("master\tthreshold\tleakage_nw\n")
            for master, (value, _) in sorted(models.items()):
                file.write(f"{master}\t{threshold_of(master)}\t{value * 1e6:.4f}\n")
    except OSError as error:
        raise ReadError(f"cannot write {arguments.masters}: {error}")
    say()
    say(f"{len(models)} cells written to {arguments.masters}")
    return 0


def run(arguments):
    if arguments.masters:
        return write_masters(arguments)
    paths = [arguments.def_file] if arguments.def_file else [arguments.base, arguments.eco]
    say("Leakage at the slow corner (SS, 0.63 V, 100 C)")
    say()
    say("Files read:")
    layouts = []
    for path in paths:
        say(f"  DEF   {path}")
        layouts.append((path, read_components(path)))
    masters = {master for _, components in layouts for _, master in components}
    thresholds = {threshold_of(master) for master in masters}
    models, worst = load_standard_cells(arguments.lib_dir, thresholds)
    macros = load_macros(arguments.macro_lib)

    say()
    say("Each standard cell's leakage is the mean over the states that its")
    say("Liberty cell lists (when conditions, equal probability), with the VDD")
    say("and VSS groups of a state added. A cell with no states takes its")
    say("unconditional group. Clock gates (ICG) are counted in the clock tree.")
    if worst[1]:
        say(f"The state means differ from the unconditional groups by at most "
            f"{worst[0] * 1e6:.1f} ppm ({worst[1]}).")
    for cell, (value, path, library) in sorted(macros.items()):
        if cell in masters:
            say(f"The macro {cell} has only a typical view ({corner_text(library)}).")
            say(f"Its typical figure of {value * 1e3:g} uW an instance is used as an estimate")
            say("of the slow corner, as in the flow and the sign-off slow corner.")

    results = [leakage(path, components, models, macros) for path, components in layouts]
    for result in results:
        print_table(result)
    if arguments.def_file:
        return 0

    base, eco = results
    block_fall = fall_percent(base["total"], eco["total"])
    cell_fall = fall_percent(base["cells"], eco["cells"])
    pending = read_pending(arguments.pending)

    say()
    say(f"  {'Fall':22} {'Base mW':>12} {'ECO mW':>12} {'Fall %':>8}")
    say(f"  {'block, with macros':22} {base['total']:12.6f} {eco['total']:12.6f} {block_fall:8.2f}")
    say(f"  {'standard cells':22} {base['cells']:12.6f} {eco['cells']:12.6f} {cell_fall:8.2f}")
    say()

    figure = f"block leakage fall {block_fall:.2f} %, required {arguments.min_fall:g} %"
    passes = block_fall >= arguments.min_fall
    listed = arguments.key in pending
    if passes and listed:
        say(f"FAIL {figure}: passes, but the pending row {arguments.key} stands, so remove it")
        return 1
    if passes:
        say(f"PASS {figure}")
        return 0
    if listed:
        say(f"MISS (listed in {arguments.pending}) {figure}")
        return 0
    say(f"FAIL {figure}: {arguments.pending} has no row {arguments.key}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Slow-corner leakage of a layout")
    parser.add_argument("--def", dest="def_file", help="one layout, report only")
    parser.add_argument("--base", help="layout before the ECO")
    parser.add_argument("--eco", help="layout after the ECO")
    parser.add_argument("--min-fall", type=float, help="required fall of the block in percent")
    parser.add_argument("--pending", help="pending list")
    parser.add_argument("--key", help="pending row of this check")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--masters", help="table of every cell's leakage in nW, all thresholds")
    parser.add_argument("--lib-dir", default=KIT_LIBS, help="kit Liberty folder")
    parser.add_argument("--macro-lib", nargs="+",
                        default=[os.path.join(KIT_LIBS, "fakeram_256x64.lib")],
                        help="macro Liberty files")
    arguments = parser.parse_args()

    comparison = [arguments.base, arguments.eco, arguments.min_fall, arguments.pending, arguments.key]
    if arguments.masters:
        if arguments.def_file or any(value is not None for value in comparison):
            parser.error("--masters takes no layout")
    elif arguments.def_file and any(value is not None for value in comparison):
        parser.error("give either --def or the comparison options")
    if not arguments.masters and not arguments.def_file and any(value is None for value in comparison):
        parser.error("give --def, or --base, --eco, --min-fall, --pending and --key")

    try:
        status = run(arguments)
    except ReadError as error:
        say(f"ERROR {error}")
        status = 2
    except Exception as error:
        traceback.print_exc()
        say(f"ERROR {type(error).__name__}: {error}")
        status = 2

    if arguments.report:
        try:
            with open(arguments.report, "w") as file:
                file.write("\n".join(say.lines) + "\n")
        except OSError as error:
            print(f"ERROR cannot write {arguments.report}: {error}")
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
