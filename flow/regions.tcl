# ============================================================
# regions.tcl
# Placement regions of the lanes under their memories
# ============================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------
# Owners
# ------------------------------------------------------------

# A cell belongs to its top-level instance. A cell that synthesis left
# without one takes the owner of the nearest named cell that it drives, else
# of the nearest named cell that drives it, as the layout picture counts them.
set owner_of_instance {}
foreach {unit instances} $flow(region_units) {
    foreach instance $instances {
        dict set owner_of_instance $instance $unit
    }
}

array unset owner
array unset span
set placeable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   ""
    set path   [string map {\\ {}} [$inst getName]]
    set dot    [string first . $path]
    if {$dot > 0} {
        set instance [string range $path 0 [expr {$dot - 1}]]
        set name [expr {[dict exists $owner_of_instance $instance] ? [dict get $owner_of_instance $instance] : "free"}]
    }
    if {[$master isBlock]} {
        lappend span($name) [[$inst getBBox] xMin] [[$inst getBBox] xMax]
        set owner($inst) $name
        continue
    }
    if {[string match $flow(tap_cell) [$master getName]] || [string match ICG* [$master getName]]} continue
    lappend placeable $inst
    if {$name ne ""} {
        set owner($inst) $name
    }
}

array unset drivers
array unset loads
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > $flow(region_fanout_limit) + 1} continue
    set sources {}
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} { lappend sources [$iterm getInst] }
    }
    foreach source $sources {
        foreach iterm $iterms {
            set sink [$iterm getInst]
            if {$sink eq $source} continue
            lappend loads($source) $sink
            lappend drivers($sink) $source
        }
    }
}

foreach neighbours {drivers loads} {
    set queue [array names owner]
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            if {![info exists ${neighbours}($inst)]} continue
            foreach other [set ${neighbours}($inst)] {
                if {[info exists owner($other)]} continue
                if {[[$other getMaster] isBlock] || [string match ICG* [[$other getMaster] getName]]} continue
                set owner($other) $owner($inst)
                lappend next $other
            }
        }
        set queue $next
    }
}

# ------------------------------------------------------------
# Regions
# ------------------------------------------------------------

# Each group of the SRAM row gets a strip of the core under its macros, and
# the strips are cut so that every group's cells fill the free rows of its
# strip to the same share.
set core [$block getCoreArea]
set spans {}
foreach name [array names span] {
    if {$name eq "free"} continue
    lappend spans [list $name [tcl::mathfunc::min {*}$span($name)] [tcl::mathfunc::max {*}$span($name)]]
}
set spans [lsort -integer -index 1 $spans]

array unset need
foreach inst $placeable {
    if {![info exists owner($inst)] || ![info exists span($owner($inst))]} continue
    set master [$inst getMaster]
    set need($owner($inst)) [expr {[info exists need($owner($inst))] ? $need($owner($inst)) : 0.0}]
    set need($owner($inst)) [expr {$need($owner($inst)) + double([$master getWidth]) * [$master getHeight]}]
}

# Free row area west of each site column
set step  [[[lindex [$block getRows] 0] getSite] getWidth]
set first [$core xMin]
set sites [expr {([$core xMax] - $first) / $step}]
set steps [lrepeat [expr {$sites + 1}] 0]
foreach row [$block getRows] {
    set box    [$row getBBox]
    set height [$box dy]
    lset steps [expr {([$box xMin] - $first) / $step}] [expr {[lindex $steps [expr {([$box xMin] - $first) / $step}]] + $height}]
    lset steps [expr {([$box xMax] - $first) / $step}] [expr {[lindex $steps [expr {([$box xMax] - $first) / $step}]] - $height}]
}
set height 0
set free   0.0
set west_of {}
foreach change $steps {
    lappend west_of $free
    set height [expr {$height + $change}]
    set free   [expr {$free + double($height) * $step}]
}

set total 0.0
foreach item $spans {
    set total [expr {$total + $need([lindex $item 0])}]
}
set count [llength $spans]
set edges [list [$core xMin]]
set share 0.0
set site  0
for {set index 0} {$index < $count - 1} {incr index} {
    set share [expr {$share + $need([lindex $spans $index 0]) / $total}]
    while {$site < $sites && [lindex $west_of $site] < $share * $free} {
        incr site
    }
    set edge [expr {$first + $site * $step}]
    set edge [expr {max($edge, [lindex $spans $index 2])}]
    set edge [expr {min($edge, [lindex $spans $index+1 1])}]
    lappend edges $edge
}
lappend edges [$core xMax]

for {set index 0} {$index < $count} {incr index} {
    set name [lindex $spans $index 0]
    set west [lindex $edges $index]
    set east [lindex $edges $index+1]
    puts [format "regions: %-8s x %.2f to %.2f um, %.0f um2 of cells" $name [expr {double($west) / $dbu}] \
              [expr {double($east) / $dbu}] [expr {$need($name) / $dbu / $dbu}]]
    if {$name ni $flow(fenced)} continue
    set region($name) [odb::dbRegion_create $block $name]
    $region($name) setRegionType INCLUSIVE
    odb::dbBox_create $region($name) $west [$core yMin] $east [$core yMax]
}

set members {}
foreach inst $placeable {
    if {![info exists owner($inst)] || ![info exists region($owner($inst))]} continue
    $region($owner($inst)) addInst $inst
    dict incr members $owner($inst)
}
dict for {name number} $members {
    puts "regions: $name holds $number cells"
}
