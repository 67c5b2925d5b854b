import os
import re

import klayout.db as kdb
import klayout.lay as klay
import odb

import units

block = units.read_block(os.environ["DB"])
cells = units.classify(block)
units.report(cells)

scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_left, die_bottom = die.xMin() / scale, die.yMin() / scale
die_right, die_top = die.xMax() / scale, die.yMax() / scale

layout = kdb.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell(block.getName())
font = kdb.TextGenerator.default_generator()
layers = []


def new_layer(colour, dither=0, frame=None, width=1):
    number = len(layers) + 1
    layers.append((number, colour, colour if frame is None else frame, dither, width))
    return layout.layer(number, 0)


def database_box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def micron_box(x0, y0, x1, y1):
    return kdb.Box(int(round(x0 * scale)), int(round(y0 * scale)), int(round(x1 * scale)), int(round(y1 * scale)))


def label(layer, text, x, y, height, vertical=False, centred=False):
    region = font.text(text.upper(), layout.dbu, height / font.dheight())
    if vertical:
        region.transform(kdb.Trans(kdb.Trans.R90))
    origin = kdb.Point(int(x * scale), int(y * scale))
    if centred:
        origin -= region.bbox().center() - kdb.Point()
    top.shapes(layer).insert(region.moved(origin - kdb.Point()))


# UNIT COLOURS
colours = {
    "Ingress": 0xe69f00,
    "Lag unit": 0x1f63c6,
    "Power units": 0x9467bd,
    "Peak tracker": 0xd62728,
    "Controller": 0x8c564b,
    "Result port": 0xf781bf,
    "Register port": 0x00bcd4,
    "Crossings": 0xffe119,
    units.SHARED: 0xa0a0a0,
    units.UNASSIGNED: 0x000000,
}
engine_colours = [0x2ca02c, 0xc7e020, 0x00612a, 0xa1d99b, 0x66a61e, 0x1b9e77, 0x4daf4a, 0xb2df8a]
unit_names = sorted({cell.unit for cell in cells.values() if cell.kind in ("register", "logic", "hold", "repair")},
                    key=units.unit_order)
for unit in unit_names:
    if unit.startswith("Engine "):
        colours[unit] = engine_colours[int(unit.split()[1]) % len(engine_colours)]

# STANDARD CELLS
unit_layers = {unit: new_layer(colours[unit]) for unit in unit_names}
for cell in cells.values():
    if cell.unit in unit_layers:
        top.shapes(unit_layers[cell.unit]).insert(database_box(cell.inst.getBBox()))

# CLOCK TREE
# Wires are drawn only for the nets into buffers and gates that drive further
# clock cells, because the nets of the last level reach every register and
# would hide the units.
clock_wire_layer = new_layer(0x000000)
clock_cell_layer = new_layer(0x000000)
clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]


def clock_loads(net):
    return [iterm.getInst().getId() for iterm in net.getITerms()
            if iterm.isInputSignal() and cells[iterm.getInst().getId()].kind == "clock"]


branch_nets = {net.getId() for net in clock_nets if clock_loads(net)}
branch_cells = set()
for cell in cells.values():
    if cell.kind != "clock":
        continue
    top.shapes(clock_cell_layer).insert(database_box(cell.inst.getBBox()))
    for iterm in cell.inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getId() in branch_nets:
            branch_cells.add(cell.inst.getId())

for net in clock_nets:
    if net.getWire() is None or not branch_cells.intersection(clock_loads(net)):
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                top.shapes(clock_wire_layer).insert(database_box(shape.shape.getBox()))

# MEMORIES
macro_layer = new_layer(0xe8e8e8, frame=0x303030, width=2)
text_layer = new_layer(0x000000)
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    outline = database_box(inst.getBBox())
    top.shapes(macro_layer).insert(outline)
    name = inst.getName().replace("\\", "").replace(".u_macro", "")
    height = min(4.0, outline.width() / scale / 2)
    label(text_layer, name, outline.center().x / scale, outline.center().y / scale, height, vertical=True,
          centred=True)

