# ============================================================
# macro_clock_arrival.tcl
# SRAM clock arrival against its unit's registers at FF
# ============================================================
# Run by the router on a stage database (FLOW_INPUT). The tree stage is
# timed on placement estimates; a routed stage is timed on the SPEF that
# MACRO_SPEF names. FLOW_OUTPUT gets one line a macro, then the range of the
# differences over the 256x128 macros:
#   MACRO MACRO_PS MEDIAN_REGISTER_PS DIFFERENCE_PS REGISTERS
# A negative difference means that the macro is clocked ahead of its unit.

set ::clock_tree_built 1
source flow/setup.tcl
set_thread_count 4
set block [ord::get_db_block]

foreach mode {scan func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

if {[info exists ::env(MACRO_SPEF)]} {
    if {![file exists $::env(MACRO_SPEF)]} { error "macro_clock_arrival: no SPEF $::env(MACRO_SPEF)" }
    source tools/views_timer.tcl
    read_spef -corner FF $::env(MACRO_SPEF)
    set parasitics "SPEF $::env(MACRO_SPEF)"
} else {
    set_wire_rc -clock -layer M5
    source tools/views_timer.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# ------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------

# Latest rise of one clock at a pin in scene FF, or "" where that clock does
# not reach it
proc rise_arrival {iterm clock} {
    sta::redirect_string_begin
    report_arrival -scene FF -digits 3 [sta::db_to_sta_pin $iterm]
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f } $line -> name early late]
            && $name eq $clock && [string is double -strict $late]} {
            return $late
        }
    }
    return ""
}

proc median {values} {
    set values [lsort -real $values]
    set count  [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $values $middle] }
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}

# ------------------------------------------------------------
# Macros and their units
# ------------------------------------------------------------

set macros    {}
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [string map {\\ {}} [$inst getName]]
    if {[regexp {^fakeram_256x(128|64)$} $master]} {
        dict set macros $name $inst
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
        lappend registers $name $inst
    }
}
if {![dict size $macros]} { error "macro_clock_arrival: no SRAM macro in $::env(FLOW_INPUT)" }

proc unit_prefix {macro} {
    if {[regexp {^(g_lane\[\d+\]\.u_lane\.)u_tile_mem\.u_(left|right)\.u_macro$} $macro -> prefix]} { return $prefix }
    if {$macro eq "u_pyramid.u_line_buffer.u_macro"}  { return u_pyramid. }
    if {$macro eq "u_tile_loader.u_staging.u_macro"} { return u_tile_loader. }
    error "macro_clock_arrival: $macro belongs to no known unit"
}

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

set table [open $::env(FLOW_OUTPUT) w]
puts $table "# $::env(FLOW_INPUT), scene FF, $parasitics"
puts $table [format "# %-44s %9s %9s %9s %9s" macro macro_ps median_ps diff_ps registers]
set wide {}
foreach name [lsort -dictionary [dict keys $macros]] {
    set inst [dict get $macros $name]
    set pin  [$inst findITerm clk]
    if {$pin eq "NULL"} { error "macro_clock_arrival: $name has no clk pin" }

    # The macro's own clock is the first that rises at its pin.
    sta::redirect_string_begin
    report_arrival -scene FF -digits 3 [sta::db_to_sta_pin $pin]
    set report [sta::redirect_string_end]
    if {![regexp -line {^\((\S+) \^\) r \S+:(-?[\d.]+) f } $report -> clock macro_arrival]} {
        error "macro_clock_arrival: $name/clk has no clock arrival at FF"
    }

    set prefix   [unit_prefix $name]
    set arrivals {}
    set other    0
    foreach {register flop} $registers {
        if {![string equal -length [string length $prefix] $prefix $register]} continue
        set clock_pin [$flop findITerm CLK]
        if {$clock_pin eq "NULL"} { error "macro_clock_arrival: register $register has no CLK pin" }
        set arrival [rise_arrival $clock_pin $clock]
        if {$arrival eq ""} {
            incr other
        } else {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} { error "macro_clock_arrival: no register under $prefix is clocked by $clock" }
    if {$other} { puts "macro_clock_arrival: $other registers under $prefix left out, as $clock does not reach them" }

    set middle     [median $arrivals]
    set difference [expr {$macro_arrival - $middle}]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend wide $difference }
    puts $table [format "%-46s %9.1f %9.1f %9.1f %9d" $name $macro_arrival $middle $difference [llength $arrivals]]
}

if {![llength $wide]} { error "macro_clock_arrival: no fakeram_256x128 macro in $::env(FLOW_INPUT)" }
set low  [tcl::mathfunc::min {*}$wide]
set high [tcl::mathfunc::max {*}$wide]
puts $table [format "range fakeram_256x128 %d macros diff_ps %.1f to %.1f spread_ps %.1f" \
                 [llength $wide] $low $high [expr {$high - $low}]]
close $table
puts "macro_clock_arrival: [dict size $macros] macros, $parasitics"
