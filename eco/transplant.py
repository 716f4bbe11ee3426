#!/usr/bin/env python3
# ============================================================
# transplant.py
# Changed registers' cones into the base netlist
# ============================================================
# transplant.py BASE.v PATCHED.v LEF_DIR OUT.v REGISTER...
# Each named register (its RTL name, as u_regs.irq_level) takes the fan-in
# cone of its data pin from the patched netlist, back to registers, macros
# and ports, which are joined to the base's of the same name. Cells of the
# base that only the old cones loaded are swept.
import glob
import re
import sys

if len(sys.argv) < 6:
    sys.exit("usage: transplant.py BASE.v PATCHED.v LEF_DIR OUT.v REGISTER...")
base_path, patched_path, lef_dir, out_path = sys.argv[1:5]
registers = sys.argv[5:]

# ------------------------------------------------------------
# Pin directions
# ------------------------------------------------------------

outputs = {}
for path in glob.glob(f"{lef_dir}/*.lef"):
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)


def sequential(master):
    return bool(re.match(r"(DFF|SDF|ICG|DLL|DHL|fakeram)", master))


# ------------------------------------------------------------
# Netlists
# ------------------------------------------------------------

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\S+) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read(path):
    with open(path) as handle:
        text = handle.read()
    head_end = text.index("\n  wire ") if "\n  wire " in text else None
    cells = {}
    spans = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master not in outputs:
            sys.exit(f"transplant: {path} instantiates {master}, which no LEF of {lef_dir} holds")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        spans.append((match.start(), match.end(), name))
    if not cells:
        sys.exit(f"transplant: no cell read from {path}")
    return text, cells, spans, head_end


def drivers_of(cells):
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
            elif net:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def register_name(name):
    match = re.match(r"^\\?(.*?)\$_\w+_$", name)
    return match.group(1) if match else None


base_text, base_cells, base_spans, _ = read(base_path)
_, patched_cells, _, _ = read(patched_path)
base_drivers, base_loads = drivers_of(base_cells)
patched_drivers, _ = drivers_of(patched_cells)
base_registers = {register_name(name): name for name in base_cells if register_name(name)}
patched_registers = {register_name(name): name for name in patched_cells if register_name(name)}

# ------------------------------------------------------------
# Cones of the patched netlist
# ------------------------------------------------------------

copied = {}
boundary = {}
targets = {}
for register in registers:
    if register not in patched_registers or register not in base_registers:
        sys.exit(f"transplant: register {register} is missing from one of the netlists")
    flop = patched_registers[register]
    targets[base_registers[register]] = patched_cells[flop][1]["D"]
    queue = [patched_cells[flop][1]["D"]]
    while queue:
        net = queue.pop()
        if net in boundary:
            continue
        driver = patched_drivers.get(net)
        if driver is None:
            boundary[net] = ("port", net)
            continue
        name, pin = driver
        master, pins = patched_cells[name]
        if sequential(master):
            boundary[net] = ("cell", name, pin)
            continue
        if name in copied:
            continue
        copied[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master] and input_net:
                queue.append(input_net)

# Boundary nets become the base's nets of the same register pins and ports
mapping = {}
for net, source in boundary.items():
    if source[0] == "port":
        if net not in base_loads and net not in base_drivers:
            sys.exit(f"transplant: port net {net} of the patched netlist is not in the base")
        mapping[net] = net
        continue
    name, pin = source[1], source[2]
    register = register_name(name)
    base_name = base_registers.get(register) if register else (name if name in base_cells else None)
    if base_name is None:
        sys.exit(f"transplant: the cone reaches {name}, which the base lacks")
    base_net = base_cells[base_name][1].get(pin)
    if not base_net:
        sys.exit(f"transplant: {base_name}/{pin} is open in the base")
    mapping[net] = base_net


def renamed(net):
    if net in mapping:
        return mapping[net]
    return "\\eco1_" + net.lstrip("\\")


# ------------------------------------------------------------
# Base netlist with the new cones
# ------------------------------------------------------------

ports = set(re.findall(r"^  (?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);", base_text, re.M))


def is_port(net):
    return re.sub(r"\[\d+\]$", "", net) in ports


# Target data pins move to the copied cones' outputs.
for flop, net in targets.items():
    base_cells[flop][1]["D"] = renamed(net)

# Cells that only the old cones loaded, swept back from the data pins
_, loads_after = drivers_of(base_cells)
dead = set()
changed = True
while changed:
    changed = False
    for name, (master, pins) in base_cells.items():
        if name in dead or sequential(master):
            continue
        nets = [net for pin, net in pins.items() if pin in outputs[master] and net]
        if not any(base_loads.get(net) or is_port(net) for net in nets):
            continue
        live = [net for net in nets if is_port(net) or any(load[0] not in dead for load in loads_after.get(net, []))]
        if not live:
            dead.add(name)
            changed = True


def text_of(name):
    return name + " " if name.startswith("\\") else name


def instance(name, master, pins):
    lines = ",\n".join(f"    .{pin}({text_of(net)})" for pin, net in pins.items())
    return f"  {master} {text_of(name)} (\n{lines}\n  );\n"


out = []
position = 0
for start, end, name in base_spans:
    out.append(base_text[position:start])
    if name not in dead:
        master, pins = base_cells[name]
        out.append(instance(name, master, pins))
    position = end
tail = base_text[position:]
new_nets = sorted({renamed(net) for _, pins in copied.values() for net in pins.values() if net and net not in mapping})
additions = [f"  wire {text_of(net)};\n" for net in new_nets]
for name, (master, pins) in sorted(copied.items()):
    additions.append(instance(renamed(name), master, {pin: renamed(net) if net else net for pin, net in pins.items()}))
marker = tail.rindex("endmodule")
out.append(tail[:marker] + "".join(additions) + tail[marker:])
with open(out_path, "w") as handle:
    handle.write("".join(out))
print(f"transplant: {len(copied)} cells of {len(registers)} cones from {patched_path}, "
      f"{len(dead)} base cells swept, {len(boundary)} boundary nets")
