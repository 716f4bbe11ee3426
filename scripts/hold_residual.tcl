# ============================================================
# hold_residual.tcl
# Endpoint hold slack at FF under each stage's parasitics
# ============================================================
# Run by the router on a routed stage (FLOW_INPUT); writes one line an
# endpoint and parasitics set to FLOW_OUTPUT, read by scripts/hold_residual.py:
#   SET ENDPOINT CLASS SLACK_PS
# The slack is the worse of scenes FF and scan_FF. The two extractions are
# kept beside FLOW_OUTPUT as SPEF. The last set repeats the one before it
# with the router timer set as the sign-off timer reads gates.

set ::clock_tree_built 1
source flow/setup.tcl
set_thread_count 4
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set output $::env(FLOW_OUTPUT)
set root   [file rootname $output]
set table  [open $output w]

# ------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------

# Scan input of a scan flop, other register inputs, SRAM macro inputs, and
# the rest (ports, clock gates)
proc endpoint_class {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { return other }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return sram }
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} { return scan }
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} { return flop }
    }
    return other
}

proc write_slacks {set} {
    global table
    set paths [find_timing_paths -path_delay min -scenes {FF scan_FF} \
                   -group_path_count 100000000 -endpoint_path_count 1]
    set slacks {}
    set pins {}
    foreach path $paths {
        set pin   [get_property $path endpoint]
        set name  [string map {\\ {}} [get_full_name $pin]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} { error "hold_residual: $name has slack '$slack' under $set" }
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
            dict set pins $name $pin
        }
    }
    if {![dict size $slacks]} { error "hold_residual: no timed endpoint under $set" }
    dict for {name slack} $slacks {
        puts $table [format "%s %s %s %.3f" $set $name [endpoint_class [dict get $pins $name]] $slack]
    }
    puts [format "hold_residual: %-12s %6d endpoints, worst hold at FF %6.1f ps" \
              $set [dict size $slacks] [tcl::mathfunc::min {*}[dict values $slacks]]]
}

proc cut_resistances {} {
    lmap layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} continue
        list [$layer getName] [$layer getResistance]
    }
}

proc read_corners {spef} {
    foreach scene {SS FF scan_SS scan_FF} {
        read_spef -corner $scene $spef
    }
}

# ------------------------------------------------------------
# Extractions
# ------------------------------------------------------------

# As the ECO extracts, with the vias that the kit set-up gives
puts "hold_residual: cut resistances [cut_resistances]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef ${root}_eco.spef

# As sign-off extracts. It sets each via's resistance in ohms on the
# technology before it extracts, so the layout's own values are put back
# afterwards for the global-route estimates.
set kit_cuts [cut_resistances]
set signoff_cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} $signoff_cuts {
    [$tech findLayer $name] setResistance $ohms
}
puts "hold_residual: cut resistances [cut_resistances]"
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef ${root}_signoff.spef
foreach cut $kit_cuts {
    [$tech findLayer [lindex $cut 0]] setResistance [lindex $cut 1]
}

# ------------------------------------------------------------
# Placement estimates, as in the tree stage
# ------------------------------------------------------------

set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_slacks placement
source $kit/setRC.tcl

# ------------------------------------------------------------
# Global-route estimates, as in the route stage
# ------------------------------------------------------------

# The routed database holds no global routes, so they are made again here.
# The detailed wires are left as they are.
set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_clock_layer)-$flow(max_layer)
set_global_routing_layer_adjustment $flow(min_layer)-$flow(max_layer) $flow(route_adjustment)
global_route -congestion_iterations 30
estimate_parasitics -global_routing
write_slacks global_route

# ------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------

read_corners ${root}_eco.spef
write_slacks eco

read_corners ${root}_signoff.spef
write_slacks signoff_rc

# Sign-off's own SPEF, where HOLD_SIGNOFF_SPEF names it, leaves only the
# difference between the two timers.
if {[info exists ::env(HOLD_SIGNOFF_SPEF)]} {
    read_corners $::env(HOLD_SIGNOFF_SPEF)
    write_slacks signoff_spef
}

# Router timer as the sign-off timer reads gates
source tools/views_timer.tcl
write_slacks single_inputs

close $table
