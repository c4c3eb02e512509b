#!/usr/bin/env python3
# ==============================================================================
# floorplan_picture.py -- placed cells by unit, macros and pin sides
# ==============================================================================

import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np
import klayout.db as db

# ------------------------------------------------------------------------------
# Groups and colours
# ------------------------------------------------------------------------------

# Legend order. Logic cells named by synthesis carry no unit prefix and take
# the unit of the registers they connect to.
GROUPS = [
    ("decode",  "DECODER",             (66, 110, 196)),
    ("chain",   "START CHAINS",        (132, 84, 178)),
    ("queue",   "WRITE QUEUE",         (232, 128, 36)),
    ("fill",    "FILL PATH",           (52, 160, 84)),
    ("lookup",  "LOOKUP PATH",         (210, 52, 64)),
    ("other",   "OTHER LOGIC",         (150, 130, 100)),
    ("clock",   "CLOCK TREE",          (30, 30, 30)),
    ("hold",    "HOLD BUFFERS",        (175, 175, 175)),
    ("buffer",  "OTHER BUFFERS",       (105, 105, 105)),
]
GROUP_INDEX = {key: number + 1 for number, (key, _, _) in enumerate(GROUPS)}
UNITS = {"u_decode": "decode", "u_chain": "chain", "u_queue": "queue",
         "u_fill": "fill", "u_lookup": "lookup"}
BUFFER_PREFIXES = ("rebuffer", "load_slew", "input", "output", "scan_in_buffer",
                   "scan_out_buffer")
SKIPPED_MASTERS = ("FILLER", "DECAP", "TAPCELL")

MACRO_FILL = (236, 232, 220)
INK = (40, 40, 40)
SPARE_FILL = (255, 214, 0)
PIN_SIDES = [
    ("fill_",     "FILL_*",     (52, 160, 84)),
    ("lookup_",   "LOOKUP_*",   (210, 52, 64)),
    ("response_", "RESPONSE_*", (150, 30, 40)),
    ("scan_",     "SCAN_*",     (110, 110, 110)),
    ("clk",       "CLK",        (30, 30, 30)),
    ("rst_n",     "RST_N",      (30, 30, 30)),
]

# Nets wider than this (clock, reset, scan enable) say nothing about a unit
VOTE_FANOUT = 24

# Spare gates and their tie cells, spare_<region>_<NN>_<kind>_<i>, grouped by
# <region>_<NN>. A cluster is a few pixels wide, so it is drawn as a marker.
SPARE_NAME = re.compile(r"spare_([A-Za-z]\w*?_\d+)_[A-Za-z0-9]+_\d+$")
SPARE_MARKER = 9

# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    layout = {"components": [], "pins": [], "regions": [], "nets": []}
    place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "REGIONS":
                for text in statements(lines, "END REGIONS"):
                    corners = [int(value) for pair in re.findall(
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in pair]
                    layout["regions"] += [corners[at:at + 4] for at in range(0, len(corners), 4)]
            elif words[0] == "COMPONENTS":
                for text in statements(lines, "END COMPONENTS"):
                    fields = text.split()
                    spot = place.search(text)
                    if spot:
                        layout["components"].append(
                            (fields[1], fields[2], int(spot.group(1)), int(spot.group(2)),
                             spot.group(3)))
            elif words[0] == "PINS":
                for text in statements(lines, "END PINS"):
                    if "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text:
                        continue
                    spot = place.search(text)
                    if spot:
                        layout["pins"].append(
                            (text.split()[1], int(spot.group(1)), int(spot.group(2))))
            elif words[0] == "NETS":
                layout["nets"] = read_connections(lines)
    return layout


def read_connections(lines):
    nets = []
    members = None
    for line in lines:
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            members = []
            nets.append(members)
            text = (text.split(None, 2) + [""])[2]
        if members is None:
            continue
        head = text.split("+", 1)
        members.extend(name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                       if name != "PIN")
        if len(head) > 1 or text.endswith(";"):
            members = None
    return nets

# ------------------------------------------------------------------------------
# Cell groups
# ------------------------------------------------------------------------------

def group_of(name):
    if name.startswith("clkbuf"):
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(BUFFER_PREFIXES):
        return "buffer"
    unit = name.split(".", 1)[0] if "." in name else None
    if unit in UNITS:
        return UNITS[unit]
    if unit is not None:
        return "other"
    return None


# Each round, an unnamed cell takes the unit most common among its named
# neighbours, so logic goes to the registers nearest to it in the netlist.
def assign_units(cells, nets):
    unit = {name: group_of(name) for name in cells}
    for name, group in unit.items():
        if group in ("clock", "hold", "buffer"):
            unit[name] = None
    neighbours = defaultdict(list)
    for members in nets:
        members = [name for name in members if name in unit]
        if 2 <= len(members) <= VOTE_FANOUT:
            for name in members:
                neighbours[name].append(members)

    # Clock buffers pass no unit on
    blocked = {name for name in cells if name.startswith("clkbuf")}
    open_cells = {name for name, group in unit.items() if group is None and name not in blocked}
    while open_cells:
        decided = {}
        for name in open_cells:
            votes = Counter(unit[other] for members in neighbours[name] for other in members
                            if other != name and unit[other] is not None)
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        if not decided:
            break
        unit.update(decided)
        open_cells -= decided.keys()
    return unit


def cell_groups(components, sizes, nets):
    cells = {}
    macros = []
    clusters = defaultdict(list)
    unknown = set()
    for name, master, x, y, orient in components:
        if master.startswith(SKIPPED_MASTERS):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, width, height)
        if block:
            macros.append((name, box))
        elif name.startswith("spare_"):
            spare = SPARE_NAME.match(name)
            if spare is None:
                sys.exit("floorplan_picture: spare cell name not understood: " + name)
            clusters[spare.group(1)].append(box)
        else:
            cells[name] = box
    if unknown:
        sys.exit("floorplan_picture: no LEF size for " + ", ".join(sorted(unknown)))

    unit = assign_units(cells, nets)
    groups = {}
    for name in cells:
        group = group_of(name)
        if group not in ("clock", "hold", "buffer"):
            group = unit[name] or "other"
        groups[name] = group
    return cells, groups, macros, clusters

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

