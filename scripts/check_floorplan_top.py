#!/usr/bin/env python3
"""Hold a placed or final racc DEF and its flow settings to the top's floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
import traceback
from collections import defaultdict

from check_floorplan import read_settings, tokens
from check_spares import read_spare_list, untied_pins

RATIO = 2.0
CHANNEL_MAX_UM = 12.0
LANE_MASTER = "racc_lane"
LANE_ORIENTATION = "N"
LANES = 8
LANE_CHAINS = 4
CFG_CHAINS = (32, 33, 34, 35)
TOLERANCE_UM = 0.001

# Partition to (column from the west, row from the south)
PLACES = {0: (0, 0), 1: (0, 1), 4: (1, 0), 5: (1, 1), 2: (2, 0), 3: (2, 1), 6: (3, 0), 7: (3, 1)}

# Clocks and resets at the southwest corner, as the pin script places them (um)
CLOCK_PINS_X = (3.0, 6.0)
RESET_PINS_Y = (5.0, 8.0)

PIN_LAYERS = {"N": "M5", "S": "M5", "W": "M4", "E": "M4"}
EDGE_NAMES = {"N": "north", "S": "south", "W": "west", "E": "east"}

FLOP = re.compile(r"SDFH")
PLAIN_REGISTER = re.compile(r"(DFF|DHL|DLL|SDFL)")
CLOCK_GATE = re.compile(r"ICG")
PASS_THROUGH = re.compile(r"(BUF|HB\d|INV|CKINV)")
SYNCHRONIZER_FIRST = re.compile(r"u_(clk|cfg)_sync\W+first_stage")
LANE_SCAN_IN = re.compile(r"^lane_scan_in\\?\[(\d+)\\?\]")
LANE_SCAN_OUT = re.compile(r"^lane_scan_out_q\\?\[(\d+)\\?\]")
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")

# DEF sections: those read here, and those that hold nothing the checks need
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
                    "STYLES", "SLOTS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


class Design:
    def __init__(self):
        self.name = None
        self.scale = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []
        self.connections = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        self.via_layers = {}
        self.signal_layers = defaultdict(int)
        self.nets_above = defaultdict(set)
        self.special_layers = set()
        self.counts = {}
        self.declared = {}
        self.errors = []
        self.ended = False


def statements(path):
    """DEF statements as token lists, with END lines as their own two-token statements."""
    current = []
    stream = tokens(path)
    for word in stream:
        if not current and word == "END":
            yield ["END", next(stream, "")]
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
            continue
        if section:
            if head != "-":
                design.errors.append("unparsed statement in %s: %s" % (section, " ".join(statement[:8])))
                continue
            design.counts[section] = design.counts.get(section, 0) + 1
            try:
                parse_record(design, section, statement[1:])
            except (ValueError, IndexError, TypeError) as error:
                design.errors.append("unparsed %s record %s (%s)" % (section, " ".join(statement[1:4]), error))
            continue
        try:
            parse_statement(design, statement)
        except (ValueError, IndexError, TypeError) as error:
            design.errors.append("unparsed statement %s (%s)" % (" ".join(statement[:8]), error))
            continue
        if head in SECTIONS | SKIPPED_SECTIONS:
            section = head
    if section:
        design.errors.append("section %s has no END" % section)
    return design


def parse_statement(design, statement):
    head = statement[0]
    if head == "DESIGN":
        design.name = statement[1]
    elif head == "UNITS":
        design.scale = float(statement[3])
    elif head == "DIEAREA":
        numbers = [float(word) / design.scale for word in statement[1:] if word not in ("(", ")")]
        if len(numbers) != 4:
            raise ValueError("the die is not a rectangle")
        design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    elif head == "ROW":
        x, y = float(statement[3]) / design.scale, float(statement[4]) / design.scale
        count_x, count_y = int(statement[7]), int(statement[9])
        step_x, step_y = float(statement[11]) / design.scale, float(statement[12]) / design.scale
        design.rows.append((x, y, x + count_x * max(step_x, 0.0), y + (count_y - 1) * step_y))
    elif head in SECTIONS | SKIPPED_SECTIONS:
        design.declared[head] = int(statement[1])
    elif head not in HEADER_STATEMENTS:
        raise ValueError("unknown statement")


def parse_record(design, section, record):
    scale = design.scale

    def after(key, count):
        index = record.index(key)
        values = record[index + 1:index + 1 + count]
        if len(values) != count:
            raise IndexError("%s is cut short" % key)
        return values

    if section == "COMPONENTS":
        name, master = record[0], record[1]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in record:
                opening, x, y, closing, orient = after(status, 5)
                if (opening, closing) != ("(", ")"):
                    raise ValueError("no location")
                design.components[name] = (master, float(x) / scale, float(y) / scale, orient, status)
                return
        design.components[name] = (master, None, None, None, "UNPLACED")
    elif section == "PINS":
        name = record[0]
        use = after("USE", 1)[0] if "USE" in record else "SIGNAL"
        direction = after("DIRECTION", 1)[0] if "DIRECTION" in record else None
        layer = after("LAYER", 1)[0] if "LAYER" in record else None
        position = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in record:
                _, x, y, _ = after(status, 4)
                position = (float(x) / scale, float(y) / scale)
        design.pins[name] = (after("NET", 1)[0], use, layer, position, direction)
    elif section == "BLOCKAGES":
        if record[0] == "PLACEMENT" and "RECT" in record:
            _, x1, y1, _, _, x2, y2, _ = after("RECT", 8)
            kind = "soft" if "SOFT" in record else "partial" if "PARTIAL" in record else "hard"
            design.blockages.append((kind,) + tuple(float(v) / scale for v in (x1, y1, x2, y2)))
    elif section == "VIAS":
        layers = set()
        if "LAYERS" in record:
            bottom, _, top = after("LAYERS", 3)
            layers = {bottom, top}
        for index, word in enumerate(record):
            if word == "RECT" or word == "POLYGON":
                layers.add(record[index + 1])
        numbers = [layer_number(layer) for layer in layers if layer_number(layer) is not None]
        if not numbers:
            raise ValueError("via without metal layers")
        design.via_layers[record[0]] = max(numbers)
    elif section == "SPECIALNETS":
        for index, word in enumerate(record):
            if word in ROUTE_STARTS | {"NEW", "RECT", "POLYGON"} and index + 1 < len(record):
                design.special_layers.add(record[index + 1])
    elif section == "NETS":
        parse_net(design, record)


def parse_net(design, record):
    net = record[0]
    index = 1
    connections = []
    while index < len(record) and record[index] == "(":
        if record[index + 3] != ")":
            raise ValueError("connection without its closing bracket")
        connections.append((record[index + 1], record[index + 2]))
        index += 4
    design.connections[net] = connections
    for connection in connections:
        design.net_of[connection] = net
        design.loads[net].append(connection)

    # Wires and vias, by the highest layer that each one reaches
    layer = None
    previous = None
    while index < len(record):
        word = record[index]
        if word == "+" and index + 1 < len(record):
            keyword = record[index + 1]
            if keyword in ROUTE_STARTS:
                layer = record[index + 2]
                wire_layer(design, net, layer)
                index += 3
                previous = None
                continue
            layer = None
        elif word == "NEW" and layer is not None:
            layer = record[index + 1]
            wire_layer(design, net, layer)
            index += 2
            previous = None
            continue
        elif layer is not None and previous == ")" and word not in ("(", "RECT", "MASK", "VIRTUAL", "+"):
            if word in design.via_layers:
                top = design.via_layers[word]
            else:
                match = re.fullmatch(r"VIA(\d)(\d)\w*", word)
                if not match:
                    raise ValueError("via %s has no known layers" % word)
                top = max(int(match.group(1)), int(match.group(2)))
            design.signal_layers[top] += 1
            design.nets_above[top].add(net)
        elif word == "MASK":
            index += 2
            continue
        previous = word
        index += 1


def wire_layer(design, net, layer):
    number = layer_number(layer)
    if number is None:
        raise ValueError("wire on %s" % layer)
    design.signal_layers[number] += 1
    design.nets_above[number].add(net)


def read_lane_lef(path):
    text = open(path).read()
    match = re.search(r"^MACRO %s\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % LANE_MASTER, text, re.S | re.M)
    if not match:
        raise ValueError("no MACRO %s with a SIZE" % LANE_MASTER)
    return float(match.group(1)), float(match.group(2))


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, passed, message):
        print(("PASS " if passed else "FAIL ") + message)
        if not passed:
            self.failures += 1

    def info(self, message):
        print("     " + message)


def span(values):
    return "%.3f to %.3f" % (min(values), max(values)) if values else "none"


def check_outline(report, design, limits):
    die_lx, die_ly, die_ux, die_uy = design.die
    width, height = die_ux - die_lx, die_uy - die_ly
    report.line(abs(width - RATIO * height) <= TOLERANCE_UM,
                "outline: %.3f x %.3f um, ratio %.4f (width less twice the height %.3f um), expected %g:1" % (
                    width, height, width / height, width - RATIO * height, RATIO))
    area_limit = next((goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"),
                      None)
    report.line(area_limit is not None and width * height <= area_limit,
                "die area: %.1f um2, limit %s um2" % (width * height, area_limit if area_limit is not None else
                                                       "missing from the limits file"))


def check_lanes(report, design, lane_size):
    lane_width, lane_height = lane_size
    lanes = {name: c for name, c in design.components.items() if c[0] == LANE_MASTER}
    report.line(len(lanes) == LANES, "lanes: %d %s instances, expected %d" % (len(lanes), LANE_MASTER, LANES))

    column_x = defaultdict(set)
    row_y = defaultdict(set)
    placed_ok = True
    for name, (_, x, y, orient, status) in sorted(lanes.items()):
        match = re.fullmatch(r"u_lane(\d)", name)
        partition = int(match.group(1)) if match else None
        if partition not in PLACES or x is None:
            report.line(False, "lane %s: names no partition or is not placed" % name)
            placed_ok = False
            continue
        column, row = PLACES[partition]
        column_x[column].add(round(x, 3))
        row_y[row].add(round(y, 3))
        report.line(orient == LANE_ORIENTATION and status == "FIXED",
                    "lane %s: column %d row %d at (%.3f, %.3f) um, %s %s, expected %s FIXED" % (
                        name, column, row, x, y, orient, status, LANE_ORIENTATION))
    if not placed_ok or len(lanes) != LANES:
        return None

    # One x a column and one y a row, in order from the southwest
    aligned = all(len(values) == 1 for values in list(column_x.values()) + list(row_y.values()))
    report.line(aligned and len(column_x) == 4 and len(row_y) == 2,
                "lane array: columns at x = %s um, rows at y = %s um, expected 4 x 2 with partitions in columns "
                "{0, 1}, {4, 5}, {2, 3}, {6, 7}" % (
                    ", ".join("/".join("%.3f" % v for v in sorted(column_x[c])) for c in sorted(column_x)),
                    ", ".join("/".join("%.3f" % v for v in sorted(row_y[r])) for r in sorted(row_y))))
    if not aligned:
        return None
    columns = [min(column_x[c]) for c in range(4)]
    rows = [min(row_y[r]) for r in range(2)]

    # Channels
    between_columns = [columns[c] - columns[c - 1] - lane_width for c in range(1, 4)]
    between_rows = rows[1] - rows[0] - lane_height
    report.line(all(0 < width <= CHANNEL_MAX_UM + TOLERANCE_UM for width in between_columns + [between_rows]),
                "channels: %s um between the columns, %.3f um between the rows, expected above 0 and at most %g um"
                % (", ".join("%.3f" % width for width in between_columns), between_rows, CHANNEL_MAX_UM))

    die_lx, die_ly, die_ux, die_uy = design.die
    bands = (columns[0] - die_lx, rows[0] - die_ly, die_ux - columns[3] - lane_width,
             die_uy - rows[1] - lane_height)
    report.line(all(band > 0 for band in bands), "bands: west %.3f, south %.3f, east %.3f, north %.3f um" % bands)
    return columns, rows


def check_keepouts(report, design, settings, geometry, lane_size):
    columns, rows = geometry
    lane_width, lane_height = lane_size
    lanes = [(c[1], c[2], c[1] + lane_width, c[2] + lane_height)
             for c in design.components.values() if c[0] == LANE_MASTER]

    # Soft blockages over the four channels, as the lane placement script draws them
    array_ux, array_uy = columns[3] + lane_width, rows[1] + lane_height
    channels = [("middle", (columns[0], rows[0] + lane_height, array_ux, rows[1]))]
    for c in range(1, 4):
        channels.append(("%d|%d" % (c - 1, c), (columns[c - 1] + lane_width, rows[0], columns[c], array_uy)))
    soft = [box[1:] for box in design.blockages if box[0] == "soft"]
    for name, box in channels:
        found = any(all(abs(a - b) <= TOLERANCE_UM for a, b in zip(box, blockage)) for blockage in soft)
        report.line(found, "keep-out: soft placement blockage over channel %s (%.3f %.3f %.3f %.3f) %s" % (
            name, *box, "present" if found else "missing"))
    hard = [box for box in design.blockages if box[0] != "soft"]
    report.line(not hard, "keep-out: %d hard or partial placement blockages, expected none" % len(hard))

    # Row halo around each lane
    try:
        halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        report.line(False, "keep-out: MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y are not set in the flow settings")
        return
    if not design.rows:
        report.line(False, "keep-out: the DEF has no rows")
        return
    heights = sorted({round(row[1], 3) for row in design.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    near_x, near_y, inside = [], [], 0
    for x1, y1, x2, y2 in ((r[0], r[1], r[2], r[3] + row_height) for r in design.rows):
        for lx1, ly1, lx2, ly2 in lanes:
            if x1 < lx2 + halo_x - TOLERANCE_UM and x2 > lx1 - halo_x + TOLERANCE_UM and \
                    y1 < ly2 + halo_y - TOLERANCE_UM and y2 > ly1 - halo_y + TOLERANCE_UM:
                inside += 1
            if y1 < ly2 and y2 > ly1:
                near_x.append(lx1 - x2 if x2 <= lx1 else x1 - lx2 if x1 >= lx2 else -1.0)
            if x1 < lx2 and x2 > lx1:
                near_y.append(ly1 - y2 if y2 <= ly1 else y1 - ly2 if y1 >= ly2 else -1.0)
    report.line(inside == 0, "keep-out: %d row segments within the %.1f x %.1f um halo of a lane "
                "(closest row %.3f um beside, %.3f um above or below a lane)" % (
                    inside, halo_x, halo_y, min(near_x, default=float("nan")), min(near_y, default=float("nan"))))

    # No cell may stand over a lane or in its halo
    over = sorted(name for name, (master, x, y, _, _) in design.components.items()
                  if master != LANE_MASTER and x is not None and
                  any(lx1 - halo_x + TOLERANCE_UM < x < lx2 + halo_x - TOLERANCE_UM and
                      ly1 - halo_y + TOLERANCE_UM < y < ly2 + halo_y - TOLERANCE_UM for lx1, ly1, lx2, ly2 in lanes))
    report.line(not over, "keep-out: %d cells placed over a lane or its halo%s" % (
        len(over), ", first %s" % over[0] if over else ""))


def check_macros(report, design):
    macros = defaultdict(int)
    for master, *_ in design.components.values():
        if "_ASAP7_75t_" not in master:
            macros[master] += 1
    others = {master: count for master, count in macros.items() if master != LANE_MASTER}
    report.line(not others, "macros: %s at the top, expected only the %d lanes (the SRAMs stand inside them)" % (
        ", ".join("%d %s" % (count, master) for master, count in sorted(macros.items())) or "none", LANES))


def bits(name, low, high):
    def matches(pin):
        match = BUS_BIT.match(pin)
        return bool(match) and match.group(1) == name and low <= int(match.group(2)) <= high
    return matches


def check_pins(report, design, geometry, lane_size):
    columns, rows = geometry
    lane_width, lane_height = lane_size
    die_lx, die_ly, die_ux, die_uy = design.die

    # Groups as (name, matcher, edge, low, high), with low to high in um along the edge as pins.tcl spreads them
    west_half_ux = columns[1] + lane_width
    operand_lane_width = (west_half_ux - columns[0]) / 4
    middle = (west_half_ux, columns[2])
    array_y = (rows[0], rows[1] + lane_height)
    rules = []
    for lane in range(8):
        start = (columns[0] if lane < 4 else columns[2]) + (lane % 4) * operand_lane_width
        rules.append(("op_data lane %d (bits %d:%d)" % (lane, 84 * lane + 83, 84 * lane),
                      bits("op_data", 84 * lane, 84 * lane + 83), "N", start, start + operand_lane_width))
    tags = bits("op_data", 672, 689)
    rules.append(("op_valid, op_ready, op_data[689:672]",
                  lambda pin: pin in ("op_valid", "op_ready") or tags(pin), "N", *middle))
    for partition, (column, row) in sorted(PLACES.items()):
        start = columns[column] + row * lane_width / 2
        rules.append(("dr_data partition %d (bits %d:%d)" % (partition, 56 * partition + 55, 56 * partition),
                      bits("dr_data", 56 * partition, 56 * partition + 55), "S", start + 1.0,
                      start + lane_width / 2 - 1.0))
    rules.append(("dr_valid, dr_ready", lambda pin: pin in ("dr_valid", "dr_ready"), "S", *middle))
    rules.append(("clk, cfg_clk", lambda pin: pin in ("clk", "cfg_clk"), "S",
                  die_lx + CLOCK_PINS_X[0], die_lx + CLOCK_PINS_X[1]))
    rules.append(("rst_n, cfg_rst_n", lambda pin: pin in ("rst_n", "cfg_rst_n"), "W",
                  die_ly + RESET_PINS_Y[0], die_ly + RESET_PINS_Y[1]))
    rules.append(("s_axi_*, cfg_irq", lambda pin: pin.startswith("s_axi_") or pin == "cfg_irq", "W", *array_y))
    rules.append(("scan_en, scan_in, scan_out", lambda pin: re.match(r"scan_(en$|in\[|out\[)", pin), "E", *array_y))

    def edge_of(position):
        x, y = position
        distances = {"W": x - die_lx, "E": die_ux - x, "S": y - die_ly, "N": die_uy - y}
        return min(distances, key=distances.get)

    signal = {name: pin for name, pin in design.pins.items() if pin[1] not in ("POWER", "GROUND")}
    members = defaultdict(list)
    for name in sorted(signal):
        rule = next((index for index, (_, matches, *_) in enumerate(rules) if matches(name)), None)
        if rule is None:
            report.line(False, "pins: %s belongs to no group of the pin plan" % name)
            continue
        members[rule].append(name)

    for index, (group, _, edge, low, high) in enumerate(rules):
        names = members.get(index, [])
        bad = []
        along = []
        for name in names:
            _, _, layer, position, _ = signal[name]
            if position is None:
                bad.append("%s is not placed" % name)
                continue
            side = edge_of(position)
            place = position[0] if edge in "NS" else position[1]
            along.append(place)
            if side != edge or not low - TOLERANCE_UM <= place <= high + TOLERANCE_UM:
                bad.append("%s on the %s edge at %s = %.3f um, expected the %s edge, %.3f to %.3f um" % (
                    name, EDGE_NAMES[side], "x" if side in "NS" else "y",
                    position[0] if side in "NS" else position[1], EDGE_NAMES[edge], low, high))
            elif layer != PIN_LAYERS[edge]:
                bad.append("%s on %s, expected %s" % (name, layer, PIN_LAYERS[edge]))
        if not names:
            report.line(False, "pins %s: none in the DEF" % group)
        elif not bad:
            report.line(True, "pins %s: %d on the %s edge, %s, %s %s um (rule %.3f to %.3f um)" % (
                group, len(names), EDGE_NAMES[edge], PIN_LAYERS[edge], "x" if edge in "NS" else "y",
                span(along), low, high))
        for message in bad[:5]:
            report.line(False, "pins %s: %s" % (group, message))
        if len(bad) > 5:
            report.line(False, "pins %s: %d of %d pins off their rule" % (group, len(bad), len(names)))

    inputs = [name for name in signal if BUS_BIT.match(name) and name.startswith("scan_in[")]
    outputs = [name for name in signal if BUS_BIT.match(name) and name.startswith("scan_out[")]
    report.line(len(inputs) == 36 and len(outputs) == 36,
                "pins: %d signal pins, %d scan_in and %d scan_out ports, expected 36 each" % (
                    len(signal), len(inputs), len(outputs)))


def check_routing(report, design, settings, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    setting = settings.get("MAX_ROUTING_LAYER")
    report.line(top_layer is not None and setting == top_layer,
                "routing layers: MAX_ROUTING_LAYER is %s (MIN_ROUTING_LAYER %s), limit top_layer %s" % (
                    setting, settings.get("MIN_ROUTING_LAYER"), top_layer))
    limit = layer_number(top_layer)
    if limit is None:
        return

    pin_layers = {pin[2] for pin in design.pins.values() if pin[1] not in ("POWER", "GROUND")}
    report.line(all(layer_number(layer) is not None and layer_number(layer) <= limit for layer in pin_layers),
                "routing layers: signal pins on %s, at most %s" % (", ".join(sorted(map(str, pin_layers))), top_layer))

    wired = sum(design.signal_layers.values())
    if not wired:
        report.info("routing layers: the DEF has no signal wiring, so only the setting and the pins are held")
    else:
        above = sorted(set().union(*(nets for number, nets in design.nets_above.items() if number > limit)))
        used = ", ".join("M%d %d" % (number, count) for number, count in sorted(design.signal_layers.items()))
        report.line(not above, "routing layers: signal wires and vias by top layer %s; %d nets above %s%s" % (
            used, len(above), top_layer, ", first %s" % above[0] if above else ""))

    supply = {pin[2] for pin in design.pins.values() if pin[1] in ("POWER", "GROUND")}
    grid = sorted(design.special_layers)
    report.line(supply == {supply_layer} and all(layer_number(layer) is not None and
                                                 layer_number(layer) <= layer_number(supply_layer) for layer in grid),
                "supply: pins on %s, grid on %s, limit top_supply_layer %s" % (
                    ", ".join(sorted(map(str, supply))) or "no layer", ", ".join(grid) or "no layer", supply_layer))


class Netlist:
    def __init__(self, design):
        self.design = design
        self.masters = {name: c[0] for name, c in design.components.items()}
        self.drivers = {}
        for net, connections in design.connections.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if design.pins.get(pin, (None,) * 5)[4] == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                elif pin in ("Y", "GCLK", "QN", "Q"):
                    self.drivers[net] = (instance, pin)
        self.domains = {}

    def domain(self, instance, pin="CLK"):
        """Clock port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.design.net_of.get((instance, pin))
        path = []
        for _ in range(64):
            if net is None:
                return None
            if net in self.domains:
                break
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                self.domains[net] = None
                break
            if driver[0] == "PIN":
                self.domains[net] = driver[1]
                break
            master = self.masters.get(driver[0], "")
            through = "CLK" if CLOCK_GATE.match(master) else "A" if PASS_THROUGH.match(master) else None
            if through is None:
                self.domains[net] = None
                break
            net = self.design.net_of.get((driver[0], through))
        result = self.domains.get(net)
        for visited in path:
            self.domains[visited] = result
        return result

    def source(self, instance, pin):
        """Port behind a pin through buffers, and the number of inversions on the way."""
        net = self.design.net_of.get((instance, pin))
        inversions = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            if driver[0] == "PIN":
                return driver[1], inversions
            master = self.masters.get(driver[0], "")
            if not PASS_THROUGH.match(master):
                return None, inversions
            inversions += 1 if "INV" in master else 0
            net = self.design.net_of.get((driver[0], "A"))
        return None, inversions

    def successors(self, net, flops):
        """Scan inputs, lane scan inputs and scan outputs that a net reaches through buffers and inverters.

        A port register's output also reaches its functional port, which is not part of the chain.
        """
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.loads[current]:
                master = self.masters.get(instance, "")
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                elif master == LANE_MASTER and pin.startswith("scan_in["):
                    found.append(("lane", (instance, pin)))
                elif pin == "SI" and instance in flops:
                    found.append(("flop", instance))
                elif pin == "A" and PASS_THROUGH.match(master):
                    pending.append(self.design.net_of.get((instance, "Y")))
        return found


