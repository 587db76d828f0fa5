import argparse
import os
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_names import unit_of

UNIT_COLOURS = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f]
TOP_COLOUR = 0xbab0ac
VIRIDIS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
REGISTER = re.compile(r"sg13g2_s?d(f|l[hl])")


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
parser = argparse.ArgumentParser(description="Draw a placed or routed DEF: cells by unit, or the clock tree.")
parser.add_argument("layout", type=pathlib.Path, help="DEF of the block")
parser.add_argument("picture", type=pathlib.Path, help="PNG to write")
parser.add_argument("width", type=int, nargs="?", default=800, help="picture width in pixels")
parser.add_argument("--clock-tree", action="store_true", help="draw the clock tree instead of the cells")
parser.add_argument("--clock", default="clk", help="clock port whose tree is drawn")
parser.add_argument("--latency", type=pathlib.Path, help="register latency map from clock_latency_map.tcl")
parser.add_argument("--spares", action="store_true", help="mark the spare cells, used ones apart")
parser.add_argument("--nets", type=pathlib.Path, help="file of net names to draw, one a line")
arguments = parser.parse_args()
if arguments.latency and not arguments.clock_tree:
    fail("--latency needs --clock-tree")
if not arguments.layout.is_file():
    fail(f"{arguments.layout}: no such DEF")
platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
sram_lef = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"


# LIBRARY
def read_lef(path, masters):
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": None, "class": "", "outputs": set()}
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "CLASS" and not masters[name]["class"]:
            masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            masters[name]["outputs"].add(pin)
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None


masters = {}
read_lef(platform / "lef/sg13g2_stdcell.lef", masters)


# DESIGN
# DEF escapes brackets and the slashes inside flattened names, while the timing tools print them
# bare, so every name is unescaped as it is read.
def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
        elif words and words[0] == "END":
            yield words
            words = []


def bare(name):
    return name.replace("\\", "")


def read_def(path, want_nets):
    design = {"components": {}, "pins": [], "nets": {}, "die": None, "scale": 1000.0}
    section = None
    with path.open() as lines:
        for words in statements(lines):
            head = words[0]
            if head == "UNITS":
                design["scale"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                points = [db.DPoint(x / design["scale"], y / design["scale"])
                          for x, y in zip(numbers[0::2], numbers[1::2])]
                if len(points) == 2:
                    points = [points[0], db.DPoint(points[0].x, points[1].y), points[1], db.DPoint(points[1].x, points[0].y)]
                design["die"] = db.DPolygon(points)
            elif head in ("COMPONENTS", "PINS", "NETS"):
                section = head
            elif head == "END":
                if section == "PINS" and not want_nets:
                    break
                section = None
            elif head == "-" and section == "COMPONENTS":
                place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                if place is None:
                    continue
                x, y = float(words[place + 2]), float(words[place + 3])
                design["components"][bare(words[1])] = (words[2], x / design["scale"], y / design["scale"], words[place + 5])
            elif head == "-" and section == "PINS":
                if "POWER" in words or "GROUND" in words:
                    continue
                place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                if place is None:
                    continue
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                design["pins"].append((bare(words[1]), direction, float(words[place + 2]) / design["scale"],
                                       float(words[place + 3]) / design["scale"]))
            elif head == "-" and section == "NETS":
                connections = []
                index = 2
                while index + 3 < len(words) and words[index] == "(":
                    connections.append((bare(words[index + 1]), words[index + 2]))
                    index += 4
                design["nets"][bare(words[1])] = connections
    return design


design = read_def(arguments.layout, arguments.clock_tree or arguments.spares or arguments.nets)
drawn_nets = []
if arguments.nets:
    if not arguments.nets.is_file():
        fail(f"{arguments.nets}: no such file")
    drawn_nets = [bare(line.strip()) for line in arguments.nets.read_text().splitlines() if line.strip()]
    missing = [net for net in drawn_nets if net not in design["nets"]]
    if missing:
        fail(f"{len(missing)} nets of {arguments.nets} are not in {arguments.layout}, first {missing[0]}")
if design["die"] is None or not design["components"]:
    fail(f"{arguments.layout}: no die area or no placed components")
for master in {component[0] for component in design["components"].values()} - set(masters):
    lef = sram_lef / f"{master}.lef"
    if not lef.is_file():
        fail(f"no LEF for {master}")
    read_lef(lef, masters)


def box_of(name):
    master, x, y, orientation = design["components"][name]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# PICTURE GEOMETRY
# Marks and text are sized in pixels and converted to microns, so the picture reads the same at any
# width. The bitmap font of the viewer has a fixed size in pixels.
die = design["die"].bbox()
margin = 0.02 * die.width()
pixel = (die.width() + 2 * margin) / arguments.width
line_px, character_px, font_size = (12, 9.6, "1") if arguments.width >= 800 else (10, 7.4, "0")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(colour, frame=None, fill=True, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, colour if frame is None else frame, fill, width))
    return top.shapes(index)


def label(shapes, words, x, y, align=0):
    item = db.DText(words, db.DTrans(db.DVector(x, y)))
    item.halign = align
    item.valign = 1
    shapes.insert(item)


