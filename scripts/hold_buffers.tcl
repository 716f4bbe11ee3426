# ============================================================
# hold_buffers.tcl
# Hold buffers of one stage database by served pin
# ============================================================
# Run by the router on one stage's database (FLOW_INPUT). FLOW_OUTPUT gets a
# line a hold buffer: its name, its class, and the load pins of each class
# that it drives itself (scan, data, sram, other), then a closing count.

if {![file exists $::env(FLOW_INPUT)]} {
    error "hold_buffers: no database $::env(FLOW_INPUT)"
}
source flow/setup.tcl
set_thread_count 4

# ------------------------------------------------------------
# Pin classes
# ------------------------------------------------------------

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc pin_class {iterm} {
    set master [[$iterm getInst] getMaster]
    set name   [$master getName]
    if {[$master isBlock] && [regexp {^fakeram_256x(128|64)$} $name]} { return sram }
    if {[string match SDF* $name] && [[$iterm getMTerm] getName] eq "SI"} { return scan }
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} { return data }
    return other
}

# The chain of a buffer is followed downstream only, so a buffer before a
# fork is classed by every end behind it. A buffer whose ends fall in more
# than one class is counted once, as other.
set ends   {}
set direct {}
proc chain_classes {inst} {
    global ends direct
    set name [$inst getName]
    if {[dict exists $ends $name]} { return [dict get $ends $name] }

    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "hold_buffers: $name drives no net" }
    set net [$output getNet]
    set found  {}
    set served {scan 0 data 0 sram 0 other 0}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load]} {
            lappend found {*}[chain_classes $load]
        } else {
            set class [pin_class $iterm]
            lappend found $class
            dict incr served $class
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found other
        dict incr served other
    }
    if {![llength $found]} { error "hold_buffers: $name drives no load" }

    set found [lsort -unique $found]
    dict set ends   $name $found
    dict set direct $name $served
    return $found
}

# ------------------------------------------------------------
# Buffers
# ------------------------------------------------------------

set block [ord::get_db_block]
set lines {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set name  [$inst getName]
    set found [chain_classes $inst]
    set class [expr {[llength $found] == 1 ? [lindex $found 0] : "other"}]
    lappend lines [format "%-12s %-6s %s" $name $class [join [dict values [dict get $direct $name]]]]
}

set list [open $::env(FLOW_OUTPUT) w]
puts $list "# hold buffers of $::env(FLOW_INPUT): name, class, load pins driven (scan data sram other)"
foreach line [lsort -dictionary $lines] {
    puts $list $line
}
puts $list "total [llength $lines]"
close $list
puts "hold_buffers: [llength $lines] hold buffers in $::env(FLOW_INPUT)"
