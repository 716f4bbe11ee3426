# ============================================================
# ofe4.limits.toml
# Swell-OFE four-lane targets from the specification
# ============================================================

kind  = "block"
kit   = "asap7"
cells = 190000          # ceiling: twice the four-lane estimate of 95,000

[limits]
ir_drop_pct = 3         # static drop per rail

# ------------------------------------------------------------
# Corners
# ------------------------------------------------------------

[[corner]]
name = "SS"             # 0.63 V, 100 C: setup
role = "slow"

[[corner]]
name = "TT"             # power and IR drop
role = "typical"

[[corner]]
name = "FF"             # hold
role = "fast"

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

[timing]
max_delay_ns = 1.176    # crossings and asynchronous inputs: one core period

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176  # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["scan"]
period_ns      = 10.0   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "scan"]
period_ns      = 10.0   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.035]

# ------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------

[[timing.port]]
name      = "s_axis_tready"
modes     = ["func"]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 0.60]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "m_axis_tready"
modes    = ["func"]
input_ns = [0.0, 0.60]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
output_ns = [0.0, 0.53]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------
# Ports, scan mode
# ------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["scan"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 2.0

# ------------------------------------------------------------
# Throughput
# ------------------------------------------------------------

[[goal]]
figure = "bench_lanes"              # FIGURE lanes of the workload run
min    = 4

[[goal]]
figure = "bench_iteration_cycles"   # FIGURE iteration_cycles of the workload run
max    = 1040

[[goal]]
figure = "bench_frame_rate_fps"     # FIGURE frame_rate_fps of the workload run, without skipping
min    = 40.0

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# Core at 53% utilization (scan cells plus 10%, taps and ten macros)
# plus the core margin: about 59,400 um2 for the four-lane estimate,
# with about 2% for the estimate.
[[goal]]
figure = "die_area_um2"
max    = 60600
