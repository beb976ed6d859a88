# Release picture

import os
import re

import pya

def_file = os.environ["PICTURE_DEF"]
lef_files = os.environ["PICTURE_LEFS"].split()
regions_file = os.environ["PICTURE_REGIONS"]
png_file = os.environ["PICTURE_PNG"]
width_px = int(os.environ.get("PICTURE_WIDTH", "1000"))

# The trunk runs from the clock ports through the placed chain and branch buffers to the
# leaf buffers of the regional gates and to the pads ahead of the ungated taps. The nets
# below the taps belong to the trees and are left out.
trunk_net = re.compile(
    r"^(core_clk|aclk|clock_port_buffer\w*_net|clock_buffer_\d+_net|clock_gate_leaf_\w+|"
    r"clock_tap_(\d+_\d+|aclk)_pad_net\d*|clock_eco_pad_\d+_net\d*)$"
)
trunk_buffer = re.compile(r"^(clock_port_buffer\w*|clock_buffer_\d+|clock_gate_leaf_\d+(_pad\d*)?)$")
tap_buffer = re.compile(r"^clock_tap_(\d+_\d+|aclk)$")
regional_gate = re.compile(r"^(.*)\.u_gate\.u_cell$")
engine_cell = re.compile(r"^gen_engine\[(\d+)\]\.")


def plain(name):
    return name.replace("\\", "")


# Read the cell sizes
sizes = {}
for path in lef_files:
    master = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
print(f"Read the sizes of {len(sizes)} cells")

# Read the placed cells and the trunk nets
dbu = 1000
die = None
cells = []
trunk_wires = {}
section = None
statement = []
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            die = (int(words[6]) / dbu, int(words[7]) / dbu)
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = words.index("(")
            cells.append((plain(words[1]), words[2], int(words[place + 1]) / dbu, int(words[place + 2]) / dbu,
                          words[place + 4]))
        elif section == "NETS":
            if words[0] == "-":
                statement = [plain(words[1])] if trunk_net.match(plain(words[1])) else []
            if statement:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    trunk_wires[statement[0]] = "".join(statement[1:])
                    statement = []
print(f"Read {len(cells)} cells and {len(trunk_wires)} trunk nets from {def_file}")

# Draw on a layout of its own in um
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("release")
layers = {
    name: layout.layer(index, 0)
    for index, name in enumerate(
        ["die", "logic", "macro", "trunk", "aclk_trunk", "buffer", "tap", "gate", "label", "macro_label"]
    )
}


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


