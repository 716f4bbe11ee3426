# ============================================================
# clock_site_blockage.tcl
# Blockage of a kept clock row around its fixed cells
# ============================================================

# A fixed cell under a placement blockage fails the legalizer's checks, so
# the blockage of a clock site row covers every site of the row but those of its
# tap and leaf buffers. The row's stretch of blockage between lx and ux (in
# database units) is replaced by pieces between the cells that stand on it.
proc block_kept_row {row lx ux} {
    set block [ord::get_db_block]
    set box   [$row getBBox]
    set ly    [$box yMin]
    set uy    [$box yMax]

    foreach blockage [$block getBlockages] {
        set piece [$blockage getBBox]
        if {[$piece yMin] >= $ly && [$piece yMax] <= $uy && [$piece xMin] < $ux && [$piece xMax] > $lx} {
            odb::dbBlockage_destroy $blockage
        }
    }

    set taken {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMin] >= $ly && [$cell yMax] <= $uy && [$cell xMin] < $ux && [$cell xMax] > $lx} {
            lappend taken [list [$cell xMin] [$cell xMax]]
        }
    }
    set x $lx
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span cell_lx cell_ux
        if {$cell_lx > $x} { odb::dbBlockage_create $block $x $ly $cell_lx $uy }
        set x [expr {max($x, $cell_ux)}]
    }
    if {$ux > $x} { odb::dbBlockage_create $block $x $ly $ux $uy }
    return [llength $taken]
}
