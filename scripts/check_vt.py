#!/usr/bin/env python3
"""Count the standard cells of a netlist or database by threshold flavour and hold SLVT to its share."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Taps, fill and decap carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_odb(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return Counter(instance.getMaster().getName() for instance in block.getInsts()), block.getName()


def count_verilog(paths, top):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from check_scan import read_netlists

    modules = read_netlists(paths)
    if top not in modules:
        sys.exit(f"error: module {top} is not in {' '.join(paths)}")

    # Hardened levels given as netlists count once for each instance
    def expand(name):
        counts = Counter()
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                counts.update(expand(cell))
            else:
                counts[cell] += 1
        return counts

    return expand(top), top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="one .odb, or the Verilog netlists of a level and its blocks")
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"error: missing {path}")

    if args.inputs[0].endswith(".odb"):
        try:
            import odb  # noqa: F401
        except ImportError:
            # Databases are read in OpenROAD's own Python
            command = ["openroad", "-no_splash", "-no_init", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]]
            sys.exit(subprocess.run(command).returncode)
        masters, name = count_odb(args.inputs[0])
        if name != args.level:
            sys.exit(f"error: {args.inputs[0]} holds {name}, not {args.level}")
    else:
        masters, name = count_verilog(args.inputs, args.level)

    flavours = Counter()
    macros = Counter()
    physical = 0
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        if match is None:
            macros[master] += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavours[match.group(1)] += count

    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"error: no standard cell in {' '.join(args.inputs)}")
    print(f"{name}: {total} standard cells in {' '.join(args.inputs)}")
    print(f"{'flavour':<8}{'cells':>8}{'share':>9}")
    for key in ("L", "R", "SL"):
        print(f"{FLAVOUR_NAMES[key]:<8}{flavours[key]:>8}{100.0 * flavours[key] / total:>8.1f}%")
    excluded = ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "none"
    print(f"not counted: {physical} taps, fill and decap; macros {excluded}")

    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_vt: {verdict}, SLVT {share:.1f}% of cells against a limit of {args.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
