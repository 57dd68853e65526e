# Small picture of a layout: klayout -zz -r picture.py -rd layout=IN.gds|IN.def -rd png=OUT.png
# [-rd lyt=TECH.lyt for a DEF] [-rd lyp=LAYERS.lyp -rd layers=M2,M3] [-rd width=800]

import pya

view = pya.LayoutView()
if "lyt" in globals() and lyt:
    technology = pya.Technology()
    technology.load(lyt)
    view.load_layout(layout, technology.load_layout_options, True)
else:
    view.load_layout(layout, True)

# With a layer file, only the drawing of the named layers is shown.
if "lyp" in globals() and lyp:
    view.load_layer_props(lyp)
    shown = [f" {name} drawing" for name in layers.split(",")] if "layers" in globals() else []
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.visible = not shown or any(properties.name.endswith(name) for name in shown)
        node.next()
else:
    view.add_missing_layers()
view.max_hier()
view.zoom_fit()

size = int(width) if "width" in globals() else 800
box = view.active_cellview().cell.dbbox()
view.save_image(png, size, int(size * box.height() / box.width()))
