# ============================================================
# eco.tcl
# Metal revision 1 from the spare groups
# ============================================================

# One script for both blocks, run once a step: edit, route, branch,
# branch_high, finish and timing. ECO_DIR is the revision's build folder.
set step    $::env(ECO_STEP)
set eco_dir $::env(ECO_DIR)
if {$step ni {edit route branch branch_high finish timing}} { error "eco: unknown step '$step'" }

proc plain {name} {
    string map {\\ {}} $name
}

proc read_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    lmap line [split $text "\n"] { expr {[string trim $line] eq "" || [string match #* $line] ? [continue] : $line} }
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

# Kit views for the sessions that start from DEF
proc read_views {} {
    set kit $::env(KIT_DIR)
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram_256x128.lef
    read_lef $kit/lef/fakeram_256x64.lef
}

# ============================================================
# Edit
# ============================================================

if {$step eq "edit"} {
    set ::clock_tree_built 1
    source flow/setup.tcl
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    # ------------------------------------------------------------
    # Registers by their RTL names
    # ------------------------------------------------------------

    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] -> name]} {
            dict lappend registers $name $inst
        }
    }

    proc register {name} {
        if {![dict exists $::registers $name]} { error "eco: no register $name" }
        set found [dict get $::registers $name]
        if {[llength $found] != 1} { error "eco: [llength $found] registers named $name" }
        lindex $found 0
    }

    proc pin_net {inst pin} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { error "eco: [plain [$inst getName]] has no pin $pin" }
        set net [$term getNet]
        if {$net eq "NULL"} { error "eco: [plain [$inst getName]]/$pin is open" }
        return $net
    }

    proc loads {net} {
        set terms {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { lappend terms $term }
        }
        return $terms
    }

    proc driver_inst {net} {
        set term [$net getFirstOutput]
        expr {$term eq "NULL" ? "NULL" : [$term getInst]}
    }

    proc clocked {inst} {
        set master [$inst getMaster]
        if {[$master isBlock]} { return 1 }
        foreach term [$master getMTerms] {
            if {[$term getSigType] eq "CLOCK"} { return 1 }
        }
        return 0
    }

    # Buffers count 0 and inverters 1; anything else ends the walk.
    proc inversion {inst} {
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)[0-9x]} $master]} { return 0 }
        if {[regexp {^INV} $master]} { return 1 }
        return ""
    }

    # Register and output pin behind a net, through buffers and inverters,
    # with the parity of the inversions on the way
    proc source_of {net} {
        set parity 0
        while {1} {
            set inst [driver_inst $net]
            if {$inst eq "NULL"} { return {} }
            if {[clocked $inst]} {
                set pin [[[$net getFirstOutput] getMTerm] getName]
                return [list $inst $pin $parity]
            }
            set step [inversion $inst]
            if {$step eq ""} { return {} }
            set parity [expr {$parity ^ $step}]
            set net [pin_net $inst A]
        }
    }

    # Cells whose output reaches only this net's one load, back from a
    # register's data pin
    proc exclusive_cone {net} {
        set cone {}
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            set inst [driver_inst $net]
            if {$inst eq "NULL" || [clocked $inst] || [llength [loads $net]] != 1 || [llength [$net getBTerms]]} continue
            if {[dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] $inst
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
            }
        }
        return $cone
    }

    # ------------------------------------------------------------
    # Nets of the three changes
    # ------------------------------------------------------------

    # Interrupt: ABORT's pin in the interrupt register's own cone takes
    # (ABORT or BAD_PACKET), so the new term lies below the reset with it.
    set irq_register   [register u_regs.irq_level]
    set abort_register [register u_regs.u_status_sync.sync_out\[2\]]
    set bad_register   [register u_regs.u_status_sync.sync_out\[4\]]
    set cone [exclusive_cone [pin_net $irq_register D]]
    set abort_pins {}
    dict for {name inst} $cone {
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            if {[dict exists $cone [[driver_inst [$term getNet]] getName]]} continue
            lassign [source_of [$term getNet]] source pin parity
            if {$source eq $abort_register && $pin eq "QN"} {
                lappend abort_pins [list $term [expr {$parity ^ 1}]]
            }
        }
    }
    if {[llength $abort_pins] != 1} {
        error "eco: ABORT enters the interrupt register's cone at [llength $abort_pins] pins, not one"
    }
    lassign [lindex $abort_pins 0] abort_pin abort_parity
    set abort_net [$abort_pin getNet]
    set bad_net   [pin_net $bad_register QN]

    # Read data: the ID's address decode is the data of read data bits 26
    # and 27, which no other field reaches. Both the pin that takes the new
    # term and the net that gives the decode are picked along buffer and
    # inverter chains where the wiring stays lowest, since the router lays
    # every net that changes afresh and an upper layer left by a net is a
    # changed mask.
    proc top_level {net} {
        set wire [$net getWire]
        if {$wire eq "NULL"} { return 0 }
        set top 0
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} { set top [expr {max($top, [[$shape getTechLayer] getRoutingLevel])}] }
        }
        return $top
    }

    # Input pins on the way to a register's data pin through cells that
    # feed nothing else, with the inversions between each and the data
    proc splice_points {register} {
        set term   [$register findITerm D]
        set parity 0
        set points [list [list $term 0]]
        while {1} {
            set net  [$term getNet]
            set inst [driver_inst $net]
            if {$inst eq "NULL" || [clocked $inst] || [llength [loads $net]] != 1} break
            set step [inversion $inst]
            if {$step eq ""} break
            set term   [$inst findITerm A]
            set parity [expr {$parity ^ $step}]
            lappend points [list $term $parity]
        }
        return $points
    }

    # Nets that carry one signal back through buffers and inverters
    proc tap_points {net} {
        set parity 0
        set points [list [list $net 0]]
        while {1} {
            set inst [driver_inst $net]
            if {$inst eq "NULL" || [clocked $inst]} break
            set step [inversion $inst]
            if {$step eq ""} break
            set net    [pin_net $inst A]
            set parity [expr {$parity ^ $step}]
            lappend points [list $net $parity]
        }
        return $points
    }

    proc lowest {points net_of} {
        set best ""
        foreach point $points {
            set level [top_level [{*}$net_of [lindex $point 0]]]
            puts "eco: candidate [plain [[{*}$net_of [lindex $point 0]] getName]] parity [lindex $point 1] top level $level"
            if {$best eq "" || $level < [lindex $best 2]} { set best [concat $point $level] }
        }
        return $best
    }

    proc term_net {term} { $term getNet }
    proc same_net {net} { return $net }

    set read_register [register u_reg_port.reg_rdata\[0\]]
    set taps {}
    foreach bit {26 27} {
        if {[dict exists $registers u_reg_port.reg_rdata\[$bit\]]} {
            foreach point [tap_points [pin_net [register u_reg_port.reg_rdata\[$bit\]] D]] {
                if {[lsearch -exact -index 0 $taps [lindex $point 0]] < 0} { lappend taps $point }
            }
        }
    }
    if {![llength $taps]} { error "eco: neither read data bit 26 nor 27 is a register" }
    lassign [lowest [splice_points $read_register] term_net] read_pin read_parity
    lassign [lowest $taps same_net] decode_net decode_parity
    set read_net [$read_pin getNet]

    # Bad packet: CLEAR's rise is the synchronized request high while the
    # seen flag is low, and both registers give only QN.
    set packet_register [register u_ctrl.bad_packet]
    set clear_register  [register u_ctrl.u_request_sync.sync_out\[1\]]
    set seen_register   [register u_ctrl.clear_request_seen]
    set packet_net [pin_net $packet_register D]
    set clear_net  [pin_net $clear_register QN]
    set seen_net   [pin_net $seen_register QN]

    # ------------------------------------------------------------
    # Changes
    # ------------------------------------------------------------

    # Each change lists its cells as {role type inputs output}, where an
    # input is an existing net, a cell's output by role, or "low" for the
    # group's tie-low net, and its target pins as {pin source}.
    set changes {}
    if {$abort_parity} {
        dict set changes interrupt cells {
            {nand NAND {A abort B bad} and_n}
            {inv  INV  {A nand}        and}
        }
        dict set changes interrupt output inv
    } else {
        dict set changes interrupt cells {
            {inv  INV  {A abort}        abort_n}
            {nand NAND {A inv B bad}    or}
        }
        dict set changes interrupt output nand
    }
    dict set changes interrupt nets   [list abort $abort_net bad $bad_net]
    dict set changes interrupt target [list $abort_pin]

    # The pin takes (data or decode), or its complement where the chain to
    # the register inverts; either net may carry its signal inverted.
    switch $read_parity$decode_parity {
        00 { dict set changes read_data cells {
                 {nor NOR {A data B decode}  or_n}
                 {inv INV {A nor}            or}
             }
             dict set changes read_data output inv }
        01 { dict set changes read_data cells {
                 {inv  INV  {A data}          data_n}
                 {nand NAND {A inv B decode}  or}
             }
             dict set changes read_data output nand }
        10 { dict set changes read_data cells {
                 {inv INV {A data}           data_n}
                 {nor NOR {A inv B decode}   or_n}
             }
             dict set changes read_data output nor }
        11 { dict set changes read_data cells {
                 {nand NAND {A data B decode} or_n}
                 {inv  INV  {A nand}          or}
             }
             dict set changes read_data output inv }
    }
    dict set changes read_data nets   [list data $read_net decode $decode_net]
    dict set changes read_data target [list $read_pin]

    dict set changes bad_packet cells {
        {seen  INV {A seen_n}                              seen}
        {oai   OAI {A1 clear_n A2 seen B1 data B2 low}     hold_n}
        {inv   INV {A oai}                                 hold}
    }
    dict set changes bad_packet output inv
    dict set changes bad_packet nets   [list seen_n $seen_net clear_n $clear_net data $packet_net]
    dict set changes bad_packet target [list [$packet_register findITerm D]]

    # ------------------------------------------------------------
    # Spare groups
    # ------------------------------------------------------------

    # Cells by group and type, in the record's order
    set free {}
    set centres {}
    set boxes {}
    dict for {name entry} $::spare_record {
        lassign $entry group master role
        if {$role in {flop tie}} continue
        regexp {^spare_\d+_\d+_([A-Z]+)\d+$} $name -> type
        set inst [$block findInst $name]
        dict lappend free $group [list $type $inst]
        set box [$inst getBBox]
        dict lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict for {group list} $boxes {
        set lx [tcl::mathfunc::min {*}[lmap box $list { lindex $box 0 }]]
        set ly [tcl::mathfunc::min {*}[lmap box $list { lindex $box 1 }]]
        set ux [tcl::mathfunc::max {*}[lmap box $list { lindex $box 2 }]]
        set uy [tcl::mathfunc::max {*}[lmap box $list { lindex $box 3 }]]
        dict set centres $group [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
    }

    # Centre of the cells whose pins a change serves
    proc pin_centre {terms} {
        set xs {}
        set ys {}
        foreach term $terms {
            set box [[$term getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }

    # The nearest group that still holds every type a change needs
    proc take_group {change needed x y} {
        set ranked [lsort -real -index 1 [lmap {group centre} $::centres {
            lassign $centre cx cy
            list $group [expr {abs($cx - $x) + abs($cy - $y)}]
        }]]
        set first [lindex $ranked 0 0]
        set passed {}
        foreach entry $ranked {
            lassign $entry group distance
            set cells [dict get $::free $group]
            set chosen {}
            set short ""
            foreach type $needed {
                set index [lsearch -index 0 $cells $type]
                if {$index < 0} {
                    set short $type
                    break
                }
                lappend chosen [lindex $cells $index 1]
                set cells [lreplace $cells $index $index]
            }
            if {$short ne ""} {
                puts "eco: $change passes over $group, which has no free $short left"
                lappend passed "$group has no free $short"
                continue
            }
            dict set ::free $group $cells
            set reason [expr {$group eq $first ? "nearest" : [join $passed {, }]}]
            return [list $group $distance $chosen $reason]
        }
        error "eco: no group holds the cells of change $change"
    }

    # ------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------

    set touched {}
    set losing {}
    set record {}
    set summary {}

    proc touch {net} {
        if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
    }

    proc move_pin {term net} {
        set old [$term getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            touch $old
            dict set ::losing [$old getName] 1
            $term disconnect
        }
        $term connect $net
        touch $net
    }

    dict for {change spec} $changes {
        set nets    [dict get $spec nets]
        set targets [dict get $spec target]
        set served  $targets
        foreach {key net} $nets {
            if {[$net getFirstOutput] eq "NULL"} { error "eco: net [$net getName] of change $change has no driver" }
            lappend served [$net getFirstOutput]
        }
        lassign [pin_centre $served] x y
        set needed [lmap cell [dict get $spec cells] { lindex $cell 1 }]
        lassign [take_group $change $needed $x $y] group distance insts reason
        puts [format "eco: %-10s takes %s at %.1f um from its pins, %s (%s)" $change $group \
                  [expr {double($distance) / $dbu}] $reason [join [lmap inst $insts { plain [$inst getName] }] {, }]]
        lappend summary [list $change $group [expr {double($distance) / $dbu}] $reason]

        # Outputs first, so that later inputs can name them
        set outputs {}
        foreach cell [dict get $spec cells] inst $insts {
            lassign $cell role type pins output_name
            set net [odb::dbNet_create $block eco1_${change}_$output_name]
            $net setSigType SIGNAL
            dict set outputs $role $net
            $inst setDoNotTouch 0
            move_pin [$inst findITerm Y] $net
        }
        foreach cell [dict get $spec cells] inst $insts {
            lassign $cell role type pins output_name
            set line [list $group [plain [$inst getName]] [[$inst getMaster] getName] $change]
            foreach {pin source} $pins {
                if {$source eq "low"} continue
                if {[dict exists $nets $source]} {
                    set net [dict get $nets $source]
                } else {
                    set net [dict get $outputs $source]
                }
                move_pin [$inst findITerm $pin] $net
                lappend line $pin=[$net getName]
            }
            lappend line Y=[[[$inst findITerm Y] getNet] getName]
            lappend record [join $line]
        }
        foreach term $targets {
            move_pin $term [dict get $outputs [dict get $spec output]]
        }
    }
    apply_spare_dont_touch $block $::spare_record

    # ------------------------------------------------------------
    # Touched nets
    # ------------------------------------------------------------

    # A net that lost a pin loses its wiring. One that only gained a load
    # keeps it and gets a branch to the new pin in a later pass, with the
    # layers that its wiring reaches open to the router.
    set names {}
    set rerouted {}
    set branched {}
    set branched_high {}
    set top [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![dict exists $losing $name]} {
            if {[top_level $net] <= $top} {
                lappend branched $name
            } else {
                lappend branched_high $name
            }
        } else {
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend rerouted $name
        }
        lappend names $name
    }
    puts "eco: [llength $names] nets touched, [llength $rerouted] routed again: [join $rerouted {, }]"
    puts "eco: [llength $branched] nets keep their wiring and get a branch: [join $branched {, }]"
    puts "eco: [llength $branched_high] nets above $::env(ECO_TOP_LAYER) keep their wiring and get a branch: [join $branched_high {, }]"
    write_lines $eco_dir/eco1.rerouted $rerouted
    write_lines $eco_dir/eco1.branched $branched
    write_lines $eco_dir/eco1.branched_high $branched_high

    write_lines $eco_dir/eco1.record [concat {"# group cell master change pin=net"} $record]
    write_lines $eco_dir/eco1.touched $names
    write_lines $eco_dir/eco1.endpoints [lmap inst [list $irq_register $read_register $packet_register] { list [$inst getName]/D }]
    write_lines $eco_dir/eco1.groups [lmap entry $summary { format "%s %s %.1f %s" {*}$entry }]
    write_def $eco_dir/eco1_edit.def
}

# ============================================================
# Route
# ============================================================

# A scratch session holds every other net as special wiring, so that the
# router sees it as fixed and can neither move nor rip it up; an incremental
# run on the database moves neighbours and clock trunks. The first pass lays
# the new and rerouted nets on M2 to ECO_TOP_LAYER. The next two add the
# branches to nets that only gained a load. The router keeps a net's wiring
# only where its layers stay open, so the last pass opens every layer to the
# few nets whose wiring reaches above ECO_TOP_LAYER.
if {$step in {route branch branch_high}} {
    source flow/settings.tcl
    read_views
    set source [dict get {route eco1_edit branch eco1_routed branch_high eco1_branched} $step]
    read_def $eco_dir/$source.def
    set block [ord::get_db_block]
    set nets [read_lines $eco_dir/[dict get {route eco1.rerouted branch eco1.branched branch_high eco1.branched_high} $step]]
    foreach name $nets {
        if {[$block findNet $name] eq "NULL"} { error "eco: net $name is not in $source.def" }
    }

    # Nets laid by the earlier passes stay open to the router. Held as
    # special wiring, they can cover every access point of a spare's pin
    # that a later pass must reach, as at spare_1_5_NAND0/B of ofe.
    set open $nets
    foreach earlier [dict get {route {} branch {eco1.rerouted} branch_high {eco1.rerouted eco1.branched}} $step] {
        lappend open {*}[read_lines $eco_dir/$earlier]
    }

    set held 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $open} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "eco: $step pass holds $held nets as special wiring and routes [llength $nets], with [expr {[llength $open] - [llength $nets]}] of earlier passes open"

    set top [expr {$step eq "branch_high" ? $flow(max_layer) : $::env(ECO_TOP_LAYER)}]
    if {[llength $nets]} {
        set_thread_count $flow(threads)
        set_routing_layers -signal $flow(min_layer)-$::env(ECO_TOP_LAYER)
        set_global_routing_layer_adjustment $flow(min_layer)-$::env(ECO_TOP_LAYER) $flow(route_adjustment)
        global_route
        detailed_route -bottom_routing_layer $flow(min_layer) -top_routing_layer $top \
            -output_drc $eco_dir/eco1_$step.drc
    }
    write_def $::env(FLOW_OUTPUT)
}

# ============================================================
# Finish
# ============================================================

# The revision's database from the spliced DEF, with the base's spare record
# and the revision's own as block properties
if {$step eq "finish"} {
    source flow/settings.tcl
    source flow/spare_record.tcl
    read_views
    read_def $eco_dir/eco1_spliced.def
    set block [ord::get_db_block]

    foreach {property path} [list spare_record $::env(SPARE_RECORD) eco1_record $eco_dir/eco1.record] {
        set channel [open $path]
        odb::dbStringProperty_create $block $property [string trimright [read $channel] "\n"]
        close $channel
    }
    apply_spare_dont_touch $block [read_spare_record]

    write_db $::env(FLOW_OUTPUT)
    write_def [file rootname $::env(FLOW_OUTPUT)].def
    write_verilog -remove_cells [concat {TAPCELL*} $flow(fill_cells)] [file rootname $::env(FLOW_OUTPUT)].v
}

# ============================================================
# Timing
# ============================================================

# Timing on the layout outside the router's extraction, as the base's ECO
# stage times it, at SS for setup and FF for hold in both modes. The
# revision must meet the base's goals, and the router must find nothing.
if {$step eq "timing"} {
    set ::clock_tree_built 1
    source flow/setup.tcl
    source tools/views_timer.tcl
    set block [ord::get_db_block]
    set def   [file rootname $::env(FLOW_INPUT)].def
    set title $::env(ECO_TITLE)

    # Goals of the base's sign-off configuration
    set goals {}
    set figure ""
    foreach line [split [read [set channel [open $::env(ECO_GOALS)]]] "\n"] {
        if {[regexp {^figure\s*=\s*"(\w+)"} $line -> figure]} continue
        if {[regexp {^min\s*=\s*([-\d.]+)} $line -> value] && $figure ne ""} {
            dict set goals $figure [expr {$value * 1000.0}]
        }
        if {[regexp {^\[} $line]} { set figure "" }
    }
    close $channel
    foreach figure {setup_slack_ns hold_slack_ns} {
        if {![dict exists $goals $figure]} { error "eco: $::env(ECO_GOALS) gives no goal $figure" }
    }

    set spef $eco_dir/${title}.spef
    exec env KIT_DIR=$kit EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
        openroad -exit -no_init flow/extract.tcl > $eco_dir/${title}_extract.log 2>@1
    foreach scene {SS FF scan_SS scan_FF} {
        read_spef -corner $scene $spef
    }
    foreach mode {scan func} {
        set_mode $mode
        read_sdc -mode $mode constraints/$mode.sdc
        set_propagated_clock [all_clocks]
    }
    foreach scene {SS FF scan_SS scan_FF} {
        read_spef -corner $scene $spef
    }

    # Whole design
    set lines {}
    set worst_setup 1e9
    set worst_hold  1e9
    foreach {mode prefix} {func "" scan scan_} {
        set setup [worst_slack -max -scene ${prefix}SS]
        set hold  [worst_slack -min -scene ${prefix}FF]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold  [expr {min($worst_hold, $hold)}]
        lappend lines [format "%-9s %-4s setup at SS %7.1f ps  TNS %8.1f ps  hold at FF %6.1f ps" \
                           $title $mode $setup [total_negative_slack -max -scene ${prefix}SS] $hold]
    }

    # Registers that the changes feed
    foreach name [read_lines $eco_dir/eco1.endpoints] {
        set name [lindex $name 0]
        set pin [get_pins $name]
        foreach {mode prefix} {func "" scan scan_} {
            set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes ${prefix}SS] 0] slack]
            set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes ${prefix}FF] 0] slack]
            lappend lines [format "%-9s %-4s %-40s setup at SS %7.1f ps  hold at FF %6.1f ps" \
                               $title $mode [plain $name] $setup $hold]
        }
        report_checks -to $pin -path_delay min -scenes FF -fields {slew cap fanout}
        report_checks -to $pin -path_delay max -scenes SS
    }

    detailed_route -check_only -output_drc $eco_dir/${title}.drc
    set violations [[$block findMarkerCategory DRC] getMarkerCount]
    lappend lines "$title router violations $violations"
    write_lines $::env(FLOW_OUTPUT) $lines
    puts [join $lines "\n"]

    set setup_goal [dict get $goals setup_slack_ns]
    set hold_goal  [dict get $goals hold_slack_ns]
    if {$worst_setup < $setup_goal} { error [format "eco: setup at SS %.1f ps, under the goal of %.1f ps" $worst_setup $setup_goal] }
    if {$worst_hold < $hold_goal}   { error [format "eco: hold at FF %.1f ps, under the goal of %.1f ps" $worst_hold $hold_goal] }
    if {$violations > 0}            { error "eco: $violations router violations" }
}
