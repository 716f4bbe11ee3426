#!/usr/bin/env tclsh
# ============================================================
# slvt_share.tcl
# Share of SLVT cells in a netlist or DEF
# ============================================================
# checks/slvt_share.tcl NETLIST.v|LAYOUT.def

set limit_pct 28.0
set macros    {fakeram_256x128 fakeram_256x64}
set physical  {TAPCELL* FILLER* DECAP*}

proc verdict {text} {
    puts "CHECK slvt_share $text"
    exit [expr {[string match PASS* $text] ? 0 : 1}]
}

lassign $argv design
if {$design eq "" || ![file readable $design]} {
    verdict "FAIL no netlist or DEF: '$design'"
}

# ------------------------------------------------------------
# Instances
# ------------------------------------------------------------

# DEF: every component of the COMPONENTS section, read line by line.
# Verilog: every statement of the form CELL NAME (, in a flat netlist.
set masters {}
set channel [open $design]
if {[string match *.def $design]} {
    set declared -1
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} break
    }
    if {$declared < 0} {
        verdict "FAIL no COMPONENTS section in $design"
    }
    set ended 0
    while {[gets $channel line] >= 0} {
        if {[string match "END COMPONENTS*" $line]} {
            set ended 1
            break
        }
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            lappend masters $master
        }
    }
    close $channel
    if {!$ended || [llength $masters] != $declared} {
        verdict "FAIL read [llength $masters] components where $design declares $declared"
    }
} else {
    set text [read $channel]
    close $channel
    set modules [regexp -all -inline {\nmodule\s+\w+} "\n$text"]
    if {[llength $modules] != 1} {
        verdict "FAIL $design holds [llength $modules] modules, a flat netlist has one"
    }
    set keywords {module input output inout wire assign reg supply0 supply1 tri endmodule}
    foreach statement [split [regsub -all {//[^\n]*} $text ""] ";"] {
        set statement [string trim $statement]
        if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> master name]} continue
        if {$master in $keywords} continue
        lappend masters $master
    }
}

# ------------------------------------------------------------
# Count
# ------------------------------------------------------------

array set count {R 0 L 0 SL 0}
set skipped 0
foreach master $masters {
    if {$master in $macros} {
        incr skipped
        continue
    }
    if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
        verdict "FAIL cell $master is neither a kit cell nor a known macro"
    }
    set is_physical 0
    foreach pattern $physical {
        if {[string match $pattern $base]} { set is_physical 1 }
    }
    if {$is_physical} {
        incr skipped
        continue
    }
    incr count($flavour)
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]
if {$cells == 0} {
    verdict "FAIL no standard cells in $design"
}

set share [expr {100.0 * $count(SL) / $cells}]
puts [format "%-8s %8s %8s" flavour cells share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
    puts [format "%-8s %8d %7.2f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts [format "%-8s %8d   (macros, taps, fillers and decaps left out)" other $skipped]

set figure [format "%.2f%% SLVT (%d of %d cells, limit %.0f%%) in %s" $share $count(SL) $cells $limit_pct $design]
if {$share <= $limit_pct} {
    verdict "PASS $figure"
}
verdict "FAIL $figure"
