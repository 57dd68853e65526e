# Clock tree picture: klayout -zz -r clock_picture.py -rd dump=CLOCK_NETS.txt -rd png=OUT.png [-rd title=TEXT] [-rd width=1000]

import pya

bands = [(0, 100), (100, 200), (200, 300), (300, 400), (400, 500), (500, 600), (600, None)]
colours = [0x1b3f8b, 0x2b83ba, 0x1a9e77, 0x66a61e, 0xd9a400, 0xf06a10, 0xc4001e]


def band_of(arrival):
    for index, (low, high) in enumerate(bands):
        if high is None or arrival < high:
            return index


def band_name(band):
    low, high = bands[band]
    return f"over {low} ps" if high is None else f"{low}-{high} ps"


# Dump
die = None
lanes = []
nets = []
with open(dump) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:]]
        elif fields[0] == "lane" and len(fields) == 6:
            lanes.append((fields[1], [float(value) for value in fields[2:]]))
        elif fields[0] == "net" and len(fields) == 7:
            nets.append({"name": fields[1], "clock": fields[2], "at": (float(fields[4]), float(fields[5])),
                         "arrival": float(fields[6]), "loads": []})
        elif fields[0] == "load" and len(fields) == 6 and nets and fields[2] in ("tree", "dummy", "sink"):
            nets[-1]["loads"].append({"kind": fields[2], "at": (float(fields[3]), float(fields[4])),
                                      "arrival": float(fields[5])})
        else:
            raise RuntimeError(f"{dump}:{number}: unreadable line: {line.strip()}")
if die is None or not nets:
    raise RuntimeError(f"{dump}: no die outline or no clock nets")

# Layout
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
outline_layer = layout.layer(1, 0)
lane_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
band_layers = [layout.layer(10 + band, 0) for band in range(len(bands))]

x0, y0, x1, y1 = die
top.shapes(outline_layer).insert(pya.DBox(x0, y0, x1, y1))
font = pya.TextGenerator.default_generator()
text_height = (y1 - y0) / 36


def write(text, x, y, height, layer):
    region = font.text(text, layout.dbu, height / font.dheight())
    top.shapes(layer).insert(region.moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu))))


for name, (lx0, ly0, lx1, ly1) in lanes:
    top.shapes(lane_layer).insert(pya.DBox(lx0, ly0, lx1, ly1))
    write(name, lx0 + 2, ly1 - 2 - 0.8 * text_height, 0.8 * text_height, text_layer)

# One straight line from each driver to each of its loads, in the band of the load's arrival.
# Lines into the tree's own buffers and gates are drawn wider than those into registers.
line_width = (x1 - x0) / 1000
net_count = [0] * len(bands)
sink_count = [0] * len(bands)
for net in nets:
    net_count[band_of(net["arrival"])] += 1
    for load in net["loads"]:
        band = band_of(load["arrival"])
        if load["kind"] == "sink":
            sink_count[band] += 1
        thickness = 2.5 * line_width if load["kind"] == "tree" else line_width
        path = pya.DPath([pya.DPoint(*net["at"]), pya.DPoint(*load["at"])], thickness)
        top.shapes(band_layers[band]).insert(path)

# Legend below the die
legend_y = y0 - 2.2 * text_height
step = (x1 - x0) / len(bands)
for band in range(len(bands)):
    x = x0 + band * step
    top.shapes(band_layers[band]).insert(pya.DBox(x, legend_y, x + text_height, legend_y + text_height))
    write(band_name(band), x + 1.5 * text_height, legend_y, text_height, text_layer)
if "title" in globals() and title:
    write(title, x0, legend_y - 2 * text_height, text_height, text_layer)

# Colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, colour, fill=True):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


show(outline_layer, 0x000000, fill=False)
show(lane_layer, 0xb0b0b0, fill=False)
show(text_layer, 0x202020)
for band in range(len(bands)):
    show(band_layers[band], colours[band])
view.max_hier()

# Picture
size = int(width) if "width" in globals() else 1000
box = top.dbbox().enlarged(text_height, text_height)
view.zoom_box(box)
view.save_image(png, size, int(size * box.height() / box.width()))

for band in range(len(bands)):
    print(f"arrival {band_name(band):>11}: {net_count[band]:5d} nets by their driver, {sink_count[band]:5d} sinks")
