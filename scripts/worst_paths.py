#!/usr/bin/env python3
"""Clock points and worst path groups of racc flat, read in the sessions that flat_timing.py builds."""

import argparse
import csv
import os
import sys

import flat_timing

# The sessions are those of make flat-timing (same libraries, netlists, SPEF, SDC and checks on the
# inputs), with worst_paths.tcl sourced in place of flat_timing.tcl.
flat_timing.CHECKS["paths"] = "worst_paths.tcl"

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


def sessions(build, name):
    found = []
    for corner in CORNERS:
        for mode in MODES:
            path = os.path.join(build, f"{corner}_{mode}", name)
            if os.path.isfile(path):
                with open(path) as text:
                    found += list(csv.DictReader(text, delimiter="\t"))
    return found


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return "\n".join(lines[:1] + ["  ".join("-" * width for width in widths)] + lines[1:]) + "\n"


def clock_points(build):
    rows = [[row["corner"], row["mode"], row["clock"], row["clock_point_ps"], row["top_min_ps"], row["top_max_ps"],
             row["top_registers"], row["lane_pin_min_ps"], row["lane_pin_max_ps"], row["lane_pins"]]
            for row in sessions(build, "clock_points.tsv")]
    if not rows:
        return None
    header = ["corner", "mode", "clock", "point_ps", "top_min_ps", "top_max_ps", "top_regs",
              "lane_pin_min_ps", "lane_pin_max_ps", "lane_pins"]
    return table(header, rows)


# Period that each mode's SDC gives clk, and the share of it that a port budget takes
PERIODS = {"func": 941.0, "shift": 10000.0}
PORT_SHARE = 0.4
SHOWN = 10


def slack_per_period(row, mode):
    """Picoseconds of setup slack lost for each picosecond taken off the clk period, at constant delays."""
    clocks = {row["launch_clock"], row["capture_clock"]}
    rate = 2.0 if mode == "func" and clocks == {"cfg_clk"} else 1.0
    port = row["startpoint"] if "/" not in row["startpoint"] else row["endpoint"] if "/" not in row["endpoint"] else ""
    if port and (mode == "shift" or port.startswith("scan_")):
        rate *= 1 - PORT_SHARE
    return rate


def worst_paths(build):
    rows = sessions(build, "paths.tsv")
    if not rows:
        return None
    groups = list(dict.fromkeys(row["group"] for row in rows))
    out = []
    summary = []
    for mode in MODES:
        for group in groups:
            worst = {}
            for check, corner in (("setup", "SS"), ("hold", "FF")):
                chosen = [row for row in rows if row["mode"] == mode and row["group"] == group
                          and row["check"] == check and row["corner"] == corner]
                if not chosen:
                    continue
                out.append(f"{mode}, {group}, {check} at {corner}")
                if chosen[0]["startpoint"] == "-":
                    out.append("  no timed path\n")
                    worst[check] = "none"
                    continue
                worst[check] = chosen[0]["slack_ps"]
                if check == "setup":
                    periods = [PERIODS[mode] - float(row["slack_ps"]) / slack_per_period(row, mode) for row in chosen]
                    worst["period"] = f"{max(periods):.1f}"
                chosen = chosen[:SHOWN]
                out.append(table(["slack_ps", "launch_ps", "capture_ps", "cells", "wire_ps", "largest stage", "stage_ps",
                                  "startpoint", "endpoint"],
                                 [[row["slack_ps"], row["launch_ps"], row["capture_ps"], row["cells"], row["wire_ps"],
                                   row["stage"], row["stage_ps"], row["startpoint"], row["endpoint"]] for row in chosen]))
            if worst:
                summary.append([mode, group, worst.get("setup", "-"), worst.get("period", "-"), worst.get("hold", "-")])
    return table(["mode", "group", "setup_SS_ps", "min_period_ps", "hold_FF_ps"], summary) + "\n" + "\n".join(out)


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--build", required=True)
    args, _ = parser.parse_known_args()

    sys.argv[1:1] = ["--check", "paths"]
    status = flat_timing.main()

    for name, text in (("clock_points.txt", clock_points(args.build)), ("worst_paths.txt", worst_paths(args.build))):
        if text is None:
            print(f"worst_paths: FAIL no session left {name}")
            status = 1
            continue
        with open(os.path.join(args.build, name), "w") as out:
            out.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
