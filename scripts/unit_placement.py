# ============================================================
# unit_placement.py
# Placement of each unit against its memories and pins
# ============================================================
# unit_placement.py DEF LANE_TIMING, with KIT_DIR naming the run-time
# platform; LANE_TIMING is the table of lane_timing.tcl for the same stage.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map  # noqa: E402

LANE_SHARE = 0.75      # of a lane's cell area inside its own strip
CENTRE_UNITS = ("tile loader", "pyramid", "divider", "background")
PORT_UNITS = ("input stream", "output stream", "control")

failures = 0
checks = 0


def verdict(name, passed, detail):
    global failures, checks
    checks += 1
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")


def fail_run(message):
    print(f"unit_placement: {message}")
    sys.exit(2)


if len(sys.argv) != 3:
    fail_run("usage: unit_placement.py DEF LANE_TIMING")

# ------------------------------------------------------------
# Design and owners
# ------------------------------------------------------------

sizes, outputs = unit_map.read_library(os.environ["KIT_DIR"])
try:
    design = unit_map.Design(sys.argv[1], sizes)
    owner, repair, physical = unit_map.owners(design, outputs)
except (ValueError, KeyError) as error:
    fail_run(str(error))

um = design.micron
names = [name for name, label, instances in design.units]

# ------------------------------------------------------------
# Memories, strips and pin stretches
# ------------------------------------------------------------

macros = {}
for i, master in enumerate(design.masters):
    if master.startswith("fakeram") and owner[i] is not None:
        macros.setdefault(names[owner[i]], []).append(design.boxes[i])
lanes = [name for name in names if name.startswith("lane ")]
for name in lanes + ["pyramid", "tile loader"]:
    if name not in macros:
        fail_run(f"the memories of the {name} are missing")


def span(boxes):
    return (um(min(box[0] for box in boxes)), um(min(box[1] for box in boxes)),
            um(max(box[2] for box in boxes)), um(max(box[3] for box in boxes)))


# The centre column holds the staging memory and the line buffer. Each group
# of the SRAM row owns a strip of the core over its macros, and the strips
# are cut so that every group's cells fill the free rows of its strip to the
# same share, as placement cuts them.
groups = {lane: span(macros[lane]) for lane in lanes}
groups["centre"] = span(macros["pyramid"] + macros["tile loader"])
core_lx = um(min(row[0] for row in design.rows))
core_ux = um(max(row[2] for row in design.rows))
order = sorted(groups, key=lambda name: groups[name][0])

need = dict.fromkeys(order, 0.0)
for i, number in enumerate(owner):
    if number is None or physical[i] or repair[i] or design.masters[i].startswith("fakeram"):
        continue
    box = design.boxes[i]
    group = names[number] if names[number] in groups else "centre"
    need[group] += um(box[2] - box[0]) * um(box[3] - box[1])


def free_west_of(x):
    return sum(max(0.0, min(um(row[2]), x) - um(row[0])) * um(row[3] - row[1]) for row in design.rows)


free = free_west_of(core_ux)
edges = [core_lx]
share = 0.0
for index, name in enumerate(order[:-1]):
    share += need[name] / sum(need.values())
    low, high = core_lx, core_ux
    for step in range(40):
        middle_x = (low + high) / 2
        low, high = (middle_x, high) if free_west_of(middle_x) < share * free else (low, middle_x)
    edge = min(max(high, groups[name][2]), groups[order[index + 1]][0])
    edges.append(edge)
edges.append(core_ux)
strips = {name: (edges[index], edges[index + 1]) for index, name in enumerate(order)}

stretches = {"input stream": [], "output stream": [], "control": []}
for name, x, y in design.pins:
    key = "input stream" if name.startswith("s_axis_") else "output stream" if name.startswith("m_axis_") else "control"
    stretches[key].append(um(x))

references = {lane: groups[lane] for lane in lanes}
references["pyramid"] = span(macros["pyramid"])
references["tile loader"] = span(macros["tile loader"])
for key, xs in stretches.items():
    if not xs:
        fail_run(f"no pins of the {key}")
    references[key] = (min(xs), um(design.die[1]), max(xs), um(design.die[1]))

# ------------------------------------------------------------
# Units
# ------------------------------------------------------------

cells = {name: [] for name in names}
for i, number in enumerate(owner):
    if number is None or physical[i] or repair[i] or design.masters[i].startswith("fakeram"):
        continue
    box = design.boxes[i]
    area = um(box[2] - box[0]) * um(box[3] - box[1])
    cells[names[number]].append((um(box[0] + box[2]) / 2, um(box[1] + box[3]) / 2, area))


