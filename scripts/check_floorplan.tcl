# ============================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF naming the
# placed or routed DEF, CHECK_LANES the configuration's lane count and
# KIT_DIR the run-time platform.

source flow/settings.tcl
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
set checks   0

proc verdict {name passed detail} {
    global failures checks
    incr checks
    if {$passed} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ------------------------------------------------------------
# Settings of the flow
# ------------------------------------------------------------

verdict settings/utilization [near $flow(utilization) 0.53 1e-9] "flow(utilization) = $flow(utilization)"
verdict settings/aspect      [near $flow(aspect) 1.3 1e-9] "flow(aspect) = $flow(aspect)"
verdict settings/channel     [near $flow(lane_channel) 12.0 1e-9] "flow(lane_channel) = $flow(lane_channel) um"
verdict settings/pins        [expr {$flow(pin_layer) eq "M5" && $flow(pin_edge) eq "bottom"}] \
    "pins on $flow(pin_layer), $flow(pin_edge) edge"
verdict settings/chains      [expr {$flow(core_chains) == 15 && $flow(register_chains) == 1}] \
    "$flow(core_chains) core chains, $flow(register_chains) register chain"
set lowest  [[[ord::get_db_tech] findLayer $flow(min_layer)] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer $flow(max_layer)] getRoutingLevel]
verdict settings/layers      [expr {$lowest >= 1 && $highest <= 7 && $lowest <= $highest}] \
    "signals on $flow(min_layer) to $flow(max_layer)"

# ------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------

# A DEF holds no core box, so the core is taken as the rows and macros span.
set spans [lmap row [$block getRows] { box_um [$row getBBox] }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend spans [box_um [$inst getBBox]] }
}
set core_lx [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]]
set core_ly [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 1 }]]
set core_ux [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 2 }]]
set core_uy [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 3 }]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set used 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {$type ni {CORE_SPACER}} {
        lappend cells $inst
    }
    if {$type ni {CORE_SPACER}} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$used / ($core_width * $core_height)}]
verdict outline/utilization [expr {$utilization >= 0.50 && $utilization <= 0.56}] \
    [format "%.1f%% of %.0f um2 (53%% +- 3)" [expr {100 * $utilization}] [expr {$core_width * $core_height}]]
set aspect [expr {$core_width / $core_height}]
verdict outline/aspect [expr {abs($aspect - 1.3) <= 0.03}] \
    [format "%.2f x %.2f um, %.3f:1 wider than tall" $core_width $core_height $aspect]

# ------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------

set lanes {}
set centre {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {^(.*)u_tile_mem[./\\]+u_(left|right)[./\\]+u_macro$} $name -> path side]} {
        regexp {(\d+)} $path -> lane
        dict set lanes $lane [expr {$side eq "left" ? 0 : 1}] $inst
    } else {
        dict set centre [[$inst getMaster] getName] $inst
    }
}
set wanted_lanes [expr {[info exists ::env(CHECK_LANES)] ? $::env(CHECK_LANES) : ""}]
if {![string is integer -strict $wanted_lanes] || $wanted_lanes < 1} {
    error "check_floorplan: CHECK_LANES must give the configuration's lane count, not '$wanted_lanes'"
}
set wanted_macros [expr {2 * $wanted_lanes + 2}]
set lane_count [dict size $lanes]
verdict sram/count [expr {[llength $macros] == $wanted_macros && $lane_count == $wanted_lanes \
                              && [dict exists $centre fakeram_256x128] && [dict exists $centre fakeram_256x64]}] \
    "[llength $macros] macros: $lane_count lanes of two, line buffer and staging memory (wanted $wanted_lanes lanes, $wanted_macros macros)"

set row_faults {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
        lappend row_faults "[$inst getName] is $status"
    }
    if {$lx < $core_lx - 1e-3 || $ux > $core_ux + 1e-3 || $ly < $core_ly - 1e-3} {
        lappend row_faults "[$inst getName] leaves the core"
    }
}
set buffer  [dict get $centre fakeram_256x128]
set staging [dict get $centre fakeram_256x64]
foreach inst [concat [lmap {lane pair} $lanes {dict values $pair}] $buffer] {
    foreach one $inst {
        lassign [box_um [$one getBBox]] lx ly ux uy
        if {![near $uy $core_uy 0.05]} {
            lappend row_faults "[$one getName] top at $uy, not at the north core edge $core_uy"
        }
    }
}
lassign [box_um [$buffer getBBox]] buffer_lx buffer_ly buffer_ux buffer_uy
lassign [box_um [$staging getBBox]] staging_lx staging_ly staging_ux staging_uy
if {$staging_uy > $buffer_ly + 0.01 || $buffer_ly - $staging_uy > 2.0 || ![near $staging_lx $buffer_lx 0.06]} {
    lappend row_faults "the staging memory is not right below the line buffer"
}
verdict sram/row [expr {![llength $row_faults]}] \
    [expr {[llength $row_faults] ? [join $row_faults "; "] : "every macro fixed on the north edge, staging below line buffer"}]

