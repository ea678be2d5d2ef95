# BMRX layout picture

import os
import re
import time

import pya

started = time.time()
def_file = os.environ["IMAGE_DEF"]
image_file = os.environ["IMAGE_FILE"]
platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
image_width = int(os.environ.get("IMAGE_WIDTH", "1600"))
# Tables of a metal-only fix, both optional
used_file = os.environ.get("IMAGE_USED_SPARES", "")
changed_file = os.environ.get("IMAGE_CHANGED_NETS", "")

# Read cell sizes from the LEFs
sizes = {}
for lef in ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]:
    macro = None
    with open(os.path.join(platform_dir, "lef", lef)) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))

# Units, legend labels and colours, bottom layer first
groups = [
    ("other", "Buffers, fill", 0x34343c),
    ("wires", "Signal wires", 0x4e4e58),
    ("memory", "SRAM macros", 0xc9a66b),
    ("slices", "Slices", 0x3d8fe0),
    ("hub", "Hub", 0xf08a24),
    ("stats", "Statistics", 0x3fbf5a),
    ("burst", "Burst controller", 0xb35ce6),
    ("lanes", "Lanes, alignment", 0x2ed1c4),
    ("out", "Decision output", 0xf2506e),
    ("trunk", "Clock trunk", 0xffe14d),
    ("spares", "Spare groups", 0xffffff),
]
unit_prefixes = [
    ("u_slice", "slices"), ("u_hub", "hub"), ("u_stats", "stats"), ("u_burst", "burst"),
    ("u_lane", "lanes"), ("u_align", "lanes"), ("u_out", "out"),
]
trunk_prefixes = ("clock_trunk_", "clock_root")
used_colour = 0xff3dff
changed_colour = 0xb8ff1f
spare_name = re.compile(r"(spare_\d+_\d+)_")
# A group is 5 um by one row, a dot at 800 pixels, so a square marks it.
spare_marker = 3600
# A used spare and the nets of a fix are a few pixels wide at 800 pixels.
used_dot = 500
used_frame_gap = 600
used_frame_width = 700
changed_width = 350
synthesized_name = re.compile(r"(_\d+_|remap\d+)$")
pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
point_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
signal_layers = {"M2", "M3", "M4", "M5", "M6", "M7"}


class Unreadable(Exception):
    pass


# KLayout ends with status 0 on SystemExit, even with a message, so a table
# that can't be read raises an exception instead, which ends it with status 1.
def read_table(path, columns):
    """Read a table of the ECO stage: comments, a header, then one row a line."""
    rows = []
    header = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            if fields[:len(columns)] != columns:
                raise Unreadable(f"{path}:{number}: the header does not begin with {', '.join(columns)}")
            header = fields
            continue
        if len(fields) != len(header) or not fields[0]:
            raise Unreadable(f"{path}:{number}: unparsed line '{line[:80]}'")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


def plain(name):
    """Drop the DEF's backslash escapes, so that a net name matches either way."""
    return name.replace("\\", "")


used_spares = {row["instance"]: row for row in read_table(used_file, ["instance", "master", "group", "function"])} \
    if used_file else {}
changed_nets = {plain(row["net"]) for row in read_table(changed_file, ["net", "change", "pins"])} \
    if changed_file else set()
changed_wires = []
changed_found = set()


def unit_of(name):
    for prefix, group in unit_prefixes:
        if name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in "0123456789./\\":
            return group
    return None


# Parse the DEF in one pass
cells = {}
wires = []
clock_nets = []
nets = []
die = None
section = None
net_pins = None
in_pins = False
net_is_clock = False


def close_net():
    if changed_nets and plain(net_name) in changed_nets:
        changed_wires.extend(net_wires)
        changed_found.add(plain(net_name))
    if net_is_clock:
        clock_nets.append((net_pins, net_wires))
        return
    wires.extend(net_wires)
    if 1 < len(net_pins) <= 16:
        nets.append([instance for instance, _ in net_pins])


