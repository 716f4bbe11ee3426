# ============================================================
# layout_picture.py
# Floorplan picture of the routed block
# ============================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map  # noqa: E402

# ------------------------------------------------------------
# Colours
# ------------------------------------------------------------

LANE_COLOURS   = ["#3f7fd8", "#3fb56a", "#a46ee0", "#d2b48c"]
SHARED_COLOURS = {"tile loader": "#f08a24", "pyramid": "#f2d13a", "divider, background": "#e8424f",
                  "control, registers": "#35c6cf", "streams": "#f58cc0", "clock tree, repair": "#8a8a8a"}

BACKGROUND   = "#101216"
CORE_COLOUR  = "#24272d"
EDGE_COLOUR  = "#5a5f69"
MESH_COLOUR  = "#8894a8"
TEXT_COLOUR  = "#e6e6e6"
SPARE_COLOUR = "#b6ff3b"
USED_COLOUR  = "#ff2bd6"
NET_COLOUR   = "#ffffff"
HOLLOW       = 1
HATCHED      = 5


# ------------------------------------------------------------
# Routed design
# ------------------------------------------------------------

sizes, outputs = unit_map.read_library(os.environ["KIT_DIR"])
try:
    design = unit_map.Design(os.environ["PICTURE_DEF"], sizes)
    owner, grey, physical = unit_map.owners(design, outputs)
except ValueError as error:
    sys.exit(f"layout_picture: {error}")

# ------------------------------------------------------------
# Units
# ------------------------------------------------------------

LABELS = list(dict.fromkeys(label for name, label, instances in design.units)) + ["clock tree, repair"]
lane_labels = [label for label in LABELS if label.startswith("lane ")]
if len(lane_labels) > len(LANE_COLOURS):
    sys.exit(f"layout_picture: {len(lane_labels)} lanes, but colours for {len(LANE_COLOURS)} only")
colours = {**dict(zip(lane_labels, LANE_COLOURS)), **SHARED_COLOURS}
UNITS   = [(label, [], colours[label]) for label in LABELS]
LEGEND  = [LABELS.index(label) for name, label, instances in design.units]
BUFFERS = len(UNITS) - 1

units_per_micron = design.units_per_micron
die = db.Box(*design.die)
names, masters = design.names, design.masters
boxes = [db.Box(*box) for box in design.boxes]
rows = [db.Box(*box) for box in design.rows]
channels = [db.Box(*box) for box in design.channels]
straps = design.straps
pins = [(name, x) for name, x, y in design.pins]
count = len(names)
unit = [None if number is None else LEGEND[number] for number in owner]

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
generator = db.TextGenerator.default_generator()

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

# Clock site rows are a fraction of a pixel high, so each is drawn as a ring
for site in design.clock_sites:
    ring = db.Box(*site).enlarged(2 * micron, 2 * micron)
    layer("clock_site").insert(db.Region(ring) - db.Region(ring.enlarged(-micron, -micron)))

# Spare groups are a few microns wide, so each is drawn as a ring as well
spare_groups = {}
for i in range(count):
    match = re.match(r"(spare_\d+_\d+)_", names[i])
    if match:
        spare_groups[match.group(1)] = spare_groups.get(match.group(1), db.Box()) + boxes[i]
for box in spare_groups.values():
    ring = db.Box(box.center(), box.center()).enlarged(3 * micron, 3 * micron)
    layer("spare").insert(db.Region(ring) - db.Region(ring.enlarged(-micron, -micron)))
print(f"spare groups drawn: {len(spare_groups)}")

