# ============================================================================
# layout_image.py : PNG of a layout from its boxes, by KLayout
# ============================================================================

# klayout -zz -r layout_image.py -rd boxes=X.txt -rd out=X.png [-rd width=1400]
import pya

# Drawing order and colours, lowest first
style = [("die", 0xffffff, 1), ("core", 0xf4f4f4, 0), ("tap", 0xb0b0b0, 0),
         ("logic", 0x4070d0, 0), ("buffer", 0x30a050, 0), ("flop", 0xe09020, 0),
         ("macro", 0x884466, 0), ("M5", 0xa000a0, 1), ("M6", 0x009090, 1),
         ("M7", 0x806040, 1), ("M8", 0x404040, 1), ("M9", 0x202020, 1), ("pin", 0xff0000, 0)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, (name, colour, pattern) in enumerate(style):
    layers[name] = layout.layer(number + 1, 0, name)

with open(globals()["boxes"]) as source:
    for line in source:
        name, x0, y0, x1, y1 = line.split()
        if name in layers:
            top.shapes(layers[name]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for number, (name, colour, pattern) in enumerate(style):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number + 1, index + 1)
    node.fill_color = colour
    node.frame_color = colour if name not in ("die", "core") else 0x000000
    node.dither_pattern = pattern
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
size = int(globals().get("width", 1400))
view.save_image(globals()["out"], size, int(size * float(globals().get("aspect", 1.0))))
