"""Layout picture of the final top: lanes and their SRAMs, the top's units, pins and a legend.

Run with: openroad -python -exit scripts/layout_picture.py TOP.odb LANE.odb OUT.png [WIDTH]
"""

import os
import re
import struct
import sys
import zlib

import odb
import pya

UNITS = {
    "u_operand_dist": ("operand crossbar", 0xF28E2B),
    "u_drain": ("drain pipeline", 0x4E9A3F),
    "u_regfile": ("register file", 0xA05FB8),
    "u_index_gen": ("index generator", 0x17A2B8),
    "u_sequencer": ("sequencer", 0xD62728),
    "u_reset": ("reset synchronizers", 0xC9A100),
}
SPARE_COLOURS = [0x8C564B, 0xE377C2, 0x7F7F7F, 0xBCBD22]
OTHER_CELLS = 0x8A8A8A

PIN_GROUPS = [
    ("operand input", re.compile(r"op_"), 0xB85A00),
    ("drain output", re.compile(r"dr_"), 0x2E6B22),
    ("AXI4-Lite, cfg_irq", re.compile(r"s_axi_|cfg_irq$"), 0x6A2C8A),
    ("clocks, resets", re.compile(r"(cfg_)?(clk|rst_n)$"), 0x000000),
    ("scan", re.compile(r"scan_"), 0x1F5FD0),
    ("other", re.compile(r""), 0x909090),
]
SIDES = {"N": "north", "S": "south", "W": "west", "E": "east"}

BACKGROUND = 0xFFFFFF
DIE_FILL = 0xF7F7F5
DIE_EDGE = 0x303030
LANE_FILL = 0xF0F3F8
LANE_CELLS = 0xD0D9E6
LANE_EDGE = 0x2F4366
SRAM_FILL = 0x5C7397
SRAM_EDGE = 0x3A4D6E
TEXT = 0x1E1E1E

HIERARCHY = re.compile(r"(?<!\\)/")
SKIPPED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
ORIENTATIONS = {
    "R0": pya.DTrans.R0, "R90": pya.DTrans.R90, "R180": pya.DTrans.R180, "R270": pya.DTrans.R270,
    "MX": pya.DTrans.M0, "MY": pya.DTrans.M90, "MXR90": pya.DTrans.M45, "MYR90": pya.DTrans.M135,
}

DBU = 0.001

# Sizes in pixels of the picture. Oversampling gives smooth edges and selects KLayout's
# smaller text fonts, of which size 2 is about 13 pixels high.
OVERSAMPLING = 3
FONT_SIZE = 2
MARGIN = 14
PIN_TICK = 9
ROW_HEIGHT = 20
SWATCH = 12
ENTRY_GAP = 24
SCALE_BAR = 50.0


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return database, chip.getBlock()


def is_drawn(inst):
    master = inst.getMaster()
    return not master.isFiller() and master.getType() not in SKIPPED_TYPES


