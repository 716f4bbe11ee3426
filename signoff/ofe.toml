# ============================================================
# ofe.toml
# Sign-off configuration of the ofe block
# ============================================================

include = "signoff/ofe.limits.toml"
design  = "design.json"

# ------------------------------------------------------------
# Implementation results
# ------------------------------------------------------------

# The cells' LEF and GDS are the kit's own, which hold no withdrawn macro;
# the SRAM views come from the run-time platform that make kit builds.
[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

# ------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lef   = "build/kit/asap7/lef/fakeram_256x128.lef"
lib   = "build/kit/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
lef   = "build/kit/asap7/lef/fakeram_256x64.lef"
lib   = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each released through its own domain's synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["scan"]
reason = "in test mode the reset synchronizers are bypassed from the reset pins, which the tester drives as data"
