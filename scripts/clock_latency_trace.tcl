# ============================================================
# clock_latency_trace.tcl
# Core clock tree and its arrivals at SS
# ============================================================

set ::clock_tree_built 1
source flow/setup.tcl
set_thread_count 4
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach mode {scan func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

if {[info exists ::env(TRACE_SPEF)]} {
    if {![file exists $::env(TRACE_SPEF)]} { error "clock_latency_trace: no SPEF $::env(TRACE_SPEF)" }
    source tools/views_timer.tcl
    read_spef -corner SS $::env(TRACE_SPEF)
    set parasitics "SPEF $::env(TRACE_SPEF)"
} else {
    set_wire_rc -clock -layer M5
    source tools/views_timer.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# ------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------

# Sign-off's mean clock arrival takes each register midway between its early
# and late arrival, so every arrival here is taken the same way. The edge is
# the one that a rise of clk at the port sends to the pin: a fall behind an
# odd number of inverters.
proc clock_arrival {pin inverted} {
    sta::redirect_string_begin
    report_arrival -scene SS -digits 3 $pin
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
        set found [regexp {^\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]
        if {!$found} continue
        if {$inverted} {
            set early $fall_early
            set late  $fall_late
        } else {
            set early $rise_early
            set late  $rise_late
        }
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [list [expr {($early + $late) / 2.0}] $late]
        }
    }
    error "clock_latency_trace: no arrival of clk at [get_full_name $pin] in scene SS"
}

proc pin_arrival {iterm inverted} {
    clock_arrival [sta::db_to_sta_pin $iterm] $inverted
}

# ------------------------------------------------------------
# Names and lengths
# ------------------------------------------------------------

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Name as sign-off writes it
proc name {driver} {
    if {$driver eq "clk"} { return clk }
    string map {\\ {}} [$driver getName]
}

# Pin box and routed length, um
proc net_lengths {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set box 0.0
    if {[llength $xs]} {
        set box [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }
    set routed -
    set wire [$net getWire]
    if {$wire ne "NULL"} { set routed [format %.1f [um [$wire getLength]]] }
    list [format %.1f $box] $routed
}

# ------------------------------------------------------------
# Sinks
# ------------------------------------------------------------

set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        set kind register
        set pin  CLK
    } elseif {[string match fakeram_* $master]} {
        set kind macro
        set pin  clk
    } else {
        continue
    }
    set clock_pin [$inst findITerm $pin]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "clock_latency_trace: [name $inst] has no clock net on $pin"
    }
    lappend sinks $inst $kind $clock_pin
}
if {![llength $sinks]} { error "clock_latency_trace: no register or macro in $::env(FLOW_INPUT)" }

# ------------------------------------------------------------
# Tree
# ------------------------------------------------------------

# Each clock cell is kept once, with its parent (a cell, or the port's name)
# and the inverters from the port up to its output.
set nodes {}
proc trace_up {net} {
    global nodes
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] 0] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "clock_latency_trace: clock net [$net getName] has no driver" }
    if {[dict exists $nodes $driver]} {
        return [list $driver [dict get $nodes $driver inversions]]
    }

    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        set input A
        set inverting 0
    } elseif {[regexp {^(INV|CKINV)} $master]} {
        set input A
        set inverting 1
    } elseif {[string match ICG* $master]} {
        set input CLK
        set inverting 0
    } else {
        error "clock_latency_trace: clock net [$net getName] is driven by [name $driver] ($master),\
               neither buffer, inverter nor clock gate"
    }
    set input_pin [$driver findITerm $input]
    if {$input_pin eq "NULL" || [$input_pin getNet] eq "NULL"} {
        error "clock_latency_trace: [name $driver] ($master) has no net on $input"
    }

    lassign [trace_up [$input_pin getNet]] parent above
    set inversions [expr {$above + $inverting}]
    dict set nodes $driver [dict create master $master input $input_pin inverting $inverting \
                                parent $parent inversions $inversions]
    list $driver $inversions
}

# Level 1 on the port's net
proc level {driver} {
    global nodes
    set parent [dict get $nodes $driver parent]
    if {![dict exists $nodes $parent]} { return 1 }
    expr {[level $parent] + 1}
}

