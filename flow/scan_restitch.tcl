# ============================================================
# scan_restitch.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================

source flow/scan_record.tcl
set block [ord::get_db_block]
set restitch_start [clock milliseconds]

# ------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------

# Scan inputs and scan output gates that a net reaches through buffers and
# inverters, each with the cells on the way and the inversions among them
proc scan_stops {net} {
    set stops    {}
    set seen     [dict create $net 1]
    set frontier [list [list $net 0 {}]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry current parity cells
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {([string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI")
                || [string match scan_out_gate_* [$inst getName]]} {
                lappend stops [list $iterm $parity $cells]
            } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                set next [[$inst findITerm Y] getNet]
                if {$next eq "NULL" || [dict exists $seen $next]} continue
                dict set seen $next 1
                lappend frontier [list $next [expr {$parity ^ ($kind eq "INV")}] [concat $cells [list $inst]]]
            }
        }
    }
    return $stops
}

# Link k ends at the scan input of flop k, the last one at the output gate.
proc trace_chain {block index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "restitch: scan_in\[$index\] has no net"
    }
    set net   [$port getNet]
    set flops {}
    set links {}
    while {1} {
        set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$index\]"}]
        set stops [scan_stops $net]
        if {[llength $stops] != 1} {
            set names [lmap stop $stops { [[lindex $stop 0] getInst] getName }]
            error "restitch: chain $index cannot be traced $where, which reaches [llength $stops] scan inputs ([join [lrange $names 0 3] {, }])"
        }
        set stop [lindex $stops 0]
        lappend links $stop
        set inst [[lindex $stop 0] getInst]
        if {[string match scan_out_gate_* [$inst getName]]} {
            if {[$inst getName] ne "scan_out_gate_$index" || ![llength $flops]} {
                error "restitch: chain $index cannot be traced $where, which ends at [$inst getName]"
            }
            return [list $flops $links]
        }
        if {[lsearch -exact $flops $inst] >= 0} {
            error "restitch: chain $index cannot be traced $where, which returns to [$inst getName]"
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "restitch: chain $index cannot be traced after [$inst getName], whose QN is open"
        }
    }
}

# ------------------------------------------------------------
# Clock leaves and gates
# ------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "restitch: net [$net getName] has no driver"
}

# The leaf is the cell that drives a flop's clock net, or the clock port.
proc clock_leaf {net} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    return [[net_driver $net] getName]
}

# The nearest clock gate above a clock net, or none when the port is reached
proc clock_gate {net} {
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            error "restitch: the clock tree holds [$driver getName] ($master), which is neither a buffer nor a clock gate"
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc link_kinds {flops} {
    global leaf_of gate_of
    set kinds {0 0 0}
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        set first  [dict get $leaf_of $from]
        set second [dict get $leaf_of $to]
        if {$first eq $second} {
            lset kinds 0 [expr {[lindex $kinds 0] + 1}]
        } elseif {[dict get $gate_of $first] eq [dict get $gate_of $second]} {
            lset kinds 1 [expr {[lindex $kinds 1] + 1}]
        } else {
            lset kinds 2 [expr {[lindex $kinds 2] + 1}]
        }
    }
    return $kinds
}

# ------------------------------------------------------------
# Trace
# ------------------------------------------------------------

set old_chains {}
set old_links  {}
set leaf_of {}
set gate_of {}
for {set index 0} {$index < $flow(core_chains) + $flow(register_chains)} {incr index} {
    lassign [trace_chain $block $index] flops links
    lappend old_chains $flops
    lappend old_links  $links
    foreach flop $flops {
        set clock [[$flop findITerm CLK] getNet]
        if {$clock eq "NULL"} { error "restitch: [$flop getName] has no clock" }
        set leaf [clock_leaf $clock]
        dict set leaf_of $flop $leaf
        if {![dict exists $gate_of $leaf]} {
            dict set gate_of $leaf [clock_gate $clock]
        }
    }
}

# ------------------------------------------------------------
# New order
# ------------------------------------------------------------

