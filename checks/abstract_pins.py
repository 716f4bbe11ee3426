#!/usr/bin/env python3
# ============================================================
# abstract_pins.py
# Abstract's pins against the routed layout's pins
# ============================================================

import argparse
import sys

SUPPLY_LAYER = "M9"
TOLERANCE_UM = 0.0005

# DEF orientations as (x, y) -> (x', y') about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------

def read_lef(path, macro_name):
    pins = {}
    size = None
    pin = None
    layer = None
    in_macro = False
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro_name
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                in_obstruction = False
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                in_macro = False
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and not in_obstruction and words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    if size is None:
        raise ValueError(f"{path}: no macro {macro_name} with a size")
    return size, pins


def read_def(path):
    units = None
    die = None
    text = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(float(words[index]) for index in (2, 3, 6, 7))
            elif words[0] == "PINS":
                text = []
                for line in layout:
                    if line.startswith("END PINS"):
                        break
                    text.extend(line.split())
                break
    if units is None or die is None or not text:
        raise ValueError(f"{path}: no units, die area or pins")

    pins = {}
    statements = " ".join(text).split(";")
    for statement in statements:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        pin = {"use": "SIGNAL", "shapes": []}
        ports = [[]]
        place = None
        position = 2
        while position < len(words):
            word = words[position]
            if word == "+" and words[position + 1] == "PORT":
                if ports[-1]:
                    ports.append([])
                position += 2
            elif word == "+" and words[position + 1] == "USE":
                pin["use"] = words[position + 2]
                position += 3
            elif word == "+" and words[position + 1] == "LAYER":
                layer = words[position + 2]
                at = words.index("(", position + 3)
                corners = [float(words[at + 1]), float(words[at + 2]), float(words[at + 5]), float(words[at + 6])]
                ports[-1].append((layer, corners))
                position = at + 8
            elif word == "+" and words[position + 1] in ("FIXED", "PLACED", "COVER"):
                place = (float(words[position + 3]), float(words[position + 4]), words[position + 6])
                ports[-1].append(("place", place))
                position += 7
            else:
                position += 1
        if place is None:
            raise ValueError(f"{path}: pin {name} is not placed")
        for port in ports:
            where = [entry[1] for entry in port if entry[0] == "place"]
            if not where:
                continue
            x, y, orientation = where[0]
            turn = ORIENTATIONS[orientation]
            for layer, corners in port:
                if layer == "place":
                    continue
                first = turn(corners[0], corners[1])
                second = turn(corners[2], corners[3])
                rectangle = (min(first[0], second[0]) + x - die[0], min(first[1], second[1]) + y - die[1],
                             max(first[0], second[0]) + x - die[0], max(first[1], second[1]) + y - die[1])
                pin["shapes"].append((layer, tuple(value / units for value in rectangle)))
        pins[name] = pin
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, pins


# ------------------------------------------------------------
# Comparison
# ------------------------------------------------------------

def same_shapes(first, second):
    def key(shapes):
        return sorted((layer, tuple(round(value / TOLERANCE_UM) for value in box)) for layer, box in shapes)
    return len(first) == len(second) and all(
        a[0] == b[0] and all(abs(p - q) <= 1 for p, q in zip(a[1], b[1])) for a, b in zip(key(first), key(second)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--macro", default="ofe")
    options = parser.parse_args()

    try:
        lef_size, lef_pins = read_lef(options.lef, options.macro)
        def_size, def_pins = read_def(options.def_file)
    except (OSError, ValueError, IndexError, KeyError) as fault:
        print(f"abstract_pins: cannot run: {fault}")
        return 1

    failures = []
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(lef_size, def_size)):
        failures.append(f"size {lef_size[0]} by {lef_size[1]} um, the layout's die is {def_size[0]} by {def_size[1]} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"{name}: in the layout, not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"{name}: in the abstract, not in the layout")

    signal_count = 0
    supply_count = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        pin = lef_pins[name]
        if not pin["shapes"]:
            failures.append(f"{name}: no shape in the abstract")
            continue
        if not same_shapes(pin["shapes"], def_pins[name]["shapes"]):
            failures.append(f"{name}: {len(pin['shapes'])} shapes from {pin['shapes'][0]} differ from the layout's "
                            f"{len(def_pins[name]['shapes'])} from {def_pins[name]['shapes'][0] if def_pins[name]['shapes'] else 'none'}")
        if pin["use"] in ("POWER", "GROUND"):
            supply_count += 1
            wrong = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
            if wrong:
                failures.append(f"{name}: supply shapes on {', '.join(wrong)}, not only on {SUPPLY_LAYER}")
        else:
            signal_count += 1
            if any(abs(box[1]) > TOLERANCE_UM for _, box in pin["shapes"]):
                failures.append(f"{name}: not on the south edge")

    if supply_count == 0:
        failures.append("no supply pin")
    for line in failures[:30]:
        print(f"  FAIL {line}")
    if len(failures) > 30:
        print(f"  FAIL and {len(failures) - 30} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"abstract_pins: {verdict}, {signal_count} signal pins on the south edge and {supply_count} supply pins "
          f"on {SUPPLY_LAYER} checked against {options.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
