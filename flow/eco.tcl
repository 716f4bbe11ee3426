# ============================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================

set ::clock_tree_built 1
source flow/setup.tcl
source tools/views_timer.tcl

# ------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------

# The layout is extracted outside the router, as sign-off extracts it (see
# flow/extract.tcl), and each scene reads the file for itself.
proc time_corners {title def} {
    global kit
    set spef [file rootname $::env(FLOW_OUTPUT)]_$title.spef
    exec env KIT_DIR=$kit EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
        openroad -exit -no_init flow/extract.tcl > [file rootname $spef].log 2>@1
    foreach scene {SS FF scan_SS scan_FF} {
        read_spef -corner $scene $spef
    }

    # Port budgets count from the mean clock arrival, which the constraints
    # take when they are read, so they are read again on the extracted
    # parasitics and the parasitics after them, as sign-off reads them.
    # Read on estimates, a scan input's hold read 7 ps better than sign-off.
    foreach mode {scan func} {
        set_mode $mode
        read_sdc -mode $mode constraints/$mode.sdc
        set_propagated_clock [all_clocks]
    }
    foreach scene {SS FF scan_SS scan_FF} {
        read_spef -corner $scene $spef
    }
    set setup_slack {}
    foreach {mode prefix} {func "" scan scan_} {
        set setup [worst_slack -max -scene ${prefix}SS]
        puts [format "%-6s %-4s setup at SS: WNS %7.1f ps, TNS %9.1f ps   hold at FF: %6.1f ps" \
            $title $mode $setup [total_negative_slack -max -scene ${prefix}SS] \
            [worst_slack -min -scene ${prefix}FF]]
        dict set setup_slack $mode $setup
    }
    return $setup_slack
}

# Master, place and the net of each pin of every cell, to find what the
# edits touch
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap term [$inst getITerms] { expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]} }]
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Full adders between a port and its first register, traced forward from
# every input and back from every output. The walks stop at clocked cells and
# macros, and the forward one also where the functional mode holds a net
# constant, as test_mode does.
proc port_path_adders {} {
    set block [ord::get_db_block]
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
        if {[$bterm getIoType] ne "INPUT"} {
            lappend backward $net
        } elseif {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] eq "X"} {
            lappend forward $net
        }
    }

    set adders {}
    foreach {direction queue} [list forward $forward backward $backward] {
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {$direction eq "forward" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
                if {[clocked $inst]} continue
                if {[string match FAx* [[$inst getMaster] getName]]} {
                    dict set adders [$inst getName] $inst
                }
                foreach next [$inst getITerms] {
                    set next_net [$next getNet]
                    if {$next_net eq "NULL"} continue
                    if {$direction eq "backward" && [$next isInputSignal]} {
                        lappend queue $next_net
                    } elseif {$direction eq "forward" && [$next isOutputSignal]
                              && [sta::pin_sim_logic_value [get_pins [$inst getName]/[[$next getMTerm] getName]]] eq "X"} {
                        lappend queue $next_net
                    }
                }
            }
        }
    }
    return [dict values $adders]
}

# Registers, latches, clock gates and macros
proc clocked {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------
# Before the edits
# ------------------------------------------------------------

set setup_before [time_corners before [file rootname $::env(FLOW_INPUT)].def]
report_checks -path_delay min -scenes {FF scan_FF} -group_path_count 10 -format end
report_checks -path_delay min -scenes FF -fields {slew cap fanout}
report_checks -path_delay max -scenes {SS scan_SS} -group_path_count 5 -format end

set block [ord::get_db_block]
detailed_route -check_only -output_drc [file rootname $::env(FLOW_OUTPUT)]_before.drc
set violations_before [[$block findMarkerCategory DRC] getMarkerCount]
set antennas_before [check_antennas]
set cells_before [cell_states]

# ------------------------------------------------------------
# Edits
# ------------------------------------------------------------

set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_clock_layer)-$flow(max_layer)
set_global_routing_layer_adjustment $flow(min_layer)-$flow(max_layer) $flow(route_adjustment)
global_route -start_incremental

# Functional and metal-only changes go here, before the repair.

# The model writer leaves out a full adder's arc from its carry output to its
# sum output, so a port path through that arc comes out too short in the
# timing models. Each full adder on a port path is therefore rebuilt from a
# majority gate, an inverter and two exclusive-OR gates, with the input that
# arrives last in the last stage.
set_mode func
set rebuilt 0
foreach adder [port_path_adders] {
    set name [$adder getName]
    regexp {_ASAP7_75t_(\w+)$} [[$adder getMaster] getName] -> flavour
    lassign [$adder getLocation] x y
    set region [$adder getRegion]
    set net {}
    foreach pin {A B CI CON SN} {
        dict set net $pin [[$adder findITerm $pin] getNet]
    }
    set inputs [lsort -real -index 1 [lmap pin {A B CI} {
        set arrival [get_property [get_pins $name/$pin] arrival_max]
        list $pin [expr {$arrival eq "" ? 0 : $arrival}]
    }]]
    lassign [lmap entry $inputs { dict get $net [lindex $entry 0] }] first second last
    odb::dbInst_destroy $adder

    set cells {}
    if {[dict get $net SN] ne "NULL"} {
        set partial [odb::dbNet_create $block ${name}_partial_sum]
        lappend cells [list XOR2x2 ${name}_partial [list A $first B $second Y $partial]] \
                      [list XNOR2x2 ${name}_sum [list A $last B $partial Y [dict get $net SN]]]
    }
    if {[dict get $net CON] ne "NULL"} {
        set carry [odb::dbNet_create $block ${name}_carry_out]
        lappend cells [list MAJx2 ${name}_majority [list A $first B $second C $last Y $carry]] \
                      [list INVx1 ${name}_carry [list A $carry Y [dict get $net CON]]]
    }
    foreach cell $cells {
        lassign $cell master_name inst_name pins
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master_name}_ASAP7_75t_$flavour] $inst_name]
        foreach {pin pin_net} $pins {
            [$inst findITerm $pin] connect $pin_net
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$region ne "NULL"} { $region addInst $inst }
    }
    incr rebuilt
}
set remaining [llength [port_path_adders]]
puts "eco: $rebuilt full adders on port paths rebuilt, $remaining left"
if {$remaining > 0} {
    error "eco: $remaining full adders remain on port paths"
}