# PINS
# Every pin is marked outside the die edge that it sits on, as a bar at
# least 0.4 um long so that single pins show.
interfaces = [
    ("Sample port", r"^s_", 0xe69f00),
    ("Result bus", r"^res_", 0xf06cc0),
    ("Register port", r"^csr_(req|we|addr|wdata|ack|rdata)", 0x00bcd4),
    ("Clocks, resets", r"^(clk|rst_n|csr_clk|csr_rst_n)$", 0x000000),
    ("Scan", r"^scan_", 0x606060),
]
pin_layers = {name: new_layer(colour) for name, _, colour in interfaces}
depth = 2.5
for bterm in block.getBTerms():
    interface = next((name for name, pattern, _ in interfaces if re.match(pattern, bterm.getName())), None)
    if interface is None:
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            x0, y0 = shape.xMin() / scale, shape.yMin() / scale
            x1, y1 = shape.xMax() / scale, shape.yMax() / scale
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            half = max(0.2, (y1 - y0) / 2, (x1 - x0) / 2)
            edges = {"west": x0 - die_left, "east": die_right - x1, "south": y0 - die_bottom, "north": die_top - y1}
            edge = min(edges, key=edges.get)
            if edge == "west":
                marker = micron_box(die_left - depth, middle_y - half, die_left, middle_y + half)
            elif edge == "east":
                marker = micron_box(die_right, middle_y - half, die_right + depth, middle_y + half)
            elif edge == "south":
                marker = micron_box(middle_x - half, die_bottom - depth, middle_x + half, die_bottom)
            else:
                marker = micron_box(middle_x - half, die_top, middle_x + half, die_top + depth)
            top.shapes(pin_layers[interface]).insert(marker)

# DIE
die_layer = new_layer(0xffffff, dither=1, frame=0x000000)
top.shapes(die_layer).insert(database_box(die))

# LEGEND
row = 5.2
size = 3.0
legend_x = die_right + depth + 4.0
y = die_top - size


def legend_entry(layer, text, line=False):
    global y
    if line:
        top.shapes(layer).insert(micron_box(legend_x, y + size / 2 - 0.2, legend_x + size, y + size / 2 + 0.2))
    else:
        top.shapes(layer).insert(micron_box(legend_x, y, legend_x + size, y + size))
    label(text_layer, text, legend_x + size + 1.5, y + 0.3, size - 0.6)
    y -= row


def legend_heading(text):
    global y
    y -= row * 0.3
    label(text_layer, text, legend_x, y + 0.3, size - 0.4)
    y -= row


legend_heading("Units")
for unit in unit_names:
    legend_entry(unit_layers[unit], unit)
legend_heading("Clock tree")
legend_entry(clock_cell_layer, "Buffers, gates")
legend_entry(clock_wire_layer, "Trunk wires", line=True)
legend_heading("Pins")
for name, _, _ in interfaces:
    legend_entry(pin_layers[name], name)
legend_heading("Memories")
legend_entry(macro_layer, "Macro")
y -= row * 0.3
label(text_layer, f"Die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um", legend_x, y + 0.3, size - 0.8)

# VIEW
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
for number, colour, frame, dither, width in layers:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

margin = 2.0
legend_width = 52.0
window = kdb.DBox(die_left - depth - margin, die_bottom - depth - margin, die_right + depth + legend_width,
                  die_top + depth + margin)
pixel_height = int(os.environ.get("HEIGHT", "1000"))
pixel_width = int(round(pixel_height * window.width() / window.height()))
view.zoom_box(window)
view.save_image(os.environ["PICTURE"], pixel_width, pixel_height)
print(f"PICTURE {os.environ['PICTURE']}: {pixel_width} x {pixel_height} px")
