# ============================================================
# func.sdc
# Functional mode constraints, core clock at 850 MHz
# ============================================================
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk     -period 1176  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Functional mode: test_mode and scan_en are held low and scan_in is held at 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------------
# Variation
# ------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays and checks carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Input stream
set stream_in_ports [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay  {*}$core_outside -max 600 $stream_in_ports
set_input_delay  {*}$core_outside -min 0   $stream_in_ports
set_output_delay {*}$core_outside -max 550 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

# Output stream
set stream_out_ports [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_outside -max 530 $stream_out_ports
set_output_delay {*}$core_outside -min 0   $stream_out_ports
set_input_delay  {*}$core_outside -max 600 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]

# Register port
set register_in_ports  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out_ports [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay  {*}$register_outside -max 4000 $register_in_ports
set_input_delay  {*}$register_outside -min 0    $register_in_ports
set_output_delay {*}$register_outside -max 4000 $register_out_ports
set_output_delay {*}$register_outside -min 0    $register_out_ports

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------

# rst_n is asynchronous to clk and enters the core reset synchronizer; one
# core period bounds its spread.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous to reg_clk and enters the register reset
# synchronizer; one core period bounds its spread.
set_max_delay 1176 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# While reg_rst_n is asserted, the pin itself holds reg_ack and reg_irq low.
# The host sees that fall at any time, so the path from the pin to these
# outputs carries no budget.
set_false_path -from [get_ports reg_rst_n] -to [get_ports {reg_ack reg_irq}]

# ------------------------------------------------------------
# Crossings between reg_clk and clk
# ------------------------------------------------------------

# Register side to core: the START and CLEAR requests enter two-flop
# synchronizers, and the configuration is captured only after the synchronized
# request rises, so one core period bounds every path and hold does not apply.
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]

# Core to register side: BUSY, DONE, ABORT and the acknowledges are levels
# sampled by two-flop synchronizers, and the counters are read only while the
# synchronized BUSY is low; one core period bounds them.
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
