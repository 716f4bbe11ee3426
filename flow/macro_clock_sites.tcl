# ============================================================
# macro_clock_sites.tcl
# Macro leaf buffers moved to the kept clock sites
# ============================================================

# The tree builder legalizes the leaf buffer of each 256x128 macro below
# the macro row, far from the clock pin at the top of the channel. Each one
# is moved to the kept row beside its pin, at the end nearest the macro, and
# fixed there.
set block [ord::get_db_block]
set moved_leaves 0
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

    set box   [$site_row getBBox]
    set width [[$leaf getMaster] getWidth]
    set x     [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] : [$box xMax] - $width}]
    $leaf setOrient [$site_row getOrient]
    $leaf setLocation $x [$box yMin]
    $leaf setPlacementStatus LOCKED
    dict lappend kept_rows [$site_row getName] $site_row
    incr moved_leaves
}

# Free sites of each kept row stay blocked around its cells, from one halo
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
puts "macro_clock_sites: $moved_leaves macro leaf buffers moved to their kept sites"
