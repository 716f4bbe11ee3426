# ============================================================
# spare_cells.tcl
# Spare cell groups on a grid, for metal-only fixes
# ============================================================

source flow/spare_record.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------
# Placeable area
# ------------------------------------------------------------

# Rows by index from the core's foot; the clock sites' rows are kept for
# the macro leaf buffers.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_base   [$core yMin]
set segments   {}
foreach row [$block getRows] {
    if {[string match clock_site* [$row getName]]} continue
    set box [$row getBBox]
    dict lappend segments [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax] $row]
}

set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($flow(macro_halo) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc clear_of_obstacles {lx ly ux uy} {
    foreach box $::obstacles {
        lassign $box bx by tx ty
        if {$lx < $tx && $bx < $ux && $ly < $ty && $by < $uy} { return 0 }
    }
    return 1
}

# The row segment under the span, or "" where none holds it whole
proc row_under {index lx ux} {
    if {![dict exists $::segments $index]} { return "" }
    foreach segment [dict get $::segments $index] {
        lassign $segment sx tx row
        if {$sx <= $lx && $ux <= $tx} { return $row }
    }
    return ""
}

proc placeable {x y} {
    set index [expr {($y - $::row_base) / $::row_height}]
    if {[row_under $index $x $x] eq ""} { return 0 }
    clear_of_obstacles $x $y [expr {$x + 1}] [expr {$y + 1}]
}

# ------------------------------------------------------------
# Group outline
# ------------------------------------------------------------

set members {}
set widths  {0 0}
foreach {suffix master_name role row} $flow(spare_cells) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare: no master $master_name" }
    foreach pattern $flow(dont_use) {
        if {[string match $pattern $master_name]} { error "spare: $master_name is on the dont-use list" }
    }
    lappend members [list $suffix $master $role $row]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$widths]

# Lower-left corner of a group centred near (x, y), or "" where it does not fit
proc group_corner {x y} {
    set index [expr {($y - $::row_base) / $::row_height}]
    set lx [expr {$x - $::group_width / 2}]
    set lx [expr {$lx - ($lx - [$::core xMin]) % $::site_width}]
    set ux [expr {$lx + $::group_width}]
    set ly [expr {$::row_base + $index * $::row_height}]
    if {[row_under $index $lx $ux] eq "" || [row_under [expr {$index + 1}] $lx $ux] eq ""} { return "" }
    if {![clear_of_obstacles $lx $ly $ux [expr {$ly + 2 * $::row_height}]]} { return "" }
    list $lx $ly
}

# ------------------------------------------------------------
# Sampled area
# ------------------------------------------------------------

set sample [expr {round($flow(spare_sample) * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
    for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
        if {[placeable $x $y]} { lappend points $x $y }
    }
}
if {![llength $points]} { error "spare: no placeable area in the core" }

# ------------------------------------------------------------
# Grid
# ------------------------------------------------------------

# Staggered rows: each point covers a Manhattan diamond of the grid reach,
# and the diamonds of two rows tile the plane.
set reach  [expr {round($flow(spare_grid_reach) * $dbu)}]
set search [expr {round($flow(spare_search) * $dbu)}]
set pitch_x [expr {2 * $reach}]
set pitch_y $reach

# The placeable sample nearest (x, y) that holds a whole group, within the
# search distance
proc nearest_corner {x y} {
    set best ""
    set found {}
    foreach {sx sy} $::points {
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance <= $::search} { lappend found [list $distance $sx $sy] }
    }
    foreach entry [lsort -integer -index 0 $found] {
        lassign $entry distance sx sy
        set corner [group_corner $sx $sy]
        if {$corner ne ""} { return $corner }
    }
    return ""
}

proc centre {corner} {
    lassign $corner lx ly
    list [expr {$lx + $::group_width / 2}] [expr {$ly + $::row_height}]
}

