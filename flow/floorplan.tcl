# ============================================================
# floorplan.tcl
# Outline, SRAM row, channels, taps and pins
# ============================================================

source flow/setup.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc area_um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc snap {value grid} {
    expr {round(floor($value / $grid + 1e-6)) * $grid}
}

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# Each plain flop of the netlist becomes its scan twin, so the scan area is
# known before the swap; later buffers are the settings' growth.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    set area [area_um2 $master]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]
        && ![string match $flow(unscanned) [$inst getName]]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set area [area_um2 $twin]
    }
    set cell_area [expr {$cell_area + $area}]
}
set planned_cells [expr {$cell_area * (1.0 + $flow(buffer_growth))}]
set core_area     [expr {($planned_cells + $macro_area) / $flow(utilization)}]
set core_width    [snap [expr {sqrt($core_area * $flow(aspect))}] $flow(site_width)]
set core_height   [snap [expr {$core_area / $core_width}] [expr {8 * $flow(row_height)}]]
puts [format "floorplan: cells %.0f um2 planned %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
          $cell_area $planned_cells $macro_area $core_width $core_height]

set margin $flow(core_margin)
initialize_floorplan -site $flow(site) \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

set core     [$block getCoreArea]
set core_lx  [expr {double([$core xMin]) / $dbu}]
set core_ux  [expr {double([$core xMax]) / $dbu}]
set core_ly  [expr {double([$core yMin]) / $dbu}]
set core_uy  [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------

# The macros are found by their masters and by the wrapper names of the tile
# memories (macro 0 holds the left pixel); every other 256x128 macro is the
# line buffer.
set lanes       {}
set line_buffer {}
set staging     {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[regexp {^(.*)u_tile_mem[./\\]+u_(left|right)[./\\]+u_macro$} $name -> path side]} {
        regexp {(\d+)} $path -> lane
        dict set lanes $lane [expr {$side eq "left" ? 0 : 1}] $inst
    } elseif {$master eq "fakeram_256x128"} {
        lappend line_buffer $inst
    } elseif {$master eq "fakeram_256x64"} {
        lappend staging $inst
    }
}
if {[llength $line_buffer] != 1 || [llength $staging] != 1 || [dict size $lanes] < 1} {
    error "floorplan: expected one line buffer, one staging memory and the lanes' tile memories"
}
set lane_count [dict size $lanes]
set west_lanes [expr {($lane_count + 1) / 2}]

set macro_width  [expr {double([[[lindex $line_buffer 0] getMaster] getWidth]) / $dbu}]
set lane_width   [expr {2 * $macro_width + $flow(lane_channel)}]
set centre_width [expr {$macro_width + $flow(centre_channel)}]
set used         [expr {$lane_count * $lane_width + $centre_width}]
set gap          [expr {($core_ux - $core_lx - $used) / $lane_count}]
if {$gap < 0} {
    error "floorplan: the SRAM row needs $used um of a $core_width um core"
}

# Macro 0 of each lane is mirrored so that both macros' pins (west edge, M4)
# face the channel; the centre column faces its channel to the east. The
# staging memory keeps a small gap below the line buffer, whose M4
# obstruction would otherwise crowd the wires to its top pins.
proc place_sram {inst x y orient} {
    global flow
    set x [snap $x $flow(site_width)]
    set y [snap $y $flow(macro_pin_grid)]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return $x
}

set row_top  $core_uy
set sram_y   [expr {$row_top - double([[[lindex $line_buffer 0] getMaster] getHeight]) / $dbu}]
set x        $core_lx
set channels {}
set pin_channels {}
set gaps     {}
for {set group 0} {$group <= $lane_count} {incr group} {
    if {$group == $west_lanes} {
        set buffer_height  [expr {double([[[lindex $line_buffer 0] getMaster] getHeight]) / $dbu}]
        set staging_height [expr {double([[[lindex $staging 0] getMaster] getHeight]) / $dbu}]
        set lx [place_sram [lindex $line_buffer 0] $x $sram_y MY]
        place_sram [lindex $staging 0] $lx [expr {$sram_y - $flow(column_gap) - $staging_height}] MY
        lappend channels [list [expr {$lx + $macro_width}] $sram_y \
                              [expr {$lx + $macro_width + $flow(centre_channel)}] $row_top]
        lappend pin_channels [lindex $channels end]
        set x [expr {$lx + $centre_width}]
    } else {
        set lane [expr {$group < $west_lanes ? $group : $group - 1}]
        set lx [place_sram [dict get $lanes $lane 0] $x $sram_y MY]
        place_sram [dict get $lanes $lane 1] [expr {$lx + $macro_width + $flow(lane_channel)}] $sram_y R0
        lappend channels [list [expr {$lx + $macro_width}] $sram_y \
                              [expr {$lx + $macro_width + $flow(lane_channel)}] $row_top]
        lappend pin_channels [lindex $channels end]
        set x [expr {$lx + $lane_width}]
    }
    if {$group < $lane_count} {
        lappend gaps [list $x $sram_y [expr {$x + $gap}] $row_top]
        set x [expr {$x + $gap}]
    }
}

# ------------------------------------------------------------
# Channels and keep-outs
# ------------------------------------------------------------

