#!/usr/bin/env python3
# ============================================================
# unit_area.py
# Cells, flops and area of each kept unit
# ============================================================
# unit_area.py NETLIST UNITS [CSV [REGISTERS]], with KIT_DIR naming the run-time
# platform and UNIT_LANES the configuration's lane count

import glob
import gzip
import os
import re
import sys

BUFFER      = re.compile(r"^(BUF|TIE|HB)")
FLOP        = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE  = re.compile(r"^ICG")
KIND        = re.compile(r"\$_([A-Z]+)_[A-Z0-9]+_$")
MADE_UP     = re.compile(r"^_\w*_$")
INSTANCE    = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION  = re.compile(r"^\s+\.\w+\s*\(.*\),?$")
DECLARATION = re.compile(r"^\s+(input|output|inout|wire)\b")
COLUMNS     = ("cells", "logic", "flops", "enabled", "plain", "gates", "cell_area", "macro_area")


def fail(message):
    print(f"unit_area: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------
# Unit list
# ------------------------------------------------------------

def read_units(path, lanes):
    units = []
    lane_rows = []

    def repeat_lane_rows():
        for lane in range(lanes):
            units.extend((instance.replace("[*]", f"[{lane}]"), module, row.replace("*", str(lane)))
                         for instance, module, row in lane_rows)
        lane_rows.clear()

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or not fields[1].startswith("ofe_"):
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            if fields[0].startswith("g_lane[*]"):
                lane_rows.append((fields[0], fields[1], fields[2].strip()))
                continue
            repeat_lane_rows()
            units.append((fields[0], fields[1], fields[2].strip()))
    repeat_lane_rows()
    if not units:
        fail(f"{path}: no units listed")
    return units


# ------------------------------------------------------------
# Liberty areas
# ------------------------------------------------------------

def read_areas(kit):
    lib_dir = os.path.join(kit, "lib", "NLDM")
    cell_libraries = [path for vt in ("RVT", "LVT", "SLVT")
                      for path in sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")))]
    macro_libraries = sorted(glob.glob(os.path.join(lib_dir, "fakeram_*.lib")))
    if not cell_libraries or not macro_libraries:
        fail(f"no SS cell or memory Liberty under {lib_dir}")

    areas = {}
    macros = set()
    cell_header = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    area_line = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in cell_libraries + macro_libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_header.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = area_line.match(line)
                if match and cell is not None:
                    areas[cell] = float(match.group(1))
                    if path in macro_libraries:
                        macros.add(cell)
                    cell = None
    return areas, macros


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

def read_instances(path):
    """(cell, name) of each instance of a flat netlist; any other line must be a known statement."""
    instances = []
    modules = 0
    state = "outside"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            stripped = text.strip()

            if state == "comment":
                if "*/" in stripped:
                    state = "outside" if modules == 0 else "body"
                continue
            if state == "header":
                if stripped.endswith(");"):
                    state = "body"
                continue
            if state == "statement":
                if stripped.endswith(";"):
                    state = "body"
                continue
            if state == "pins":
                if stripped == ");":
                    state = "body"
                elif not CONNECTION.match(text):
                    fail(f"{path}:{number}: cannot parse pin line '{stripped}'")
                continue

            if not stripped or stripped.startswith("//"):
                continue
            if stripped.startswith("/*"):
                if "*/" not in stripped:
                    state = "comment"
                continue
            if stripped.startswith("(*") and stripped.endswith("*)"):
                continue

            if state == "outside":
                if stripped.startswith("module "):
                    modules += 1
                    state = "body" if stripped.endswith(");") else "header"
                    continue
                fail(f"{path}:{number}: cannot parse '{stripped}' outside a module")

            if stripped == "endmodule":
                state = "outside"
                continue
            if DECLARATION.match(text) or stripped.startswith("assign "):
                state = "body" if stripped.endswith(";") else "statement"
                continue
            match = INSTANCE.match(text)
            if match:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
                state = "pins"
                continue
            fail(f"{path}:{number}: cannot parse '{stripped}'")

    if state != "outside":
        fail(f"{path}: ends inside a statement")
    if modules != 1:
        fail(f"{path}: holds {modules} modules, not one flat module")
    if not instances:
        fail(f"{path}: no cell instances")
    return instances


# ------------------------------------------------------------
# Counting
# ------------------------------------------------------------

def owner_of(name, paths):
    best = ""
    for path in paths:
        if name.startswith(path + ".") and len(path) > len(best):
            best = path
    return best


def register_name(name, owner):
    """Register of a flop name relative to its unit, without bit and generate indices."""
    local = name[len(owner) + 1:] if owner else name
    local = KIND.sub("", local)
    local = re.sub(r"(\[\d+\])+$", "", local)
    return re.sub(r"\[\d+\]", "[*]", local)


def count(instances, units, areas, macros, registers):
    paths = [path for path, module, row in units]
    listed = set(paths)
    totals = {path: dict.fromkeys(COLUMNS, 0) for path in [""] + paths}

    for cell, name in instances:
        if cell not in areas:
            fail(f"cell {cell} of {name} has no area in the Liberty files")

        # Made-up names carry the path of their kept module, which must be listed
        if "." in name:
            parent, leaf = name.rsplit(".", 1)
            if MADE_UP.match(leaf) and parent not in listed:
                fail(f"{name} lies in {parent}, which the unit list does not name")

        owner = owner_of(name, paths)
        entry = totals[owner]
        entry["cells"] += 1
        if cell in macros:
            entry["macro_area"] += areas[cell]
        else:
            entry["cell_area"] += areas[cell]
        if not BUFFER.match(cell):
            entry["logic"] += 1
        if CLOCK_GATE.match(cell):
            entry["gates"] += 1
        if FLOP.match(cell):
            match = KIND.search(name)
            if not match:
                fail(f"register {name} ({cell}) carries no register kind")
            entry["flops"] += 1
            enabled = match.group(1).endswith("E")
            if enabled:
                entry["enabled"] += 1
            else:
                entry["plain"] += 1
            key = (owner, register_name(name, owner))
            flops = registers.setdefault(key, [0, 0])
            flops[0 if enabled else 1] += 1

    missing = [path for path in paths if totals[path]["cells"] == 0]
    if missing:
        fail("units of the list missing from the netlist: " + ", ".join(missing))
    return totals


def paths_of(units):
    return [path for path, module, row in units]


def add(target, source):
    for column in COLUMNS:
        target[column] += source[column]


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

def row_text(label, path, entry):
    return (f"{label:<32} {path:<30} {entry['cells']:>7} {entry['logic']:>7} {entry['flops']:>6} "
            f"{entry['enabled']:>7} {entry['plain']:>6} {entry['gates']:>5} "
            f"{entry['cell_area']:>9.1f} {entry['macro_area']:>9.1f}")


def main():
    if len(sys.argv) not in (3, 4, 5):
        fail("usage: unit_area.py NETLIST UNITS [CSV [REGISTERS]]")
    if "KIT_DIR" not in os.environ:
        fail("KIT_DIR must name the run-time platform")
    lanes = os.environ.get("UNIT_LANES", "")
    if not lanes.isdigit() or int(lanes) < 1:
        fail(f"UNIT_LANES must give the configuration's lane count, not '{lanes}'")

    units = read_units(sys.argv[2], int(lanes))
    areas, macros = read_areas(os.environ["KIT_DIR"])
    instances = read_instances(sys.argv[1])
    registers = {}
    totals = count(instances, units, areas, macros, registers)

    heading = (f"{'unit':<32} {'instance':<30} {'cells':>7} {'logic':>7} {'flops':>6} "
               f"{'enabled':>7} {'plain':>6} {'gates':>5} {'cell_um2':>9} {'macro_um2':>9}")
    rule = "-" * len(heading)
    lines = [f"unit_area: {sys.argv[1]}", "", "Own cells of each unit", rule, heading, rule]
    for path, module, row in units:
        lines.append(row_text(row, path, totals[path]))
    lines.append(row_text("top level", "(top)", totals[""]))
    lines.append(rule)

    # Units with their listed submodules, and the block
    block = dict.fromkeys(COLUMNS, 0)
    for entry in totals.values():
        add(block, entry)
    lines += ["", "Units with their submodules", rule, heading, rule]
    inclusive = {}
    for path, module, row in units:
        children = [other for other, _, _ in units if other.startswith(path + ".")]
        if not children:
            continue
        entry = dict(totals[path])
        for child in children:
            add(entry, totals[child])
        inclusive[path] = entry
        lines.append(row_text(row.replace(" control", "") + " with submodules", path, entry))

    others = dict(block)
    for path in paths_of(units):
        if path.startswith("g_lane[") or path.split(".")[0] == "u_tile_loader":
            for column in COLUMNS:
                others[column] -= totals[path][column]
    lines.append(row_text("outside lanes and loader", "", others))
    lines.append(row_text("block", "", block))
    lines.append(rule)
    print("\n".join(lines))

    if len(sys.argv) >= 4:
        with open(sys.argv[3], "w") as handle:
            handle.write("scope,unit,instance," + ",".join(COLUMNS) + "\n")
            for path, module, row in units:
                values = ",".join(f"{totals[path][column]:.3f}" if "area" in column else str(totals[path][column])
                                  for column in COLUMNS)
                handle.write(f"own,{row},{path},{values}\n")
            values = ",".join(f"{totals[''][column]:.3f}" if "area" in column else str(totals[""][column])
                              for column in COLUMNS)
            handle.write(f"own,top level,(top),{values}\n")
            for label, path, entry in ([(None, path, entry) for path, entry in inclusive.items()]
                                       + [("outside lanes and loader", "", others), ("block", "", block)]):
                values = ",".join(f"{entry[column]:.3f}" if "area" in column else str(entry[column])
                                  for column in COLUMNS)
                name = label or next(row for other, _, row in units if other == path).replace(" control", "")
                handle.write(f"with submodules,{name},{path},{values}\n")

    # Flops of each register, with and without a load enable
    if len(sys.argv) == 5:
        rows = {path: row for path, module, row in units}
        rows[""] = "top level"
        with open(sys.argv[4], "w") as handle:
            handle.write(f"{'unit':<28} {'register':<48} {'enabled':>7} {'plain':>6}\n")
            for (owner, name), (enabled, plain) in sorted(registers.items()):
                handle.write(f"{rows[owner]:<28} {name:<48} {enabled:>7} {plain:>6}\n")


if __name__ == "__main__":
    main()