repair_design
repair_timing -setup -setup_margin $flow(eco_setup_margin) -sequence {size buffer}

# The SRAM inputs are repaired to their own margin, which a wider hold
# uncertainty on the macros' clock pins stands for during the repair. It
# replaces the constraints' 10 ps there and is taken off again afterwards.
set macros 0
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            lappend sram_clock_pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$term getMTerm] getName]]
        }
    }
}
if {[llength $sram_clock_pins] != $macros} {
    error "eco: [llength $sram_clock_pins] clock pins found on $macros SRAM macros"
}
set sram_uncertainty [expr {10 + $flow(eco_sram_hold_margin) - $flow(eco_hold_margin)}]
puts "eco: hold uncertainty $sram_uncertainty ps on [llength $sram_clock_pins] SRAM clock pins during the repair"

# Only ends under the margin get buffers. Without -hold_missed_only the repair
# also pads ends that meet the margin narrowly, which took a hundred times as
# many buffers on this block.
proc repair_hold {} {
    global flow sram_clock_pins sram_uncertainty
    foreach mode {func scan} {
        set_mode $mode
        set_clock_uncertainty -hold $sram_uncertainty $sram_clock_pins
    }
    repair_timing -hold -hold_margin $flow(eco_hold_margin) -setup_margin $flow(eco_setup_margin) \
        -hold_missed_only -skip_cell_moves -skip_placing_again
    foreach mode {func scan} {
        set_mode $mode
        unset_clock_uncertainty -hold $sram_clock_pins
    }
}
repair_hold

# ------------------------------------------------------------
# Placing and routing the edits
# ------------------------------------------------------------

# Cells that kept their master are held in place, so that only new and
# resized cells find sites. The nets of every changed cell are routed again.
proc route_edits {cells_before} {
    global flow block

    # Legalization
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && ![$inst isFixed]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Touched nets
    set cells_after [cell_states]
    set touched_nets {}
    set moved 0
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend touched_nets {*}[lindex $state 3]
            continue
        }
        set previous [dict get $cells_before $name]
        if {[lrange $previous 0 2] ne [lrange $state 0 2]} {
            if {[lindex $previous 0] eq [lindex $state 0]} { incr moved }
            lappend touched_nets {*}[lindex $previous 3] {*}[lindex $state 3]
            continue
        }
        foreach previous_net [lindex $previous 3] net [lindex $state 3] {
            if {$previous_net ne $net} { lappend touched_nets $previous_net $net }
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} { lappend touched_nets {*}[lindex $state 3] }
    }
    set touched_nets [lsort -unique [lsearch -all -inline -not -exact $touched_nets ""]]
    set rerouted 0
    foreach name $touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: [llength $touched_nets] nets touched, $rerouted wires removed, $moved unchanged cells moved"
    global_route -end_incremental

    # Detailed routing
    detailed_route -bottom_routing_layer $flow(min_layer) -top_routing_layer $flow(max_layer) \
        -output_drc [file rootname $::env(FLOW_OUTPUT)].drc
    write_db $::env(FLOW_OUTPUT)
    write_def [file rootname $::env(FLOW_OUTPUT)].def
}
route_edits $cells_before
set violations_after [[$block findMarkerCategory DRC] getMarkerCount]
set antennas_after [check_antennas]

# ------------------------------------------------------------
# After the edits
# ------------------------------------------------------------

set setup_after [time_corners after [file rootname $::env(FLOW_OUTPUT)].def]

# Rerouting the touched nets can take an end that the repair left at its
# margin under the goal and the residual (a register input of ofe4 fell from
# 12.1 to 10.1 ps), so a second round repairs and routes those ends alone.
set hold_after [tcl::mathfunc::min [worst_slack -min -scene FF] [worst_slack -min -scene scan_FF]]
if {$hold_after < $flow(eco_second_round)} {
    puts [format "eco: hold at FF %.1f ps after routing, under %.1f ps, so a second round follows" \
              $hold_after $flow(eco_second_round)]
    set cells_before [cell_states]
    global_route -start_incremental
    repair_hold
    route_edits $cells_before
    set violations_after [[$block findMarkerCategory DRC] getMarkerCount]
    set antennas_after [check_antennas]
    set setup_after [time_corners second [file rootname $::env(FLOW_OUTPUT)].def]
}
report_checks -path_delay min -scenes {FF scan_FF} -group_path_count 10 -format end
report_checks -path_delay max -scenes {SS scan_SS} -group_path_count 5 -format end
puts "eco: router violations $violations_before before, $violations_after after;\
 antenna violations $antennas_before before, $antennas_after after"

# The stage fails where it leaves the layout worse than it found it.
if {$violations_after > $violations_before || $antennas_after > $antennas_before} {
    error "eco: the edits added router or antenna violations"
}
dict for {mode setup} $setup_after {
    if {$setup < 0 && $setup < [dict get $setup_before $mode]} {
        error "eco: setup at SS in mode $mode fell to $setup ps"
    }
}