def mark(shapes, x, y, size_px):
    half = max(size_px * min(arguments.width / 900, 1), 2) * pixel / 2
    shapes.insert(db.DBox(x - half, y - half, x + half, y + half))


def viridis(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(VIRIDIS) - 1)
    low = min(int(fraction), len(VIRIDIS) - 2)
    part = fraction - low
    red, green, blue = (round(a + (b - a) * part) for a, b in zip(VIRIDIS[low], VIRIDIS[low + 1]))
    return red << 16 | green << 8 | blue


# CELLS BY UNIT
# Units with under 1 % of the cells (the reset synchronizers) are drawn with the top level to keep the
# legend short.
srams = sorted(name for name, component in design["components"].items() if masters[component[0]]["class"] == "BLOCK")
cells = [name for name, component in design["components"].items()
         if masters[component[0]]["class"] not in ("BLOCK", "CORE SPACER")]
legend = []
if not arguments.clock_tree:
    units = {}
    for name in cells:
        units.setdefault(unit_of(name), []).append(name)
    folded = [unit for unit in units if unit != "top" and len(units[unit]) < 0.01 * len(cells)]
    for unit in folded:
        units.setdefault("top", []).extend(units.pop(unit))
    ranked = sorted((unit for unit in units if unit != "top"), key=lambda unit: -len(units[unit]))
    if len(ranked) > len(UNIT_COLOURS):
        fail(f"{len(ranked)} units but only {len(UNIT_COLOURS)} colours")
    for unit, colour in list(zip(ranked, UNIT_COLOURS)) + [("top", TOP_COLOUR)]:
        if unit not in units:
            continue
        shapes = layer(colour)
        for name in units[unit]:
            shapes.insert(box_of(name))
        legend.append((shapes, f"{unit if unit != 'top' else 'top level'} ({len(units[unit])})"))