def marker(x, y, size):
    return box(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


# Write labels as polygons, which keep their size in any picture
font = pya.TextGenerator.default_generator()


def label(layer, text, x, y, height=30.0):
    glyphs = font.text(text, layout.dbu, height / (font.height() * font.dbu()))
    bounds = glyphs.bbox()
    centre = pya.Vector(round(x / layout.dbu) - bounds.center().x, round(y / layout.dbu) - bounds.center().y)
    top.shapes(layers[layer]).insert(glyphs.moved(centre))


top.shapes(layers["die"]).insert(box(0, 0, *die))

# Draw the logic as merged areas, each engine in its own colour
logic = pya.Region()
engines = {}
points = {"buffer": [], "tap": [], "gate": []}
macros = []
for name, master, x, y, orientation in cells:
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    shape = box(x, y, x + width, y + height)
    if master.startswith("RM_"):
        macros.append((name, shape))
        continue
    if trunk_buffer.match(name):
        points["buffer"].append((x + width / 2, y + height / 2))
    elif tap_buffer.match(name):
        points["tap"].append((x + width / 2, y + height / 2))
    elif regional_gate.match(name):
        points["gate"].append((x + width / 2, y + height / 2))
    match = engine_cell.match(name)
    if match:
        engines.setdefault(int(match.group(1)), pya.Region()).insert(shape)
    else:
        logic.insert(shape)
grow = round(4 / layout.dbu)
top.shapes(layers["logic"]).insert(logic.sized(grow).merged().sized(-grow))
engine_layers = []
for engine in sorted(engines):
    layer = layout.layer(100 + engine, 0)
    engine_layers.append(layer)
    top.shapes(layer).insert(engines[engine].sized(grow).merged().sized(-grow))
macro_groups = {"u_lane0": "lane 0", "u_lane1": "lane 1", "u_tile_map": "tile map", "u_lut": "lookup table",
                "u_out_fifo": "output FIFO"}
for name, shape in macros:
    top.shapes(layers["macro"]).insert(shape)
    group = macro_groups.get(name.split(".")[0], "")
    centre = shape.center()
    label("macro_label", group, centre.x * layout.dbu, centre.y * layout.dbu)
print(f"Drew {len(macros)} macros and {len(engines)} engines")

# Label the engine regions at their planned centres
with open(regions_file) as stream:
    for line in stream:
        words = line.split()
        if len(words) >= 6:
            x = (float(words[2]) + float(words[4])) / 2
            y = float(words[5]) - 30
            label("label", f"engine {words[0].split('_')[-1]}", x, y)

# Draw the routed trunk wires, the aclk trunk apart from the core_clk trunk
wire_width = round(6 / layout.dbu)
drivers = {}
for net, text in trunk_wires.items():
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
        if pin == "X":
            drivers[net] = plain(inst)
aclk_nets = {"aclk"}
changed = True
while changed:
    changed = False
    for net, text in trunk_wires.items():
        if net in aclk_nets:
            continue
        for other in list(aclk_nets):
            driver = drivers.get(net)
            if driver and re.search(r"\(\s*" + re.escape(driver) + r"\s+A\s*\)", trunk_wires.get(other, "")):
                aclk_nets.add(net)
                changed = True
                break
segments = 0
for net, text in trunk_wires.items():
    layer = layers["aclk_trunk" if net in aclk_nets else "trunk"]
    routing = text.split("+ ROUTED", 1)
    if len(routing) < 2:
        continue
    for piece in re.split(r"\bNEW\b", routing[1]):
        coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
        if len(coordinates) < 2:
            continue
        last = None
        path = []
        for x, y in coordinates:
            x = last[0] if x == "*" else int(x) / dbu
            y = last[1] if y == "*" else int(y) / dbu
            path.append(pya.Point(round(x / layout.dbu), round(y / layout.dbu)))
            last = (x, y)
        top.shapes(layer).insert(pya.Path(path, wire_width))
        segments += 1
print(f"Drew {segments} trunk segments, {len(aclk_nets)} of the nets on aclk")
for kind, size in (("buffer", 14), ("tap", 14), ("gate", 34)):
    for x, y in points[kind]:
        top.shapes(layers[kind]).insert(marker(x, y, size))
print(f"Marked {len(points['buffer'])} trunk buffers, {len(points['tap'])} taps and {len(points['gate'])} regional gates")

# Render the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(layer, fill, frame, pattern=0, line=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)


engine_colours = [0xF6C8A8, 0xF3E3A0, 0xC8E6B0, 0xA8DCD0, 0xB0D0F0, 0xC8C0F0, 0xE8C0E0, 0xF0B8B8, 0xD8D0B0]
show(layers["logic"], 0xE4E4E4, 0xE4E4E4)
for engine, layer in enumerate(engine_layers):
    show(layer, engine_colours[engine % len(engine_colours)], engine_colours[engine % len(engine_colours)])
show(layers["macro"], 0x8C8C8C, 0x505050)
show(layers["trunk"], 0xD01010, 0xD01010)
show(layers["aclk_trunk"], 0xF08000, 0xF08000)
show(layers["buffer"], 0x700000, 0x700000)
show(layers["tap"], 0xF08000, 0x700000)
show(layers["gate"], 0x1040C0, 0x002080)
show(layers["label"], 0x202020, 0x202020)
show(layers["macro_label"], 0xFFFFFF, 0xFFFFFF)
show(layers["die"], 0xFFFFFF, 0x000000, 1, 2)
view.max_hier()
margin = 15
view.zoom_box(pya.DBox(-margin, -margin, die[0] + margin, die[1] + margin))
height_px = round(width_px * (die[1] + 2 * margin) / (die[0] + 2 * margin))
view.save_image(png_file, width_px, height_px)
print(f"Wrote {png_file}, {width_px} x {height_px} pixels, {os.path.getsize(png_file)} bytes")
