# ============================================================
# unit_map.py
# Cells of a placed or routed DEF by unit
# ============================================================

import os
import re
from collections import deque

# ------------------------------------------------------------
# Units
# ------------------------------------------------------------

# Name, legend label of the floorplan picture, top-level instances. The
# lanes come ahead of these, one unit for each g_lane[N] of the layout.
SHARED_UNITS = [
    ("tile loader",   "tile loader",         ["u_tile_loader"]),
    ("pyramid",       "pyramid",             ["u_pyramid"]),
    ("divider",       "divider, background", ["u_divider"]),
    ("background",    "divider, background", ["u_background"]),
    ("control",       "control, registers",  ["u_ctrl", "u_regs", "u_reg_port", "u_core_reset_sync", "u_reg_reset_sync"]),
    ("input stream",  "streams",             ["u_stream_in"]),
    ("output stream", "streams",             ["u_stream_out"]),
]

PHYSICAL     = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REPAIR       = re.compile(r"^(clkbuf_|rebuffer\d|hold\d|load_slew\d|input\d|output\d)")
CLOCK_GATE   = re.compile(r"^ICG")
FANOUT_LIMIT = 32      # wider nets (reset, scan enable) say nothing about ownership
POINT        = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LANE         = re.compile(r"^g_lane\[(\d+)\]$")

LEF_FILES = (["asap7_tech_1x_201209.lef"]
             + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
             + ["fakeram_256x128.lef", "fakeram_256x64.lef"])


def find_units(names):
    lanes = sorted({int(match.group(1)) for match in (LANE.match(name.split(".", 1)[0]) for name in names) if match})
    if not lanes:
        raise ValueError("no lane instance g_lane[N] found")
    if lanes != list(range(len(lanes))):
        raise ValueError("lanes " + ", ".join(map(str, lanes)) + " are not numbered from 0 without a gap")
    return [(f"lane {lane}", f"lane {lane}", [f"g_lane[{lane}]"]) for lane in lanes] + SHARED_UNITS


def unit_of_instance(units):
    return {instance: number for number, (name, label, instances) in enumerate(units) for instance in instances}


# ------------------------------------------------------------
# Library
# ------------------------------------------------------------

def read_library(kit):
    sizes = {}
    outputs = set()
    for lef in LEF_FILES:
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
    return sizes, outputs


# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

class Design:
    """Components, nets, pins and outline of a DEF, in database units, and the units that it holds."""

    def __init__(self, path, sizes):
        self.names, self.masters, self.boxes = [], [], []
        self.rows, self.channels, self.straps, self.pins, self.nets = [], [], [], [], []
        self.clock_sites = []
        self.die = None
        self.units_per_micron = 1000
        section = None
        statement = ""
        net_pins = None

        with open(path) as handle:
            for line in handle:
                # Routing lines, most of a routed DEF, are skipped unread
                if section == "NETS":
                    if line.startswith("    - "):
                        net_pins = []
                        self.nets.append(net_pins)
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
                    self.units_per_micron = int(words[3])
                elif words[0] == "DIEAREA":
                    self.die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] == "ROW":
                    width, height = sizes[words[2]]
                    x, y = int(words[3]), int(words[4])
                    self.rows.append((x, y, x + int(words[7]) * int(words[11]),
                                      y + round(height * self.units_per_micron)))
                    if words[1].startswith("clock_site_"):
                        self.clock_sites.append(self.rows[-1])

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
                    self.names.append(fields[1].replace("\\", ""))
                    self.masters.append(fields[2])
                    self.boxes.append((x, y, x + round(width * self.units_per_micron),
                                       y + round(height * self.units_per_micron)))

                elif section == "PINS":
                    statement += " " + line.strip()
                    if not statement.endswith(";"):
                        continue
                    fields = statement.split()
                    statement = ""
                    if "POWER" in fields or "GROUND" in fields:
                        continue
                    status = next(i for i, word in enumerate(fields) if word in ("PLACED", "FIXED"))
                    self.pins.append((fields[1], int(fields[status + 2]), int(fields[status + 3])))

                elif section == "BLOCKAGES" and "PLACEMENT" in words:
                    corners = POINT.findall(line)
                    self.channels.append((int(corners[0][0]), int(corners[0][1]),
                                          int(corners[1][0]), int(corners[1][1])))

                elif section == "SPECIALNETS" and len(words) > 2 and words[1] in ("M8", "M9") and "STRIPE" in words:
                    corners = POINT.findall(line)
                    if len(corners) == 2 and int(words[2]) > 0:
                        (x1, y1), (x2, y2) = corners
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        self.straps.append((words[1], int(x1), int(y1), int(x2), int(y2)))

        if self.die is None or not self.names or not self.nets:
            raise ValueError(f"{path}: no die area, components or nets")
        self.units = find_units(self.names)

    def micron(self, value):
        return value / self.units_per_micron


# ------------------------------------------------------------
# Ownership
# ------------------------------------------------------------

def owners(design, outputs):
    """Unit number of each cell (None where none is found), and whether it is a tree or repair cell.

    A cell with a hierarchical name belongs to its top-level instance. A cell
    without one takes the unit of the nearest named cell that it drives, else
    of the nearest named cell that drives it. Repair buffers pass ownership
    through, and physical cells take none.
    """
    by_instance = unit_of_instance(design.units)
    count = len(design.names)
    index = {name: i for i, name in enumerate(design.names)}
    physical = [bool(PHYSICAL.match(master)) for master in design.masters]
    unit = [None] * count
    repair = [False] * count

    for i in range(count):
        if physical[i]:
            continue
        if CLOCK_GATE.match(design.masters[i]) or REPAIR.match(design.names[i]):
            repair[i] = True
            continue
        if "." in design.names[i]:
            instance = design.names[i].split(".", 1)[0]
            if instance not in by_instance:
                raise ValueError(f"{design.names[i]} belongs to no unit")
            unit[i] = by_instance[instance]

    fanin = [[] for _ in range(count)]
    fanout = [[] for _ in range(count)]
    for net in design.nets:
        if len(net) > FANOUT_LIMIT + 1:
            continue
        ends = [(index[name.replace("\\", "")], pin) for name, pin in net if name != "PIN"]
        drivers = [i for i, pin in ends if (design.masters[i], pin) in outputs]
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

    return unit, repair, physical
