# ============================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------

# A flop's clock is followed back through clock gates and buffers to the port.
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        set input  [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set upstream [$driver findITerm $input]
        if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} {
            error "scan: the clock of [$driver getName] has no source"
        }
        return [clock_port [$upstream getNet]]
    }
    error "scan: net [$net getName] has no driver"
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend domains $port $inst
}

# ------------------------------------------------------------
# Chain order
# ------------------------------------------------------------

# Each chain runs up the west half of its slice and back down the east half,
# so that it starts and ends near the pins on the south edge.
proc slice_order {flops} {
    set placed [lsort -real -index 1 [lmap inst $flops {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]]
    set half [expr {[llength $placed] / 2}]
    set up   [lsort -real -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -real -index 2 -decreasing [lrange $placed $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

proc cut_slices {flops count} {
    set placed [lsort -real -index 1 [lmap inst $flops {
        lassign [$inst getLocation] x y
        list $inst $x
    }]]
    set slices {}
    set total  [llength $placed]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * $total / $count}]
        set last  [expr {($slice + 1) * $total / $count - 1}]
        lappend slices [lmap entry [lrange $placed $first $last] { lindex $entry 0 }]
    }
    return $slices
}

set chains {}
foreach flops [cut_slices [dict get $domains clk] $flow(core_chains)] {
    lappend chains [slice_order $flops]
}
foreach flops [cut_slices [dict get $domains reg_clk] $flow(register_chains)] {
    lappend chains [slice_order $flops]
}
foreach port [dict keys $domains] {
    if {$port ni {clk reg_clk}} {
        error "scan: flops clocked from $port fit no chain"
    }
}

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------

# Outside test mode each scan output is held low by an AND with test_mode;
# the constant that synthesis left on the port is taken off.
proc remove_if_unused {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
        if {[$iterm isOutputSignal]} return
        if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] { remove_if_unused [$iterm getInst] }
    }
}

set test_mode [[$block findBTerm test_mode] getNet]
set and_cell  [$db findMaster AND2x2_ASAP7_75t_R]
set index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_link_[$inst getName]"]
        }
        set previous [$output getNet]
    }

    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_unused $driver
    }
    set gate [odb::dbInst_create $block $and_cell "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $port_net
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}
global_connect

source flow/scan_record.tcl
write_scan_record [file rootname $::env(FLOW_OUTPUT)].chains $chains
