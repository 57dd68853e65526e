#!/usr/bin/env python3
"""Write the small spare case: a lane and a top with one spare cluster each, as DEF and netlist."""

import argparse
import filecmp
import os
import re
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCALE = 1000

# kind: master, input pins, output pin, as flow/common/spares.tcl makes a cluster
SPARES = [
    ("nand2_0", "NAND2x1", ["A", "B"], "Y"), ("nand2_1", "NAND2x1", ["A", "B"], "Y"),
    ("nor2_0", "NOR2x1", ["A", "B"], "Y"), ("nor2_1", "NOR2x1", ["A", "B"], "Y"),
    ("inv_0", "INVx1", ["A"], "Y"), ("inv_1", "INVx1", ["A"], "Y"),
    ("buf_0", "BUFx2", ["A"], "Y"), ("buf_1", "BUFx2", ["A"], "Y"),
    ("hb_0", "HB4xp67", ["A"], "Y"), ("hb_1", "HB4xp67", ["A"], "Y"),
    ("aoi22", "AOI22x1", ["A1", "A2", "B1", "B2"], "Y"), ("oai22", "OAI22x1", ["A1", "A2", "B1", "B2"], "Y"),
    ("xor2", "XOR2x1", ["A", "B"], "Y"), ("sdff", "SDFHx1", ["CLK", "D", "SE", "SI"], "QN"),
]
CELL = "{}_ASAP7_75t_L"
LANE_SIZE = (20.0, 20.0)


