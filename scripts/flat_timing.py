#!/usr/bin/env python3
"""Run racc flat in sta, with racc_lane linked from its own netlist, one session per corner and mode."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKS = {"timing": "flat_timing.tcl", "clock": "clock_tree_flat.tcl"}

# Kit Liberty as the platform lists it, in every flavour the levels use
LIB_GROUPS = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
              "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
              "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
FLAVOURS = ["LVT", "SLVT", "RVT"]
SRAM_LIB = "fakeram7_256x32.lib"


def liberty(lib_dir, corner):
    files = [os.path.join(lib_dir, "asap7sc7p5t_" + group.format(vt=vt, corner=corner))
             for vt in FLAVOURS for group in LIB_GROUPS]
    return files + [os.path.join(lib_dir, SRAM_LIB)]


def lane_instances(netlist, lane):
    found = []
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*" + re.escape(lane) + r"\s+(\S+)\s*\(", line)
            if match:
                found.append(match.group(1))
    return found


def tcl_word(text):
    return "{" + text + "}"


def session_script(args, corner, mode, sdc, lanes, bare):
    lines = [f"# flat {args.top}, {corner}, {mode}", ""]
    for path in liberty(args.lib_dir, corner):
        lines.append(f"read_liberty {tcl_word(path)}")
    lines += ["", f"read_verilog {tcl_word(args.lane_netlist)}", f"read_verilog {tcl_word(args.top_netlist)}",
              f"link_design {args.top}", ""]
    if args.top_spef:
        lines.append(f"read_spef {tcl_word(os.path.join(args.top_spef, corner + '.spef'))}")
    if args.lane_spef:
        for instance in lanes:
            lines.append(f"read_spef -path {tcl_word(instance)} {tcl_word(os.path.join(args.lane_spef, corner + '.spef'))}")
    lines.append("")

    # The SDC propagates clocks once the tree is built. SCAN_EN_FREE is the flow's setting and
    # would leave scan_en free in functional mode.
    lines += ["set ::clock_tree_built 1", "unset -nocomplain ::env(SCAN_EN_FREE)", f"read_sdc {tcl_word(sdc)}", ""]

    settings = {"corner": corner, "mode": mode, "lane": args.lane, "bare": " ".join(bare),
                "reports": os.path.join(args.build, f"{corner}_{mode}"),
                "max_insertion": args.max_insertion, "max_skew": args.max_skew,
                "max_top_tree": args.max_top_tree, "max_lane_tree": args.max_lane_tree,
                "window_min": args.window[0], "window_max": args.window[1],
                "judged_corner": args.judged_corner}
    for key, value in settings.items():
        lines.append(f"set flat({key}) {tcl_word(str(value))}")
    lines += ["", f"source {tcl_word(os.path.join(HERE, CHECKS[args.check]))}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", choices=sorted(CHECKS), required=True)
    parser.add_argument("--top", default="racc")
    parser.add_argument("--lane", default="racc_lane")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", help="folder with CORNER.spef of the top")
    parser.add_argument("--lane-spef", help="folder with CORNER.spef of the lane")
    parser.add_argument("--no-spef", action="store_true",
                        help="trial only: a level given no SPEF folder is read without parasitics, and the run fails as not annotated")
    parser.add_argument("--constraints", required=True, help="folder with TOP_MODE.sdc")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="another SDC for one mode")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--max-insertion", type=float, default=595.0)
    parser.add_argument("--max-skew", type=float, default=100.0)
    parser.add_argument("--max-top-tree", type=float, default=370.0, help="clk pin to every lane clock pin (ps)")
    parser.add_argument("--max-lane-tree", type=float, default=220.0, help="lane clock pin to its latest sink (ps)")
    parser.add_argument("--window", type=float, nargs=2, default=[500.0, 590.0], metavar=("MIN", "MAX"),
                        help="insertion window of every top register and cfg_clk register (ps), the plan's (Clocks)")
    parser.add_argument("--judged-corner", default="SS", help="corner that the insertion and tree budgets apply to")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    name = os.path.splitext(CHECKS[args.check])[0]
    overrides = dict(item.split("=", 1) for item in args.sdc)
    sdcs = {mode: overrides.get(mode, os.path.join(args.constraints, f"{args.top}_{mode}.sdc")) for mode in args.modes}
    problems = []

    bare = [level for level, folder in ((args.top, args.top_spef), (args.lane, args.lane_spef)) if not folder]
    if bare and not args.no_spef:
        parser.error("give --top-spef and --lane-spef, or --no-spef for a trial")
    if bare:
        print(f"{name}: NOTE {' and '.join(bare)} read without parasitics (--no-spef), so every session fails as not annotated. "
              "This is a trial of the scripts, not a result.")

    # Every input must exist before any session starts
    needed = [args.top_netlist, args.lane_netlist] + list(sdcs.values())
    for corner in args.corners:
        needed += liberty(args.lib_dir, corner)
        needed += [os.path.join(folder, corner + ".spef") for folder in (args.top_spef, args.lane_spef) if folder]
    for path in needed:
        if not os.path.isfile(path):
            problems.append(f"FAIL missing {path}")
    if problems:
        print("\n".join(problems))
        print(f"{name}: FAIL ({len(problems)} problems)")
        return 1

    lanes = lane_instances(args.top_netlist, args.lane)
    if not lanes:
        print(f"FAIL no {args.lane} instance in {args.top_netlist}")
        print(f"{name}: FAIL (1 problem)")
        return 1

    summary = []
    for corner in args.corners:
        for mode in args.modes:
            folder = os.path.join(args.build, f"{corner}_{mode}")
            os.makedirs(folder, exist_ok=True)
            script = os.path.join(folder, "session.tcl")
            log = os.path.join(folder, "sta.log")
            with open(script, "w") as out:
                out.write(session_script(args, corner, mode, sdcs[mode], lanes, bare))

            started = time.time()
            command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script]
            try:
                with open(log, "w") as out:
                    status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
            seconds = time.time() - started

            with open(log, errors="replace") as text:
                output = text.read().splitlines()
            shown = [line for line in output if line.startswith(("flat ", "FAIL "))]
            failures = [line for line in shown if line.startswith("FAIL ")]
            for line in shown:
                print(line)

            # A session that stopped early judged nothing
            stopped = None
            if status is None:
                stopped = f"FAIL {corner} {mode}: sta timed out after {args.timeout} s"
            elif f"DONE {corner} {mode}" not in output:
                errors = [line for line in output if re.match(r"(Error|\[ERROR)", line)]
                stopped = f"FAIL {corner} {mode}: sta stopped before the end (exit {status}): " + (errors[-1] if errors else "see " + log)
            elif status != (1 if failures else 0):
                stopped = f"FAIL {corner} {mode}: sta exit status {status}"
            if stopped:
                print(stopped)
                failures.append(stopped)
            problems += failures
            summary.append(f"{corner} {mode}: {'PASS' if not failures else 'FAIL'} in {seconds:.0f} s, log {log}")

    print("\n".join(summary))
    with open(os.path.join(args.build, "summary.txt"), "w") as out:
        out.write("\n".join(summary + problems) + "\n")
    if problems:
        print(f"{name}: FAIL ({len(problems)} problems)")
        return 1
    print(f"{name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
