# ============================================================
# layout_picture.py
# Floorplan picture of the routed block
# ============================================================

import os
import re
import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------

# Legend label, top-level instances, colour
UNITS = [
    ("lane 0",              ["g_lane[0]"],                                   "#3f7fd8"),
    ("lane 1",              ["g_lane[1]"],                                   "#3fb56a"),
    ("lane 2",              ["g_lane[2]"],                                   "#a46ee0"),
    ("tile loader",         ["u_tile_loader"],                               "#f08a24"),
    ("pyramid",             ["u_pyramid"],                                   "#f2d13a"),
    ("divider, background", ["u_divider", "u_background"],                   "#e8424f"),
    ("control, registers",  ["u_ctrl", "u_regs", "u_reg_port",
                             "u_core_reset_sync", "u_reg_reset_sync"],       "#35c6cf"),
    ("streams",             ["u_stream_in", "u_stream_out"],                 "#f58cc0"),
    ("clock tree, repair",  [],                                              "#8a8a8a"),
]
BUFFERS = len(UNITS) - 1

BACKGROUND   = "#101216"
CORE_COLOUR  = "#24272d"
EDGE_COLOUR  = "#5a5f69"
MESH_COLOUR  = "#8894a8"
TEXT_COLOUR  = "#e6e6e6"
HOLLOW       = 1
HATCHED      = 5

PHYSICAL     = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REPAIR       = re.compile(r"^(clkbuf_|rebuffer\d|hold\d|load_slew\d|input\d|output\d)")
CLOCK_GATE   = re.compile(r"^ICG")
FANOUT_LIMIT = 32      # wider nets (reset, scan enable) say nothing about ownership

unit_of_instance = {}
for number, (label, instances, colour) in enumerate(UNITS):
    for instance in instances:
        unit_of_instance[instance] = number

# ------------------------------------------------------------
# Library
# ------------------------------------------------------------

sizes   = {}
outputs = set()
kit = os.environ["KIT_DIR"]
lef_files = ["asap7_tech_1x_201209.lef"]
lef_files += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lef_files += ["fakeram_256x128.lef", "fakeram_256x64.lef"]

