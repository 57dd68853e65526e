#!/usr/bin/env python3
"""Spare map of one level as a reStructuredText table: cluster, place, nearest logic, tie net.

Reads a DEF, with the LEF of every master it places, or an .odb under openroad -python:
  scripts/spare_map.py LEVEL.def [--lef FILE ...] [-o TABLE.rst]
  openroad -python -exit scripts/spare_map.py LEVEL.odb [-o TABLE.rst]
"""

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter

SPARE = re.compile(r"spare_(\d+)_\w+$")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")
INDEX = re.compile(r"\\?\[\d+\\?\]")

# Cells that name a cluster's neighbourhood: the nearest ones with a name from the RTL, within a radius (um)
NEIGHBOURS = 24
RADIUS = {"racc_lane": 12.0, "racc": 25.0}
SHARE = 0.25


def fail(message):
    sys.exit(f"spare_map: {message}")


class Component:
    def __init__(self, name, master, box, placed, macro):
        self.name = name
        self.master = master
        self.box = box
        self.placed = placed
        self.macro = macro

    @property
    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = [0.0, 0.0, False]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro][0:2] = [float(words[1]), float(words[3])]
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    sizes[macro][2] = True
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def statements(path):
    """DEF statements as token lists, each with the section that holds it."""
    sections = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS")
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                statement.append(word)
                if statement[0] == "END" and len(statement) == 2:
                    section = None
                    statement = []
                elif word == ";":
                    if statement[0] in sections and len(statement) == 3:
                        section = statement[0]
                    else:
                        yield section, statement
                    statement = []


def read_def(path, sizes):
    design = {"name": None, "components": [], "nets": {}}
    scale = None
    for section, words in statements(path):
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            if master not in sizes:
                fail(f"no LEF size for {master} ({name}): give its LEF with --lef")
            width, height, macro = sizes[master]
            status = next((word for word in words if word in ("PLACED", "FIXED")), None)
            if status is None:
                design["components"].append(Component(name, master, None, False, macro))
                continue
            # In database units, as the .odb reader gets them, so that both give the same centroids
            at = words.index(status)
            x, y = int(words[at + 2]), int(words[at + 3])
            width, height = round(width * scale), round(height * scale)
            if words[at + 5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x / scale, y / scale, (x + width) / scale, (y + height) / scale)
            design["components"].append(Component(name, master, box, True, macro))
        elif section == "NETS" and words[0] == "-":
            end = words.index("+") if "+" in words else len(words)
            pins = [(words[i + 1], words[i + 2]) for i in range(2, end - 3) if words[i] == "(" and words[i + 3] == ")"]
            if any(instance.startswith("spare_") for instance, _ in pins):
                design["nets"][words[1]] = pins
    if design["name"] is None or scale is None:
        fail(f"{path} has no DESIGN or UNITS")
    return design


def read_odb(path):
    try:
        import odb
    except ImportError:
        fail("an .odb is read under openroad -python")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"no block in {path}")
    dbu = block.getDbUnitsPerMicron()
    design = {"name": block.getName(), "components": [], "nets": {}}
    for inst in block.getInsts():
        box = inst.getBBox()
        design["components"].append(Component(
            inst.getName(), inst.getMaster().getName(),
            (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu),
            inst.isPlaced(), inst.getMaster().isBlock()))
        if inst.getName().startswith("spare_"):
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                    design["nets"].setdefault(net.getName(), []).append((inst.getName(), iterm.getMTerm().getName()))
    return design


def unit_of(name, level):
    """The unit that a cell named in the RTL belongs to, or None for a name that the tools made."""
    if level == "racc":
        if "/" in name:
            return name.split("/")[0]
        return INDEX.sub("", name.split("$")[0]) if "$" in name else None
    parts = re.split(r"(?<!\\)\.", name.split("$")[0])
    if len(parts) == 1:
        return INDEX.sub("", parts[0]) if "$" in name else None
    kept = []
    for part in parts[:-1]:
        if part.startswith("gen_") and not INDEX.search(part):
            continue
        kept.append(part)
        if part.startswith("u_"):
            break
    return ".".join(kept)