# Lanes west of the centre column are 0 .. (N+1)/2-1, in order
set order_faults {}
set west_lanes [expr {($lane_count + 1) / 2}]
set previous_x -1
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $lanes $lane 0] || ![dict exists $lanes $lane 1]} {
        lappend order_faults "lane $lane lacks a macro"
        continue
    }
    lassign [box_um [[dict get $lanes $lane 0] getBBox]] lx
    if {$lane == $west_lanes} {
        if {$buffer_lx < $previous_x} { lappend order_faults "the centre column is not between lanes" }
        set previous_x $buffer_lx
    }
    if {$lx < $previous_x} { lappend order_faults "lane $lane is out of order" }
    set previous_x $lx
}
verdict sram/order [expr {![llength $order_faults]}] \
    [expr {[llength $order_faults] ? [join $order_faults "; "] : "$west_lanes lanes, the centre column, then the rest, west to east"}]

set orientation_faults {}
dict for {lane pair} $lanes {
    foreach {half wanted} {0 MY 1 R0} {
        if {![dict exists $pair $half]} continue
        set inst [dict get $pair $half]
        if {[$inst getOrient] ne $wanted} {
            lappend orientation_faults "[$inst getName] is [$inst getOrient], not $wanted"
        }
    }
}
foreach inst [list $buffer $staging] {
    if {[$inst getOrient] ne "MY"} {
        lappend orientation_faults "[$inst getName] is [$inst getOrient], not MY"
    }
}
verdict sram/orientation [expr {![llength $orientation_faults]}] \
    [expr {[llength $orientation_faults] ? [join $orientation_faults "; "] : "macro 0 of each lane and the centre column MY, macro 1 R0"}]

# ------------------------------------------------------------
# Channels and keep-outs
# ------------------------------------------------------------

set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
# A channel is blocked where its blockages, with the footprints of the cells
# fixed at a kept clock site, cover its whole area.
set fixed_boxes [lmap inst [$block getInsts] {
    expr {[$inst isFixed] && ![[$inst getMaster] isBlock] ? [box_um [$inst getBBox]] : [continue]}
}]
proc covered {box} {
    global blockages fixed_boxes
    lassign $box lx ly ux uy
    set area 0.0
    foreach other [concat $blockages $fixed_boxes] {
        lassign $other olx oly oux ouy
        set width  [expr {min($ux, $oux) - max($lx, $olx)}]
        set height [expr {min($uy, $ouy) - max($ly, $oly)}]
        if {$width > 0 && $height > 0} { set area [expr {$area + $width * $height}] }
    }
    expr {$area >= ($ux - $lx) * ($uy - $ly) - 0.01}
}

set channel_faults {}
set channels {}
dict for {lane pair} $lanes {
    if {![dict exists $pair 0] || ![dict exists $pair 1]} continue
    lassign [box_um [[dict get $pair 0] getBBox]] - ly ux uy
    lassign [box_um [[dict get $pair 1] getBBox]] lx
    set channel [list $ux $ly $lx $uy]
    lappend channels $channel
    if {![near [expr {$lx - $ux}] $flow(lane_channel) 0.06]} {
        lappend channel_faults [format "lane %d channel is %.2f um" $lane [expr {$lx - $ux}]]
    }
    if {![covered $channel]} {
        lappend channel_faults "lane $lane channel has no placement blockage"
    }
}
set centre_channel [list $buffer_ux $buffer_ly [expr {$buffer_ux + $flow(centre_channel)}] $buffer_uy]
lappend channels $centre_channel
if {![covered $centre_channel]} {
    lappend channel_faults "the centre channel has no placement blockage"
}
verdict keepout/channels [expr {![llength $channel_faults]}] \
    [expr {[llength $channel_faults] ? [join $channel_faults "; "] : "[llength $channels] channels of 12 um, each blocked"}]

