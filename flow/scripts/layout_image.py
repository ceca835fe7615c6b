# ==========================================================================
# layout_image.py
# Render placed cells by unit into a PNG with KLayout
# ==========================================================================

import pya

# Run as: klayout -b -r layout_image.py -rd cells=FILE -rd image=FILE

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")

layers = {}
order = []


def layer_of(kind):
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        order.append(kind)
    return layers[kind]


die = None
with open(cells) as stream:
    for line in stream:
        kind, name, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        box = pya.DBox(x1, y1, x2, y2)
        if kind == "die":
            die = box
            top.shapes(layer_of("die")).insert(box)
        elif kind == "region":
            top.shapes(layer_of("region")).insert(box)
        elif kind == "pin":
            top.shapes(layer_of("pin")).insert(box.enlarged(0.3, 0.3))
        elif kind == "strap":
            top.shapes(layer_of("strap")).insert(box)
        else:
            top.shapes(layer_of("unit " + name)).insert(box)

# Legend to the right of the die
step = die.height() / 30
legend_x = die.right + die.width() * 0.05
units = [kind for kind in order if kind.startswith("unit ")]
for index, kind in enumerate(units):
    y = die.top - (index + 1) * step * 1.4
    top.shapes(layer_of(kind)).insert(pya.DBox(legend_x, y, legend_x + step, y + step))
    top.shapes(layer_of("label")).insert(pya.DText(kind[5:], legend_x + step * 1.5, y))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(step * 0.9))
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)
view.add_missing_layers()

colour = 0
item = view.begin_layers()
while not item.at_end():
    properties = item.current().dup()
    name = properties.source_name
    if name.startswith("unit tap"):
        properties.fill_color = 0xc0c0c0
    elif name.startswith("unit "):
        properties.fill_color = PALETTE[colour % len(PALETTE)]
        colour += 1
    elif name.startswith("die"):
        properties.fill_color = 0xf4f4f4
    elif name.startswith("region"):
        properties.fill_color = 0x000000
        properties.width = 2
        properties.transparent = True
    elif name.startswith("pin"):
        properties.fill_color = 0x000000
    elif name.startswith("strap"):
        properties.fill_color = 0xb0b0b0
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 1 if name.startswith(("region", "strap")) else 0
    view.set_layer_properties(item, properties)
    item.next()

view.max_hier_levels = 1
view.zoom_fit()
width = 1000
height = int(width * die.height() / (die.width() * 1.45))
view.save_image(image, width, height)
