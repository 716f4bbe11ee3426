# ============================================================
# scan_record.tcl
# Scan chain record and unloaded output check
# ============================================================

# ------------------------------------------------------------
# Chain record
# ------------------------------------------------------------

proc write_scan_record {path chains} {
    set record [open $path w]
    puts $record "# chain position instance"
    puts $record "# position 0 is the flop next to scan_in"
    set index 0
    foreach chain $chains {
        set position 0
        foreach inst $chain {
            puts $record "$index $position [string map {\\ {}} [$inst getName]]"
            incr position
        }
        incr index
    }
    close $record
}

# ------------------------------------------------------------
# Unloaded outputs
# ------------------------------------------------------------

proc net_loaded {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# A cell fails when none of its outputs reaches a load or a port. Unused
# outputs beside a used one are left alone, because the full adders' CON and
# the unread SRAM bits are unloaded by design, and so are the cells of the
# spare record.
proc check_output_loads {block stage} {
    set unloaded {}
    set spares [expr {[info exists ::spare_record] ? $::spare_record : {}}]
    foreach inst [$block getInsts] {
        if {[dict exists $spares [$inst getName]]} continue
        set outputs 0
        set used    0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [net_loaded $net]} { incr used }
        }
        if {$outputs && !$used} {
            lappend unloaded [string map {\\ {}} [$inst getName]]
        }
    }
    if {[llength $unloaded]} {
        error "$stage: cells whose outputs reach no load and no port ([llength $unloaded]): [join [lrange $unloaded 0 9] {, }]"
    }
}
