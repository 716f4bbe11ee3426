# ============================================================
# synth.tcl
# gatesyn script: ofe netlist at the slow corner
# ============================================================
# gatesyn tools/synth.tcl OUT_DIR FILE_LIST DEFINES
# DEFINES holds one NAME=VALUE a line: the design description's defines,
# among them the lane count.

lassign $argv out_dir file_list defines_file
set kit     $::env(KIT_DIR)
set lib_dir $kit/lib/NLDM

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

# The first library sets the units (ps, fF). Every Vt is offered and the
# leakage price keeps SLVT to the critical paths.
set parts {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
           SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz}
foreach vt $::env(SYNTH_VT) {
    foreach part $parts {
        read_liberty $lib_dir/asap7sc7p5t_[format $part $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Scan flops are swapped in after the floorplan, so the plain flops must have
# a scan twin of the same polarity (DFFHQN to SDFH). Clock gates come only
# from the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* TAPCELL* FILLER* DECAP*}

# SYNTH_THREADS caps the threads where runs go side by side.
if {[info exists ::env(SYNTH_THREADS)]} {
    set_thread_count $::env(SYNTH_THREADS)
} else {
    set_thread_count 8
}
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $kit/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

# Registers keep their names and polarity, so that the equivalence check and
# sign-off's RTL comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A counting run keeps the units apart, so that each cell carries its unit's
# path; the flow's netlist is built flat.
if {[info exists ::env(SYNTH_KEEP)]} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel
if {$defines_file eq ""} {
    error "synth: no defines file; the lane count must come from the design description"
}
set defines {}
set channel [open $defines_file]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} { lappend defines -define [string trim $line] }
}
close $channel
if {[lsearch -glob $defines OFE_LANES=*] < 0} {
    error "synth: $defines_file gives no OFE_LANES"
}
read_rtl -top ofe {*}$defines {*}$sources
link_design ofe

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------

# The longest search costs under a minute and gives about 3% fewer cells than
# the default effort on this design.
synthesize -effort max -stages $out_dir/stages
report_results
write_netlist -flat -paths $out_dir/ofe.v
report_cell_usage -flat