with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "DIEAREA":
                die = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif head in ("COMPONENTS", "NETS"):
                section = head
            continue
        if head == "END" and words[1] == section:
            if section == "NETS" and net_pins is not None:
                close_net()
            section = None
            continue

        # Components: master, location and orientation
        if section == "COMPONENTS":
            if head == "-":
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        index = words.index(status)
                        cells[words[1]] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
            continue

        # Nets: pins, which can run over several lines, then routed segments
        if head == "-":
            if net_pins is not None:
                close_net()
            net_name = words[1]
            net_pins = []
            net_wires = []
            net_is_clock = False
            in_pins = True
        if in_pins:
            net_pins.extend(pin_pattern.findall(line.split("+", 1)[0]))
            if "+" in line or ";" in line:
                in_pins = False
        if "USE CLOCK" in line:
            net_is_clock = True
        if head == "NEW":
            position = 1
        elif "ROUTED" in words:
            position = words.index("ROUTED") + 1
        else:
            continue
        if line.count("(") != 2 or "RECT" in words:
            continue
        (x1, y1), (x2, y2) = point_pattern.findall(line)
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        net_wires.append((words[position], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

parsed = time.time()
print(f"image: read {len(cells)} cells and {len(nets)} nets in {parsed - started:.1f} s")
missing = sorted(set(changed_nets) - changed_found)
if missing:
    raise Unreadable(f"{len(missing)} nets of {changed_file} are not in {def_file}, such as {missing[0]}")
for name, row in sorted(used_spares.items()):
    if not spare_name.match(name) or name not in cells:
        raise Unreadable(f"{used_file} lists {name}, which is no spare of {def_file}")

# Colour cells by unit name
labels = {}
for name, (master, _, _, _) in cells.items():
    if master.startswith("fakeram"):
        labels[name] = "memory"
    elif spare_name.match(name):
        labels[name] = "spares"
    elif name.startswith(trunk_prefixes):
        labels[name] = "trunk"
    else:
        group = unit_of(name)
        if group:
            labels[name] = group

# Synthesized logic has flat numbered names without a unit, so it takes the
# unit of most of its netlist neighbours, one ring of cells at a time.
neighbours = {}
for members in nets:
    for member in members:
        if synthesized_name.match(member):
            neighbours.setdefault(member, []).extend(members)
frontier = set(neighbours)
rounds = 0
while frontier:
    assigned = {}
    for name in frontier:
        votes = {}
        for other in neighbours[name]:
            group = labels.get(other)
            if group and group not in ("memory", "trunk", "spares"):
                votes[group] = votes.get(group, 0) + 1
        if votes:
            assigned[name] = max(votes, key=votes.get)
    labels.update(assigned)
    frontier = {other for name in assigned for other in neighbours[name]
                if other in neighbours and other not in labels}
    rounds += 1
coloured = sum(1 for name in neighbours if name in labels)
print(f"image: gave {coloured} of {len(neighbours)} synthesized cells a unit in {rounds} rounds")

# Separate the clock trunk from the other clock nets
trunk_wires = []
for pins, segments in clock_nets:
    if any(labels.get(instance) == "trunk" or (instance, pin) == ("PIN", "core_clk") for instance, pin in pins):
        trunk_wires.extend(segments)
    else:
        wires.extend(segments)

# Draw one layer per group
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bmrx")
layers = {group: layout.layer(number + 1, 0) for number, (group, _, _) in enumerate(groups)}
outline_layer = layout.layer(20, 0)
text_layer = layout.layer(21, 0)

for name, (master, x, y, orientation) in cells.items():
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(layers[labels.get(name, "other")]).insert(pya.Box(x, y, x + width, y + height))

# Mark each spare group with a square on its middle
spare_boxes = {}
for name, (master, x, y, orientation) in cells.items():
    match = spare_name.match(name)
    if match:
        width, height = sizes[master]
        box = pya.Box(x, y, x + width, y + height)
        spare_boxes[match.group(1)] = spare_boxes.get(match.group(1), box) + box
for box in spare_boxes.values():
    top.shapes(layers["spares"]).insert(pya.Box(box.center(), box.center()).enlarged(spare_marker // 2))
print(f"image: marked {len(spare_boxes)} spare groups")

# Used spares: the cell enlarged to a dot, and a frame round its group's square
if used_spares:
    used_layer = layout.layer(22, 0)
    used_shapes = top.shapes(used_layer)
    for name in used_spares:
        master, x, y, orientation = cells[name]
        width, height = sizes[master]
        used_shapes.insert(pya.Box(x, y, x + width, y + height).enlarged(used_dot))
        centre = spare_boxes[spare_name.match(name).group(1)].center()
        frame = pya.Box(centre, centre).enlarged(spare_marker // 2 + used_frame_gap + used_frame_width)
        used_shapes.insert(pya.Region(frame) - pya.Region(frame.enlarged(-used_frame_width)))
    print(f"image: marked {len(used_spares)} used spares")

wire_shapes = top.shapes(layers["wires"])
for layer, left, bottom, right, upper in wires:
    if layer in signal_layers:
        wire_shapes.insert(pya.Box(left, bottom, right, upper))

# Widen the trunk so that it still reads at 800 pixels
trunk_shapes = top.shapes(layers["trunk"])
for layer, left, bottom, right, upper in trunk_wires:
    trunk_shapes.insert(pya.Box(left, bottom, right, upper).enlarged(550))

# New and changed nets of a fix, widened like the trunk
if changed_nets:
    changed_layer = layout.layer(23, 0)
    changed_shapes = top.shapes(changed_layer)
    for layer, left, bottom, right, upper in changed_wires:
        changed_shapes.insert(pya.Box(left, bottom, right, upper).enlarged(changed_width))
    print(f"image: drew {len(changed_wires)} segments of {len(changed_found)} new and changed nets")

top.shapes(outline_layer).insert(pya.Region(die).sized(300) - pya.Region(die))

# Place the legend right of the die
generator = pya.TextGenerator.default_generator()
swatch = 5400
pitch = 9600
legend_left = die.right + 8000
legend_right = legend_left
legend = groups[3:9] + [groups[2], groups[9], groups[10], groups[1], groups[0]]
if used_spares:
    layers["used"] = used_layer
    legend.insert(legend.index(groups[10]) + 1, ("used", "Used spares", used_colour))
if changed_nets:
    layers["changed"] = changed_layer
    legend.insert(legend.index(groups[1]), ("changed", "New and changed nets", changed_colour))
for index, (group, label, _) in enumerate(legend):
    bottom = die.top - 6000 - index * pitch - swatch
    top.shapes(layers[group]).insert(pya.Box(legend_left, bottom, legend_left + swatch, bottom + swatch))
    text = generator.text(label.upper(), layout.dbu, swatch * layout.dbu / generator.dheight())
    text.move(legend_left + swatch + 2600, bottom)
    top.shapes(text_layer).insert(text)
    legend_right = max(legend_right, text.bbox().right)
built = time.time()
print(f"image: drew {wire_shapes.size()} wire segments and {len(trunk_wires)} trunk segments in {built - parsed:.1f} s")

# Render with the groups' colours
view = pya.LayoutView()
view.set_config("background-color", "#0e0e12")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer, colour, frame_colour=None):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = 0
    properties.fill_color = colour
    properties.frame_color = frame_colour or colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn on top, and abutting macros get a dark edge
for group, _, colour in groups:
    add_layer(layers[group], colour, 0x5a4526 if group == "memory" else None)
if changed_nets:
    add_layer(changed_layer, changed_colour)
if used_spares:
    add_layer(used_layer, used_colour)
add_layer(outline_layer, 0x9a9aa4)
add_layer(text_layer, 0xe8e8ec)

margin = 4000
frame = pya.DBox(die.left - margin, die.bottom - margin, legend_right + margin, die.top + margin) * layout.dbu
image_height = round(image_width * frame.height() / frame.width())
view.save_image_with_options(image_file, image_width, image_height, 0, 0, 0, frame, False)
print(f"image: wrote {image_file} ({image_width} x {image_height}) from {def_file} in {time.time() - started:.1f} s")
