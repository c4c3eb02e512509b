#!/usr/bin/env python3
# ==============================================================================
# decode_sites.py -- where the decode registers of each start byte sit
# ==============================================================================
#
# Reads a placed or routed DEF and reports, for each start byte, the mean
# position of its F2 and F3 registers (operand, address and bad bits in F2;
# length, bad and unknown in F3; 16 start bytes a group) and the part of the floorplan it falls in: the west part (west of the
# macro array), the strip (south of the array) or the array's columns. The
# array's bounds come from the fakeram_256x64 instances. A report for the
# run records; it exits 1 on an unreadable DEF, no macro or a start byte
# without registers.

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SEGMENT_BYTES = 16
DECODE = re.compile(r"^u_decode\.g_f([23])\\?\[(\d+)\\?\]\.(?:g_offsets\.)?"
                    r"(operand|address|bad|unknown|length)_q\\?\[(\d+)\\?\]")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = None
    die = None
    macros = []
    sites = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = DIE.match(line)
                if match:
                    die = tuple(int(v) for v in match.groups())
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if master.startswith("fakeram_256x64"):
                macros.append((x, y))
                continue
            decode = DECODE.match(name)
            if decode:
                group, kind, bit = int(decode.group(2)), decode.group(3), int(decode.group(4))
                index = bit // 4 if kind == "length" else bit
                sites.setdefault(group * SEGMENT_BYTES + index, []).append((x, y))
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA line")
    return units, die, macros, sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--bytes", default="0-63", help="start bytes, as FIRST-LAST")
    args = parser.parse_args()
    try:
        units, die, macros, sites = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL  {args.def_file}: {error}")
        return 1
    if not macros:
        print("FAIL  no fakeram_256x64 instance")
        return 1
    first, last = (int(v) for v in args.bytes.split("-"))
    array_x = min(x for x, _ in macros) / units
    array_y = min(y for _, y in macros) / units
    print(f"decode registers by start byte: {args.def_file}")
    print(f"macro array from x = {array_x:.1f} um and y = {array_y:.1f} um")
    print(f"{'byte':>4} {'registers':>9} {'x um':>7} {'y um':>7}  part")
    missing = []
    for byte in range(first, last + 1):
        points = sites.get(byte)
        if not points:
            missing.append(byte)
            continue
        x = sum(p[0] for p in points) / len(points) / units
        y = sum(p[1] for p in points) / len(points) / units
        if y < array_y:
            part = "strip"
        elif x < array_x:
            part = "west part"
        else:
            part = "array"
        print(f"{byte:>4} {len(points):>9} {x:>7.1f} {y:>7.1f}  {part}")
    if missing:
        print(f"FAIL  no decode registers for start bytes {missing}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