def box_of(rect, block):
    dbu = block.getDbUnitsPerMicron()
    return pya.DBox(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def frame(box, width):
    return pya.Region(box.to_itype(DBU)) - pya.Region(box.enlarged(-width, -width).to_itype(DBU))


def text_at(text, x, y, halign=pya.HAlign.HAlignLeft):
    shape = pya.DText(text, pya.DTrans(x, y))
    shape.halign = halign
    shape.valign = pya.VAlign.VAlignCenter
    return shape


def draw_lane(lane_block, cell, layer):
    die = box_of(lane_block.getDieArea(), lane_block)
    cell.shapes(layer("lane fill")).insert(die)
    srams = []
    cells = pya.Region()
    for inst in lane_block.getInsts():
        if inst.getMaster().isBlock():
            srams.append((inst.getMaster().getName(), box_of(inst.getBBox(), lane_block)))
        elif is_drawn(inst):
            cells.insert(box_of(inst.getBBox(), lane_block).to_itype(DBU))

    # Closing the gaps between rows and cells shows the placed logic as areas rather than as noise.
    closing = round(0.4 / DBU)
    cell.shapes(layer("lane cells")).insert(cells.sized(closing).sized(-closing))
    for _, box in srams:
        cell.shapes(layer("sram")).insert(box)
        cell.shapes(layer("sram edge")).insert(frame(box, 0.6))
    cell.shapes(layer("lane edge")).insert(frame(die, 0.8))
    return die, srams, cells.count()


def top_units(top_block):
    regions = {}
    for inst in top_block.getInsts():
        if inst.getMaster().isBlock() or not is_drawn(inst):
            continue
        parts = HIERARCHY.split(inst.getName())
        unit = parts[0] if len(parts) > 1 else None
        regions.setdefault(unit, pya.Region()).insert(box_of(inst.getBBox(), top_block).to_itype(DBU))
    units = sorted((unit for unit in regions if unit is not None),
                   key=lambda unit: (list(UNITS).index(unit) if unit in UNITS else len(UNITS), unit))
    spare = iter(SPARE_COLOURS * len(units))
    styles = {unit: UNITS[unit] if unit in UNITS else (unit, next(spare)) for unit in units}
    return regions, units, styles


def pin_marks(top_block, die, tick, thinnest):
    marks = {}
    sides = {}
    for bterm in top_block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = next(name for name, pattern, _ in PIN_GROUPS if pattern.match(bterm.getName()))
        for bpin in bterm.getBPins():
            pin = box_of(bpin.getBBox(), top_block)
            centre = pin.center()
            distances = {"W": centre.x - die.left, "E": die.right - centre.x,
                         "S": centre.y - die.bottom, "N": die.top - centre.y}
            side = min(distances, key=distances.get)
            half = max(pin.width() if side in "NS" else pin.height(), thinnest) / 2
            if side == "N":
                mark = pya.DBox(centre.x - half, die.top, centre.x + half, die.top + tick)
            elif side == "S":
                mark = pya.DBox(centre.x - half, die.bottom - tick, centre.x + half, die.bottom)
            elif side == "W":
                mark = pya.DBox(die.left - tick, centre.y - half, die.left, centre.y + half)
            else:
                mark = pya.DBox(die.right, centre.y - half, die.right + tick, centre.y + half)
            marks.setdefault(group, []).append(mark)
            sides.setdefault(group, set()).add(side)
    return marks, sides


def measure_char_width():
    layout = pya.Layout()
    probe = layout.create_cell("probe")
    # KLayout draws no text outside the box of the shapes in its cell, so the probe gets a box as large as the view.
    box = pya.DBox(-10, -20, 790, 20)
    probe.shapes(layout.layer(1, 0)).insert(pya.DText("M" * 40, 0, 0))
    probe.shapes(layout.layer(2, 0)).insert(box)
    view = new_view(layout)
    show(view, layout.layer(1, 0), layout, 0x000000)
    view.max_hier()
    pixels = view.get_pixels_with_options(800, 40, 0, OVERSAMPLING, 0, box)
    dark = [x for x in range(pixels.width()) for y in range(pixels.height()) if (pixels.pixel(x, y) & 0xFF) < 128]
    if not dark:
        fail("text font could not be measured")
    return (max(dark) - min(dark) + 1) / 40


def new_view(layout):
    view = pya.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.show_layout(layout, False)
    view.clear_layers()
    return view


def show(view, layer, layout, colour):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)