for lef in lef_files:
    owner = None
    pin = None
    with open(os.path.join(kit, "lef", lef)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and owner is None):
                owner = words[1]
                pin = None
            elif words[0] == "SIZE" and owner:
                sizes[owner] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and owner:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs.add((owner, pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == owner:
                owner = None

# ------------------------------------------------------------
# Routed design
# ------------------------------------------------------------

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

names, masters, boxes = [], [], []
rows, channels, straps, pins, nets = [], [], [], [], []
die = None
units_per_micron = 1000
section = None
statement = ""
net_pins = None

with open(os.environ["PICTURE_DEF"]) as handle:
    for line in handle:
        # Routing lines, most of the file, are skipped unread
        if section == "NETS":
            if line.startswith("    - "):
                net_pins = []
                nets.append(net_pins)
            elif net_pins is None or line.startswith("END NETS"):
                if line.startswith("END NETS"):
                    section = None
                continue
            net_pins.extend(POINT.findall(line.split("+", 1)[0]))
            if "+" in line or ";" in line:
                net_pins = None
            continue

        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if words[0] == "UNITS":
            units_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] == "ROW":
            width, height = sizes[words[2]]
            sites = int(words[7])
            step = int(words[11])
            x, y = int(words[3]), int(words[4])
            rows.append(db.Box(x, y, x + sites * step, y + round(height * units_per_micron)))

        elif section == "COMPONENTS":
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            status = next(i for i, word in enumerate(fields) if word in ("PLACED", "FIXED"))
            width, height = sizes[fields[2]]
            x, y = int(fields[status + 2]), int(fields[status + 3])
            if fields[status + 5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            names.append(fields[1].replace("\\", ""))
            masters.append(fields[2])
            boxes.append(db.Box(x, y, x + round(width * units_per_micron), y + round(height * units_per_micron)))

        elif section == "PINS":
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if "POWER" in fields or "GROUND" in fields:
                continue
            status = next(i for i, word in enumerate(fields) if word in ("PLACED", "FIXED"))
            pins.append((fields[1], int(fields[status + 2])))

        elif section == "BLOCKAGES" and "PLACEMENT" in words:
            corners = POINT.findall(line)
            channels.append(db.Box(int(corners[0][0]), int(corners[0][1]), int(corners[1][0]), int(corners[1][1])))

        elif section == "SPECIALNETS" and len(words) > 2 and words[1] in ("M8", "M9") and "STRIPE" in words:
            corners = POINT.findall(line)
            if len(corners) == 2 and int(words[2]) > 0:
                (x1, y1), (x2, y2) = corners
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.append((words[1], int(x1), int(y1), int(x2), int(y2)))

if die is None or not names or not nets:
    sys.exit("layout_picture: no die area, components or nets in the DEF")

# ------------------------------------------------------------
# Ownership by name
# ------------------------------------------------------------

count = len(names)
index = {name: i for i, name in enumerate(names)}
physical = [bool(PHYSICAL.match(master)) for master in masters]
unit = [None] * count
grey = [False] * count

for i in range(count):
    if physical[i]:
        continue
    if CLOCK_GATE.match(masters[i]) or REPAIR.match(names[i]):
        grey[i] = True
        continue
    if "." in names[i]:
        instance = names[i].split(".", 1)[0]
        if instance not in unit_of_instance:
            sys.exit(f"layout_picture: {names[i]} belongs to no unit of the legend")
        unit[i] = unit_of_instance[instance]

# ------------------------------------------------------------
# Ownership by connection
# ------------------------------------------------------------

# A cell without a hierarchical name takes the unit of the nearest named
# cell that it drives, else of the nearest named cell that drives it.
# Repair buffers pass ownership through but keep their grey.
fanin = [[] for _ in range(count)]
fanout = [[] for _ in range(count)]
for net in nets:
    if len(net) > FANOUT_LIMIT + 1:
        continue
    ends = [(index[name.replace("\\", "")], pin) for name, pin in net if name != "PIN"]
    drivers = [i for i, pin in ends if (masters[i], pin) in outputs]
    for driver in drivers:
        for sink, pin in ends:
            if sink != driver:
                fanout[driver].append(sink)
                fanin[sink].append(driver)

for neighbours in (fanin, fanout):
    queue = deque(i for i in range(count) if unit[i] is not None)
    while queue:
        i = queue.popleft()
        for j in neighbours[i]:
            if unit[j] is None and not physical[j]:
                unit[j] = unit[i]
                queue.append(j)

# ------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------

cells = [0] * len(UNITS)
area = [0.0] * len(UNITS)
unowned = 0
for i in range(count):
    if physical[i]:
        continue
    shown = BUFFERS if grey[i] or unit[i] is None else unit[i]
    unowned += unit[i] is None and not grey[i]
    cells[shown] += 1
    area[shown] += boxes[i].area() / units_per_micron ** 2

print(f"{'unit':<22} {'cells':>8} {'area um2':>10}")
for number, (label, instances, colour) in enumerate(UNITS):
    print(f"{label:<22} {cells[number]:>8} {area[number]:>10.1f}")
print(f"cells with no owner found, drawn grey: {unowned}")

# ------------------------------------------------------------
# Drawing
# ------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("ofe")
micron = units_per_micron

def layer(name):
    return top.shapes(layout.layer(db.LayerInfo(name)))

layer("die").insert(die)
for box in rows:
    layer("core").insert(box)
for box in channels:
    layer("channel").insert(box)

for i in range(count):
    if physical[i]:
        continue
    shown = BUFFERS if grey[i] or unit[i] is None else unit[i]
    if masters[i].startswith("fakeram"):
        layer(f"macro{shown}").insert(boxes[i])
        layer(f"macro_fill{shown}").insert(boxes[i])
    else:
        layer(f"cell{shown}").insert(boxes[i])

# Straps are drawn as hairlines at their centres to keep the cells below visible
hairline = micron // 4
for name, x1, y1, x2, y2 in straps:
    layer(name).insert(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(hairline // 2, hairline // 2))

# Each pin gets a tick below the die edge because pins are far narrower than a pixel
pin_owners = {"s_axis_": "u_stream_in", "m_axis_": "u_stream_out", "reg_": "u_regs"}
for name, x in pins:
    owner = next((instance for prefix, instance in pin_owners.items() if name.startswith(prefix)), None)
    shown = unit_of_instance.get(owner, BUFFERS)
    layer(f"pin{shown}").insert(db.Box(x - hairline // 2, die.bottom - 4 * micron, x + hairline // 2, die.bottom - micron))

# ------------------------------------------------------------
# Legend
# ------------------------------------------------------------

generator = db.TextGenerator.default_generator()
swatch = 7 * micron
legend_left = die.right + 8 * micron

def legend_entry(row, label):
    bottom = die.top - (row + 1) * 2 * swatch
    text = generator.text(label, layout.dbu, 5.0)
    text.move(legend_left + swatch + 3 * micron, bottom + (swatch - text.bbox().height()) // 2)
    layer("text").insert(text)
    return db.Box(legend_left, bottom, legend_left + swatch, bottom + swatch)

for number, (label, instances, colour) in enumerate(UNITS):
    layer(f"cell{number}").insert(legend_entry(number, label))
macro = legend_entry(len(UNITS), "SRAM macro")
layer("legend_macro_fill").insert(macro)
layer("legend_macro").insert(macro)
layer("channel").insert(legend_entry(len(UNITS) + 1, "blocked channel"))
mesh = legend_entry(len(UNITS) + 2, "M8, M9 power")
layer("M9").insert(db.Box(mesh.center().x, mesh.bottom, mesh.center().x, mesh.top).enlarged(hairline // 2, 0))
layer("M8").insert(db.Box(mesh.left, mesh.center().y, mesh.right, mesh.center().y).enlarged(0, hairline // 2))

# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------

view = lay.LayoutView()
view.set_config("drawing-workers", "2")
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

def tint(colour, share):
    mixed = [round(share * int(colour[k:k + 2], 16) + (1 - share) * int(BACKGROUND[k:k + 2], 16)) for k in (1, 3, 5)]
    return "#" + "".join(f"{value:02x}" for value in mixed)

def style(name, colour, frame=None, dither=0, transparent=False):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = dither
    properties.transparent = transparent
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Layers later in the list are drawn on top
style("die", BACKGROUND, frame=EDGE_COLOUR, dither=HOLLOW)
style("core", CORE_COLOUR)
style("channel", BACKGROUND, frame=EDGE_COLOUR, dither=HOLLOW)
style("legend_macro_fill", tint(TEXT_COLOUR, 0.25))
style("legend_macro", TEXT_COLOUR, dither=HATCHED)
for number, (label, instances, colour) in enumerate(UNITS):
    style(f"cell{number}", colour)
    style(f"macro_fill{number}", tint(colour, 0.25))
    style(f"macro{number}", colour, dither=HATCHED)
    style(f"pin{number}", colour)
style("M8", MESH_COLOUR, transparent=True)
style("M9", MESH_COLOUR, transparent=True)
style("text", TEXT_COLOUR)

# The picture is drawn at one sample a pixel. Oversampling blends the cell
# speckle into thousands of colours and more than doubles the file.
frame = db.Box(die.left - 3 * micron, die.bottom - 7 * micron, legend_left + 75 * micron, die.top + 3 * micron)
width = 1400
height = round(width * frame.height() / frame.width())
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
