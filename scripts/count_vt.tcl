#!/usr/bin/env tclsh
# ============================================================
# count_vt.tcl
# Share of SLVT instances in a netlist
# ============================================================
# count_vt.tcl NETLIST [MAX_PERCENT]; fails above the limit, 28% by default.

lassign $argv netlist limit
if {$limit eq ""} { set limit 28.0 }
set channel [open $netlist]
array set count {R 0 L 0 SL 0 SRAM 0}
set instance_pattern {^\s+([A-Za-z]\w*_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(}
while {[gets $channel line] >= 0} {
    if {![regexp $instance_pattern $line -> cell flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    incr count($flavour)
}
close $channel

set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
    puts stderr "count_vt: no ASAP7 cell instances in $netlist"
    exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "count_vt: %d instances, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.1f%%)" \
          $total $count(R) $count(L) $count(SL) $share $limit]
exit [expr {$share > $limit ? 1 : 0}]
