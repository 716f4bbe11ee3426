#!/usr/bin/env tclsh
# ============================================================
# strip_scan_outputs.tcl
# Netlist copy without scan outputs, for the equivalence job
# ============================================================
# The RTL reference drops scan_out, so the copy turns the port into a
# plain wire that the chain gates still drive.

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set header_pattern {(module\s+ofe\s*\()([^;]*)(\);)}
if {![regexp $header_pattern $text -> open ports close]} {
    puts stderr "strip_scan_outputs: no module ofe in $source"
    exit 1
}
set kept [lmap port [split $ports ","] {
    expr {[string trim $port] eq "scan_out" ? [continue] : $port}
}]
regsub $header_pattern $text "\\1[join $kept ,]\\3" text
if {![regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text]} {
    puts stderr "strip_scan_outputs: no scan_out declaration in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
