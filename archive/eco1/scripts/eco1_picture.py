"""Layout picture of the release 1.1 ECO: the whole die, and the two regions that took new cells enlarged.

Run with: openroad -python -exit scripts/eco1_picture.py RELEASE.odb ECO.odb LANE.odb OUT.png [WIDTH]
"""

import os
import re
import struct
import sys
import zlib

import odb
import pya

# New cells by kind, each taking the first pattern that its master matches
KINDS = [
    ("flops", re.compile(r"S?DFF?|DHL|DLL|ASYNC_DFF"), 0xD62728),
    ("clock gates", re.compile(r"ICG"), 0x7B2FBF),
    ("buffers", re.compile(r"BUF|HB\d"), 0xF28E2B),
    ("logic", re.compile(r""), 0x1F6FD0),
]
SINGULAR = {"logic": "logic", "buffers": "buffer", "flops": "flop", "clock gates": "clock gate"}

# Each inset is centred on the new cells near release registers that the ECO placed its logic beside
REGIONS = [
    ("A", "sequencer (north band)", re.compile(r"u_sequencer/state\\\[\d+\\\]\$")),
    ("B", "register file read data", re.compile(r"u_regfile/read_index\\\[\d+\\\]\$")),
]
# New registers named beside their cells in an inset, by the bits that their names carry
NAMED_FLOPS = {"B": ("s_axi_rdata", re.compile(r"u_regfile/s_axi_rdata\\\[(\d+)\\\]"))}
REGION_RADIUS = 20.0
REGION_MARGIN = 1.5

BACKGROUND = 0xFFFFFF
DIE_FILL = 0xF7F7F5
DIE_EDGE = 0x303030
LANE_FILL = 0xEEF2F8
LANE_EDGE = 0x9AA8C0
SRAM_FILL = 0xD3DBE7
RELEASE_CELLS = 0xC4C4C4
REMOVED = 0x000000
WINDOW = 0x303030
TEXT = 0x1E1E1E
FAINT_TEXT = 0x7A869A

SKIPPED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
ORIENTATIONS = {
    "R0": pya.DTrans.R0, "R90": pya.DTrans.R90, "R180": pya.DTrans.R180, "R270": pya.DTrans.R270,
    "MX": pya.DTrans.M0, "MY": pya.DTrans.M90, "MXR90": pya.DTrans.M45, "MYR90": pya.DTrans.M135,
}

# The picture is laid out in pixels, one layout unit a pixel. Oversampling gives smooth edges and
# selects KLayout's smaller text fonts, of which size 2 is about 13 pixels high.
DBU = 0.001
OVERSAMPLING = 3
FONT_SIZE = 2
MARGIN = 14
GAP = 16
ROW_HEIGHT = 20
SWATCH = 12
ENTRY_GAP = 18
DIE_SHARE = 0.66
INSET_HEIGHT = 350
INSET_SHARE = 0.58
DOT = 4.0
SCALE_STEPS = (0.5, 1, 2, 5, 10, 20, 50, 100)


def fail(message):
    sys.exit(f"eco1_picture: {message}")