# Kept clock sites: one short row in each channel that macro clock pins
# face, holding its hand-placed tap and, once the tree is built, the leaf
# buffer of each 256x128 macro beside it. Those cells alone may stand in a
# channel.
set site_rows [lmap row [$block getRows] { expr {[string match clock_site_* [$row getName]] ? $row : [continue]} }]
set kept_cells {}
set site_faults {}
foreach row $site_rows {
    set index [string range [$row getName] [string length clock_site_] end]
    set tap [$block findInst clock_site_tap_$index]
    if {$tap eq "NULL" || [[$tap getMaster] getName] ne $flow(tap_cell) || ![$tap isFixed]
        || [[$tap getBBox] yMin] != [[$row getBBox] yMin]} {
        lappend site_faults "[$row getName] has no fixed tap clock_site_tap_$index"
    } else {
        dict set kept_cells [$tap getName] $row
    }
}
set leaf_distances {}
foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram_256x128"} continue
    set clock_pin [$macro findITerm clk]
    set drivers [lmap term [[$clock_pin getNet] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    set driver [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![[[$driver getInst] getMaster] isCore]
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf [$driver getInst]
    set loads [lmap term [[$clock_pin getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    lassign [$clock_pin getAvgXY] - pin_x pin_y
    lassign [$driver getAvgXY] - driver_x driver_y
    set distance [expr {[um [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]}]
    lappend leaf_distances $distance
    set on_site ""
    foreach row $site_rows {
        set box [$row getBBox]
        set cell [$leaf getBBox]
        if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} { set on_site $row }
    }
    if {$on_site eq "" || [llength $loads] != 1 || ![$leaf isFixed] || $distance > 35.0} {
        lappend site_faults [format "%s drives the clock of %s from %.1f um%s" [$leaf getName] [$macro getName] \
                                 $distance [expr {$on_site eq "" ? ", off the kept sites" : ""}]]
    } else {
        dict set kept_cells [$leaf getName] $on_site
    }
}
if {[llength $site_rows] != $lane_count + 1} {
    lappend site_faults "[llength $site_rows] kept clock sites for $lane_count lanes and the centre column"
}
if {[llength $leaf_distances] && [llength $leaf_distances] != 2 * $lane_count + 1} {
    lappend site_faults "[llength $leaf_distances] of [expr {2 * $lane_count + 1}] macro clocks come from a leaf buffer"
}
set site_detail [expr {[llength $leaf_distances]
    ? [format "%d leaf buffers %.1f to %.1f um from their pins" [llength $leaf_distances] \
           [tcl::mathfunc::min {*}$leaf_distances] [tcl::mathfunc::max {*}$leaf_distances]]
    : "no tree yet"}]
verdict keepout/clock_sites [expr {![llength $site_faults]}] \
    [expr {[llength $site_faults] ? [join [lrange $site_faults 0 2] "; "] : "[llength $site_rows] kept sites with their taps, $site_detail"}]

set intruders {}
foreach inst $cells {
    if {![$inst isPlaced]} continue
    if {[dict exists $kept_cells [$inst getName]]} {
        set box [[dict get $kept_cells [$inst getName]] getBBox]
        set cell [$inst getBBox]
        if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} continue
    }
    lassign [box_um [$inst getBBox]] lx ly ux uy
    foreach box $channels {
        lassign $box clx cly cux cuy
        if {$lx < $cux - 0.01 && $ux > $clx + 0.01 && $ly < $cuy - 0.01 && $uy > $cly + 0.01} {
            lappend intruders "[$inst getName] in a channel"
        }
    }
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mlx mly mux muy
        set halo $flow(macro_halo)
        if {$lx < $mux + $halo - 0.01 && $ux > $mlx - $halo + 0.01 && $ly < $muy + $halo - 0.01 && $uy > $mly - $halo + 0.01} {
            lappend intruders "[$inst getName] within the halo of [$macro getName]"
        }
    }
}
verdict keepout/cells [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders]: [join [lrange $intruders 0 2] {; }]" : "no cell in a channel or a macro halo but at the kept clock sites"}]

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set die_width [expr {$die_ux - $die_lx}]
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend shapes $box }
    }
    if {![llength $shapes]} {
        lappend pin_faults "$name is not placed"
        continue
    }
    set box [lindex $shapes 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] lx ly ux uy
    set x [expr {($lx + $ux) / 2}]
    if {$layer ne $flow(pin_layer)} { lappend pin_faults "$name on $layer" }
    if {![near $ly $die_ly 0.01]} { lappend pin_faults "$name is not on the south edge" }
    set share [expr {($x - $die_lx) / $die_width}]
    if {[string match s_axis_* $name] && $share >= 0.5} { lappend pin_faults "$name east of centre" }
    if {[string match m_axis_* $name] && $share <= 0.5} { lappend pin_faults "$name west of centre" }
    if {[regexp {^(clk|rst_n|reg_|test_mode|scan_)} $name] && ($share < 0.3 || $share > 0.7)} {
        lappend pin_faults "$name away from the centre"
    }
}
verdict pins/placement [expr {![llength $pin_faults] && $pin_count > 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults]: [join [lrange $pin_faults 0 3] {; }]" : "$pin_count ports on the south edge on $flow(pin_layer), streams west and east of the centre"}]

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

proc clock_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input  [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set upstream [$driver findITerm $input]
        if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} { return "" }
        return [clock_port [$upstream getNet]]
    }
    return ""
}