def place_of(x, y, lanes):
    """Band or channel of a top-level point, from the array of lane instances."""
    left = min(box[0] for _, box in lanes)
    bottom = min(box[1] for _, box in lanes)
    right = max(box[2] for _, box in lanes)
    top = max(box[3] for _, box in lanes)
    if y >= top:
        return "north band"
    if y <= bottom:
        return "south band"
    if x <= left:
        return "west band"
    if x >= right:
        return "east band"
    columns = sorted({(box[0], box[2]) for _, box in lanes})
    rows = sorted({(box[1], box[3]) for _, box in lanes})

    def slot(value, spans):
        for index, (low, high) in enumerate(spans):
            if low <= value <= high:
                return index, None
            if index + 1 < len(spans) and high < value < spans[index + 1][0]:
                return None, index
        return None, None

    def lane(column, row):
        return next(name for name, box in lanes if (box[0], box[2]) == columns[column]
                    and (box[1], box[3]) == rows[row])

    column, column_gap = slot(x, columns)
    row, row_gap = slot(y, rows)
    if column is not None and row_gap is not None:
        return f"middle channel, between ``{lane(column, row_gap)}`` and ``{lane(column, row_gap + 1)}``"
    if column_gap is not None and row is not None:
        return f"channel between ``{lane(column_gap, row)}`` and ``{lane(column_gap + 1, row)}``"
    if column_gap is not None and row_gap is not None:
        return "crossing of the middle channel and the channel between columns " \
               f"{column_gap} and {column_gap + 1}"
    return f"over ``{lane(column, row)}``"


def main():
    parser = argparse.ArgumentParser(description="Spare map of one level as a reStructuredText table")
    parser.add_argument("layout", help="DEF or .odb of the level")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of masters that the DEF places beyond the ASAP7 platform's (the lane LEF for racc)")
    parser.add_argument("-o", "--output", help="table file (default: standard output)")
    args = parser.parse_args()

    if not os.path.isfile(args.layout) or os.path.getsize(args.layout) == 0:
        fail(f"no layout {args.layout}")
    if args.layout.endswith(".odb"):
        design = read_odb(args.layout)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
        if not lefs:
            fail(f"no LEF under {platform}: set FLOW_HOME")
        design = read_def(args.layout, read_lef_sizes(lefs + args.lef))
    level = design["name"]
    if level not in RADIUS:
        fail(f"no map rules for {level}")

    # Clusters
    clusters = {}
    voters = []
    macros = []
    for component in design["components"]:
        spare = SPARE.match(component.name)
        if spare:
            if not component.placed:
                fail(f"{component.name} is not placed")
            clusters.setdefault(int(spare.group(1)), []).append(component)
        elif component.macro:
            if component.placed:
                macros.append((component.name, component.box))
        elif component.placed:
            unit = unit_of(component.name, level)
            if unit:
                voters.append((component.centre, unit.replace("\\", "")))
    if not clusters:
        fail(f"no spare cell (spare_NNN_*) in {args.layout}")
    if level == "racc" and not macros:
        fail(f"no lane instance in {args.layout}")

    contents = {number: Counter(KIT_SUFFIX.sub("", cell.master) for cell in cells)
                for number, cells in clusters.items()}
    kinds = Counter(tuple(sorted(content.items())) for content in contents.values())
    common = Counter(dict(kinds.most_common(1)[0][0]))

    # Rows
    rows = []
    for number, cells in sorted(clusters.items()):
        x = math.fsum(cell.centre[0] for cell in cells) / len(cells)
        y = math.fsum(cell.centre[1] for cell in cells) / len(cells)
        nearest = sorted((math.hypot(px - x, py - y), unit) for (px, py), unit in voters)[:NEIGHBOURS]
        votes = Counter(unit for distance, unit in nearest if distance <= RADIUS[level])
        total = sum(votes.values())
        units = [unit for unit, count in votes.most_common(2) if count >= SHARE * total]
        beside = ", ".join(f"``{unit}``" for unit in units) or f"none within {RADIUS[level]:.0f} um"
        row = [f"``spare_{number:03d}``", f"{x:.1f}, {y:.1f}"]
        if level == "racc":
            row.append(place_of(x, y, macros))
        row.append(beside)

        tie = f"spare_{number:03d}_tie"
        tie_nets = [net for net, pins in design["nets"].items() if any(instance == tie for instance, _ in pins)]
        row.append(f"``{tie_nets[0]}``" if tie_nets else "no tie net")

        missing = common - contents[number]
        extra = contents[number] - common
        row.append(", ".join([f"no {master}" + (f" x {count}" if count > 1 else "") for master, count in missing.items()]
                             + [f"extra {master}" + (f" x {count}" if count > 1 else "")
                                for master, count in extra.items()]))
        rows.append(row)

    # Table, with a contents column only where a cluster differs from the others
    header = ["cluster", "x, y (um)"] + (["area"] if level == "racc" else []) + ["nearest logic", "tie net"]
    widths = [14, 14] + ([30] if level == "racc" else []) + [34, 18]
    differing = sum(1 for row in rows if row[-1])
    if differing:
        header.append("contents")
        widths.append(20)
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + [row[:len(header)] for row in rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    table = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(table)
    else:
        sys.stdout.write(table)

    contents_text = ", ".join(f"{count} {master}" for master, count in sorted(common.items()))
    print(f"spare_map: {level}, {len(clusters)} clusters of {sum(common.values())} cells ({contents_text}), "
          f"{differing} differing", file=sys.stderr)


main()