# Each pin gets a tick below the die edge because pins are far narrower than a pixel
pin_owners = {"s_axis_": "streams", "m_axis_": "streams", "reg_": "control, registers"}
for name, x in pins:
    label = next((label for prefix, label in pin_owners.items() if name.startswith(prefix)), None)
    shown = LABELS.index(label) if label else BUFFERS
    layer(f"pin{shown}").insert(db.Box(x - hairline // 2, die.bottom - 4 * micron, x + hairline // 2, die.bottom - micron))

# ------------------------------------------------------------
# Rerouted nets
# ------------------------------------------------------------

net_path = os.environ.get("PICTURE_ECO_NETS")
rerouted = []
if net_path:
    try:
        with open(net_path) as handle:
            rerouted = list(dict.fromkeys(line.strip() for line in handle if line.strip()))
    except OSError as error:
        sys.exit(f"layout_picture: {error}")
    if not rerouted:
        sys.exit(f"layout_picture: {net_path} lists no net")

    # Routing layers and vias
    routing_layers, vias = set(), set()
    with open(os.path.join(os.environ["KIT_DIR"], "lef", unit_map.LEF_FILES[0])) as handle:
        lef_layer = None
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0] == "LAYER":
                lef_layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and lef_layer:
                routing_layers.add(lef_layer)
            elif len(words) > 1 and words[0] == "VIA":
                vias.add(words[1])

    # Wiring statements of the listed nets
    wanted = set(rerouted)
    statements = {}
    section = None
    statement = None
    with open(os.environ["PICTURE_DEF"]) as handle:
        for line in handle:
            if section is None:
                if line.startswith(("VIAS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                if section == "NETS":
                    break
                section = None
                continue
            if section == "VIAS":
                if line.lstrip().startswith("- "):
                    vias.add(line.split()[1])
                continue
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                statement = statements.setdefault(name, []) if name in wanted else None
            if statement is not None:
                statement.extend(line.split())

    missing = [name for name in rerouted if name not in statements]
    if missing:
        sys.exit(f"layout_picture: nets of {net_path} missing from the design: {' '.join(missing)}")

    # Wires are drawn far wider than they are, so that they stay visible at
    # the picture's scale.
    width = 6 * micron // 5
    half = width // 2
    segments = 0
    for name in rerouted:
        tokens = statements[name]
        position = 2
        drawn = layer("rerouted").size()
        try:
            # Connections and net attributes
            while tokens[position] == "(":
                if tokens[position + 3] != ")":
                    raise ValueError
                position += 4
            while tokens[position] == "+" and tokens[position + 1] in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
                position += 3

            # Regular wiring, a layer and then points, vias and patches after each NEW
            while tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER"):
                position += 2
                while True:
                    if tokens[position] not in routing_layers:
                        raise ValueError
                    position += 1
                    point = None
                    while tokens[position] not in ("NEW", "+", ";"):
                        if tokens[position] == "(":
                            end = tokens.index(")", position)
                            values = tokens[position + 1:end]
                            if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                                raise ValueError
                            x = point.x if values[0] == "*" else int(values[0])
                            y = point.y if values[1] == "*" else int(values[1])
                            previous, point = point, db.Point(x, y)
                            if previous is not None:
                                layer("rerouted").insert(db.Path([previous, point], width, half, half))
                                segments += 1
                            position = end + 1
                        elif tokens[position] == "RECT" and point is not None:
                            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                                raise ValueError
                            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
                            patch = db.Box(point.x + dx1, point.y + dy1, point.x + dx2, point.y + dy2)
                            layer("rerouted").insert(db.Box(patch.center(), patch.center()).enlarged(half, half) + patch)
                            position += 7
                        elif tokens[position] in vias and point is not None:
                            layer("rerouted").insert(db.Box(point, point).enlarged(half, half))
                            position += 1
                        else:
                            raise ValueError
                    if tokens[position] != "NEW":
                        break
                    position += 1

            if tokens[position] != ";" or position != len(tokens) - 1:
                raise ValueError
        except (ValueError, IndexError):
            token = tokens[position] if position < len(tokens) else "end of statement"
            sys.exit(f"layout_picture: net {name}: wiring not understood at token {position} ({token})")
        if layer("rerouted").size() == drawn:
            sys.exit(f"layout_picture: net {name} has no routed wiring")
    print(f"rerouted nets drawn: {len(rerouted)}, {segments} segments")

# ------------------------------------------------------------
# Used spares
# ------------------------------------------------------------

record_path = os.environ.get("PICTURE_ECO_RECORD")
used_groups = {}
if record_path:
    index = {name: i for i, name in enumerate(names)}
    try:
        with open(record_path) as handle:
            record = [(number, line.split()) for number, line in enumerate(handle, 1)]
    except OSError as error:
        sys.exit(f"layout_picture: {error}")

    for number, fields in record:
        if not fields or fields[0].startswith("#"):
            continue
        where = f"layout_picture: {record_path} line {number}"
        if len(fields) < 5 or not all(re.fullmatch(r"[^=\s]+=[^=\s]+", field) for field in fields[4:]):
            sys.exit(f"{where} is not GROUP CELL MASTER CHANGE PIN=NET ...")
        group, cell, master = fields[:3]
        if cell not in index:
            sys.exit(f"{where} names cell {cell}, which is not in the design")
        if masters[index[cell]] != master:
            sys.exit(f"{where} gives {cell} as {master}, but the design has {masters[index[cell]]}")
        if group not in spare_groups or not cell.startswith(group + "_"):
            sys.exit(f"{where} names {cell}, which is no spare of group {group}")
        used_groups.setdefault(group, []).append(cell)
    if not used_groups:
        sys.exit(f"layout_picture: {record_path} records no used spare")

    # Each label goes to the side of its marker that hides the least wiring
    # and no other label, and its plate keeps it readable over the cells.
    covered = db.Region(layer("rerouted"))
    for group, cells in used_groups.items():
        centre = spare_groups[group].center()
        layer("used").insert(db.Box(centre, centre).enlarged(2 * micron, 2 * micron))
        text = generator.text(group, layout.dbu, 4.0)
        label = text.bbox()
        sides = [db.Vector(centre.x + 5 * micron - label.left, centre.y - label.center().y),
                 db.Vector(centre.x - 5 * micron - label.right, centre.y - label.center().y),
                 db.Vector(centre.x - label.center().x, centre.y - 6 * micron - label.top),
                 db.Vector(centre.x - label.center().x, centre.y + 6 * micron - label.bottom)]
        plates = [label.moved(side).enlarged(micron, micron) for side in sides]
        inside = [k for k in range(len(sides)) if plates[k].inside(die)] or [0]
        best = min(inside, key=lambda k: (covered & db.Region(plates[k])).area())
        text.move(sides[best])
        layer("label_plate").insert(plates[best])
        layer("text").insert(text)
        covered.insert(plates[best])
        print(f"used spare group {group}: {' '.join(cells)}")

# ------------------------------------------------------------
# Legend
# ------------------------------------------------------------

swatch = 7 * micron
legend_left = die.right + 8 * micron

# Rows close up when the ECO entries would run below the die
pitch = 2 * swatch
if used_groups or rerouted:
    entries = len(UNITS) + 4 + bool(spare_groups) + bool(used_groups) + bool(rerouted)
    pitch = min(pitch, die.height() // entries)

def legend_entry(row, label):
    bottom = die.top - (row + 1) * pitch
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
site_key = legend_entry(len(UNITS) + 3, "clock site")
layer("clock_site").insert(db.Region(site_key) - db.Region(site_key.enlarged(-micron, -micron)))
if spare_groups:
    spare_key = legend_entry(len(UNITS) + 4, "spare group")
    layer("spare").insert(db.Region(spare_key) - db.Region(spare_key.enlarged(-micron, -micron)))
row = len(UNITS) + 4 + bool(spare_groups)
if used_groups:
    used_key = legend_entry(row, "used spare")
    layer("spare").insert(db.Region(used_key) - db.Region(used_key.enlarged(-micron, -micron)))
    layer("used").insert(used_key.enlarged(-micron, -micron))
    row += 1
if rerouted:
    net_key = legend_entry(row, "rerouted net")
    layer("rerouted").insert(db.Box(net_key.left, net_key.center().y, net_key.right, net_key.center().y).enlarged(0, half))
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
style("clock_site", TEXT_COLOUR)
if rerouted:
    style("rerouted", NET_COLOUR)
style("spare", SPARE_COLOUR)
if used_groups:
    style("used", USED_COLOUR)
    style("label_plate", BACKGROUND, frame=USED_COLOUR)
style("text", TEXT_COLOUR)

# The picture is drawn at one sample a pixel. Oversampling blends the cell
# speckle into thousands of colours and more than doubles the file.
frame = db.Box(die.left - 3 * micron, die.bottom - 7 * micron, legend_left + 75 * micron, die.top + 3 * micron)
width = 1400
height = round(width * frame.height() / frame.width())
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
