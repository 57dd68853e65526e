#!/usr/bin/env python3
"""Static IR drop of one supply net, split by metal layer and via level, from the sign-off command's ir output."""

import argparse
import collections
import fnmatch
import heapq
import math
import re
import sys

NODE = re.compile(r"^(Node|ITermNode|BPinNode)_(\w+?)_(-?\d+)_(-?\d+)$")
RESISTOR = re.compile(r"^R\d+ (\S+) (\S+) R=([-+0-9.eE]+)$")
ELEMENT = re.compile(r"^[IV]\d+ \S+ \S+ .+$")
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
LOG_FIGURES = {
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+) V$"),
    "worst": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$"),
}
MANTISSA = re.compile(r"^-?\d\.(\d+)e([-+]\d+)$")


def fail(message):
    sys.exit("error: " + message)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))


def micron_key(layer, x, y, dbu):
    return (layer, round(float(x) * dbu), round(float(y) * dbu))


def read_script(path):
    volts = None
    sources = []
    for line in read_lines(path):
        if line.startswith("set ::so::volts "):
            volts = float(line.split('"')[1])
        elif line.startswith("set ::so::sources "):
            sources = [(layer, int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1 in SOURCE.findall(line)]
            if not sources or len(re.findall(r'\[list "[^"]*" \[list', line)) != len(sources):
                fail("%s: cannot read every source of the sources line" % path)
    if volts is None or not sources:
        fail("%s has no supply voltage or no sources" % path)
    return volts, sources


def read_log(path):
    figures = {}
    for line in read_lines(path):
        for name, pattern in LOG_FIGURES.items():
            match = pattern.match(line.strip())
            if match:
                number = MANTISSA.match(match.group(1))
                if not number:
                    fail("%s: unparsed figure: %s" % (path, line))
                figures[name] = float(match.group(1))
                # Half a unit in the last printed digit
                figures[name + "_resolution"] = 0.5 * 10 ** (int(number.group(2)) - len(number.group(1)))
    missing = sorted(set(LOG_FIGURES) - set(figures))
    if missing:
        fail("%s has no %s" % (path, ", ".join(missing)))
    return figures


def read_network(path):
    resistance = {}
    terminals = collections.defaultdict(set)
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("*") or line.strip().lower() == ".end" or ELEMENT.match(line):
            continue
        match = RESISTOR.match(line)
        if not match:
            fail("%s:%d: unparsed line: %s" % (path, number, line))
        ends = [NODE.match(name) for name in match.group(1, 2)]
        if None in ends:
            fail("%s:%d: unknown node name: %s" % (path, number, line))
        kinds = [end.group(1) for end in ends]
        keys = [(end.group(2), int(end.group(3)), int(end.group(4))) for end in ends]
        if kinds == ["Node", "Node"]:
            resistance[tuple(sorted(keys))] = float(match.group(3))
        elif kinds.count("ITermNode") == 1 and kinds.count("Node") == 1:
            terminal = keys[kinds.index("ITermNode")]
            terminals[terminal].add(keys[kinds.index("Node")])
    if not resistance:
        fail("%s holds no resistor" % path)
    return resistance, terminals


def read_currents(path, dbu):
    lines = read_lines(path)
    if not lines or lines[0] != CURRENT_HEADER:
        fail("%s does not start with the current header" % path)
    segments = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != 7:
                raise ValueError
            first = micron_key(fields[0], fields[1], fields[2], dbu)
            second = micron_key(fields[3], fields[4], fields[5], dbu)
            current = float(fields[6])
            if current < 0 or math.isnan(current):
                raise ValueError
        except ValueError:
            fail("%s:%d: unparsed line: %s" % (path, number, line))
        segments.append((first, second, current))
    if not segments:
        fail("%s holds no segment" % path)
    return segments


def read_voltages(path, dbu):
    lines = read_lines(path)
    if not lines or lines[0] != VOLTAGE_HEADER:
        fail("%s does not start with the voltage header" % path)
    terminals = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != 6:
                raise ValueError
            terminals.append((fields[0], micron_key(fields[2], fields[3], fields[4], dbu), float(fields[5])))
        except ValueError:
            fail("%s:%d: unparsed line: %s" % (path, number, line))
    if not terminals:
        fail("%s holds no terminal" % path)
    return terminals


def inside(node, box):
    layer, x0, y0, x1, y1 = box
    return node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1


def in_source(node, sources):
    return any(inside(node, box) for box in sources.get(node[0], ()))


def level_name(first, second):
    if first[0] == second[0]:
        return first[0]
    lower, upper = sorted((first[0], second[0]))
    if re.fullmatch(r"M\d+", lower) and re.fullmatch(r"M\d+", upper) and int(upper[1:]) == int(lower[1:]) + 1:
        return "V" + lower[1:]
    return lower + "-" + upper


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the command's ir folder (NET.current.csv, NET.voltage.csv, NET.tcl, NET.log)")
    parser.add_argument("net")
    parser.add_argument("network", help="the net's resistors as scripts/ir_network.tcl writes them")
    parser.add_argument("--instances", default="u_lane*", help="terminals to split, by instance name")
    parser.add_argument("--dbu", type=int, default=1000, help="database units a micron")
    parser.add_argument("--tolerance-mv", type=float, default=0.05)
    parser.add_argument("--path", metavar="INSTANCE", help="also list every segment of this terminal's path")
    args = parser.parse_args()

    stem = "%s/%s" % (args.ir, args.net)
    volts, boxes = read_script(stem + ".tcl")
    sources = collections.defaultdict(list)
    for box in boxes:
        sources[box[0]].append(box)
    log = read_log(stem + ".log")
    segments = read_currents(stem + ".current.csv", args.dbu)
    terminals = read_voltages(stem + ".voltage.csv", args.dbu)
    resistance, terminal_nodes = read_network(args.network)

    # Resistance of every segment that the command solved
    graph = collections.defaultdict(list)
    segment_ohms = []
    for index, (first, second, current) in enumerate(segments):
        ohms = resistance.get(tuple(sorted((first, second))))
        if ohms is None:
            fail("no resistance in the network for the segment %s to %s" % (first, second))
        segment_ohms.append(ohms)
        graph[first].append((second, current * ohms, index))
        graph[second].append((first, current * ohms, index))

    # Node drops: current flows only from a node to one with a larger drop, so the drop of every
    # node is its shortest distance from the sources with I*R as the length of each segment.
    fed = [node for node in graph if in_source(node, sources)]
    if not fed:
        fail("no node of the net lies in a source")
    drop = {node: 0.0 for node in fed}
    queue = [(0.0, node) for node in fed]
    heapq.heapify(queue)
    while queue:
        distance, node = heapq.heappop(queue)
        if distance > drop[node]:
            continue
        for other, volts_across, index in graph[node]:
            if distance + volts_across < drop.get(other, math.inf):
                drop[other] = distance + volts_across
                heapq.heappush(queue, (drop[other], other))
    if len(drop) != len(graph):
        fail("%d nodes cannot be reached from the sources" % (len(graph) - len(drop)))

    # Terminals against the command's own voltages
    worst_error = 0.0
    split = []
    worst = None
    for instance, key, voltage in terminals:
        nodes = terminal_nodes.get(key)
        if not nodes:
            fail("terminal of %s at %s has no node in the network" % (instance, key))
        rebuilt = sum(drop[node] for node in nodes) / len(nodes)
        reported = abs(voltage - log["supply"])
        worst_error = max(worst_error, abs(rebuilt - reported))
        if worst is None or reported > worst[2]:
            worst = (instance, key, reported)
        if fnmatch.fnmatchcase(instance, args.instances):
            split.append((instance, key, max(nodes, key=drop.get)))
    if worst_error * 1000 > args.tolerance_mv:
        fail("rebuilt terminal voltages differ from the command's by up to %.3f mV" % (worst_error * 1000))
    if abs(worst[2] - log["worst"]) > log["worst_resolution"] + args.tolerance_mv / 1000:
        fail("worst terminal drop %.3f mV differs from the log's %.3f mV" % (worst[2] * 1000, log["worst"] * 1000))
    if not split:
        fail("no terminal of an instance matching %s" % args.instances)

    # Drop by level along the path of the largest current. Every path that follows the current from
    # a source to a node adds up to that node's drop, so the split needs a rule: from the terminal
    # back to a source, each step takes the segment that brings the most current into the node.
    rows = []
    levels = set()
    steps = []
    for instance, key, start in sorted(split):
        by_level = collections.Counter()
        node = start
        while drop[node] > 0:
            upstream = [(segments[index][2], other, index) for other, _, index in graph[node] if drop[other] < drop[node]]
            if not upstream:
                fail("no current flows into %s" % (node,))
            _, other, index = max(upstream)
            first, second, current = segments[index]
            by_level[level_name(first, second)] += current * segment_ohms[index]
            if instance == args.path:
                steps.append((node, other, current, segment_ohms[index]))
            node = other
        rows.append((instance, key, drop[start], by_level))
        levels.update(by_level)

    # Top down: M9, V8, M8 and so on
    def rank(name):
        if re.fullmatch(r"[MV]\d+", name):
            return (0, -int(name[1:]) - (0.5 if name[0] == "V" else 0), name)
        return (1, 0, name)

    order = sorted(levels, key=rank)
    print("%s: %d nodes, %d segments, %d source points, supply %.3f V" %
          (args.net, len(graph), len(segments), len(boxes), volts))
    print("terminals agree with the command's voltages within %.4f mV (%d terminals)" %
          (worst_error * 1000, len(terminals)))
    print("worst terminal %s at (%.3f, %.3f): %.2f mV, %.2f%% (log: %.2f mV)" %
          (worst[0], worst[1][1] / args.dbu, worst[1][2] / args.dbu, worst[2] * 1000,
           100 * worst[2] / volts, log["worst"] * 1000))
    print("drop in mV by level, along the path of the largest current from each terminal to a source")
    print("%-12s %8s %6s " % ("instance", "drop", "%") + " ".join("%6s" % name for name in order))
    for instance, key, total, by_level in rows:
        print("%-12s %8.2f %6.2f " % (instance, total * 1000, 100 * total / volts) +
              " ".join("%6.2f" % (by_level[name] * 1000) for name in order))
    if args.path:
        if not steps:
            fail("no path for %s" % args.path)
        print("path of %s, from the terminal to the source" % args.path)
        print("%-28s %-28s %10s %9s %8s" % ("from", "to", "current mA", "ohm", "drop mV"))
        for before, after, current, ohms in steps:
            print("%-28s %-28s %10.4f %9.4f %8.3f" % (
                "%s (%.3f, %.3f)" % (before[0], before[1] / args.dbu, before[2] / args.dbu),
                "%s (%.3f, %.3f)" % (after[0], after[1] / args.dbu, after[2] / args.dbu),
                current * 1000, ohms, current * ohms * 1000))


if __name__ == "__main__":
    main()
