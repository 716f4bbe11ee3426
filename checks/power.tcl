# ============================================================
# power.tcl
# Typical-corner power of one activity window
# ============================================================
# openroad -exit -no_init checks/power.tcl, with KIT_DIR, CHECK_DEF,
# CHECK_SAIF, CHECK_SCOPE and CHECK_SUMMARY set

source flow/settings.tcl
set kit     $::env(KIT_DIR)
set lib_dir $kit/lib/NLDM

proc stop {message} {
    puts "power: $message"
    exit 1
}

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef

foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc
source $kit/setRC.tcl
set_thread_count 2
set block [ord::get_db_block]

# ------------------------------------------------------------
# Activity
# ------------------------------------------------------------

# Every pin of the simulated netlist must take its activity from the window.
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
set annotation [file rootname $::env(CHECK_SUMMARY)].annotation
report_activity_annotation > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    stop "no annotation counts in $annotation"
}
set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$coverage < 99.0} {
    stop [format "activity on %.1f%% of pins only (%d of %d)" $coverage $annotated [expr {$annotated + $unannotated}]]
}

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# Before the flow has built its tree the clock port drives every sink. A
# tree of the flow's buffers is then estimated here, so that the idle figure
# carries the tree that it is most sensitive to. Its buffers take the
# activity of their clock gate or of the clock root.
set root_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$root_sinks > 64} {
    set_wire_rc -clock -layer M5
    clock_tree_synthesis -root_buf $flow(cts_root_buffer) -buf_list $flow(cts_buffers)
    set tree "estimated from $root_sinks sinks on the clock root"
} else {
    set tree "the layout's own"
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

# A routed design is extracted, a placed one estimated from placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $::env(CHECK_SUMMARY)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------

report_power -digits 6

# Groups of the design total: total, sequential, combinational, clock,
# macro and pad, each internal, switching, leakage and total in watts
set groups [sta::design_power [sta::cmd_scene]]
set names  {total sequential combinational clock macro pad}
if {[llength $groups] != 4 * [llength $names]} {
    stop "unexpected power groups: $groups"
}
set channel [open $::env(CHECK_SUMMARY) w]
foreach name $names {
    lassign [lrange $groups [expr {4 * [lsearch $names $name]}] end] internal switching leakage total
    puts $channel [format "%-14s %14.6e %14.6e %14.6e %14.6e" $name $internal $switching $leakage $total]
}
puts $channel [format "activity %.2f%% of %d pins" $coverage [expr {$annotated + $unannotated}]]
puts $channel "tree $tree"
puts $channel "parasitics $parasitics"
close $channel