# Sinks that clk reaches
set traced   {}
set left_out {}
foreach {inst kind clock_pin} $sinks {
    lassign [trace_up [$clock_pin getNet]] driver inversions
    set root $driver
    while {[dict exists $nodes $root]} { set root [dict get $nodes $root parent] }
    if {$root ne "clk"} {
        dict incr left_out "$kind $root"
        continue
    }
    if {$inversions % 2} {
        error "clock_latency_trace: [name $inst] is clocked through an odd number of inverters from clk"
    }
    lappend traced $inst $kind $clock_pin $driver
}
if {![llength $traced]} { error "clock_latency_trace: clk reaches no register or macro" }

# Cells below clk, with their sinks
set tree {}
foreach {inst kind clock_pin driver} $traced {
    set cell $driver
    while {[dict exists $nodes $cell]} {
        if {![dict exists $tree $cell]} {
            dict set tree $cell [dict create level [level $cell] register 0 macro 0]
        }
        dict set tree $cell $kind [expr {[dict get $tree $cell $kind] + 1}]
        set cell [dict get $nodes $cell parent]
    }
}

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

set counts {register 0 macro 0}
foreach {inst kind clock_pin driver} $traced { dict incr counts $kind }
set registers [dict get $counts register]
if {!$registers} { error "clock_latency_trace: clk reaches no register" }
set left_out_count [tcl::mathop::+ 0 {*}[dict values $left_out]]

set table [open $::env(FLOW_OUTPUT) w]
puts $table "header input $::env(FLOW_INPUT)"
puts $table "header parasitics $parasitics"
puts $table "header scene SS clock clk arrival midway_early_late_ps"
puts $table [format "header counts registers %d macros %d cells %d left_out %d" \
                 $registers [dict get $counts macro] [dict size $tree] $left_out_count]
dict for {key count} $left_out {
    lassign $key kind root
    puts $table "header left_out $kind $count from $root"
}

# port NAME ARRIVAL_PS LATE_PS BOX_UM ROUTED_UM FANOUT
set port_net [[$block findBTerm clk] getNet]
lassign [net_lengths $port_net] box routed
lassign [clock_arrival [get_ports clk] 0] arrival late
puts $table [format "port clk %.3f %.3f %s %s %d" $arrival $late $box $routed [llength [$port_net getITerms]]]

# node NAME MASTER LEVEL IN_PS OUT_PS REGISTERS MACROS X_UM Y_UM BOX_UM ROUTED_UM FANOUT PARENT
set order {}
dict for {cell entry} $tree {
    lappend order [list [dict get $entry level] [name $cell] $cell]
}
foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $order]] {
    lassign $entry level cell_name cell
    set node     [dict get $nodes $cell]
    set inverted [expr {[dict get $node inversions] % 2}]
    set output   ""
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq ""} { error "clock_latency_trace: $cell_name has no output pin" }

    lassign [pin_arrival [dict get $node input] [expr {$inverted ^ [dict get $node inverting]}]] input_arrival
    lassign [pin_arrival $output $inverted] output_arrival
    lassign [net_lengths [$output getNet]] box routed
    set bounds [$cell getBBox]
    set x [um [expr {([$bounds xMin] + [$bounds xMax]) / 2}]]
    set y [um [expr {([$bounds yMin] + [$bounds yMax]) / 2}]]
    puts $table [format "node %s %s %d %.3f %.3f %d %d %.2f %.2f %s %s %d %s" \
                     $cell_name [dict get $node master] $level $input_arrival $output_arrival \
                     [dict get $tree $cell register] [dict get $tree $cell macro] \
                     $x $y $box $routed [expr {[llength [[$output getNet] getITerms]] - 1}] [name [dict get $node parent]]]
}

# sink NAME KIND MASTER DEPTH ARRIVAL_PS LATE_PS DRIVER
set total 0.0
foreach {inst kind clock_pin driver} $traced {
    lassign [pin_arrival $clock_pin 0] arrival late
    if {$kind eq "register"} { set total [expr {$total + $arrival}] }
    set depth [expr {$driver eq "clk" ? 0 : [dict get $tree $driver level]}]
    puts $table [format "sink %s %s %s %d %.3f %.3f %s" [name $inst] $kind [[$inst getMaster] getName] \
                     $depth $arrival $late [name $driver]]
}

set mean [expr {$total / $registers}]
puts $table [format "end registers %d mean_ps %.3f" $registers $mean]
close $table
puts [format "clock_latency_trace: %d registers, %d macros, %d tree cells, %d sinks of other clocks left out,\
              mean register arrival %.1f ps, %s" \
          $registers [dict get $counts macro] [dict size $tree] $left_out_count $mean $parasitics]
