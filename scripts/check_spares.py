#!/usr/bin/env python3
"""List the spare cells of a level's DEF and hold them to the spare plan."""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

# Cluster contents as flow/common/spares.tcl makes them
KINDS = {
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "inv_0": "INVx1", "inv_1": "INVx1", "buf_0": "BUFx2", "buf_1": "BUFx2", "hb_0": "HB4xp67", "hb_1": "HB4xp67",
    "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor2": "XOR2x1", "sdff": "SDFHx1",
}
TIE_KIND = "tie"
TIE_MASTER = "TIELOx1"

SPARE_NAME = re.compile(r"^spare_(\d{3,})_(\w+)$")
STD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILL|DECAP)")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}
TIE_CELL = re.compile(r"^TIE(LO|HI)")
TIE_OUTPUTS = ("L", "H")

# Pins of an exempted spare flop that must sit on a tie net
FLOP_TIED_PINS = ("CLK", "SE", "SI", "D")

SECTIONS = {"COMPONENTS", "PINS", "NETS"}
SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES",
                    "SLOTS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "PINPROPERTIES"}

DEFAULT_LEFS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", "*.lef")


# Spare lists, also read by the checks that exempt spare flops

def read_spare_list(path):
    """Spare instance names by design, from a list that this script wrote."""
    spares = defaultdict(set)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            spares[words[0]].add(words[1])
    if not spares:
        raise ValueError("%s lists no spare" % path)
    return spares


