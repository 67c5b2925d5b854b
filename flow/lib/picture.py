import pya

# Arguments come from klayout -rd: design, gds_file, macro_boxes, picture and
# height.
layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)

# MEMORIES
# The kit's memories have no GDS, so their boxes come from the database, in
# microns, on a layer of their own.
macro_layer = layout.layer(pya.LayerInfo(1000, 0, "MACRO"))
for box in macro_boxes.split(";"):
    x0, y0, x1, y1 = (float(value) for value in box.split())
    top.shapes(macro_layer).insert(pya.DBox(x0, y0, x1, y1))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.min_hier_levels = 0
view.max_hier_levels = 2
view.clear_layers()

def show(layer, datatype, colour, dither):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

# Later layers are drawn over earlier ones: cell boundaries, the signal
# layers M2 to M7, memories, then the M8 and M9 straps.
show(100, 0, 0xd8e8d8, 0)
for layer, colour in ((20, 0x9fc0df), (30, 0x8fd08f), (40, 0xe0b060), (50, 0xd07070), (60, 0xa070c0), (70, 0x60a0a0)):
    show(layer, 0, colour, 0)
show(1000, 0, 0x3050a0, 0)
show(80, 0, 0x7030a0, 3)
show(90, 0, 0xc07020, 3)

view.zoom_fit()
box = top.dbbox()
pixel_height = int(height)
pixel_width = int(round(pixel_height * box.width() / box.height()))
view.save_image(picture, pixel_width, pixel_height)
print(f"PICTURE {picture}: {pixel_width} x {pixel_height} px")
