"""Layout picture of one level with its spare cell clusters marked and numbered.

Run with: openroad -python -exit scripts/spare_picture.py LEVEL.odb OUT.png [WIDTH]
"""

import os
import re
import struct
import sys
import zlib

import odb
import pya

SPARE = re.compile(r"spare_(\d+)_\w+$")
SKIPPED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

BACKGROUND = 0xFFFFFF
DIE_FILL = 0xF7F7F5
DIE_EDGE = 0x303030
LOGIC = 0xC6CBD2
MACRO_FILL = 0xE6ECF4
MACRO_EDGE = 0x3A4D6E
MACRO_TEXT = 0x5A6B88
SPARE_CELLS = 0xD62728
CLUSTER = 0xB0101A
TEXT = 0x1E1E1E

# Sizes in pixels of the picture. Oversampling gives smooth edges and selects KLayout's
# smaller text fonts, of which size 2 is about 13 pixels high.
DBU = 0.001
OVERSAMPLING = 3
FONT_SIZE = 2
MARGIN = 16
ROW_HEIGHT = 20
SWATCH = 12
ENTRY_GAP = 24
RING_WIDTH = 2
RING_GAP = 3
RING_SIDE = 18
SCALE_STEPS = (5, 10, 20, 50, 100)


def fail(message):
    sys.exit(f"spare_picture: {message}")


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no database {path}")
    # OpenROAD aborts on a file that it can't parse, so this line names the file before its message.
    print(f"spare_picture: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return database, chip.getBlock()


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


def new_view(layout):
    view = pya.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.set_config("drawing-workers", "1")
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
    if len(sys.argv) < 3:
        fail("usage: spare_picture.py LEVEL.odb OUT.png [WIDTH]")
    path, png = sys.argv[1:3]
    try:
        width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    except ValueError:
        fail(f"width {sys.argv[3]} is not a number")
    if width < 500:
        fail(f"width {width} is below 500 pixels")
    if not os.path.isdir(os.path.dirname(os.path.abspath(png))):
        fail(f"no folder for {png}")

    database, block = read_block(path)
    die = box_of(block.getDieArea(), block)
    pixel = die.width() / (width - 2 * MARGIN)
    margin = MARGIN * pixel

    # Cells by kind
    macros = []
    clusters = {}
    logic = pya.Region()
    logic_cells = 0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in SKIPPED_TYPES:
            continue
        box = box_of(inst.getBBox(), block)
        spare = SPARE.match(inst.getName())
        if master.isBlock():
            macros.append((inst.getName().replace("\\", ""), master.getName(), box))
        elif spare:
            if not inst.isPlaced():
                unplaced.append(inst.getName())
            clusters.setdefault(int(spare.group(1)), []).append(box)
        else:
            logic.insert(box.to_itype(DBU))
            logic_cells += 1
    if unplaced:
        fail(f"{len(unplaced)} spare cells are not placed, {unplaced[0]} first")
    if not clusters:
        fail(f"no spare cell (spare_NNN_*) in {path}")

    layout = pya.Layout()
    layout.dbu = DBU
    picture = layout.create_cell("picture")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return layers[name]

    # Die, logic and macros. Closing the gaps between rows and cells shows the placed logic as
    # areas rather than as noise.
    picture.shapes(layer("die")).insert(die)
    closing = round(0.4 / DBU)
    picture.shapes(layer("logic")).insert(logic.sized(closing).sized(-closing))
    char_width = measure_char_width() * pixel
    for name, _, box in macros:
        picture.shapes(layer("macro")).insert(box)
        picture.shapes(layer("macro edge")).insert(frame(box, 1.5 * pixel))
        if len(name) * char_width < 0.8 * box.width():
            picture.shapes(layer("macro text")).insert(
                text_at(name, box.center().x, box.center().y, pya.HAlign.HAlignCenter))
    picture.shapes(layer("die edge")).insert(frame(die, pixel))

    # Clusters: the spare cells, a ring around them, and the cluster number beside it, on the first
    # side where the number covers no other ring or number
    side = RING_SIDE * pixel
    rings = {}
    for number, boxes in sorted(clusters.items()):
        extent = pya.DBox()
        for box in boxes:
            picture.shapes(layer("spare")).insert(box)
            extent += box
        ring = extent.enlarged(RING_GAP * pixel, RING_GAP * pixel)
        centre = ring.center()
        ring += pya.DBox(centre.x - side / 2, centre.y - side / 2, centre.x + side / 2, centre.y + side / 2)
        rings[number] = (ring, extent, len(boxes))
        picture.shapes(layer("cluster")).insert(frame(ring, RING_WIDTH * pixel))
    inside = die.enlarged(margin, margin)
    taken = [ring for ring, _, _ in rings.values()]
    for number, (ring, _, _) in sorted(rings.items()):
        label = str(number)
        wide = len(label) * char_width + 2 * pixel
        high = 14 * pixel
        gap = 3 * pixel
        centre = ring.center()
        sides = [
            (pya.DBox(ring.right + gap, centre.y - high / 2, ring.right + gap + wide, centre.y + high / 2),
             pya.HAlign.HAlignLeft),
            (pya.DBox(ring.left - gap - wide, centre.y - high / 2, ring.left - gap, centre.y + high / 2),
             pya.HAlign.HAlignRight),
            (pya.DBox(centre.x - wide / 2, ring.top + gap, centre.x + wide / 2, ring.top + gap + high),
             pya.HAlign.HAlignCenter),
            (pya.DBox(centre.x - wide / 2, ring.bottom - gap - high, centre.x + wide / 2, ring.bottom - gap),
             pya.HAlign.HAlignCenter),
        ]
        free = [(box, align) for box, align in sides
                if inside.contains(box.p1) and inside.contains(box.p2) and not any(box.overlaps(other) for other in taken)]
        box, align = (free or sides)[0]
        taken.append(box)
        x = {pya.HAlign.HAlignLeft: box.left + pixel, pya.HAlign.HAlignRight: box.right - pixel}.get(align, box.center().x)
        picture.shapes(layer("cluster text")).insert(text_at(label, x, box.center().y, align))

    # Legend, wrapped at the die width
    sizes = sorted({count for _, _, count in rings.values()})
    cell_counts = " or ".join(str(size) for size in sizes)
    entries = [(f"spare cluster, spare_NNN as NNN ({len(clusters)}, {cell_counts} cells each)", "ring"),
               ("spare cells", "spare"), ("logic cells", "logic")]
    for master in sorted({master for _, master, _ in macros}):
        count = sum(1 for _, other, _ in macros if other == master)
        entries.append((f"{master} x {count}", "macro"))
    rows = [[]]
    end = die.left
    for text, kind in entries:
        span = (SWATCH + 5) * pixel + len(text) * char_width
        if rows[-1] and end + span > die.right:
            rows.append([])
            end = die.left
        rows[-1].append((text, kind, end))
        end += span + ENTRY_GAP * pixel
    bar = max(step for step in SCALE_STEPS if step <= die.width() / 6)
    bar_text = f"{bar} um"
    bar_span = bar + 6 * pixel + len(bar_text) * char_width
    if end + bar_span > die.right:
        rows.append([])

    swatch = SWATCH * pixel
    for number, row in enumerate(rows):
        y = die.bottom - margin - (4 + (number + 0.5) * ROW_HEIGHT) * pixel
        for text, kind, x in row:
            box = pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
            if kind == "ring":
                picture.shapes(layer("cluster")).insert(frame(box, RING_WIDTH * pixel))
            elif kind == "macro":
                picture.shapes(layer("macro")).insert(box)
                picture.shapes(layer("macro edge")).insert(frame(box, 1.5 * pixel))
            else:
                picture.shapes(layer(kind)).insert(box)
            picture.shapes(layer("text")).insert(text_at(text, x + swatch + 5 * pixel, y))
    x = die.right - bar_span
    picture.shapes(layer("text")).insert(pya.DBox(x, y - pixel, x + bar, y + pixel))
    for end in (x, x + bar):
        picture.shapes(layer("text")).insert(pya.DBox(end - pixel, y - 4 * pixel, end + pixel, y + 4 * pixel))
    picture.shapes(layer("text")).insert(text_at(bar_text, x + bar + 6 * pixel, y))
    band = (len(rows) * ROW_HEIGHT + 6) * pixel
    world = pya.DBox(die.left - margin, die.bottom - margin - band, die.right + margin, die.top + margin)
    picture.shapes(layer("background")).insert(world)

    # Colours, in drawing order
    styles = [("background", BACKGROUND), ("die", DIE_FILL), ("logic", LOGIC), ("macro", MACRO_FILL),
              ("macro edge", MACRO_EDGE), ("macro text", MACRO_TEXT), ("die edge", DIE_EDGE),
              ("spare", SPARE_CELLS), ("cluster", CLUSTER), ("cluster text", CLUSTER), ("text", TEXT)]
    view = new_view(layout)
    for name, colour in styles:
        if name in layers:
            show(view, layers[name], layout, colour)
    view.max_hier()
    height = round(world.height() / pixel)
    write_png(png, view.get_pixels_with_options(width, height, 0, OVERSAMPLING, 0, world))

    # Summary
    for number, (_, extent, count) in sorted(rings.items()):
        print(f"spare_{number:03d}: {count} cells around ({extent.center().x:.1f}, {extent.center().y:.1f}) um, "
              f"spread {extent.width():.1f} x {extent.height():.1f} um")
    spares = sum(count for _, _, count in rings.values())
    print(f"{block.getName()}: {len(clusters)} clusters, {spares} spare cells, {logic_cells} logic cells, "
          f"{len(macros)} macros")
    print(f"wrote {png} ({width} x {height}, {os.path.getsize(png)} bytes)")
    odb.dbDatabase.destroy(database)


main()
