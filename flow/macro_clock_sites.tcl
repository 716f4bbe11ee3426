# ============================================================
# macro_clock_sites.tcl
# Macro leaf buffers moved to the kept clock sites
# ============================================================

# The tree builder legalizes the leaf buffer of each 256x128 macro below
# the macro row, far from the clock pin at the top of the channel. Each one
# is moved to the clock site row beside its pin, next to the row's tap on the
# macro's side, and fixed there.
set block [ord::get_db_block]
set moved_leaves 0
set moved_leaf_list {}
set kept_rows {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "fakeram_256x128"} continue
    set clock_pin [$macro findITerm clk]
    set leaf_net  [$clock_pin getNet]
    set drivers   [lmap term [$leaf_net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
    set loads     [lmap term [$leaf_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $drivers] != 1 || [llength $loads] != 1} {
        error "macro_clock_sites: the clock net of [$macro getName] has [llength $drivers] drivers and [llength $loads] loads"
    }
    set leaf [lindex $drivers 0]

    lassign [$clock_pin getAvgXY] - pin_x pin_y
    set site_row ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set reach [expr {min(abs($pin_x - [$box xMin]), abs($pin_x - [$box xMax]))}]
        if {[string match clock_site_* [$row getName]] && [$box yMin] <= $pin_y && $pin_y < [$box yMax]
            && $reach < ($flow(macro_halo) + 1.0) * [$block getDbUnitsPerMicron]} {
            set site_row $row
        }
    }
    if {$site_row eq ""} { error "macro_clock_sites: no kept clock site beside [$macro getName]" }

    # The buffer abuts the row's tap on the side of its macro, since a buffer
    # with fill-less sites beside it would leave its n-well without a tap.
    set box   [$site_row getBBox]
    set tap   [[$block findInst clock_site_tap_[string range [$site_row getName] [string length clock_site_] end]] getBBox]
    set width [[$leaf getMaster] getWidth]
    set x     [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$tap xMin] - $width : [$tap xMax]}]
    $leaf setOrient [$site_row getOrient]
    $leaf setLocation $x [$box yMin]
    $leaf setPlacementStatus LOCKED
    dict lappend kept_rows [$site_row getName] $site_row

    lappend moved_leaf_list $leaf
    incr moved_leaves
}

# Free sites of each clock site row stay blocked around its cells, from one halo
# edge of the channel to the other.
source flow/clock_site_blockage.tcl
set reach [expr {round(($flow(macro_halo) + 1.0) * [$block getDbUnitsPerMicron])}]
dict for {name rows} $kept_rows {
    set row [lindex $rows 0]
    set lx [[$row getBBox] xMin]
    set ux [[$row getBBox] xMax]
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox yMin] >= [[$row getBBox] yMin] && [$bbox yMax] <= [[$row getBBox] yMax]
            && [$bbox xMax] > [[$row getBBox] xMin] - $reach && [$bbox xMin] < [[$row getBBox] xMax] + $reach} {
            set lx [expr {min($lx, [$bbox xMin])}]
            set ux [expr {max($ux, [$bbox xMax])}]
        }
    }
    block_kept_row $row $lx $ux
}
# The wire up to the pins now loads each moved leaf's parent, which would
# clock the parent's other loads late (35 ps at SS on a parent of the line
# buffer's leaf in ofe4). Where a parent has other loads, a copy of it, fed
# from the same net and placed on it, drives the moved leaves alone, so that
# the macros keep the tree's depth and the other loads their wire.
set copies 0
set parents {}
foreach leaf $moved_leaf_list {
    set trunk [[$leaf findITerm A] getNet]
    dict lappend parents [$trunk getName] $leaf
}
dict for {trunk_name leaves} $parents {
    set trunk  [$block findNet $trunk_name]
    set others [lmap term [$trunk getITerms] {
        expr {[$term isInputSignal] && [$term getInst] ni $leaves ? $term : [continue]}
    }]
    if {![llength $others]} continue
    set parent [lindex [lmap term [$trunk getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
    set input  [[$parent findITerm A] getNet]
    set copy   [odb::dbInst_create $block [$parent getMaster] [$parent getName]_macros]
    set copy_net [odb::dbNet_create $block [$parent getName]_macro_leaves]
    $copy_net setSigType CLOCK
    $copy setOrient [$parent getOrient]
    $copy setLocation {*}[$parent getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $copy_net
    }
    incr copies
}
global_connect
detailed_placement
puts "macro_clock_sites: $moved_leaves macro leaf buffers moved to their kept sites, $copies parents copied"
