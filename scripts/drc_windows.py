"""Which DRC windows a set of sign-off draws covered, and their markers by rule.

Run with: $PYTHON_EXE scripts/drc_windows.py WIDTH HEIGHT NAME=OUT [NAME=OUT ...]
OUT is the --out folder of a sign-off run that held the drc check.
"""

import collections
import glob
import math
import os
import sys

import klayout.db as db

# The command cuts the die into windows of about 10 um and clips each window's layout with a halo.
# A window is placed on that grid by the edges of its first-metal shapes, which reach the window
# edge plus the halo wherever the window holds cells.
HALO = 0.61
METAL1 = 18


def grid_index(low, high, pitch, count, size):
    start = (low + HALO) / pitch
    if low < 0.05:
        return 0
    if abs(start - round(start)) < 0.03:
        return round(start)
    end = (high - HALO) / pitch
    if high > size - 0.05:
        return count - 1
    if abs(end - round(end)) < 0.03:
        return round(end) - 1
    return None


def windows(folder, width, height, columns, rows):
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window layouts in {folder}/drc")
    placed, unplaced = [], 0
    for path in sorted(files, key=lambda name: int(os.path.basename(name)[6:-4])):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.Box()
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer == METAL1:
                box += db.Region(top.begin_shapes_rec(layer)).bbox()
        if box.empty():
            unplaced += 1
            continue
        unit = layout.dbu
        column = grid_index(box.left * unit, box.right * unit, width / columns, columns, width)
        row = grid_index(box.bottom * unit, box.top * unit, height / rows, rows, height)
        if column is None:
            column = int(box.center().x * unit // (width / columns))
        if row is None:
            row = int(box.center().y * unit // (height / rows))
        placed.append((column, row))
    return len(files), placed, unplaced


def markers(folder):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.exists(path):
        sys.exit(f"drc_windows: no {path}")
    rules = collections.Counter()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"drc_windows: unread line in {path}: {line.strip()}")
            rules[fields[0]] += 1
    return rules


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / 10), math.ceil(height / 10)
    hits = collections.Counter()
    print(f"die {width} x {height} um, {columns} x {rows} = {columns * rows} windows")
    print()
    print(f"{'draw':<10} {'windows':>7} {'placed':>6} {'new':>5} {'union':>5}  markers by rule")
    for argument in sys.argv[3:]:
        name, folder = argument.split("=", 1)
        count, placed, unplaced = windows(folder, width, height, columns, rows)
        distinct = set(placed)
        new = len(distinct - set(hits))
        for cell in distinct:
            hits[cell] += 1
        rules = markers(folder)
        listed = " ".join(f"{rule} {number}" for rule, number in rules.most_common())
        print(f"{name:<10} {count:>7} {len(distinct):>6} {new:>5} {len(hits):>5}  {sum(rules.values())}: {listed}")
        if unplaced:
            print(f"{'':<10} {unplaced} windows without first metal, not placed")
    print()
    print("Windows by the number of draws that checked them (. none, 9 for nine or more), north at the top")
    for row in reversed(range(rows)):
        print("".join("." if hits[(column, row)] == 0 else str(min(hits[(column, row)], 9)) for column in range(columns)))
    print(f"{len(hits)} of {columns * rows} windows checked at least once")


if __name__ == "__main__":
    main()