# Rows under 14 um beside a macro get no taps, so the lane channels, and any
# gap between groups too narrow for tapped rows, are kept for routing. Below
# the lane macros the staging memory's pins face open rows of loader logic.
# Rows are also cut away under each channel, so that no row end and its
# endcap falls inside one.
proc cut_rows_under {box} {
    global block dbu
    lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= $ly || [$bbox yMin] >= $uy || [$bbox xMax] <= $lx || [$bbox xMin] >= $ux} continue
        set site   [$row getSite]
        set step   [$site getWidth]
        set name   [$row getName]
        set orient [$row getOrient]
        set row_lx [$bbox xMin]
        set row_ux [$bbox xMax]
        set row_ly [$bbox yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($lx - $row_lx) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_lx $row_ly $orient HORIZONTAL $west_sites $step
        }
        set east_x     [expr {$row_lx + (($ux - $row_lx + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_ux - $east_x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_ly $orient HORIZONTAL $east_sites $step
        }
    }
}

foreach box $gaps {
    lassign $box lx ly ux uy
    if {$ux - $lx < $flow(min_tapped_gap)} {
        lappend channels $box
    }
}
foreach box $channels {
    create_blockage -region $box
    cut_rows_under $box
}

# ------------------------------------------------------------
# Taps
# ------------------------------------------------------------

tapcell -distance $flow(tap_distance) -row_min_width 14 \
    -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
    -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# ------------------------------------------------------------
# Clock sites
# ------------------------------------------------------------

# The clock pins of the 256x128 macros sit at the top of the channels, where
# no row is left. One short row between the halos, level with the pins, is
# kept for the leaf buffers that the tree stage moves there, with a tap
# placed by hand because tapcell skips rows this short. The channel's
# blockage stays over every free site of the row, so the placer and the
# legalizers never use it. The row keeps one site clear of each halo, since
# the macros stand on the site grid of the die and not of the core.
source flow/clock_site_blockage.tcl
set clock_pin [[[lindex $line_buffer 0] getMaster] findMTerm clk]
set clock_pin_y [expr {$sram_y + ([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2.0 / $dbu}]
set row_index   [expr {int(floor(($clock_pin_y - $core_ly) / $flow(row_height)))}]
set row_ly      [expr {round(($core_ly + $row_index * $flow(row_height)) * $dbu)}]

# Tapcell has cut every row under the macros, so the orientation follows
# the alternation from the lowest row.
set first_row   [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set first_index [expr {round(([[$first_row getBBox] yMin] / double($dbu) - $core_ly) / $flow(row_height))}]
set orient      [$first_row getOrient]
if {($row_index - $first_index) % 2} {
    set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
}

set site       [[lindex [$block getRows] 0] getSite]
set step       [$site getWidth]
set tap_master [[ord::get_db] findMaster $flow(tap_cell)]
set kept       0
foreach box $pin_channels {
    lassign $box lx ly ux uy
    set row_lx [expr {round(($core_lx + ceil(($lx + $flow(macro_halo) - $core_lx) / $flow(site_width) + 1) * $flow(site_width)) * $dbu)}]
    set sites  [expr {(round(($ux - $flow(macro_halo)) * $dbu) - $row_lx) / $step - 1}]
    set row [odb::dbRow_create $block clock_site_$kept $site $row_lx $row_ly $orient HORIZONTAL $sites $step]

    set tap [odb::dbInst_create $block $tap_master clock_site_tap_$kept]
    $tap setLocation [expr {$row_lx + ($sites - [$tap_master getWidth] / $step) / 2 * $step}] $row_ly
    $tap setOrient $orient
    $tap setPlacementStatus LOCKED

    lassign [lmap value $box { expr {round($value * $dbu)} }] channel_lx channel_ly channel_ux channel_uy
    set row_uy [[$row getBBox] yMax]
    set replaced 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox xMin] == $channel_lx && [$bbox xMax] == $channel_ux && [$bbox yMin] < $row_uy && [$bbox yMax] > $row_ly} {
            odb::dbBlockage_destroy $blockage
            incr replaced
        }
    }
    if {$replaced != 1} { error "floorplan: the channel at x [format %.2f $lx] um has $replaced blockages" }
    odb::dbBlockage_create $block $channel_lx $channel_ly $channel_ux $row_ly
    if {$channel_uy > $row_uy} {
        odb::dbBlockage_create $block $channel_lx $row_uy $channel_ux $channel_uy
    }
    block_kept_row $row $channel_lx $channel_ux
    incr kept
}
if {$kept != [llength [dict keys $lanes]] + 1} {
    error "floorplan: $kept clock sites kept for [llength [dict keys $lanes]] lanes and the centre column"
}
puts "floorplan: $kept clock sites kept at y [format %.3f $clock_pin_y] um"

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# Every port is on the south edge, on M5: the input stream west of centre,
# clocks, resets, register port and test pins at the centre, the output
# stream east. Each group is spread evenly over its stretch of the edge.
proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}

proc place_pin_row {names from to} {
    global flow
    set pitch [expr {($to - $from) / [llength $names]}]
    set x     [expr {$from + $pitch / 2}]
    foreach name $names {
        set track [expr {$flow(pin_track_offset) + [snap [expr {$x - $flow(pin_track_offset)}] $flow(pin_track_pitch)]}]
        place_pin -pin_name $name -layer $flow(pin_layer) -location [list $track 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set input_stream  [port_names {s_axis_*}]
set output_stream [port_names {m_axis_*}]
set centre_ports  [concat {clk rst_n reg_clk reg_rst_n} [port_names {reg_req reg_we reg_ack reg_irq reg_addr* reg_wdata* reg_rdata*}] \
                       {test_mode scan_en} [port_names {scan_in* scan_out*}]]
place_pin_row $input_stream  [expr {0.04 * $die_width}] [expr {0.37 * $die_width}]
place_pin_row $centre_ports  [expr {0.38 * $die_width}] [expr {0.62 * $die_width}]
place_pin_row $output_stream [expr {0.63 * $die_width}] [expr {0.96 * $die_width}]

# ------------------------------------------------------------
# Save
# ------------------------------------------------------------

write_db $::env(FLOW_OUTPUT)