def untied_pins(flop, net_of, loads, masters):
    """Pins of a spare flop that are not on a net driven by a tie cell."""
    problems = []
    for pin in FLOP_TIED_PINS:
        net = net_of.get((flop, pin))
        if net is None:
            problems.append("%s %s is unconnected" % (flop, pin))
        elif not any(instance != "PIN" and output in TIE_OUTPUTS and TIE_CELL.match(masters.get(instance, ""))
                     for instance, output in loads.get(net, [])):
            problems.append("%s %s is on net %s, which no tie cell drives" % (flop, pin, net))
    return problems


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = [words[1], None, "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    pin[1] = words[1]
                elif words[0] == "USE" and pin:
                    pin[2] = words[1]
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin[0]:
                    if pin[2] not in ("POWER", "GROUND"):
                        if pin[1] == "INPUT":
                            macro.inputs.append(pin[0])
                        elif pin[1] == "OUTPUT":
                            macro.outputs.append(pin[0])
                    pin = None
    return macros


# DEF

class Design:
    def __init__(self):
        self.name = None
        self.scale = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self.net_of = {}
        self.declared = {}
        self.counts = defaultdict(int)
        self.errors = []
        self.ended = False


def statements(path):
    current = []
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                if not current and word == "END":
                    current = ["END"]
                elif current == ["END"]:
                    yield ["END", word]
                    current = []
                elif word == ";":
                    yield current
                    current = []
                else:
                    current.append(word)
    if current:
        yield current


def read_def(path):
    design = Design()
    section = None
    for statement in statements(path):
        head = statement[0] if statement else ""
        if head == "END":
            if statement[1] == "DESIGN":
                design.ended = True
            elif statement[1] != section:
                design.errors.append("END %s inside section %s" % (statement[1], section))
            section = None
            continue
        if section in SKIPPED_SECTIONS:
            design.counts[section] += head == "-"
            continue
        if section:
            if head != "-":
                design.errors.append("unparsed statement in %s: %s" % (section, " ".join(statement[:6])))
                continue
            design.counts[section] += 1
            try:
                parse_record(design, section, statement[1:])
            except (ValueError, IndexError) as error:
                design.errors.append("unparsed %s record %s (%s)" % (section, " ".join(statement[1:3]), error))
            continue
        if head in SECTIONS | SKIPPED_SECTIONS:
            section = head
            if len(statement) > 1 and re.fullmatch(r"\d+", statement[1]):
                design.declared[head] = int(statement[1])
        elif head == "DESIGN":
            design.name = statement[1]
        elif head == "UNITS":
            design.scale = float(statement[3])
    if section:
        design.errors.append("section %s has no END" % section)
    return design


def parse_record(design, section, record):
    if section == "COMPONENTS":
        name, master = record[0], record[1]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in record:
                index = record.index(status)
                opening, x, y, closing, orient = record[index + 1:index + 6]
                if (opening, closing) != ("(", ")"):
                    raise ValueError("no location")
                place = (float(x) / design.scale, float(y) / design.scale, orient)
        design.components[name] = (master, place)
    elif section == "PINS":
        name = record[0]
        fields = {key: record[index + 1] for index, key in enumerate(record[:-1])
                  if key in ("NET", "DIRECTION", "USE") and record[index - 1] == "+"}
        design.pins[name] = (fields["NET"], fields.get("DIRECTION"), fields.get("USE", "SIGNAL"))
    elif section == "NETS":
        net = record[0]
        index = 1
        connections = []
        while index < len(record) and record[index] == "(":
            close = record.index(")", index)
            if close < index + 3:
                raise ValueError("connection without a pin")
            connections.append((record[index + 1], record[index + 2]))
            index = close + 1
        design.nets[net] = connections
        for connection in connections:
            design.net_of[connection] = net
        for position in range(index, len(record) - 2):
            if record[position] == "+" and record[position + 1] == "USE":
                design.net_use[net] = record[position + 2]
                break


# Checks

def center(macro, place):
    x, y, orient = place
    width, height = macro.size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with cell or block sizes, repeated; the platform's LEFs are always read")
    parser.add_argument("--spacing", type=float, required=True,
                        help="farthest a logic cell may be from a full cluster (um)")
    parser.add_argument("--clock", action="append", default=[], help="clock port, repeated")
    parser.add_argument("--list", help="file for the spare list, written only when the check passes")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)

    def finish():
        for message in failures:
            print("FAIL " + message)
        if args.list and failures and os.path.exists(args.list):
            os.remove(args.list)
        print("check_spares: %s" % ("FAIL" if failures else "PASS"))
        return 1 if failures else 0

    lefs = sorted(glob.glob(DEFAULT_LEFS)) + args.lef
    if not glob.glob(DEFAULT_LEFS):
        fail("no platform LEF at %s" % DEFAULT_LEFS)
    for path in [args.def_file] + lefs:
        if not os.path.isfile(path):
            fail("cannot read %s" % path)
    if failures:
        return finish()
    macros = read_lefs(lefs)
    design = read_def(args.def_file)

    # DEF completeness
    for message in design.errors[:10]:
        fail("DEF: " + message)
    short = ["%s %d of %d" % (section, design.counts[section], count) for section, count in design.declared.items()
             if design.counts[section] != count]
    if short:
        fail("DEF: records differ from the declared counts: " + ", ".join(short))
    if design.scale is None or not design.ended or not {"COMPONENTS", "NETS"} <= set(design.declared):
        fail("DEF: no UNITS, COMPONENTS, NETS or END DESIGN in %s" % args.def_file)
        return finish()
    unknown = defaultdict(int)
    for master, _ in design.components.values():
        if master not in macros or macros[master].size is None:
            unknown[master] += 1
    for master, count in sorted(unknown.items()):
        fail("no LEF macro with a size for %s (%d instances)" % (master, count))
    if unknown:
        return finish()

    # Spares by cluster
    spares = {name: value for name, value in design.components.items() if name.startswith("spare_")}
    clusters = defaultdict(dict)
    for name, (master, place) in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match or (match.group(2) not in KINDS and match.group(2) != TIE_KIND):
            fail("naming: %s (%s) is no spare_<cluster>_<kind> with a kind of the plan" % (name, master))
            continue
        kind = match.group(2)
        expected = TIE_MASTER if kind == TIE_KIND else KINDS[kind]
        base = STD_CELL.match(master)
        if not base or base.group(1) != expected:
            fail("type: %s is a %s, expected %s" % (name, master, expected))
            continue
        if place is None:
            fail("place: %s is not placed" % name)
            continue
        clusters["spare_" + match.group(1)][kind] = name
    if not spares:
        fail("no spare_ instance in %s" % args.def_file)
        return finish()

    # Cluster contents and centroids
    full = {}
    for cluster, members in sorted(clusters.items()):
        missing = [kind for kind in list(KINDS) + [TIE_KIND] if kind not in members]
        if missing:
            fail("cluster %s has no %s" % (cluster, ", ".join(
                "%s (%s)" % (kind, TIE_MASTER if kind == TIE_KIND else KINDS[kind]) for kind in missing)))
            continue
        points = [center(macros[spares[name][0]], spares[name][1]) for name in members.values()]
        full[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Tie cells, inputs and outputs
    clock_ports = set(args.clock) | {name for name, pin in design.pins.items() if pin[2] == "CLOCK"}
    for port in sorted(set(args.clock) - set(design.pins)):
        fail("clock port %s is not in the DEF" % port)
    clock_nets = {net: "USE CLOCK" for net, use in design.net_use.items() if use == "CLOCK"}
    for port in sorted(clock_ports & set(design.pins)):
        clock_nets[design.pins[port][0]] = "clock port %s" % port
    untied = []
    loaded = []
    chained = []
    clocked = []
    for cluster, members in sorted(clusters.items()):
        tie = members.get(TIE_KIND)
        tie_net = design.net_of.get((tie, macros[spares[tie][0]].outputs[0])) if tie else None
        for kind, name in sorted(members.items()):
            macro = macros[spares[name][0]]
            if kind != TIE_KIND:
                for pin in macro.inputs:
                    net = design.net_of.get((name, pin))
                    if net is None:
                        untied.append("%s %s is unconnected" % (name, pin))
                    elif tie_net is None or net != tie_net:
                        untied.append("%s %s is on net %s, not on the net of %s" % (
                            name, pin, net, tie or "a tie cell of " + cluster))
                for pin in macro.outputs:
                    net = design.net_of.get((name, pin))
                    others = [connection for connection in design.nets.get(net, []) if connection != (name, pin)]
                    if others:
                        loaded.append("%s %s is on net %s with %d other pins, first %s" % (
                            name, pin, net, len(others), " ".join(others[0])))
            for pin in macro.inputs + macro.outputs:
                net = design.net_of.get((name, pin))
                if net is None:
                    continue
                others = [connection for connection in design.nets[net]
                          if connection[0] == "PIN" or not connection[0].startswith("spare_")]
                if others:
                    chained.append("%s %s is on net %s with %s" % (
                        name, pin, net, ", ".join(" ".join(connection) for connection in others[:3])))
                if net in clock_nets:
                    clocked.append("%s %s is on net %s (%s)" % (name, pin, net, clock_nets[net]))
    for rule, found in (("input not tied", untied), ("output loaded", loaded),
                        ("spare on a chain", chained), ("spare on a clock net", clocked)):
        for message in found[:5]:
            fail("%s: %s" % (rule, message))
        if len(found) > 5:
            fail("%s: %d pins in all" % (rule, len(found)))

    # Spare list
    print("%-10s %-8s %-22s %10s %10s  %s" % ("cluster", "kind", "master", "x (um)", "y (um)", "orient"))
    for cluster, members in sorted(clusters.items()):
        for kind in list(KINDS) + [TIE_KIND]:
            if kind in members:
                master, (x, y, orient) = spares[members[kind]]
                print("%-10s %-8s %-22s %10.3f %10.3f  %s" % (cluster, kind, master, x, y, orient))
    for cluster, (x, y) in sorted(full.items()):
        print("cluster %s: %d cells, centroid %.3f %.3f um" % (cluster, len(clusters[cluster]), x, y))

    # Reach from every logic cell to the nearest full cluster
    cells = 0
    logic = 0
    farthest = (0.0, None, None)
    beyond = []
    unplaced = []
    centroids = sorted(full.items())
    for name, (master, place) in design.components.items():
        macro = macros[master]
        kind = (macro.kind or "").split()
        if PHYSICAL.match(master) or (len(kind) > 1 and kind[1] in PHYSICAL_CLASSES) or not kind or kind[0] != "CORE":
            continue
        cells += 1
        if name in spares:
            continue
        logic += 1
        if place is None:
            unplaced.append(name)
            continue
        x, y = center(macro, place)
        distance, nearest = min(((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centroids),
                                default=(math.inf, None))
        if distance > farthest[0]:
            farthest = (distance, name, nearest)
        if distance > args.spacing:
            beyond.append((distance, name, nearest))
    if unplaced:
        fail("place: %d logic cells are not placed, first %s" % (len(unplaced), unplaced[0]))
    if not full:
        fail("reach: no full cluster, so no logic cell is within reach of one")
    elif beyond:
        beyond.sort(reverse=True)
        fail("reach: %d logic cells farther than %g um from a full cluster, the farthest %s at %.1f um from %s" % (
            len(beyond), args.spacing, beyond[0][1], beyond[0][0], beyond[0][2]))

    area = sum(macros[master].size[0] * macros[master].size[1] for master, _ in spares.values())
    flops = sum(1 for members in clusters.values() if "sdff" in members)
    print("%s: %d clusters (%d full), %d spare cells with %d flops, %.1f um2, %.2f%% of %d standard cells without "
          "fill, tap and decap; of %d logic cells the farthest, %s, is %.1f um from full cluster %s (limit %g um)" % (
              design.name, len(clusters), len(full), len(spares), flops, area, 100.0 * len(spares) / max(1, cells),
              cells, logic, farthest[1], farthest[0], farthest[2], args.spacing))

    if args.list and not failures:
        os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
        with open(args.list, "w") as handle:
            handle.write("# spares of %s in %s: %d clusters, %d cells\n" % (
                design.name, os.path.basename(args.def_file), len(clusters), len(spares)))
            for name in sorted(spares):
                handle.write("%s %s\n" % (design.name, name))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