class Level:
    def __init__(self, name, die):
        self.name = name
        self.die = die
        self.ports = []
        self.components = []
        self.nets = {}

    def port(self, name, direction, x, y, use="SIGNAL"):
        self.ports.append((name, direction, x, y, use))
        self.connect(name, "PIN", name)

    def cell(self, name, master, x, y, pins, status="PLACED"):
        self.components.append((name, master, x, y, status, pins))
        for pin, net in pins.items():
            self.connect(net, name, pin)

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def cluster(self, number, x, y):
        """A cluster of spares around (x, y) um, four cells to a row, inputs on its tie net."""
        prefix = "spare_%03d" % number
        tie_net = prefix + "_lo"
        members = [(prefix + "_tie", CELL.format("TIELOx1"), {"L": tie_net})]
        for kind, master, inputs, output in SPARES:
            members.append(("%s_%s" % (prefix, kind), CELL.format(master), dict.fromkeys(inputs, tie_net)))
        for slot, (name, master, pins) in enumerate(members):
            self.cell(name, master, x + (slot % 4 - 2) * 1.5, y + (slot // 4 - 2) * 0.27, pins)

    def write_def(self, path):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN %s ;" % self.name,
                 "UNITS DISTANCE MICRONS %d ;" % SCALE, "DIEAREA ( 0 0 ) ( %d %d ) ;" % tuple(
                     round(v * SCALE) for v in self.die), "COMPONENTS %d ;" % len(self.components)]
        for name, master, x, y, status, _ in self.components:
            lines.append("    - %s %s + %s ( %d %d ) N ;" % (name, master, status, round(x * SCALE), round(y * SCALE)))
        lines += ["END COMPONENTS", "PINS %d ;" % len(self.ports)]
        for name, direction, x, y, use in self.ports:
            lines.append("    - %s + NET %s + DIRECTION %s + USE %s" % (name, name, direction, use))
            lines.append("      + PORT")
            lines.append("        + LAYER %s ( -12 -12 ) ( 12 12 )" % ("M5" if y in (0, self.die[1]) else "M4"))
            lines.append("        + FIXED ( %d %d ) N ;" % (round(x * SCALE), round(y * SCALE)))
        lines += ["END PINS", "BLOCKAGES 0 ;", "END BLOCKAGES", "SPECIALNETS 0 ;", "END SPECIALNETS",
                  "NETS %d ;" % len(self.nets)]
        for net, connections in sorted(self.nets.items()):
            joined = " ".join("( %s %s )" % connection for connection in connections)
            lines.append("    - %s %s + USE SIGNAL ;" % (net, joined))
        lines += ["END NETS", "END DESIGN"]
        write(path, lines)

    def write_verilog(self, path):
        # Port bits such as scan_in[32] become buses
        buses = {}
        for name, direction, *_ in self.ports:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            width = buses.get(base, (direction, None))[1]
            buses[base] = (direction, bit if width is None else max(width, bit))
        lines = ["module %s (%s);" % (self.name, ", ".join(buses))]
        for base, (direction, msb) in buses.items():
            lines.append("  %s %s%s;" % ("input" if direction == "INPUT" else "output",
                                         "" if msb is None else "[%d:0] " % msb, base))
        for net in sorted(set(self.nets) - {name for name, *_ in self.ports}):
            lines.append("  wire %s;" % net)
        lines.append("")
        for name, master, _, _, _, pins in self.components:
            joined = ", ".join(".%s(%s)" % (pin, net) for pin, net in pins.items())
            lines.append("  %s %s (%s);" % (master, name, joined))
        lines.append("endmodule")
        write(path, lines)


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def lane():
    level = Level("racc_lane", LANE_SIZE)
    level.port("clk", "INPUT", 0.0, 10.0)
    level.port("scan_en", "INPUT", 0.0, 12.0)
    level.port("scan_in", "INPUT", 0.0, 14.0)
    level.port("scan_out", "OUTPUT", 20.0, 14.0)
    level.cell("u_state", CELL.format("SDFHx1"), 4.0, 4.05,
               {"CLK": "clk", "D": "state_d", "SE": "scan_en", "SI": "scan_in", "QN": "scan_out"})
    level.cell("u_invert", CELL.format("INVx1"), 6.0, 4.05, {"A": "scan_out", "Y": "state_d"})
    level.cluster(0, 10.0, 10.0)
    return level


def top():
    level = Level("racc", (60.0, 30.0))
    level.port("clk", "INPUT", 3.0, 0.0)
    level.port("cfg_clk", "INPUT", 5.0, 0.0)
    level.port("scan_en", "INPUT", 60.0, 10.0)
    level.port("scan_in[0]", "INPUT", 60.0, 12.0)
    level.port("scan_out[0]", "OUTPUT", 60.0, 14.0)
    level.port("scan_in[32]", "INPUT", 60.0, 16.0)
    level.port("scan_out[32]", "OUTPUT", 60.0, 18.0)
    for index, (x, scan_in, scan_out) in enumerate(((5.0, "scan_in[0]", "lane_link"),
                                                     (35.0, "lane_link", "scan_out[0]"))):
        level.cell("u_lane%d" % index, "racc_lane", x, 5.0,
                   {"clk": "clk", "scan_en": "scan_en", "scan_in": scan_in, "scan_out": scan_out}, status="FIXED")
    level.cell("u_config", CELL.format("SDFHx1"), 28.0, 27.0,
               {"CLK": "cfg_clk", "D": "config_d", "SE": "scan_en", "SI": "scan_in[32]", "QN": "scan_out[32]"})
    level.cell("u_config_invert", CELL.format("INVx1"), 30.0, 27.0, {"A": "scan_out[32]", "Y": "config_d"})
    level.cluster(0, 30.0, 28.0)
    return level


def lane_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO racc_lane",
             "  CLASS BLOCK ;", "  SIZE %g BY %g ;" % LANE_SIZE]
    for pin, direction in (("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("scan_out", "OUTPUT")):
        lines += ["  PIN %s" % pin, "    DIRECTION %s ;" % direction, "    USE SIGNAL ;", "  END %s" % pin]
    lines += ["END racc_lane", "", "END LIBRARY"]
    write(path, lines)


def sdc(path):
    write(path, ["# spare case, functional mode (ps)", "",
                 "create_clock -name clk -period 941 [get_ports clk]",
                 "create_clock -name cfg_clk -period 1882 [get_ports cfg_clk]",
                 "set_propagated_clock [all_clocks]"])


def make(folder):
    os.makedirs(folder, exist_ok=True)
    for level in (lane(), top()):
        level.write_def(os.path.join(folder, level.name + ".def"))
        level.write_verilog(os.path.join(folder, level.name + ".v"))
    lane_lef(os.path.join(folder, "racc_lane.lef"))
    sdc(os.path.join(folder, "racc_func.sdc"))


FILES = ["racc_lane.def", "racc_lane.v", "racc.def", "racc.v", "racc_lane.lef", "racc_func.sdc"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the files in this folder instead")
    args = parser.parse_args()
    if not args.check:
        make(HERE)
        return 0
    with tempfile.TemporaryDirectory() as folder:
        make(folder)
        different = [name for name in FILES if not filecmp.cmp(os.path.join(folder, name),
                                                               os.path.join(HERE, name), shallow=False)]
    for name in different:
        print("make_case: %s differs from its generator" % name)
    return 1 if different else 0


if __name__ == "__main__":
    sys.exit(main())
