#!/usr/bin/env tclsh
# ============================================================
# count_cells.tcl
# Cell counts of a flat netlist by top-level unit
# ============================================================
# Logic cells leave out buffers and ties, as the sign-off size figure does.

lassign $argv netlist
set channel [open $netlist]
set units {}
set instance_pattern {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(}
while {[gets $channel line] >= 0} {
    if {![regexp $instance_pattern $line -> cell name]} continue
    if {$cell in {module input output inout wire assign}} continue
    set name [string trimleft $name \\]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    if {$unit ni $units} {
        lappend units $unit
        array set count [list $unit,cells 0 $unit,logic 0 $unit,registers 0]
    }
    incr count($unit,cells)
    if {![regexp {^(BUF|TIE|HB)} $cell]} { incr count($unit,logic) }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { incr count($unit,registers) }
}
close $channel
if {![llength $units]} {
    puts stderr "count_cells: no cell instances in $netlist"
    exit 1
}

array set total {cells 0 logic 0 registers 0}
puts [format "%-24s %9s %9s %9s" unit cells logic registers]
foreach unit [lsort -dictionary $units] {
    puts [format "%-24s %9d %9d %9d" $unit $count($unit,cells) $count($unit,logic) $count($unit,registers)]
    foreach key {cells logic registers} { incr total($key) $count($unit,$key) }
}
puts [format "%-24s %9d %9d %9d" total $total(cells) $total(logic) $total(registers)]
