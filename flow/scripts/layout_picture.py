# Layout picture

import pya

# Read the DEF with the LEFs that built it
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(defpath, options)
top = layout.top_cell()

# Copy each macro's and each cell's outline onto a layer of its own
macros = layout.layer(1000, 0, "MACROS")
cells = layout.layer(1001, 0, "CELLS")
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_"):
        top.shapes(macros).insert(instance.bbox())
    elif instance.cell.name.startswith("sg13g2_"):
        top.shapes(cells).insert(instance.bbox())
view = pya.LayoutView()
view.show_layout(layout, True)
view.add_missing_layers()
view.max_hier()

# Show cells, macros, the TopMetal1 grid, the pins and the corridor blockages
colours = {
    "CELLS": (0x9dc3e6, 0),
    "MACROS": (0x1f3864, 0),
    "PLACEMENT_BLK": (0x808080, 3),
    "TopMetal1": (0xc0504d, 9),
    "TopMetal1.PIN": (0xffc000, 0),
    "Metal2.PIN": (0x00b050, 0),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    properties.visible = name in colours
    if name in colours:
        colour, pattern = colours[name]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(int(width) / 1.6))
print("Picture: " + png)
