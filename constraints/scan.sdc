# ============================================================
# scan.sdc
# Scan mode constraints, both clocks at 100 MHz
# ============================================================
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Scan mode: test_mode is held high, scan_en switches between shift and capture
set_case_analysis 1 [get_ports test_mode]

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

# Core clock ports: streams, core reset and the fifteen core chains
set core_in_ports  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out_ports [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 4000 $core_in_ports
set_input_delay  {*}$core_outside -min 0    $core_in_ports
set_output_delay {*}$core_outside -max 4000 $core_out_ports
set_output_delay {*}$core_outside -min 0    $core_out_ports

# Register clock ports: register port, register reset and the register chain
set register_in_ports  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[15]}]
set register_out_ports [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[15]}]
set_input_delay  {*}$register_outside -max 4000 $register_in_ports
set_input_delay  {*}$register_outside -min 0    $register_in_ports
set_output_delay {*}$register_outside -max 4000 $register_out_ports
set_output_delay {*}$register_outside -min 0    $register_out_ports

# Scan enable reaches the chains of both clocks, which the tester runs in
# step at the same period
set_input_delay {*}$core_outside     -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside     -min 0    [get_ports scan_en]
set_input_delay {*}$register_outside -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$register_outside -min 0    [get_ports scan_en] -add_delay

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