# Groups of a grid with its origin shifted, and the extra groups that the
# still uncovered samples need
proc lay_grid {shift_x shift_y} {
    set groups {}
    set row 0
    for {set y [expr {[$::core yMin] + $shift_y}]} {$y < [$::core yMax] + $::pitch_y} {incr y $::pitch_y} {
        set column [expr {$row % 2}]
        for {set x [expr {[$::core xMin] + $shift_x + $column * $::pitch_x / 2}]} {$x < [$::core xMax] + $::pitch_x / 2} {incr x $::pitch_x} {
            set corner [expr {[placeable $x $y] ? [group_corner $x $y] : ""}]
            if {$corner eq ""} { set corner [nearest_corner $x $y] }
            if {$corner ne ""} { lappend groups [list $row $column {*}$corner] }
            incr column 2
        }
        incr row
    }

    set distances [lrepeat [expr {[llength $::points] / 2}] 1e12]
    set fresh     $groups
    set uncovered {}
    while {1} {
        set centres [lmap group $fresh { centre [lrange $group 2 3] }]
        set worst -1
        set worst_distance 0
        set index 0
        foreach {sx sy} $::points {
            set distance [lindex $distances $index]
            foreach point $centres {
                lassign $point cx cy
                set distance [expr {min($distance, abs($sx - $cx) + abs($sy - $cy))}]
            }
            lset distances $index $distance
            if {$distance > $::reach && $distance > $worst_distance && ![dict exists $uncovered $index]} {
                set worst $index
                set worst_distance $distance
            }
            incr index
        }
        if {$worst < 0} break

        set sx [lindex $::points [expr {2 * $worst}]]
        set sy [lindex $::points [expr {2 * $worst + 1}]]
        set corner [nearest_corner $sx $sy]
        if {$corner eq ""} {
            dict set uncovered $worst 1
            set fresh {}
            continue
        }
        lassign [centre $corner] cx cy
        set row    [expr {round(double($cy - [$::core yMin] - $shift_y) / $::pitch_y)}]
        set column [expr {round(double($cx - [$::core xMin] - $shift_x) / ($::pitch_x / 2))}]
        set fresh  [list [list $row $column {*}$corner]]
        lappend groups {*}$fresh
    }
    list $groups [dict size $uncovered]
}

set best ""
foreach shift_x [list 0 [expr {$pitch_x / 4}] [expr {$pitch_x / 2}]] {
    foreach shift_y [list [expr {$pitch_y / 2}] 0] {
        lassign [lay_grid $shift_x $shift_y] groups uncovered
        puts [format "spare: grid shifted %.1f, %.1f um gives %d groups, %d samples out of reach" \
                  [expr {double($shift_x) / $dbu}] [expr {double($shift_y) / $dbu}] [llength $groups] $uncovered]
        if {$best eq "" || $uncovered < [lindex $best 1]
            || ($uncovered == [lindex $best 1] && [llength $groups] < [llength [lindex $best 0]])} {
            set best [list $groups $uncovered]
        }
    }
}
lassign $best groups uncovered

# Samples in slivers too narrow for a group may stay out of the grid reach;
# the spare check judges the reach on the logic cells themselves.
if {$uncovered} { puts "spare: $uncovered placeable samples lie beyond the grid reach of every group" }

# ------------------------------------------------------------
# Cells
# ------------------------------------------------------------

set clock_net   [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { error "spare: clk or scan_en has no net" }

set names    {}
set record   {}
set area     0
foreach group [lsort -integer -index 1 [lsort -integer -index 0 $groups]] {
    lassign $group row column lx ly
    while {[dict exists $names spare_${row}_$column]} { incr column 2 }
    set name spare_${row}_$column
    dict set names $name 1

    set high [odb::dbNet_create $block ${name}_high]
    set low  [odb::dbNet_create $block ${name}_low]
    set x    [list $lx $lx]
    set cells {}
    foreach member $members {
        lassign $member suffix master role line
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        set y [expr {$ly + $line * $row_height}]
        set under [row_under [expr {($y - $row_base) / $row_height}] [lindex $x $line] [lindex $x $line]]
        $inst setOrient [$under getOrient]
        $inst setLocation [lindex $x $line] $y
        $inst setPlacementStatus FIRM
        lset x $line [expr {[lindex $x $line] + [$master getWidth]}]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        lappend cells [list $inst $role]
    }

    foreach entry $cells {
        lassign $entry inst role
        switch $role {
            tie {
                set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
                $output connect [expr {[string match *TIEHI* [[$inst getMaster] getName]] ? $high : $low}]
            }
            flop {
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect $clock_net
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect [expr {$role eq "high" ? $high : $low}] }
                }
            }
        }
        if {$role ne "flop"} { $inst setDoNotTouch 1 }
        lappend record [list $name $inst $role]
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
}

write_spare_record [file rootname $::env(FLOW_OUTPUT)].spares $record
puts [format "spare: %d groups, %d cells, %.1f um2" [dict size $names] [llength $record] \
          [expr {double($area) / $dbu / $dbu}]]
set ::spare_record [read_spare_record]