# KLayout's own PNG writer makes files about 1.8 times as large for the same pixels.
def write_png(path, pixels):
    width, height = pixels.width(), pixels.height()
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        for x in range(width):
            value = pixels.pixel(x, y)
            rows += bytes(((value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(rows), 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        fail("usage: layout_picture.py TOP.odb LANE.odb OUT.png [WIDTH]")
    top_path, lane_path, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1100
    top_database, top_block = read_block(top_path)
    lane_database, lane_block = read_block(lane_path)
    die = box_of(top_block.getDieArea(), top_block)
    pixel = die.width() / (width - 2 * MARGIN)
    margin = MARGIN * pixel

    layout = pya.Layout()
    layout.dbu = DBU
    picture = layout.create_cell("picture")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return layers[name]

    # Lanes
    lane_cell = layout.create_cell(lane_block.getName())
    lane_die, srams, lane_cell_count = draw_lane(lane_block, lane_cell, layer)
    if not srams:
        fail(f"no SRAM in {lane_path}")
    lanes = []
    dbu = top_block.getDbUnitsPerMicron()
    for inst in top_block.getInsts():
        if inst.getMaster().getName() == lane_block.getName():
            x, y = inst.getOrigin()
            placement = pya.DTrans(ORIENTATIONS[inst.getOrient()], x / dbu, y / dbu)
            picture.insert(pya.DCellInstArray(lane_cell.cell_index(), placement))
            lanes.append((inst.getName(), placement))
    if not lanes:
        fail(f"no instance of {lane_block.getName()} in {top_path}")

    # Lane names, in the band above the SRAMs
    sram_top = max(box.top for _, box in srams)
    name_y = (sram_top + lane_die.top) / 2 if lane_die.top - sram_top > 15 * pixel else lane_die.center().y
    for name, placement in lanes:
        at = placement * pya.DPoint(lane_die.center().x, name_y)
        picture.shapes(layer("text")).insert(text_at(name, at.x, at.y, pya.HAlign.HAlignCenter))

    # Top cells by their first level of hierarchy
    regions, units, unit_styles = top_units(top_block)
    for unit, region in regions.items():
        picture.shapes(layer(unit or "other cells")).insert(region.merged())

    # Die and signal pins
    picture.shapes(layer("die")).insert(die)
    picture.shapes(layer("die edge")).insert(frame(die, pixel))
    marks, pin_sides = pin_marks(top_block, die, PIN_TICK * pixel, pixel)
    if not marks:
        fail(f"no signal pin in {top_path}")
    for group, boxes in marks.items():
        for box in boxes:
            picture.shapes(layer("pins " + group)).insert(box)

    # Legend rows, wrapped at the die width
    char_width = measure_char_width() * pixel
    pins = []
    for group, _, _ in PIN_GROUPS:
        if group in marks:
            sides = ", ".join(SIDES[side] for side in SIDES if side in pin_sides[group])
            pins.append((f"{group} ({len(marks[group])}, {sides})", "pins " + group, "pin"))
    entries = [
        ("top cells", [(unit_styles[unit][0], unit, "box") for unit in units]
         + [("clock tree, buffers, other top cells", "other cells", "box")]),
        ("lanes", [(f"{lane_block.getName()} x {len(lanes)}", "lane fill", "lane"),
                   (f"SRAM {srams[0][0]}, {len(srams)} per lane", "sram", "box"),
                   ("lane cells", "lane cells", "box")]),
        ("pins", pins),
    ]
    left = die.left + 11 * char_width
    rows = []
    for header, items in entries:
        row = {"header": header, "items": [], "end": left}
        for text, source, kind in items:
            span = (SWATCH + 5) * pixel + len(text) * char_width
            if row["items"] and row["end"] + span > die.right:
                rows.append(row)
                row = {"header": "", "items": [], "end": left}
            row["items"].append((text, source, kind, row["end"]))
            row["end"] += span + ENTRY_GAP * pixel
        rows.append(row)

    # Scale bar, at the right of the last row with room for it
    bar_text = f"{SCALE_BAR:.0f} um"
    bar_span = SCALE_BAR + 6 * pixel + len(bar_text) * char_width
    bar_row = next((row for row in reversed(rows) if row["end"] + bar_span <= die.right), None)
    if bar_row is None:
        bar_row = {"header": "", "items": [], "end": left}
        rows.append(bar_row)

    # Legend band
    swatch = SWATCH * pixel
    for number, row in enumerate(rows):
        y = die.bottom - margin - (4 + (number + 0.5) * ROW_HEIGHT) * pixel
        picture.shapes(layer("text")).insert(text_at(row["header"], die.left, y))
        for text, source, kind, x in row["items"]:
            box = pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
            if kind == "pin":
                picture.shapes(layer(source)).insert(box.enlarged(-(swatch / 2 - 1.5 * pixel), 0))
            elif kind == "lane":
                picture.shapes(layer("lane fill")).insert(box)
                picture.shapes(layer("lane edge")).insert(frame(box, 1.5 * pixel))
            else:
                picture.shapes(layer(source)).insert(box)
            picture.shapes(layer("text")).insert(text_at(text, x + swatch + 5 * pixel, y))
        if row is bar_row:
            x = die.right - bar_span
            picture.shapes(layer("text")).insert(pya.DBox(x, y - pixel, x + SCALE_BAR, y + pixel))
            for end in (x, x + SCALE_BAR):
                picture.shapes(layer("text")).insert(pya.DBox(end - pixel, y - 4 * pixel, end + pixel, y + 4 * pixel))
            picture.shapes(layer("text")).insert(text_at(bar_text, x + SCALE_BAR + 6 * pixel, y))
    band = (len(rows) * ROW_HEIGHT + 6) * pixel
    world = pya.DBox(die.left - margin, die.bottom - margin - band, die.right + margin, die.top + margin)
    picture.shapes(layer("background")).insert(world)

    # Colours, in drawing order
    styles = [("background", BACKGROUND), ("die", DIE_FILL), ("lane fill", LANE_FILL), ("lane cells", LANE_CELLS),
              ("other cells", OTHER_CELLS)]
    styles += [(unit, unit_styles[unit][1]) for unit in units]
    styles += [("sram", SRAM_FILL), ("sram edge", SRAM_EDGE), ("lane edge", LANE_EDGE), ("die edge", DIE_EDGE)]
    styles += [("pins " + group, colour) for group, _, colour in PIN_GROUPS]
    styles += [("text", TEXT)]
    view = new_view(layout)
    for name, colour in styles:
        if name in layers:
            show(view, layers[name], layout, colour)
    view.max_hier()
    height = round(world.height() / pixel)
    write_png(png, view.get_pixels_with_options(width, height, 0, OVERSAMPLING, 0, world))

    # Summary
    for unit in units:
        print(f"{unit}: {unit_styles[unit][0]}, #{unit_styles[unit][1]:06x}, {regions[unit].count()} cells")
    print(f"other top cells: #{OTHER_CELLS:06x}, {regions.get(None, pya.Region()).count()} cells")
    print(f"lanes: {len(lanes)}, each with {len(srams)} SRAMs and {lane_cell_count} cells")
    for group, _, colour in PIN_GROUPS:
        if group in marks:
            print(f"pins {group}: #{colour:06x}, {len(marks[group])} on {''.join(sorted(pin_sides[group]))}")
    print(f"wrote {png} ({width} x {height})")


main()
