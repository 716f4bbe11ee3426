#!/usr/bin/env python3
# ============================================================
# design_copy.py
# Design description of a patched source copy
# ============================================================
# design_copy.py DESIGN.json COPY_DIR OUT.json
# Every RTL, bench and model path that the copy holds is taken from the copy;
# the rest (test cases, specification, flow) stays the project's.
import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: design_copy.py DESIGN.json COPY_DIR OUT.json")
source, copy, target = sys.argv[1:]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


for key in ("files", "inc"):
    design[key] = [moved(path) for path in design.get(key, [])]
for key in ("files", "inc"):
    design["bench"][key] = [moved(path) for path in design["bench"].get(key, [])]
design["model"] = moved(design["model"])

missing = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(copy)]
if missing:
    sys.exit(f"design_copy: {copy} holds no copy of {', '.join(missing)}")
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