FONT = db.TextGenerator.default_generator()


# Height in pixels of a capital
def text_alpha(text, height, vertical=False):
    region = FONT.text(text, 0.001)
    region.merge()
    box = region.bbox()
    step = max(1, int(round(700 / height)))
    columns = (box.width() + step - 1) // step + 2
    rows = (box.height() + step - 1) // step + 2
    coverage = region.rasterize(db.Point(box.left - step, box.bottom - step),
                                db.Vector(step, step), columns, rows)
    alpha = np.clip(np.array(coverage, dtype=float) / step ** 2, 0.0, 1.0)[::-1]
    return np.rot90(alpha) if vertical else alpha


class Canvas:
    def __init__(self, width, height):
        self.rgb = np.full((height, width, 3), 255.0)

    def box(self, left, top, right, bottom, colour):
        self.rgb[max(top, 0):bottom, max(left, 0):right] = colour

    def frame(self, left, top, right, bottom, colour, width=1):
        self.box(left, top, right, top + width, colour)
        self.box(left, bottom - width, right, bottom, colour)
        self.box(left, top, left + width, bottom, colour)
        self.box(right - width, top, right, bottom, colour)

    def marker(self, x, y, size, colour):
        half = size // 2
        self.box(x - half, y - half, x + half + 1, y + half + 1, INK)
        self.box(x - half + 1, y - half + 1, x + half, y + half, colour)

    def text(self, text, x, y, height, colour=INK, anchor="left", vertical=False):
        alpha = text_alpha(text, height, vertical)
        rows, columns = alpha.shape
        if anchor == "centre":
            x -= columns // 2
            y -= rows // 2
        elif anchor == "right":
            x -= columns
        area = self.rgb[y:y + rows, x:x + columns]
        alpha = alpha[:area.shape[0], :area.shape[1], None]
        area[:] = area * (1 - alpha) + np.array(colour) * alpha
        return columns, rows

    def png(self, path):
        pixels = np.clip(np.round(self.rgb), 0, 255).astype(np.uint8)
        height, width, _ = pixels.shape
        packed = (pixels[..., 0].astype(np.uint32) << 16) | (pixels[..., 1].astype(np.uint32) << 8) \
            | pixels[..., 2]
        colours, index = np.unique(packed, return_inverse=True)
        if len(colours) <= 256:
            palette = b"".join(struct.pack(">I", int(c))[1:] for c in colours)
            rows = index.reshape(height, width).astype(np.uint8)
            header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
            extra = [(b"PLTE", palette)]
        else:
            rows = pixels.reshape(height, width * 3)
            header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
            extra = []
        raw = b"".join(b"\x00" + row.tobytes() for row in rows)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data \
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header))
            for kind, data in extra:
                out.write(chunk(kind, data))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def smooth(planes):
    padded = np.pad(planes, ((0, 0), (1, 1), (1, 1)), mode="edge")
    rows, columns = planes.shape[1:]
    return sum(padded[:, row:row + rows, column:column + columns]
               for row in range(3) for column in range(3)) / 9


