#!/usr/bin/env python3
# ============================================================
# splice_def.py
# Routed nets of a scratch DEF into the edited DEF
# ============================================================
# splice_def.py EDIT.def ROUTED.def NETS OUT.def
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: splice_def.py EDIT.def ROUTED.def NETS OUT.def")
edit_path, routed_path, names_path, out_path = sys.argv[1:]


def sections(path):
    """Lines of a DEF, with the VIAS and NETS entries by name."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    entries = {"VIAS": {}, "NETS": {}}
    spans = {}
    section = None
    name = None
    for index, line in enumerate(lines):
        head = re.match(r"^(VIAS|NETS) (\d+) ;$", line)
        if head:
            section = head.group(1)
            spans[section] = [index, None]
            continue
        if section and line == f"END {section}":
            spans[section][1] = index
            section = None
            continue
        if section is None:
            continue
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            name = start.group(1)
            if name in entries[section]:
                sys.exit(f"splice_def: {path} holds {section} entry {name} twice")
            entries[section][name] = [index, index]
        elif name is None:
            sys.exit(f"splice_def: cannot parse line {index + 1} of {path}: '{line}'")
        entries[section][name][1] = index
    if "NETS" not in spans or spans["NETS"][1] is None:
        sys.exit(f"splice_def: {path} has no complete NETS section")
    return lines, entries, spans


edit_lines, edit_entries, edit_spans = sections(edit_path)
routed_lines, routed_entries, _ = sections(routed_path)
with open(names_path) as handle:
    names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]

# Nets by their escaped DEF names
replace = {}
for name in names:
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    key = name if name in routed_entries["NETS"] else escaped
    if key not in routed_entries["NETS"] or key not in edit_entries["NETS"]:
        sys.exit(f"splice_def: net {name} is missing from one of the DEFs")
    first, last = routed_entries["NETS"][key]
    body = routed_lines[first:last + 1]
    if not any("ROUTED" in line for line in body):
        sys.exit(f"splice_def: net {name} has no wiring in {routed_path}")
    replace[edit_entries["NETS"][key][0]] = (edit_entries["NETS"][key][1], body)

# Vias that the router made and the edit lacks
added_vias = []
for via, (first, last) in routed_entries["VIAS"].items():
    if via not in edit_entries["VIAS"]:
        added_vias.extend(routed_lines[first:last + 1])

out = []
index = 0
while index < len(edit_lines):
    line = edit_lines[index]
    if index in replace:
        last, body = replace[index]
        out.extend(body)
        index = last + 1
        continue
    if added_vias and "VIAS" in edit_spans and index == edit_spans["VIAS"][1]:
        out.extend(added_vias)
    if added_vias and "VIAS" in edit_spans and index == edit_spans["VIAS"][0]:
        count = len(edit_entries["VIAS"]) + sum(1 for text in added_vias if re.match(r"^\s*- ", text))
        line = f"VIAS {count} ;"
    out.append(line)
    index += 1
if added_vias and "VIAS" not in edit_spans:
    sys.exit("splice_def: the router made vias and the edit has no VIAS section")

with open(out_path, "w") as handle:
    handle.write("\n".join(out))
print(f"splice_def: {len(replace)} nets and {sum(1 for text in added_vias if re.match(r'^ *- ', text))} vias "
      f"from {routed_path} into {out_path}")
