#!/usr/bin/env python3
"""Hold a placed racc_lane DEF and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

from check_spares import read_spare_list, untied_pins

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
KEEPOUT_UM = (4.0, 5.0)
CHAINS = 4
TOP_LAYER = "M6"
SLVT_SHARE = 0.35

# gen_bank[b] holds b = {A[0], A[9]}
BANK_PATTERN = re.compile(r"gen_component\\?\[(\d)\\?\]\.u_bank_steer\.gen_bank\\?\[(\d)\\?\]")

# Expected column (west to east) and orientation of {component, A[0]}
COLUMNS = {(0, 0): (0, "FN"), (0, 1): (1, "N"), (1, 1): (2, "FN"), (1, 0): (3, "N")}

# Port groups: edge, and for north pins the part of the edge (fractions of the die width)
NORTH_WEST = ("N", 0.0, 0.5)
NORTH_MIDDLE = ("N", 0.35, 0.65)
NORTH_EAST = ("N", 0.5, 1.0)
PORT_GROUPS = [
    (r"beat_ct0\[", NORTH_WEST),
    (r"beat_ct1\[", NORTH_EAST),
    (r"(beat_pt|beat_addr|mod_q|mod_qinv)\[|beat_valid$|beat_init$|parity_invert$", NORTH_MIDDLE),
    (r"drain_|acc_parity_error$", ("S", 0.0, 1.0)),
    (r"(clk|rst_n)$", ("W", 0.0, 1.0)),
    (r"scan_", ("WE", 0.0, 1.0)),
]


def tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split()


def read_def(path):
    """The parts of a DEF that the checks need, in um."""
    design = {"components": {}, "pins": {}, "blockages": [], "nets": defaultdict(list), "special_layers": set()}
    words = list(tokens(path))
    scale = 1000.0
    i = 0
    section = None
    while i < len(words):
        word = words[i]
        if word == "UNITS" and words[i + 1] == "DISTANCE":
            scale = float(words[i + 3])
        elif word == "DESIGN" and section is None and "name" not in design:
            design["name"] = words[i + 1]
        elif word == "DIEAREA":
            numbers = [float(w) / scale for w in words[i + 1:words.index(";", i)] if re.fullmatch(r"-?\d+", w)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif word in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and words[i - 1] != "END":
            section = word
        elif word == "END" and words[i + 1] == section:
            section = None
        elif word == "-" and section:
            end = words.index(";", i)
            record = words[i + 1:end]
            parse_record(design, section, record, scale)
            i = end
        i += 1
    return design


def parse_record(design, section, record, scale):
    def after(key, count):
        index = record.index(key)
        return record[index + 1:index + 1 + count]

    if section == "COMPONENTS":
        name, master = record[0], record[1]
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in record:
                _, x, y, _, orient = after(status, 5)
                design["components"][name] = (master, float(x) / scale, float(y) / scale, orient)
                return
        design["components"][name] = (master, None, None, None)
    elif section == "PINS":
        name = record[0]
        use = after("USE", 1)[0] if "USE" in record else "SIGNAL"
        layer = after("LAYER", 1)[0] if "LAYER" in record else None
        position = None
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in record:
                _, x, y, _ = after(status, 4)
                position = (float(x) / scale, float(y) / scale)
        design["pins"][name] = (record[record.index("NET") + 1], use, layer, position)
    elif section == "BLOCKAGES":
        if record[0] == "PLACEMENT" and "SOFT" in record and "RECT" in record:
            _, x1, y1, _, _, x2, y2, _ = after("RECT", 8)
            design["blockages"].append(tuple(float(v) / scale for v in (x1, y1, x2, y2)))
    elif section == "NETS":
        net = record[0]
        index = 1
        while index < len(record) and record[index] == "(":
            design["nets"][net].append((record[index + 1], record[index + 2]))
            index += 4
    elif section == "SPECIALNETS":
        for index, word in enumerate(record):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(record):
                design["special_layers"].add(record[index + 1])


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def synthesized_area(path):
    """Standard-cell area of the first synthesis, with the SRAMs taken out."""
    text = open(path).read()
    total = float(re.findall(r"Chip area for (?:module|top module) '\\?racc_lane': ([\d.]+)", text)[-1])
    srams = sum(float(area) for area in re.findall(r"^\s*\d+\s+([\d.]+)\s+fakeram7_256x32\s*$", text, re.M))
    return total - srams


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % macro, text, re.S)
    return float(match.group(1)), float(match.group(2))


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            print("FAIL " + message)
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the lane's ORFS config.mk")
    parser.add_argument("--synth-report", required=True, help="synth_stat.txt of the first synthesis")
    parser.add_argument("--spares", help="spare list that check_spares.py wrote for this DEF; its flops are exempted")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/lef/fakeram7_256x32.lef"))
    args = parser.parse_args()

    design = read_def(args.def_file)
    settings = read_settings(args.config)
    check = Checks()
    die_lx, die_ly, die_ux, die_uy = design["die"]
    sram_width, sram_height = lef_size(args.lef, "fakeram7_256x32")
    srams = {name: c for name, c in design["components"].items() if c[0] == "fakeram7_256x32"}

    # Utilization
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = len(srams) * sram_width * sram_height
    keepout_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in design["blockages"])
    utilization = synthesized_area(args.synth_report) / (core_area - macro_area - keepout_area)
    print("utilization %.1f%% of %.0f um2 (core %.0f, SRAMs %.0f, keep-outs %.0f)" % (
        100 * utilization, core_area - macro_area - keepout_area, core_area, macro_area, keepout_area))
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "utilization %.1f%% is not within %.0f points of %.0f%%" % (
                     100 * utilization, 100 * UTILIZATION_TOLERANCE, 100 * UTILIZATION))

    # SRAM columns, rows and orientation by bank
    check.expect(len(srams) == 8, "%d SRAMs, expected 8" % len(srams))
    columns = sorted({round(c[1], 3) for c in srams.values()})
    rows = sorted({round(c[2], 3) for c in srams.values()})
    check.expect(len(columns) == 4 and len(rows) == 2, "SRAMs stand in %d columns and %d rows, expected 4 and 2" % (
        len(columns), len(rows)))
    for name, (_, x, y, orient) in sorted(srams.items()):
        match = BANK_PATTERN.search(name)
        if not match or x is None:
            check.expect(False, "SRAM %s names no bank or is not placed" % name)
            continue
        component, bank = int(match.group(1)), int(match.group(2))
        parity, half = bank >> 1, bank & 1
        column, orientation = COLUMNS[(component, parity)]
        check.expect(columns.index(round(x, 3)) == column,
                     "SRAM %s (c%d, A[0]=%d) is in column %d, expected %d" % (
                         name, component, parity, columns.index(round(x, 3)), column))
        check.expect(rows.index(round(y, 3)) == half,
                     "SRAM %s (A[9]=%d) is in row %d" % (name, half, rows.index(round(y, 3))))
        check.expect(orient == orientation, "SRAM %s is %s, expected %s" % (name, orient, orientation))

        # Keep-out in front of the pin edge (west in N, east in FN)
        edge = x + sram_width if orient == "FN" else x
        covered = 0.0
        for x1, y1, x2, y2 in design["blockages"]:
            width = x2 - x1
            touches = abs(x1 - edge) < 0.01 if orient == "FN" else abs(x2 - edge) < 0.01
            if touches and KEEPOUT_UM[0] - 0.01 <= width <= KEEPOUT_UM[1] + 0.01:
                covered += max(0.0, min(y2, y + sram_height) - max(y1, y))
        check.expect(covered >= sram_height - 0.01,
                     "SRAM %s has no %g to %g um keep-out along its pin edge" % (name, *KEEPOUT_UM))

    # Pin sides and layers
    def side(position):
        x, y = position
        distances = {"W": x - die_lx, "E": die_ux - x, "S": y - die_ly, "N": die_uy - y}
        return min(distances, key=distances.get)

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin[1] not in ("POWER", "GROUND")}
    scan_sides = set()
    for name, (_, _, layer, position) in sorted(signal_pins.items()):
        if position is None:
            check.expect(False, "pin %s is not placed" % name)
            continue
        edge = side(position)
        rule = next((rule for pattern, rule in PORT_GROUPS if re.match(pattern, name)), None)
        check.expect(rule is not None, "pin %s belongs to no group" % name)
        if rule is None:
            continue
        edges, low, high = rule
        fraction = (position[0] - die_lx) / (die_ux - die_lx)
        check.expect(edge in edges and (edge != "N" or low <= fraction <= high),
                     "pin %s is on the %s edge at %.2f of the width, expected %s between %.2f and %.2f" % (
                         name, edge, fraction, edges, low, high))
        if name in ("clk", "rst_n"):
            height = (position[1] - die_ly) / (die_uy - die_ly)
            check.expect(0.4 <= height <= 0.6, "pin %s is not at mid-height (%.2f)" % (name, height))
        if name.startswith("scan_"):
            scan_sides.add(edge)
        expected_layer = "M5" if edge in "NS" else "M4"
        check.expect(layer == expected_layer, "pin %s is on %s, expected %s" % (name, layer, expected_layer))
    check.expect(scan_sides == {"W", "E"}, "scan ports are on %s, expected the west and east edges" % sorted(scan_sides))

    # Routing layers
    layer_number = lambda layer: int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else 0
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 "MAX_ROUTING_LAYER is %s, expected %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))
    for name, (_, _, layer, _) in signal_pins.items():
        check.expect(layer_number(layer) <= layer_number(TOP_LAYER), "pin %s is on %s, above %s" % (
            name, layer, TOP_LAYER))
    supply_layers = {pin[2] for pin in design["pins"].values() if pin[1] in ("POWER", "GROUND")}
    check.expect(supply_layers == {TOP_LAYER}, "supply pins are on %s, expected %s" % (sorted(supply_layers), TOP_LAYER))
    check.expect(all(layer_number(layer) <= layer_number(TOP_LAYER) for layer in design["special_layers"]),
                 "the supply grid reaches %s" % sorted(design["special_layers"]))

    # Threshold mix
    cells = [c[0] for c in design["components"].values() if "_ASAP7_75t_" in c[0]]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    print("SLVT cells: %d of %d (%.1f%%)" % (slvt, len(cells), 100.0 * slvt / max(1, len(cells))))
    check.expect(slvt <= SLVT_SHARE * len(cells), "more than %.0f%% of the cells are SLVT" % (100 * SLVT_SHARE))

    # Scan chains, traced through any buffers that repair put on them
    masters = {name: c[0] for name, c in design["components"].items()}
    net_of = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            loads[net].append((instance, pin))
    port_net = {name: pin[0] for name, pin in design["pins"].items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = sorted(name for name, master in masters.items() if re.match(r"(DFF|DHL|DLL|SDFL)", master))
    check.expect(not plain, "%d registers without scan, first %s" % (len(plain), plain[:3]))

    # Spare flops stay off the chains with their clock and scan pins tied
    listed = set()
    if args.spares:
        try:
            listed = read_spare_list(args.spares).get(design.get("name"), set())
            check.expect(listed, "the spare list names no spare of %s" % design.get("name"))
        except (OSError, ValueError) as error:
            check.expect(False, "spare list: %s" % error)
    missing = sorted(listed - set(masters))
    check.expect(not missing, "%d listed spares are not in the DEF, first %s" % (len(missing), ", ".join(missing[:3])))
    spare_flops = flops & listed
    untied = [problem for flop in sorted(spare_flops) for problem in untied_pins(flop, net_of, loads, masters)]
    check.expect(not untied, "%d spare flop pins are not on a tie net: %s" % (len(untied), "; ".join(untied[:3])))
    flops -= spare_flops

    def next_stage(net):
        """Scan flops whose SI the net reaches, and whether it reaches a port."""
        found, ports, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI" and instance in flops:
                    found.append(instance)
                elif re.match(r"(BUF|HB\d|INV)", masters.get(instance, "")) and pin == "A":
                    pending.append(net_of.get((instance, "Y")))
        return found, ports

    on_chain = set()
    lengths = []
    for chain in range(CHAINS):
        net = port_net.get("scan_in[%d]" % chain)
        length = 0
        while net is not None:
            found, ports = next_stage(net)
            if "scan_out[%d]" % chain in ports and not found:
                break
            if len(found) != 1 or found[0] in on_chain:
                check.expect(False, "chain %d breaks after %d flops (%d successors)" % (chain, length, len(found)))
                break
            on_chain.add(found[0])
            length += 1
            net = net_of.get((found[0], "QN"))
        lengths.append(length)
    print("scan chains: %s flops, %d scan flops in the design, %d listed spare flops exempted" % (
        lengths, len(flops), len(spare_flops)))
    check.expect(on_chain == flops, "%d scan flops are on no chain" % len(flops - on_chain))
    check.expect(max(lengths) - min(lengths) <= 1, "chains are unbalanced: %s" % lengths)

    print("check_floorplan: %d failures" % check.failures)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