# CLOCK TREE
# The tree is followed from the clock port through every cell that is not a register or a macro, so
# clock buffers, inverters, delay buffers and clock gates each count as one level.
ramp = None
if arguments.clock_tree:
    if arguments.clock not in design["nets"]:
        fail(f"no net {arguments.clock} in {arguments.layout}")
    loads = {}
    drives = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance not in design["components"]:
                continue
            master = design["components"][instance][0]
            if pin in masters[master]["outputs"]:
                drives.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append(instance)

    level = {}
    parent = {}
    sinks = set()
    frontier = [(arguments.clock, None)]
    depth = 0
    while frontier:
        depth += 1
        following = []
        for net, driver in frontier:
            for instance in loads.get(net, []):
                master = design["components"][instance][0]
                if masters[master]["class"] == "BLOCK" or REGISTER.match(master):
                    sinks.add(instance)
                elif instance not in level:
                    level[instance] = depth
                    parent[instance] = driver
                    following.extend((output, instance) for output in drives.get(instance, []))
        frontier = following
    if not level:
        fail(f"no clock cell is driven from {arguments.clock}")
    levels = max(level.values())
    gates = [name for name in level if "lgcp" in design["components"][name][0]]
    buffers = [name for name in level if "lgcp" not in design["components"][name][0]]

    def centre(name):
        point = box_of(name).center()
        return point.x, point.y

    wires = layer(0xb0b0b0, fill=False)
    for instance, driver in parent.items():
        if driver:
            wires.insert(db.DPath([db.DPoint(*centre(driver)), db.DPoint(*centre(instance))], 0))

    # Registers are coloured by latency when a map is given, and the tree by level otherwise.
    if arguments.latency:
        latency = {}
        for number, line in enumerate(arguments.latency.open(), 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and fields[0] == "instance":
                continue
            try:
                latency[fields[0]] = (float(fields[1]), float(fields[2]), float(fields[3]))
            except (ValueError, IndexError):
                fail(f"{arguments.latency}:{number}: cannot parse {line.strip()}")
        if not latency:
            fail(f"{arguments.latency}: no registers")
        low = min(value[2] for value in latency.values())
        high = max(value[2] for value in latency.values())
        ramp = [layer(viridis(step / 15)) for step in range(16)]
        for x, y, value in latency.values():
            mark(ramp[round(15 * (value - low) / max(high - low, 1e-9))], x, y, 2)
        ramp_title = f"clock latency of {len(latency)} registers"
        ramp_labels = [f"{value:.2f} ns" for value in (low, (low + high) / 2, high)]
        buffer_shapes = layer(0xffffff, frame=0x202020, fill=False)
        for name in buffers:
            mark(buffer_shapes, *centre(name), 4)
    else:
        grey = layer(0xd0d0d0)
        registers = [name for name in sinks if masters[design["components"][name][0]]["class"] != "BLOCK"]
        for name in registers:
            mark(grey, *centre(name), 2)
        legend.append((grey, f"registers ({len(registers)})"))
        ramp = [layer(viridis(step / 15), frame=0x202020) for step in range(16)]
        for name in buffers:
            mark(ramp[round(15 * (level[name] - 1) / max(levels - 1, 1))], *centre(name), 5)
        buffer_shapes = ramp[8]
        ramp_title = f"tree level of {len(level)} cells"
        ramp_labels = ["1", str((levels + 1) // 2), str(levels)]

    gate_shapes = layer(0xffffff, frame=0xc0392b, width=2)
    for name in gates:
        mark(gate_shapes, *centre(name), 10)
    legend.append((buffer_shapes, f"buffers, inverters ({len(buffers)})"))
    legend.append((gate_shapes, f"clock gates ({len(gates)})"))


# SPARES AND CHANGED NETS
# A spare counts as used when any of its outputs drives a net.
if arguments.spares or drawn_nets:
    def middle(name):
        point = box_of(name).center()
        return point.x, point.y

    driving = set()
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance.startswith("spare_") and instance in design["components"]:
                if pin in masters[design["components"][instance][0]]["outputs"]:
                    driving.add(instance)
    spare_names = [name for name, component in design["components"].items()
                   if name.startswith("spare_") and "_tie" not in component[0]]
    driving &= set(spare_names)
    if drawn_nets:
        net_shapes = layer(0xc0392b, fill=False, width=2)
        for net in drawn_nets:
            points = [middle(instance) for instance, _ in design["nets"][net] if instance in design["components"]]
            for point in points[1:]:
                net_shapes.insert(db.DPath([db.DPoint(*points[0]), db.DPoint(*point)], 0))
        legend.append((net_shapes, f"changed nets ({len(drawn_nets)})"))
    if arguments.spares:
        free_shapes = layer(0xffffff, frame=0x202020, fill=False, width=1)
        used_shapes = layer(0xc0392b, frame=0x202020)
        for name in spare_names:
            mark(used_shapes if name in driving else free_shapes, *middle(name), 4)
        legend.append((free_shapes, f"spare cells ({len(spare_names) - len(driving)})"))
        legend.append((used_shapes, f"spares in use ({len(driving)})"))


# SRAMS, OUTLINE AND PINS
sram_shapes = layer(0xeeeeee, frame=0x202020, width=2)
# Text takes its colour from the view, and the white layer colour hides the dot at its origin.
text = layer(0xffffff)
for name in srams:
    box = sram_shapes.insert(box_of(name)).dbox
    master = design["components"][name][0]
    kind = re.search(r"_(\d+P)_(\d+x\d+)", master)
    index = "".join(re.findall(r"\[\d+\]", name))
    label(text, f"{unit_of(name)}{index}" + (f"\n{kind.group(1)} {kind.group(2)}" if kind else ""),
          box.center().x, box.center().y, align=1)
legend.append((sram_shapes, f"SRAM ({len(srams)})"))

outline = layer(0xffffff, frame=0x303030, fill=False, width=2)
outline.insert(design["die"])
inputs = layer(0x1f3a93)
outputs = layer(0xc0392b)
for name, direction, x, y in design["pins"]:
    mark(outputs if direction == "OUTPUT" else inputs, x, y, 4)
legend.append((inputs, "input pin"))
legend.append((outputs, "output pin"))


# LEGEND
# A strip under the die, filled row by row in as many columns as the width allows.
row = 1.7 * line_px * pixel
swatch = 0.8 * line_px * pixel
column = (max(len(words) for shapes, words in legend) + 2) * character_px * pixel + 1.6 * swatch
columns = max(int(die.width() / column), 1)
for number, (shapes, words) in enumerate(legend):
    x = die.left + (number % columns) * column
    y = die.bottom - margin - row * (1 + number // columns)
    shapes.insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(text, words, x + 1.6 * swatch, y)

if ramp:
    y -= 1.5 * row
    label(text, ramp_title, die.left, y)
    left = die.left + (len(ramp_title) + 2) * character_px * pixel
    span = min(die.width() / 2, die.right - left)
    for step, shapes in enumerate(ramp):
        shapes.insert(db.DBox(left + span * step / 16, y - swatch / 2, left + span * (step + 1) / 16, y + swatch / 2))
    y -= row
    for words, fraction, align in zip(ramp_labels, (0.0, 0.5, 1.0), (0, 1, 2)):
        label(text, words, left + span * fraction, y, align=align)

magnitude = 10 ** int(f"{die.width() / 5:e}".split("e")[1])
scale = max(step * magnitude for step in (1, 2, 5) if step * magnitude <= die.width() / 5)
bar = layer(0x303030)
used = (len(legend) % columns) * column
if ramp or used == 0 or used + scale + 8 * character_px * pixel > die.width():
    y -= row
bar.insert(db.DBox(die.right - scale, y - 0.15 * swatch, die.right, y + 0.15 * swatch))
label(text, f"{scale:g} µm ", die.right - scale, y, align=2)
world = db.DBox(die.left - margin, y - row, die.right + margin, die.top + margin)
height_px = int(round(world.height() / pixel))


# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", font_size)
view.show_layout(layout, False)
view.clear_layers()
for index, colour, frame, fill, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(str(arguments.picture), arguments.width, height_px, 0, 2, 0, world, False)
print(f"layout_picture: wrote {arguments.picture} ({arguments.width}x{height_px})")