def check_input(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    if not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        fail(f"database {path} is empty or unreadable")


def read_block(path):
    check_input(path)
    # OpenROAD aborts on a file that it can't parse, so this line names the file before its message.
    print(f"eco1_picture: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return database, chip.getBlock()


def is_drawn(inst):
    master = inst.getMaster()
    return not master.isFiller() and not master.isBlock() and master.getType() not in SKIPPED_TYPES


def box_of(rect, block):
    dbu = block.getDbUnitsPerMicron()
    return pya.DBox(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def kind_of(master):
    return next(kind for kind, pattern, _ in KINDS if pattern.match(master))


def cells_of(block):
    return {inst.getName(): (inst.getMaster().getName(), box_of(inst.getBBox(), block))
            for inst in block.getInsts() if is_drawn(inst)}


def frame(box, width):
    return pya.Region(box.to_itype(DBU)) - pya.Region(box.enlarged(-width, -width).to_itype(DBU))


def ring(centre, radius, width):
    outer = pya.DBox(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius)
    inner = outer.enlarged(-width, -width)
    return (pya.Region(pya.DPolygon.ellipse(outer, 32).to_itype(DBU))
            - pya.Region(pya.DPolygon.ellipse(inner, 32).to_itype(DBU)))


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


def window_for(core, width, height, die):
    scale = min(width / core.width(), height / core.height())
    centre = core.center()
    half_x, half_y = width / scale / 2, height / scale / 2
    window = pya.DBox(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y)
    shift_x = max(0.0, die.left - window.left) - max(0.0, window.right - die.right)
    shift_y = max(0.0, die.bottom - window.bottom) - max(0.0, window.top - die.top)
    return window.moved(shift_x, shift_y), scale


def scale_length(scale, room):
    fitting = [step for step in SCALE_STEPS if step * scale <= room]
    return fitting[-1] if fitting else SCALE_STEPS[0]


def main():
    if len(sys.argv) < 5:
        fail("usage: eco1_picture.py RELEASE.odb ECO.odb LANE.odb OUT.png [WIDTH]")
    release_path, eco_path, lane_path, png = sys.argv[1:5]
    try:
        width = int(sys.argv[5]) if len(sys.argv) > 5 else 1100
    except ValueError:
        fail(f"width {sys.argv[5]} is not a number")
    if width < 700:
        fail(f"width {width} is below 700 pixels")
    if not os.path.isdir(os.path.dirname(os.path.abspath(png))):
        fail(f"no folder for {png}")
    for path in (release_path, eco_path, lane_path):
        check_input(path)

    # Release and ECO'd top, compared by instance name
    release_database, release_block = read_block(release_path)
    release_cells = cells_of(release_block)
    die = box_of(release_block.getDieArea(), release_block)
    anchors = {}
    for label, _, pattern in REGIONS:
        boxes = [box for name, (_, box) in release_cells.items() if pattern.match(name)]
        if not boxes:
            fail(f"no instance matching {pattern.pattern} in {release_path}")
        anchors[label] = pya.DPoint(sum(box.center().x for box in boxes) / len(boxes),
                                    sum(box.center().y for box in boxes) / len(boxes))
    release_name = release_block.getName()
    odb.dbDatabase.destroy(release_database)

    eco_database, eco_block = read_block(eco_path)
    if eco_block.getName() != release_name:
        fail(f"{eco_path} holds {eco_block.getName()}, {release_path} holds {release_name}")
    if box_of(eco_block.getDieArea(), eco_block) != die:
        fail(f"the outline of {eco_path} differs from that of {release_path}")
    eco_cells = cells_of(eco_block)
    added = sorted(name for name in eco_cells if name not in release_cells)
    removed = sorted(name for name in release_cells if name not in eco_cells)
    moved = [name for name in eco_cells if name in release_cells and eco_cells[name][1] != release_cells[name][1]]
    resized = [name for name in eco_cells if name in release_cells and eco_cells[name][0] != release_cells[name][0]]
    if not added:
        fail(f"no instance of {eco_path} is new against {release_path}")

    # Lanes, with their SRAMs from the lane database
    lane_database, lane_block = read_block(lane_path)
    srams = [box_of(inst.getBBox(), lane_block) for inst in lane_block.getInsts() if inst.getMaster().isBlock()]
    lanes = []
    dbu = eco_block.getDbUnitsPerMicron()
    for inst in eco_block.getInsts():
        if inst.getMaster().getName() == lane_block.getName():
            x, y = inst.getOrigin()
            placement = pya.DTrans(ORIENTATIONS[inst.getOrient()], x / dbu, y / dbu)
            lanes.append((inst.getName(), box_of(inst.getBBox(), eco_block), [placement * box for box in srams]))
    if not lanes:
        fail(f"no instance of {lane_block.getName()} in {eco_path}")

    kinds = {name: kind_of(eco_cells[name][0]) for name in added}

    # Regions: the new cells near each anchor, fitted into their inset
    cores = {}
    for label, _, _ in REGIONS:
        near = [eco_cells[name][1] for name in added
                if eco_cells[name][1].center().distance(anchors[label]) <= REGION_RADIUS]
        if not near:
            fail(f"no new cell within {REGION_RADIUS:.0f} um of region {label}")
        core = pya.DBox()
        for box in near:
            core += box
        cores[label] = core.enlarged(REGION_MARGIN, REGION_MARGIN)

    # Picture sizes, in pixels from the bottom left
    char_width = measure_char_width()
    inner = width - 2 * MARGIN
    die_scale = round(inner * DIE_SHARE) / die.width()
    die_height = die.height() * die_scale
    inset_widths = [round((inner - GAP) * INSET_SHARE)]
    inset_widths.append(inner - GAP - inset_widths[0])
    legend_rows = 2
    inset_bottom = MARGIN + legend_rows * ROW_HEIGHT + 4
    inset_top = inset_bottom + INSET_HEIGHT
    die_bottom = inset_top + ROW_HEIGHT + GAP
    height = round(die_bottom + die_height + MARGIN)
    to_die = pya.DCplxTrans(die_scale, 0, False, MARGIN - die.left * die_scale, die_bottom - die.bottom * die_scale)
    insets = []
    left = MARGIN
    for (label, title, _), inset_width in zip(REGIONS, inset_widths):
        window, scale = window_for(cores[label], inset_width, INSET_HEIGHT, die)
        panel = pya.DBox(left, inset_bottom, left + inset_width, inset_top)
        transform = pya.DCplxTrans(scale, 0, False, panel.left - window.left * scale,
                                   panel.bottom - window.bottom * scale)
        inside = [name for name in added if window.contains(eco_cells[name][1].center())]
        insets.append({"label": label, "title": title, "window": window, "scale": scale, "panel": panel,
                       "transform": transform, "inside": inside})
        left += inset_width + GAP

    layout = pya.Layout()
    layout.dbu = DBU
    picture = layout.create_cell("picture")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return picture.shapes(layers[name])

    world = pya.DBox(0, 0, width, height)
    shapes("background").insert(world)

    # Whole die
    die_box = to_die * die
    shapes("die").insert(die_box)
    for name, lane, lane_srams in lanes:
        lane_box = to_die * lane
        shapes("lane fill").insert(lane_box)
        for sram in lane_srams:
            shapes("sram").insert(to_die * sram)
        shapes("lane edge").insert(frame(lane_box, 1.0))
        shapes("faint text").insert(text_at(name, lane_box.center().x, lane_box.top - 12, pya.HAlign.HAlignCenter))
    release_region = pya.Region()
    for name, (_, box) in eco_cells.items():
        if name in release_cells:
            release_region.insert((to_die * box).to_itype(DBU))
    # Closing the gaps between rows and cells shows the placed logic as areas rather than as noise.
    closing = round(0.4 * die_scale / DBU)
    shapes("release cells").insert(release_region.sized(closing).sized(-closing))
    for name in added:
        centre = to_die * eco_cells[name][1].center()
        shapes(kinds[name]).insert(pya.DBox(centre, centre).enlarged(DOT / 2, DOT / 2))
    if removed:
        marked = pya.DBox()
        for name in removed:
            marked += to_die * release_cells[name][1]
        shapes("removed").insert(ring(marked.center(), max(marked.width(), marked.height()) / 2 + 5, 1.5))
    for inset in insets:
        box = to_die * inset["window"]
        shapes("window").insert(frame(box.enlarged(1.5, 1.5), 1.5))
        shapes("text").insert(text_at(inset["label"], box.right + 5, box.top))
    shapes("die edge").insert(frame(die_box, 1.0))

    # Legend of the whole die, beside it
    legend_left = die_box.right + 1.5 * GAP
    counts = {kind: sum(1 for name in added if kinds[name] == kind) for kind, _, _ in KINDS}
    entries = [("release 1.0 top cells", "release cells", "box"),
               (f"{lane_block.getName()} x {len(lanes)}, with SRAMs", "lane fill", "lane")]
    entries += [(f"new {kind} ({counts[kind]})", kind, "box") for kind, _, _ in KINDS]
    entries += [(f"removed tie cells ({len(removed)})", "removed", "ring"),
                ("inset windows A and B", "window", "frame")]
    y = die_box.top - ROW_HEIGHT / 2
    shapes("text").insert(text_at("release 1.1 ECO (CYCLES)", legend_left, y))
    y -= ROW_HEIGHT
    shapes("text").insert(text_at(f"{len(added)} cells added, {len(removed)} removed,", legend_left, y))
    y -= ROW_HEIGHT
    shapes("text").insert(text_at(f"{len(moved)} moved, {len(resized)} resized", legend_left, y))
    y -= ROW_HEIGHT * 1.5
    for text, source, kind in entries:
        box = pya.DBox(legend_left, y - SWATCH / 2, legend_left + SWATCH, y + SWATCH / 2)
        if kind == "lane":
            shapes("lane fill").insert(box)
            shapes("lane edge").insert(frame(box, 1.5))
        elif kind == "frame":
            shapes(source).insert(frame(box, 1.5))
        elif kind == "ring":
            shapes(source).insert(ring(box.center(), SWATCH / 2, 1.5))
        else:
            shapes(source).insert(box)
        shapes("text").insert(text_at(text, box.right + 6, y))
        y -= ROW_HEIGHT
    y -= ROW_HEIGHT / 2
    bar = scale_length(die_scale, 100)
    shapes("text").insert(pya.DBox(legend_left, y - 1, legend_left + bar * die_scale, y + 1))
    for end in (legend_left, legend_left + bar * die_scale):
        shapes("text").insert(pya.DBox(end - 1, y - 4, end + 1, y + 4))
    shapes("text").insert(text_at(f"{bar:g} um", legend_left + bar * die_scale + 6, y))

    # Insets
    for inset in insets:
        window, transform, panel = inset["window"], inset["transform"], inset["panel"]
        clip = pya.Region(panel.to_itype(DBU))
        shapes("background").insert(panel)
        shapes("die").insert(transform * (die & window))
        for name, lane, lane_srams in lanes:
            if lane.overlaps(window):
                visible = transform * (lane & window)
                shapes("lane fill").insert(visible)
                for sram in lane_srams:
                    if sram.overlaps(window):
                        shapes("sram").insert(transform * (sram & window))
                shapes("lane edge").insert(frame(transform * lane, 1.5) & clip)
                if visible.width() > len(name) * char_width + 4 and visible.height() > 2 * ROW_HEIGHT:
                    shapes("faint text").insert(text_at(name, visible.center().x, visible.top - ROW_HEIGHT,
                                                        pya.HAlign.HAlignCenter))
        gap = min(0.8, 0.03 * inset["scale"])
        for name, (_, box) in eco_cells.items():
            if not box.overlaps(window):
                continue
            layer = kinds[name] if name in kinds else "release cells"
            shown = (transform * (box & window)).enlarged(-gap, -gap)
            if shown.width() > 0 and shown.height() > 0:
                shapes(layer).insert(shown)
        for name in removed:
            box = release_cells[name][1]
            if box.overlaps(window):
                shown = transform * box
                radius = max(shown.width(), shown.height()) / 2 + 5
                shapes("removed").insert(ring(shown.center(), radius, 1.5) & clip)
        shapes("die edge").insert(frame(transform * die, 1.5) & clip)
        shapes("window").insert(frame(panel.enlarged(1, 1), 1.0))

        if inset["label"] in NAMED_FLOPS:
            register, pattern = NAMED_FLOPS[inset["label"]]
            bits = []
            group = pya.DBox()
            for name in inset["inside"]:
                match = pattern.match(name)
                if match and kinds[name] == "flops":
                    bits.append(int(match.group(1)))
                    group += transform * eco_cells[name][1]
            if bits:
                # The name goes right of every new cell in the rows of the registers, on a blank patch.
                right = max((transform * eco_cells[name][1]).right for name in inset["inside"]
                            if (transform * eco_cells[name][1]).overlaps(group.enlarged(0, -1)))
                bits.sort()
                named = f"new {register}[{bits[0]}]" + (f" to [{bits[-1]}]" if len(bits) > 1 else "")
                y = group.center().y
                patch = pya.DBox(right + 4, y - 9, right + 12 + len(named) * char_width, y + 9)
                shapes("label patch").insert(patch & panel)
                shapes("text").insert(text_at(named, right + 8, y))

        title = f"{inset['label']}  {inset['title']}, {len(inset['inside'])} new cells"
        shapes("text").insert(text_at(title, panel.left, panel.top + ROW_HEIGHT / 2 + 2))

        # Legend rows and scale bar under the inset
        bar = scale_length(inset["scale"], panel.width() / 4)
        bar_text = f"{bar:g} um"
        bar_span = bar * inset["scale"] + 6 + len(bar_text) * char_width
        items = [(f"{SINGULAR[kind]} {sum(1 for name in inset['inside'] if kinds[name] == kind)}", kind)
                 for kind, _, _ in KINDS] + [("release cell", "release cells")]
        rows = [[]]
        x = panel.left
        for text, source in items:
            span = SWATCH + 5 + len(text) * char_width
            limit = panel.right - (bar_span + ENTRY_GAP if len(rows) == 1 else 0)
            if rows[-1] and x + span > limit:
                rows.append([])
                x = panel.left
            rows[-1].append((text, source, x))
            x += span + ENTRY_GAP
        if len(rows) > legend_rows:
            fail(f"the legend of inset {inset['label']} needs {len(rows)} rows")
        for number, row in enumerate(rows):
            y = panel.bottom - 4 - (number + 0.5) * ROW_HEIGHT
            for text, source, x in row:
                shapes(source).insert(pya.DBox(x, y - SWATCH / 2, x + SWATCH, y + SWATCH / 2))
                shapes("text").insert(text_at(text, x + SWATCH + 5, y))
        y = panel.bottom - 4 - 0.5 * ROW_HEIGHT
        x = panel.right - bar_span
        length = bar * inset["scale"]
        shapes("text").insert(pya.DBox(x, y - 1, x + length, y + 1))
        for end in (x, x + length):
            shapes("text").insert(pya.DBox(end - 1, y - 4, end + 1, y + 4))
        shapes("text").insert(text_at(bar_text, x + length + 6, y))

    # Colours, in drawing order
    styles = [("background", BACKGROUND), ("die", DIE_FILL), ("lane fill", LANE_FILL), ("sram", SRAM_FILL),
              ("lane edge", LANE_EDGE), ("release cells", RELEASE_CELLS)]
    styles += [(kind, colour) for kind, _, colour in reversed(KINDS)]
    styles += [("removed", REMOVED), ("window", WINDOW), ("die edge", DIE_EDGE), ("label patch", BACKGROUND),
               ("faint text", FAINT_TEXT), ("text", TEXT)]
    view = new_view(layout)
    for name, colour in styles:
        if name in layers:
            show(view, layers[name], layout, colour)
    view.max_hier()
    write_png(png, view.get_pixels_with_options(width, height, 0, OVERSAMPLING, 0, world))

    # Summary
    print(f"new cells: {len(added)}, " + ", ".join(f"{kind} {counts[kind]}" for kind, _, _ in KINDS))
    masters = {}
    for name in added:
        masters[eco_cells[name][0]] = masters.get(eco_cells[name][0], 0) + 1
    print("new cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    for name in removed:
        master, box = release_cells[name]
        print(f"removed: {name} ({master}) at x {box.left:.2f}, y {box.bottom:.2f} um")
    print(f"moved: {len(moved)}, resized: {len(resized)}")
    outside = len(added)
    for inset in insets:
        window = inset["window"]
        shown = {kind: sum(1 for name in inset["inside"] if kinds[name] == kind) for kind, _, _ in KINDS}
        print(f"inset {inset['label']} ({inset['title']}): x {window.left:.1f} to {window.right:.1f}, "
              f"y {window.bottom:.1f} to {window.top:.1f} um, {inset['scale']:.1f} pixels per um, "
              f"{len(inset['inside'])} new cells (" + ", ".join(f"{kind} {shown[kind]}" for kind, _, _ in KINDS) + ")")
        outside -= len(inset["inside"])
    print(f"new cells outside the insets: {outside}")
    print(f"wrote {png} ({width} x {height})")


main()
