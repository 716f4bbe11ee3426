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
synth = "build/ofe/1_synth.v"
def   = "build/ofe/6_final.def"
gds   = "build/ofe/6_final.gds"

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
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and restitched by clock leaf after the clock tree"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

# Request, acknowledge and status levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.start_request", "u_regs.clear_request", "u_ctrl.start_ack", "u_ctrl.clear_ack",
          "u_ctrl.busy", "u_ctrl.done", "u_ctrl.abort", "u_ctrl.restarted", "u_ctrl.bad_packet"]
reason = "four-phase requests and their acknowledges, and the status levels, each sampled continuously by a two-flop ofe_sync in the receiving domain"

# Configuration into the core
[[crossing]]
scheme = "qualified"
from   = ["u_regs.frame_width", "u_regs.frame_height", "u_regs.job_tiles", "u_regs.iterations",
          "u_regs.lambda", "u_regs.skip_k", "u_regs.skip_enable", "u_regs.skip_threshold"]
to     = ["u_ctrl.frame_width", "u_ctrl.frame_height", "u_ctrl.job_tiles", "u_ctrl.iterations",
          "u_ctrl.lambda", "u_ctrl.skip_k", "u_ctrl.skip_enable", "u_ctrl.skip_threshold"]
reason = "the core captures the configuration at the rise of the synchronized START request, while the register side holds it"

# Counters out of the core
[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.tiles_done", "u_ctrl.clamp_count"]
to     = ["u_regs.tiles_done", "u_regs.clamp_count"]
reason = "the register side copies the counters only while the synchronized BUSY is low, when the core holds them"

# Resets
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

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field spans bits 26 to 31 of a write (FRAME_SIZE ends at bit 25)"

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

# The base's abstract and timing models stand in base;
# the block's current views are those of metal revision 1.
[[rebuilt]]
committed = "views/ofe/base/ofe.lef"
built     = "build/ofe/views/ofe.lef"

[[rebuilt]]
committed = "views/ofe/base/ofe_SS.lib"
built     = "build/ofe/views/ofe_SS.lib"

[[rebuilt]]
committed = "views/ofe/base/ofe_TT.lib"
built     = "build/ofe/views/ofe_TT.lib"

[[rebuilt]]
committed = "views/ofe/base/ofe_FF.lib"
built     = "build/ofe/views/ofe_FF.lib"

# ------------------------------------------------------------
# Project targets
# ------------------------------------------------------------

# The project's own targets, beside the specification's limits. The two size
# goals of release 1.2 stand, and cycles and frame rate as in release 1.2.
# Power and skew are held near the layout with spares of run r36, and
# release 2.4's layout of run r45 meets them. Against run r35's layout
# without spares, the spares take 0.13 mW, mostly in the clock tree that
# their 42 free-running flops add. The hold buffer counts are held by make
# hold-count.
[[goal]]
figure = "logic_cells"              # synthesized, buffers and ties aside; release 1.2 76,340
max    = 76000

[[goal]]
figure = "die_area_um2"             # release 1.2 47,815
max    = 47300

[[goal]]
figure = "bench_iteration_cycles"
min    = 996
max    = 996

[[goal]]
figure = "bench_tile_cycles"
min    = 8870
max    = 8870

[[goal]]
figure = "bench_load_cycles"
max    = 1748

[[goal]]
figure = "bench_frame_rate_fps"
min    = 30.6

[[goal]]
figure = "setup_slack_ns"           # r45 +0.0412 at SS, r36 +0.0397, r34 +0.0400
min    = 0.035

[[goal]]
figure = "hold_slack_ns"            # release 1.1 +0.0098 at FF, r45 +0.0120, r36 +0.0121
min    = 0.0098

[[goal]]
figure = "power_mw"                 # r45 51.25 at TT on the bench workload, r36 51.27, r34 51.12
max    = 51.35

[[goal]]
figure = "clock_skew_ns"            # r45 0.0284, r36 0.0344, r34 0.0356
max    = 0.0354

[[goal]]
figure = "port_skew_ns"             # r45 0.0170, r36 0.0199, r34 0.0182
max    = 0.0209