proc unscanned {name} {
    global flow
    foreach pattern $flow(unscanned) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Buffers that repair put on a chain are passed through.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set output [lindex [lmap one [$inst getITerms] { expr {[$one isOutputSignal] ? $one : [continue]} }] 0]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend loads {*}[next_loads [$output getNet]]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The port that drives a net, or that a net drives, through buffers and
# inverter pairs alone; an odd count of inverters marks the name with '!'.
proc port_behind {net {inverted 0}} {
    foreach bterm [$net getBTerms] {
        return [expr {$inverted ? "!" : ""}][$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return "" }
        set input [$driver findITerm A]
        if {[$input getNet] eq "NULL"} { return "" }
        return [port_behind [$input getNet] [expr {$inverted ^ [string match *INV* $master]}]]
    }
    return ""
}

proc port_ahead {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} continue
        set output [$load findITerm Y]
        if {[$output getNet] ne "NULL"} { return [port_ahead [$output getNet]] }
    }
    return ""
}

set scan_faults {}
set lengths {}
set in_chain {}
set chain_count [expr {$flow(core_chains) + $flow(register_chains)}]
for {set index 0} {$index < $chain_count} {incr index} {
    set wanted [expr {$index < $flow(core_chains) ? "clk" : "reg_clk"}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend scan_faults "scan_in\[$index\] is missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ended 0
    while {!$ended} {
        set loads [next_loads $net]
        set scan_inputs [lmap iterm $loads { expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]} }]
        if {[llength $scan_inputs] == 1} {
            set inst [[lindex $scan_inputs 0] getInst]
            if {[dict exists $in_chain [$inst getName]]} {
                lappend scan_faults "chain $index meets [$inst getName] twice"
                break
            }
            dict set in_chain [$inst getName] $index
            if {[clock_port [[$inst findITerm CLK] getNet]] ne $wanted} {
                lappend scan_faults "chain $index holds [$inst getName], not on $wanted"
            }
            if {[unscanned [$inst getName]]} {
                lappend scan_faults "chain $index holds the synchronizer stage [$inst getName]"
            }
            if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
                lappend scan_faults "[$inst getName] is not shifted by scan_en"
            }
            incr length
            set net [[$inst findITerm QN] getNet]
            continue
        }
        set ended 1
        set reached ""
        foreach iterm $loads {
            set gate [$iterm getInst]
            if {![string match AND2* [[$gate getMaster] getName]]} continue
            set inputs [lmap one [$gate getITerms] { expr {[$one isInputSignal] && [$one getNet] ne "NULL" ? [$one getNet] : [continue]} }]
            if {"test_mode" ni [lmap one $inputs { port_behind $one }]} continue
            set output [lindex [lmap one [$gate getITerms] { expr {[$one isOutputSignal] ? $one : [continue]} }] 0]
            set reached [port_ahead [$output getNet]]
        }
        if {$reached ne "scan_out\[$index\]"} {
            lappend scan_faults "chain $index ends at '$reached', not at scan_out\[$index\] through a test_mode gate"
        }
    }
    lappend lengths $length
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $in_chain [$inst getName]]} {
            lappend scan_faults "[$inst getName] is in no chain"
        }
    } elseif {[string match DFFHQN* $master] && ![unscanned [$inst getName]]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} {
    lappend scan_faults "[llength $plain_flops] flops are not scan flops, such as [lindex $plain_flops 0]"
}
set core_lengths [lrange $lengths 0 [expr {$flow(core_chains) - 1}]]
if {[llength $core_lengths] == $flow(core_chains)} {
    set longest  [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest - $shortest > 1} {
        lappend scan_faults "core chains run from $shortest to $longest flops"
    }
}
verdict scan/chains [expr {![llength $scan_faults]}] \
    [expr {[llength $scan_faults] ? "[llength $scan_faults]: [join [lrange $scan_faults 0 3] {; }]" : "$chain_count chains of $lengths flops, $scan_flops scan flops in all"}]

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

# Signal wiring is read from the NETS section of the DEF, where each routed
# segment names its layer.
set high_wires {}
set channel [open $::env(CHECK_DEF)]
set in_nets 0
set net ""
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS\s} $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    regexp {^\s*-\s+(\S+)} $line -> net
    if {[regexp {(ROUTED|NEW|FIXED|COVER)\s+(M8|M9|Pad)\M} $line]} {
        if {$net ni $high_wires} { lappend high_wires $net }
    }
}
close $channel
verdict layers/signals [expr {![llength $high_wires]}] \
    [expr {[llength $high_wires] ? "[llength $high_wires] nets above M7, such as [lindex $high_wires 0]" : "no signal wire above M7"}]

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
