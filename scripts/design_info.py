#!/usr/bin/env python3
# ============================================================
# design_info.py
# Source list and defines of a configuration's design description
# ============================================================
# design_info.py DESIGN.json files|defines|lanes
#   files    one RTL file a line
#   defines  one NAME=VALUE a line
#   lanes    the value of OFE_LANES, which each configuration must give
import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("files", "defines", "lanes"):
    sys.exit("usage: design_info.py DESIGN.json files|defines|lanes")
try:
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"design_info: cannot read {sys.argv[1]}: {error}")

defines = design.get("defines") or {}
if not isinstance(defines, dict):
    sys.exit(f"design_info: {sys.argv[1]} gives defines as {type(defines).__name__}, not as a table")
if sys.argv[2] == "files":
    print("\n".join(design["files"]))
elif sys.argv[2] == "defines":
    print("\n".join(f"{name}={value}" for name, value in defines.items()))
else:
    lanes = defines.get("OFE_LANES")
    if not isinstance(lanes, int) or not 1 <= lanes <= 8:
        sys.exit(f"design_info: {sys.argv[1]} gives no lane count (OFE_LANES) from 1 to 8")
    print(lanes)