def middle(values, share=0.9):
    """Range that holds the middle share of the area, by coordinate."""
    values = sorted(values)
    total = sum(area for value, area in values)
    low = high = None
    running = 0.0
    for value, area in values:
        running += area
        if low is None and running >= total * (1 - share) / 2:
            low = value
        if high is None and running >= total * (1 + share) / 2:
            high = value
    return low, high


figures = {}
print(f"{'unit':<14} {'cells':>6} {'area um2':>9} {'centroid um':>15} {'middle 90% box um':>27} {'to own um':>10}")
for name in names:
    members = cells[name]
    if not members:
        fail_run(f"no cells of the {name}")
    area = sum(member[2] for member in members)
    cx = sum(x * a for x, y, a in members) / area
    cy = sum(y * a for x, y, a in members) / area
    lx, ux = middle([(x, a) for x, y, a in members])
    ly, uy = middle([(y, a) for x, y, a in members])
    if name in references:
        rlx, rly, rux, ruy = references[name]
        distance = f"{((cx - (rlx + rux) / 2) ** 2 + (cy - (rly + ruy) / 2) ** 2) ** 0.5:10.1f}"
    else:
        distance = f"{'--':>10}"
    figures[name] = (area, cx, cy)
    print(f"{name:<14} {len(members):>6} {area:>9.1f} {cx:>7.1f} {cy:>7.1f} "
          f"{lx:>6.1f} {ly:>6.1f} {ux:>6.1f} {uy:>6.1f} {distance}")

print()
for name in ("divider", "background"):
    area, cx, cy = figures[name]
    reaches = [((cx - (groups[lane][0] + groups[lane][2]) / 2) ** 2 + (cy - groups[lane][1]) ** 2) ** 0.5 for lane in lanes]
    print(f"{name} to the foot of each lane's memories: " + ", ".join(f"{reach:.1f}" for reach in reaches)
          + f" um (spread {max(reaches) - min(reaches):.1f} um)")

# ------------------------------------------------------------
# Lane timing
# ------------------------------------------------------------

timing = {}
try:
    with open(sys.argv[2]) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 22 or fields[0] != "lane":
                fail_run(f"unparsed line in {sys.argv[2]}: {line.strip()}")
            timing[f"lane {fields[1]}"] = dict(zip(fields[2::2], fields[3::2]))
except OSError as error:
    fail_run(str(error))
strangers = [lane for lane in timing if lane not in lanes]
if strangers:
    fail_run(f"{sys.argv[2]} times {', '.join(strangers)}, which the layout does not hold")

print()
print(f"{'lane':<8} {'read setup SS ps':>17} {'longest read net um':>20} {'input hold FF ps':>17} {'loader write SS ps':>19}"
      f" {'divider setup SS ps':>20}")
for lane in lanes:
    if lane not in timing:
        fail_run(f"no timing of {lane}")
    row = timing[lane]
    print(f"{lane:<8} {float(row['read_setup_ps']):>17.1f} {float(row['read_net_um']):>20.1f} {float(row['hold_ps']):>17.1f}"
          f" {float(row['write_setup_ps']):>19.1f} {float(row['step_setup_ps']):>20.1f}")
print()

# ------------------------------------------------------------
# Bounds
# ------------------------------------------------------------

# A lane keeps its centroid within its macro pair's width of the pair's
# centre line, and most of its cell area inside its strip.
for lane in lanes:
    lx, ly, ux, uy = groups[lane]
    area, cx, cy = figures[lane]
    offset = cx - (lx + ux) / 2
    verdict(f"{lane}/centroid", abs(offset) <= ux - lx,
            f"{offset:+.1f} um from its memories' centre line, bound {ux - lx:.1f} um")
    west, east = strips[lane]
    inside = sum(a for x, y, a in cells[lane] if west <= x < east) / area
    verdict(f"{lane}/strip", inside >= LANE_SHARE,
            f"{100 * inside:.1f}% of its area in x {west:.1f} to {east:.1f} um, bound {100 * LANE_SHARE:.0f}%")

# The loader, pyramid, divider and background detector stand in the centre
# strip, and the port logic there or over its own pins.
west, east = strips["centre"]
for name in CENTRE_UNITS:
    area, cx, cy = figures[name]
    verdict(f"{name}/centre", west <= cx < east, f"centroid x {cx:.1f} um, centre strip {west:.1f} to {east:.1f} um")
for name in PORT_UNITS:
    area, cx, cy = figures[name]
    low, high = min(stretches[name]), max(stretches[name])
    verdict(f"{name}/ports", west <= cx < east or low <= cx <= high,
            f"centroid x {cx:.1f} um, centre strip {west:.1f} to {east:.1f} um, pins {low:.1f} to {high:.1f} um")

print(f"unit_placement: {checks - failures} of {checks} checks passed")
sys.exit(1 if failures else 0)
