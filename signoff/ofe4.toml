# ============================================================
# ofe4.toml
# Sign-off configuration of the ofe4 block, the four-lane derivative
# ============================================================

include = "signoff/ofe4.limits.toml"
design  = "design_ofe4.json"

# ------------------------------------------------------------
# Implementation results
# ------------------------------------------------------------

# The cells' LEF and GDS are the kit's own, which hold no withdrawn macro;
# the SRAM views come from the run-time platform that make kit builds.
[files]
synth = "build/ofe4/1_synth.v"
def   = "build/ofe4/6_final.def"
gds   = "build/ofe4/6_final.gds"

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
committed = "views/ofe4/base/ofe.lef"
built     = "build/ofe4/views/ofe.lef"

[[rebuilt]]
committed = "views/ofe4/base/ofe_SS.lib"
built     = "build/ofe4/views/ofe_SS.lib"

[[rebuilt]]
committed = "views/ofe4/base/ofe_TT.lib"
built     = "build/ofe4/views/ofe_TT.lib"

[[rebuilt]]
committed = "views/ofe4/base/ofe_FF.lib"
built     = "build/ofe4/views/ofe_FF.lib"

# ------------------------------------------------------------
# Project targets
# ------------------------------------------------------------

# The project's own targets of the four-lane block. Size, cycles and frame
# rate stand as in release 2.0. Power and skew are held near the layouts
# with spares, of run r36 and of release 2.4's run r44, whose new placement
# reads 1.3 ps more port skew than run r36's. The hold buffer counts are
# held by make hold-count.
[[goal]]
figure = "logic_cells"              # synthesized, buffers and ties aside; r44 93,664, r27 94,431
max    = 94500

[[goal]]
figure = "die_area_um2"             # r27 59,365
max    = 59400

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
min    = 40.8

[[goal]]
figure = "setup_slack_ns"           # r44 +0.0404 at SS, r36 +0.0401, r33 +0.0419
min    = 0.035

[[goal]]
figure = "hold_slack_ns"            # r44 +0.0117 at FF, r36 +0.0114; release 1.1's +0.0098 stands
min    = 0.0098

[[goal]]
figure = "power_mw"                 # r44 60.31 at TT on the bench workload, r36 60.33, r33 60.43
max    = 60.40

[[goal]]
figure = "clock_skew_ns"            # r44 0.0282, r36 0.0280, r33 0.0304
max    = 0.0290

[[goal]]
figure = "port_skew_ns"             # r44 0.0153, r36 0.0140, r33 0.0156
max    = 0.0163