def check_spares(report, design, masters, flops, listed):
    """Listed spare flops, which must have their clock and scan pins tied, and which leave the chains."""
    missing = sorted(listed - set(masters))
    report.line(listed and not missing, "scan spares: the spare list names %d cells of %s, %d not in the DEF%s" % (
        len(listed), design.name, len(missing), ", first %s" % missing[0] if missing else ""))
    spare_flops = flops & listed
    untied = [problem for flop in sorted(spare_flops)
              for problem in untied_pins(flop, design.net_of, design.loads, masters)]
    report.line(not untied, "scan spares: %d listed spare flops exempted, CLK, SE, SI and D on tie nets, %d pins not%s"
                % (len(spare_flops), len(untied), ", first %s" % untied[0] if untied else ""))
    return spare_flops


def check_scan(report, design, listed):
    netlist = Netlist(design)
    masters = netlist.masters
    flops = {name for name, master in masters.items() if FLOP.match(master)}
    if listed is not None:
        flops -= check_spares(report, design, masters, flops, listed)
    plain = sorted(name for name, master in masters.items() if PLAIN_REGISTER.match(master))
    report.line(not plain, "scan: %d top registers, %d without scan%s" % (
        len(flops) + len(plain), len(plain), ", first %s" % plain[0] if plain else ""))

    # Scan enable of every flop and clock gate
    gates = {name for name, master in masters.items() if CLOCK_GATE.match(master)}
    wrong = []
    for instance in sorted(flops | gates):
        port, inversions = netlist.source(instance, "SE")
        if port != "scan_en" or inversions % 2:
            wrong.append(instance)
    report.line(not wrong, "scan: SE of %d scan flops and %d clock gates from scan_en through buffers, %d not%s" % (
        len(flops), len(gates), len(wrong), ", first %s" % wrong[0] if wrong else ""))

    port_net = {name: pin[0] for name, pin in design.pins.items()}
    on_chain = {}
    lengths = {}
    problems = defaultdict(list)

    def walk(chain, net):
        """Top flops from a net to the first lane pin or port, and what ended the walk."""
        chain_flops = []
        while True:
            found = netlist.successors(net, flops)
            ends_here = [item for item in found if item[0] != "flop"]
            following = [item[1] for item in found if item[0] == "flop"]
            ports = [item for item in ends_here if item[0] == "port"]
            lanes = [item for item in ends_here if item[0] == "lane"]
            if len(following) + len(lanes) + len(ports) != 1:
                reached = ", ".join(item[1] for item in ports) or "no port"
                problems["trace"].append("chain %d: after %d flops the chain reaches %d scan inputs, %d lane pins "
                                         "and %s" % (chain, len(chain_flops), len(following), len(lanes), reached))
                return chain_flops, None
            if following:
                instance = following[0]
                if instance in on_chain:
                    problems["trace"].append("chain %d: %s is already on chain %d" % (
                        chain, instance, on_chain[instance]))
                    return chain_flops, None
                on_chain[instance] = chain
                chain_flops.append(instance)
                net = design.net_of.get((instance, "QN"))
                continue
            return chain_flops, (lanes or ports)[0]

    for chain in range(32 + len(CFG_CHAINS)):
        start = port_net.get("scan_in[%d]" % chain)
        if start is None:
            problems["trace"].append("chain %d: no scan_in[%d] port" % (chain, chain))
            continue
        top_flops, end = walk(chain, start)
        if end is None:
            continue
        clock = "cfg_clk" if chain in CFG_CHAINS else "clk"
        mixed = [instance for instance in top_flops if netlist.domain(instance) != clock]
        if mixed:
            problems["clock"].append("chain %d: %d flops not on %s, first %s on %s" % (
                chain, len(mixed), clock, mixed[0], netlist.domain(mixed[0])))
        piece = top_flops if chain in CFG_CHAINS else top_flops[:-1]
        if piece and SYNCHRONIZER_FIRST.search(piece[-1]):
            problems["synchronizer"].append("chain %d: its top flops end on %s" % (chain, piece[-1]))

        if chain in CFG_CHAINS:
            if end != ("port", "scan_out[%d]" % chain):
                problems["lane"].append("chain %d: ends on %s, expected scan_out[%d]" % (chain, end[1], chain))
                continue
            lengths[chain] = len(top_flops)
            continue

        # Lane chain: top flops, lane_scan_in[k], lane p chain k mod 4, lane_scan_out_q[k], scan_out[k]
        lane_pin = ("u_lane%d" % (chain // LANE_CHAINS), "scan_in[%d]" % (chain % LANE_CHAINS))
        last = LANE_SCAN_IN.match(top_flops[-1]) if top_flops else None
        if end != ("lane", lane_pin) or not last or int(last.group(1)) != chain:
            reached = " ".join(end[1]) if end[0] == "lane" else end[1]
            problems["lane"].append("chain %d: the top flops end on %s and reach %s, expected lane_scan_in[%d] "
                                    "and %s %s" % (chain, top_flops[-1] if top_flops else "no flop", reached, chain,
                                                   *lane_pin))
            continue
        back_net = design.net_of.get((lane_pin[0], "scan_out[%d]" % (chain % LANE_CHAINS)))
        after, end = walk(chain, back_net) if back_net else ([], None)
        first = LANE_SCAN_OUT.match(after[0]) if after else None
        if end != ("port", "scan_out[%d]" % chain) or len(after) != 1 or not first or int(first.group(1)) != chain:
            problems["lane"].append("chain %d: from %s scan_out[%d] the chain passes %s and reaches %s, expected "
                                    "lane_scan_out_q[%d] and scan_out[%d]" % (
                                        chain, lane_pin[0], chain % LANE_CHAINS, ", ".join(after) or "no flop",
                                        end[1] if end else "nothing", chain, chain))
            continue
        if netlist.domain(after[0]) != "clk":
            problems["clock"].append("chain %d: %s is not on clk" % (chain, after[0]))
        lengths[chain] = len(top_flops) - 1

    lane_chains = [chain for chain in range(32) if chain in lengths]
    cfg_chains = [chain for chain in CFG_CHAINS if chain in lengths]
    summaries = {
        "trace": "every chain traced from scan_in[k] to a lane scan input or scan_out[k]",
        "lane": "chain k enters u_lane(k / 4) at scan_in[k mod 4] from lane_scan_in[k] and returns through "
                "lane_scan_out_q[k] to scan_out[k], chains 32 to 35 end on scan_out[k]",
        "clock": "chains 0 to 31 hold only clk flops and chains 32 to 35 only cfg_clk flops",
        "synchronizer": "no chain's top flops end on a synchronizer first stage",
    }
    for kind, summary in summaries.items():
        found = problems.get(kind, [])
        report.line(not found, "scan %s: %s" % (kind, summary if not found else "%d faults" % len(found)))
        for message in found[:5]:
            report.line(False, "scan %s: %s" % (kind, message))
    report.line(len(lane_chains) == 32 and len(cfg_chains) == len(CFG_CHAINS),
                "scan chains: %d complete, %d through the lanes on clk and %d on cfg_clk, expected 36, 32 and 4" % (
                    len(lengths), len(lane_chains), len(cfg_chains)))

    # The plan gives the lengths of release 1.0 but no balance limit, so they are reported only.
    if lane_chains:
        counts = [lengths[chain] for chain in lane_chains]
        report.info("scan chains 0 to 31, top clk flops before lane_scan_in: "
                    + " ".join("%d:%d" % (chain, lengths[chain]) for chain in lane_chains))
        report.info("scan chains 0 to 31: %d to %d top clk flops each, %d clk flops in all with the %d port registers"
                    % (min(counts), max(counts), sum(counts) + 2 * len(lane_chains), 2 * len(lane_chains)))
    if cfg_chains:
        report.info("scan chains 32 to 35, cfg_clk flops: " + " ".join(
            "%d:%d" % (chain, lengths[chain]) for chain in cfg_chains))
    missing = sorted(flops - set(on_chain))
    report.line(not missing, "scan flops: %d of %d on exactly one chain, %d on none%s" % (
        len(on_chain), len(flops), len(missing), ", first %s" % missing[0] if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of racc")
    parser.add_argument("--config", required=True, help="the top's ORFS config.mk")
    parser.add_argument("--limits", required=True, help="signoff/racc.limits.toml")
    parser.add_argument("--lane-lef", required=True, help="LEF of racc_lane that the top was built with")
    parser.add_argument("--spares", help="spare list that check_spares.py wrote for this DEF; its flops are exempted")
    args = parser.parse_args()
    report = Report()

    try:
        settings = read_settings(args.config)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        lane_size = read_lane_lef(args.lane_lef)
        design = read_def(args.def_file)
        spares = read_spare_list(args.spares) if args.spares else None
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        report.line(False, "inputs: %s" % error)
        print("check_floorplan_top: FAIL")
        return 1

    # DEF completeness
    short = ["%s %d of %d" % (section, design.counts.get(section, 0), count)
             for section, count in design.declared.items()
             if section not in SKIPPED_SECTIONS and design.counts.get(section, 0) != count]
    required = (("UNITS", design.scale), ("DIEAREA", design.die), ("END DESIGN", design.ended))
    missing = [name for name, present in required if not present]
    missing += [section for section in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS")
                if section not in design.declared]
    for message in design.errors[:10]:
        report.line(False, "DEF: " + message)
    report.line(design.name == "racc" and not design.errors and not short and not missing,
                "DEF: design %s, %d components, %d pins, %d nets, %d rows, %d unparsed records%s%s" % (
                    design.name, len(design.components), len(design.pins), len(design.connections), len(design.rows),
                    len(design.errors), "; counts differ: " + ", ".join(short) if short else "",
                    "; missing " + ", ".join(missing) if missing else ""))
    if design.scale is None or design.die is None:
        print("check_floorplan_top: FAIL")
        return 1
    report.info("lane outline %.3f x %.3f um from %s" % (*lane_size, args.lane_lef.rsplit("/", 1)[-1]))

    check_outline(report, design, limits)
    geometry = check_lanes(report, design, lane_size)
    check_macros(report, design)
    if geometry is None:
        report.line(False, "keep-outs and pin sides: not checked, because the lane array is not as planned")
    else:
        check_keepouts(report, design, settings, geometry, lane_size)
        check_pins(report, design, geometry, lane_size)
    check_routing(report, design, settings, limits)
    check_scan(report, design, None if spares is None else spares.get(design.name, set()))

    print("check_floorplan_top: %s" % ("FAIL" if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL check_floorplan_top stopped on an error")
        print("check_floorplan_top: FAIL")
        sys.exit(1)