# Flops on one leaf run together, so that shift sees no skew between them,
# and the leaves under one clock gate follow each other. Gates go by the mean
# old position of their flops. Within a gate the nearest leaf comes next, and
# within a leaf the nearest flop, to keep long scan wires off the QN nets.
proc mean_order {groups positions} {
    set means {}
    dict for {key members} $groups {
        set sum 0.0
        foreach member $members { set sum [expr {$sum + [dict get $positions $member]}] }
        lappend means [list $key [expr {$sum / [llength $members]}]]
    }
    lmap entry [lsort -real -index 1 $means] { lindex $entry 0 }
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc nearest_path {flops x y} {
    set path {}
    while {[llength $flops]} {
        set steps [lmap flop $flops { distance $flop $x $y }]
        set best  [lsearch -exact $steps [tcl::mathfunc::min {*}$steps]]
        set next  [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend path $next
        lassign [$next getLocation] x y
    }
    return $path
}

set new_chains {}
foreach flops $old_chains {
    set positions {}
    set leaves    {}
    set gates     {}
    set position 0
    foreach flop $flops {
        dict set positions $flop $position
        dict lappend leaves [dict get $leaf_of $flop] $flop
        incr position
    }
    dict for {leaf members} $leaves {
        dict lappend gates [dict get $gate_of $leaf] {*}$members
    }

    lassign [[lindex $flops 0] getLocation] x y
    set order {}
    foreach gate [mean_order $gates $positions] {
        set pending [dict filter $leaves script {leaf members} { expr {[dict get $gate_of $leaf] eq $gate} }]
        while {[dict size $pending]} {
            set nearest Inf
            dict for {leaf members} $pending {
                foreach flop $members {
                    set step [distance $flop $x $y]
                    if {$step < $nearest} {
                        set nearest $step
                        set next    $leaf
                    }
                }
            }
            set path [nearest_path [dict get $pending $next] $x $y]
            dict unset pending $next
            lappend order {*}$path
            lassign [[lindex $path end] getLocation] x y
        }
    }
    lappend new_chains $order
}

# ------------------------------------------------------------
# Restitch
# ------------------------------------------------------------

# A link that the new order keeps stays as it is. Every other scan input,
# and the input of the output gate, moves onto the QN net of its new
# neighbour. The port's buffers stay, and the first flop takes their net.
set moves      {}
set candidates {}
set index 0
foreach flops $old_chains links $old_links order $new_chains {
    set gate_input [lindex $links end 0]
    set old_sources [dict create [lindex $links 0 0] head]
    foreach flop $flops stop [lrange $links 1 end] {
        dict set old_sources [lindex $stop 0] $flop
    }
    set new_sources [dict create [[lindex $order 0] findITerm SI] head $gate_input [lindex $order end]]
    foreach flop [lrange $order 0 end-1] next [lrange $order 1 end] {
        dict set new_sources [$next findITerm SI] $flop
    }

    set head_net [[lindex $links 0 0] getNet]
    dict for {sink source} $new_sources {
        if {[dict get $old_sources $sink] eq $source} continue
        lappend moves $sink [expr {$source eq "head" ? $head_net : [[$source findITerm QN] getNet]}]
    }

    # Every new link is a plain wire, so the inversions of the links dropped
    # must cancel for the chain's own inversion to stay.
    set inversions 0
    foreach stop [lrange $links 1 end] {
        lassign $stop sink parity cells
        if {[dict get $old_sources $sink] eq [dict get $new_sources $sink]} continue
        set inversions [expr {$inversions ^ $parity}]
        lappend candidates {*}[lreverse $cells]
    }
    if {$inversions} {
        error "restitch: chain $index would change its inversion, as the links that it drops invert an odd number of times"
    }
    incr index
}
foreach {sink net} $moves {
    $sink connect $net
}

# Buffers and inverters that served old links alone
set removed {buffers 0 inverters 0}
while {[llength $candidates]} {
    set left {}
    foreach cell $candidates {
        set net [[$cell findITerm Y] getNet]
        if {$net ne "NULL" && [net_loaded $net]} {
            lappend left $cell
            continue
        }
        dict incr removed [expr {[string match INV* [[$cell getMaster] getName]] ? "inverters" : "buffers"}]
        odb::dbInst_destroy $cell
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    if {[llength $left] == [llength $candidates]} break
    set candidates $left
}

# ------------------------------------------------------------
# Checks and record
# ------------------------------------------------------------

set index  0
set totals {0 0 0 0 0 0}
foreach flops $old_chains order $new_chains {
    lassign [trace_chain $block $index] traced
    if {$traced ne $order} {
        error "restitch: chain $index does not trace to its new order"
    }
    set kinds [concat [link_kinds $flops] [link_kinds $order]]
    set totals [lmap total $totals kind $kinds { expr {$total + $kind} }]
    lassign $kinds leaf_before gate_before across_before leaf_after gate_after across_after
    puts "restitch: chain $index links same leaf $leaf_before -> $leaf_after, same gate $gate_before -> $gate_after, across gates $across_before -> $across_after"
    puts "scan: chain $index has [llength $order] flops"
    incr index
}
lassign $totals leaf_before gate_before across_before leaf_after gate_after across_after
puts "restitch: links same leaf $leaf_before -> $leaf_after, same gate $gate_before -> $gate_after, across gates $across_before -> $across_after"
puts [format "restitch: %d scan inputs moved, %d buffers and %d inverters removed, %.1f s" \
          [expr {[llength $moves] / 2}] [dict get $removed buffers] [dict get $removed inverters] \
          [expr {([clock milliseconds] - $restitch_start) / 1000.0}]]

write_scan_record [file rootname $::env(FLOW_OUTPUT)].chains $new_chains
check_output_loads $block restitch
