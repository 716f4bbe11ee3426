#!/usr/bin/env python3
# ============================================================
# net_layers.py
# Layers that the touched nets' wiring changes
# ============================================================
# net_layers.py BASE.def REVISION.def NETS
# Each touched net's wiring is read as absolute segments, patches and vias
# in both layouts. A layer counts as changed where a net's shapes on it
# differ; a via that differs changes its cut layer and both metals, whose
# enclosures it holds. Via names give their layers (VIA23 joins M2 and M3
# through V2).
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: net_layers.py BASE.def REVISION.def NETS")
base_path, revision_path, names_path = sys.argv[1:]
with open(names_path) as handle:
    names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
if not names:
    sys.exit(f"net_layers: {names_path} names no net")

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)"
                   r"|(VIA(\d)(\d)\w*)|(ROUTED|NEW|FIXED|COVER)\s+(M\d+)|(\+\s*\w+)|(;)|(\S+)")


def shapes_of(path, wanted):
    """Shapes of each wanted net, as {layer: set of shapes}."""
    text = {}
    name = None
    section = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"^NETS \d+ ;", line):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
                if name in wanted:
                    text[name] = []
                continue
            if name in text:
                text[name].append(line)

    found = {}
    for net, lines in text.items():
        shapes = {}
        body = " ".join(lines)
        routing = body.find("ROUTED")
        layer = None
        point = None
        for match in TOKEN.finditer(body[routing:] if routing >= 0 else ""):
            if match.group(10):
                layer = match.group(11)
                point = None
            elif match.group(1) is not None:
                x = point[0] if match.group(1) == "*" else int(match.group(1))
                y = point[1] if match.group(2) == "*" else int(match.group(2))
                if point is not None:
                    low, high = sorted([point, (x, y)])
                    shapes.setdefault(layer, set()).add(("segment", low, high))
                point = (x, y)
            elif match.group(3) is not None:
                box = tuple(int(match.group(index)) for index in range(3, 7))
                shapes.setdefault(layer, set()).add(("patch", point, box))
            elif match.group(7):
                lower, upper = sorted([int(match.group(8)), int(match.group(9))])
                shapes.setdefault(f"V{lower}", set()).add(("via", match.group(7), point))
                layer = f"M{upper}" if layer == f"M{lower}" else f"M{lower}"
            elif match.group(12) or match.group(13):
                continue
            else:
                sys.exit(f"net_layers: cannot parse '{match.group(14)}' in net {net} of {path}")
        found[net] = shapes
    return found


def order(layer):
    return (int(layer[1:]), layer[0] == "V")


wanted = set(names)
before = shapes_of(base_path, wanted)
after = shapes_of(revision_path, wanted)
missing = [name for name in names if name not in after]
if missing:
    sys.exit(f"net_layers: {revision_path} lacks {', '.join(missing)}")

changed = set()
for name in names:
    old = before.get(name, {})
    new = after[name]
    differ = set()
    for layer in set(old) | set(new):
        if old.get(layer, set()) != new.get(layer, set()):
            differ.add(layer)
            if layer.startswith("V"):
                differ |= {f"M{int(layer[1:])}", f"M{int(layer[1:]) + 1}"}
    changed |= differ
    old_text = " ".join(sorted(old, key=order)) if name in before else "(new net)"
    print(f"{name:26s} before {old_text:30s} after {' '.join(sorted(new, key=order)):30s} "
          f"changed {' '.join(sorted(differ, key=order))}")
print(f"layers changed: {' '.join(sorted(changed, key=order))}")
