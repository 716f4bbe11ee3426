# ============================================================
# settings.tcl
# Implementation settings of the ofe block, by stage
# ============================================================

# ------------------------------------------------------------
# Setup
# ------------------------------------------------------------

set flow(threads)            8
set flow(dont_use)           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* ICG*}

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# Utilization counts cells, taps and macros over the core, after scan, clock
# tree, repair and hold buffers. The outline is sized from the synthesized
# netlist, its scan flops and this growth for the later buffers.
set flow(utilization)        0.53
set flow(aspect)             1.3    ;# width over height
set flow(buffer_growth)      0.10   ;# tree, repair and hold buffers over the scan netlist
set flow(core_margin)        2.16   ;# die edge to core, um
set flow(site)               asap7sc7p5t
set flow(row_height)         0.270
set flow(site_width)         0.054

set flow(macro_halo)         2.0    ;# rows kept clear around macros, um
set flow(lane_channel)       12.0   ;# between the two macros of a lane, um
set flow(centre_channel)     12.0   ;# east of the centre column, um
set flow(column_gap)         0.96   ;# staging memory below the line buffer, um
set flow(min_tapped_gap)     18.0   ;# narrower gaps beside macros are blocked, um
set flow(macro_pin_grid)     0.048  ;# M4 track pitch that the macro pins sit on

set flow(tap_cell)           TAPCELL_ASAP7_75t_R
set flow(tap_distance)       25     ;# um, within the 30 um rule of the kit

set flow(pin_layer)          M5
set flow(pin_track_pitch)    0.048
set flow(pin_track_offset)   0.012
set flow(pin_edge)           bottom

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------

set flow(rail_width)         0.018
set flow(m5_width)           0.120
set flow(m5_spacing)         0.072
set flow(m5_pitch)           5.4
set flow(m5_offset)          0.300
set flow(m6_width)           0.288
set flow(m6_spacing)         0.096
set flow(m6_pitch)           5.4
set flow(m6_offset)          0.513
set flow(m7_width)           0.544  ;# ties M6 to the mesh, under M7's 0.64 um width limit
set flow(m7_offset)          6.0
set flow(mesh_width)         1.6    ;# M8 and M9
set flow(mesh_pitch)         21.6   ;# four M6 periods
set flow(m8_offset)          5.0
set flow(m9_offset)          2.0
set flow(m7_cut_pitch)       {0.34 0.08}  ;# V6 spacing of the deck
set flow(m9_cut_pitch)       0.114        ;# V8 spacing of the deck

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

set flow(core_chains)        15
set flow(register_chains)    1
set flow(unscanned)          {*.first_stage* *.second_stage* *_sync.sync_out*}   ;# synchronizer stages stay plain

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

set flow(place_density)      0.62

# Each lane keeps to a strip of the core under its macro pair. The other
# units share the centre column's strip, which no region fences, so that the
# port logic can rise from its pins towards the loader and the pyramid.
set flow(region_units)       {lane_0 {g_lane[0]} lane_1 {g_lane[1]} lane_2 {g_lane[2]} lane_3 {g_lane[3]}
                              centre {u_tile_loader u_pyramid u_divider u_background u_ctrl u_regs u_reg_port
                                      u_core_reset_sync u_reg_reset_sync u_stream_in u_stream_out}}
set flow(fenced)             {lane_0 lane_1 lane_2 lane_3}
set flow(region_fanout_limit) 32     ;# wider nets (reset, scan enable) say nothing of owners

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# One group a grid point, for metal-only fixes. The grid is laid out for a
# reach of 25 um, so that each logic cell stays within the 30 um target once
# the legalizer has moved the groups and the logic around them.
set flow(spare_reach)        30     ;# um, logic cell to the nearest whole group
set flow(spare_grid_reach)   25     ;# um, Manhattan radius that the grid covers
set flow(spare_search)       10     ;# um, furthest move of a grid point off a blockage
set flow(spare_sample)       2.0    ;# um, grid of the placeable area sampled for reach

# Cell name, master, role and row within the group. Gate inputs go to the
# tie-low cell, except the NANDs' and the AOI's, which go high.
set flow(spare_cells) {
    SDFF0  SDFHx1_ASAP7_75t_R  flop  0
    XOR0   XOR2x1_ASAP7_75t_R  low   0
    AOI0   AOI22x1_ASAP7_75t_R high  0
    TIELO0 TIELOx1_ASAP7_75t_R tie   0
    INV0   INVx1_ASAP7_75t_R   low   1
    INV1   INVx2_ASAP7_75t_R   low   1
    BUF0   BUFx2_ASAP7_75t_R   low   1
    BUF1   BUFx4_ASAP7_75t_R   low   1
    NAND0  NAND2x1_ASAP7_75t_R high  1
    NAND1  NAND2x1_ASAP7_75t_R high  1
    NOR0   NOR2x1_ASAP7_75t_R  low   1
    NOR1   NOR2x1_ASAP7_75t_R  low   1
    OAI0   OAI22x1_ASAP7_75t_R low   1
    TIEHI0 TIEHIx1_ASAP7_75t_R tie   1
}

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

set flow(cts_root_buffer)    BUFx24_ASAP7_75t_R
set flow(cts_buffers)        {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set flow(cts_max_skew)       30     ;# ps

# Hold is repaired in three steps, each to the slack that its parasitics
# can't misread. On release 2.0's layouts, placement estimates read hold at
# flop inputs up to about 4 ps worse than sign-off, and global-route
# estimates about 7 ps worse (first percentile), so the tree and global
# route repair only below the +9.8 ps goal less those amounts. The ECO times
# on sign-off's extraction and finishes the repair.
set flow(cts_hold_margin)    5      ;# ps
set flow(route_hold_margin)  2      ;# ps

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

set flow(min_layer)          M2
set flow(max_layer)          M7
set flow(min_clock_layer)    M4
set flow(route_adjustment)   0.3    ;# share of each layer's tracks held back in global routing

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------

# The ECO times on the extraction of flow/extract.tcl, with the router's
# inputs taken one by one as sign-off takes them, and then reads hold within
# 0.7 ps of sign-off at every endpoint. Its margin is the +9.8 ps goal at FF,
# kept for flat timing in the parent, plus that residual, plus 1.5 ps for the
# rerouting of the nets that it touches, which cost up to 1.0 ps in trials.
set flow(eco_hold_margin)      12     ;# ps
set flow(eco_sram_hold_margin) 12     ;# ps
set flow(eco_second_round)     10.5   ;# ps at FF after routing, the goal and the residual

# On sign-off's extraction the routed blocks read 20 to 22 ps of setup slack
# at SS, below release 2.0's, so the ECO sizes up the slowest paths to 40 ps.
# Hold repair keeps that slack too.
set flow(eco_setup_margin)     40     ;# ps

# ------------------------------------------------------------
# Finish
# ------------------------------------------------------------

set flow(fill_cells)         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