def quantize(values, levels):
    return np.round(values * (levels - 1)) / (levels - 1)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

DIE_HEIGHT = 700
SUBSAMPLE = 4
MARGIN = {"left": 48, "top": 56, "right": 112, "bottom": 20}
LEGEND_WIDTH = 210


def draw(layout, cells, groups, macros, clusters, path):
    die_left, die_bottom, die_right, die_top = layout["die"]
    scale = DIE_HEIGHT / (die_top - die_bottom)
    die_width = int(round((die_right - die_left) * scale))
    left, top = MARGIN["left"], MARGIN["top"]
    canvas = Canvas(left + die_width + MARGIN["right"] + LEGEND_WIDTH,
                    top + DIE_HEIGHT + MARGIN["bottom"])

    def to_x(x):
        return left + int(round((x - die_left) * scale))

    def to_y(y):
        return top + int(round((die_top - y) * scale))

    # Standard cells
    fine = scale * SUBSAMPLE
    raster = np.zeros((DIE_HEIGHT * SUBSAMPLE, die_width * SUBSAMPLE), dtype=np.uint8)
    for name, (x, y, width, height) in cells.items():
        column = int(round((x - die_left) * fine))
        row = int(round((die_top - y - height * layout["dbu"]) * fine))
        columns = max(1, int(round(width * layout["dbu"] * fine)))
        rows = max(1, int(round(height * layout["dbu"] * fine)))
        raster[row:row + rows, column:column + columns] = GROUP_INDEX[groups[name]]
    blocks = raster.reshape(DIE_HEIGHT, SUBSAMPLE, die_width, SUBSAMPLE)
    counts = np.stack([(blocks == number).sum(axis=(1, 3)) for number in range(len(GROUPS) + 1)])
    counts = smooth(counts.astype(float))
    dominant = counts[1:].argmax(axis=0)
    filled = quantize(1 - counts[0] / SUBSAMPLE ** 2, 4)[..., None]
    palette = np.array([colour for _, _, colour in GROUPS], dtype=float)
    die_rgb = 255 * (1 - filled) + palette[dominant] * filled
    canvas.rgb[top:top + DIE_HEIGHT, left:left + die_width] = die_rgb

    # Fences
    for x0, y0, x1, y1 in layout["regions"]:
        canvas.frame(to_x(x0), to_y(y1), to_x(x1) + 1, to_y(y0) + 1, INK)

    # Macros
    for name, (x, y, width, height) in macros:
        x0, x1 = to_x(x), to_x(x + width * layout["dbu"])
        y0, y1 = to_y(y + height * layout["dbu"]), to_y(y)
        canvas.box(x0, y0, x1, y1, MACRO_FILL)
        canvas.frame(x0, y0, x1 + 1, y1 + 1, INK)
        indices = re.findall(r"\[(\d+)\\?\]", name)
        if len(indices) >= 2:
            middle = (x0 + x1) // 2
            canvas.text("BANK " + indices[0], middle, (y0 + y1) // 2 - 9, 9, anchor="centre")
            canvas.text("LANE " + indices[1], middle, (y0 + y1) // 2 + 9, 9, anchor="centre")

    # Spare clusters, centred on their bounding box
    dbu = layout["dbu"]
    for boxes in clusters.values():
        x0 = min(x for x, _, _, _ in boxes)
        x1 = max(x + width * dbu for x, _, width, _ in boxes)
        y0 = min(y for _, y, _, _ in boxes)
        y1 = max(y + height * dbu for _, y, _, height in boxes)
        canvas.marker(to_x((x0 + x1) / 2), to_y((y0 + y1) / 2), SPARE_MARKER, SPARE_FILL)

    canvas.frame(left - 1, top - 1, left + die_width + 1, top + DIE_HEIGHT + 1, INK)

    # Pins by interface and die edge
    sides = defaultdict(list)
    for name, x, y in layout["pins"]:
        for prefix, label, colour in PIN_SIDES:
            if name.startswith(prefix):
                break
        else:
            label, colour = "OTHER", INK
        edge = min((x - die_left, "west"), (die_right - x, "east"),
                   (y - die_bottom, "south"), (die_top - y, "north"))[1]
        sides[(label, edge, colour)].append((x, y))
    tick = 6
    for (label, edge, colour), places in sides.items():
        for x, y in places:
            if edge == "west":
                canvas.box(left - tick, to_y(y), left - 1, to_y(y) + 1, colour)
            elif edge == "east":
                canvas.box(left + die_width + 1, to_y(y), left + die_width + tick, to_y(y) + 1, colour)
            elif edge == "north":
                canvas.box(to_x(x), top - tick, to_x(x) + 1, top - 1, colour)
            else:
                canvas.box(to_x(x), top + DIE_HEIGHT + 1, to_x(x) + 1, top + DIE_HEIGHT + tick, colour)

    # Pin labels, brackets beside the ticks
    for (label, edge, colour), places in sides.items():
        count = "%d PINS" % len(places)
        if edge == "west":
            y0 = to_y(max(y for _, y in places))
            y1 = to_y(min(y for _, y in places)) + 1
            x = left - tick - 4
            canvas.box(x, y0, x + 1, y1, colour)
            canvas.text(label + ", " + count, x - 14, (y0 + y1) // 2, 11, colour, "centre",
                        vertical=True)
        elif edge == "east":
            y0 = to_y(max(y for _, y in places))
            y1 = to_y(min(y for _, y in places)) + 1
            x = left + die_width + tick + 3
            canvas.box(x, y0, x + 1, y1, colour)
            canvas.text(label, x + 6, (y0 + y1) // 2 - 12, 10, colour)
            canvas.text(count, x + 6, (y0 + y1) // 2 + 2, 10, colour)
        elif len(places) > 1:
            x0 = to_x(min(x for x, _ in places))
            x1 = to_x(max(x for x, _ in places)) + 1
            y = top - tick - 4
            canvas.box(x0, y, x1, y + 1, colour)
            canvas.text(label + ", " + count, x1 + 6, y - 5, 10, colour)
    single = [(label, places[0][0]) for (label, edge, _), places in sides.items()
              if edge == "north" and len(places) == 1]
    if single:
        names = ", ".join(label for label, _ in sorted(single, key=lambda item: item[1]))
        middle = to_x(sum(x for _, x in single) / len(single))
        canvas.box(middle, top - 38, middle + 1, top - tick - 1, INK)
        canvas.text(names, middle + 6, top - 44, 10, INK)

    # Legend
    x = left + die_width + MARGIN["right"]
    y = top
    canvas.text("PLACED CELLS", x, y, 11)
    y += 24
    for key, label, colour in GROUPS:
        canvas.box(x, y, x + 14, y + 14, colour)
        canvas.text(label, x + 22, y + 2, 10)
        y += 22
    y += 12
    canvas.box(x, y, x + 14, y + 14, MACRO_FILL)
    canvas.frame(x, y, x + 15, y + 15, INK)
    canvas.text("SRAM MACRO", x + 22, y + 2, 10)
    y += 22
    if layout["regions"]:
        canvas.frame(x, y + 4, x + 15, y + 10, INK)
        canvas.text("PICK FENCE", x + 22, y + 2, 10)
        y += 22
    if clusters:
        canvas.marker(x + 7, y + 7, SPARE_MARKER, SPARE_FILL)
        canvas.text("SPARE CLUSTERS (%d)" % len(clusters), x + 22, y + 2, 10)
        y += 22
    y += 12
    canvas.text("LIGHTER SHADE", x, y, 10)
    canvas.text("LOWER DENSITY", x, y + 16, 10)
    y += 44
    canvas.text("10 UM", x, y, 10)
    canvas.box(x, y + 18, x + int(round(10 * layout["dbu"] * scale)), y + 21, INK)

    canvas.png(path)

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF.")
    parser.add_argument("def_path")
    parser.add_argument("png_path")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes, repeatable")
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]

    sizes = read_lef_sizes(lefs)
    layout = read_def(args.def_path)
    cells, groups, macros, clusters = cell_groups(layout["components"], sizes, layout["nets"])
    draw(layout, cells, groups, macros, clusters, args.png_path)

    tally = Counter(groups.values())
    print("floorplan_picture: %d cells, %d macros, %d pins -> %s"
          % (len(cells), len(macros), len(layout["pins"]), args.png_path))
    for key, label, _ in GROUPS:
        print("  %-22s %6d" % (label.lower(), tally[key]))
    print("  %-22s %6d" % ("spare clusters", len(clusters)))
    print("  %-22s %6d" % ("spare cells", sum(len(boxes) for boxes in clusters.values())))


if __name__ == "__main__":
    main()
