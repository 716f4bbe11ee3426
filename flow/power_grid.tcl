# ============================================================
# power_grid.tcl
# Rails, M5/M6 straps and the M8/M9 supply mesh
# ============================================================

source flow/setup.tcl

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------

# The M9 straps are the block's supply pins. M5 straps also cross the SRAMs,
# whose supply pins are M4 bars over the whole macro.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $flow(m5_width) -spacing $flow(m5_spacing) \
    -pitch $flow(m5_pitch) -offset $flow(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $flow(m6_width) -spacing $flow(m6_spacing) \
    -pitch $flow(m6_pitch) -offset $flow(m6_offset)

# M6 and M8 both run east-west, so sparse M7 straps at the mesh pitch join
# them; M7 is otherwise a signal layer.
set mesh_spacing [expr {$flow(mesh_pitch) / 2 - $flow(mesh_width)}]
add_pdn_stripe -grid core -layer M7 -width $flow(m7_width) \
    -spacing [expr {$flow(mesh_pitch) / 2 - $flow(m7_width)}] -pitch $flow(mesh_pitch) -offset $flow(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $flow(mesh_width) -spacing $mesh_spacing \
    -pitch $flow(mesh_pitch) -offset $flow(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $flow(mesh_width) -spacing $mesh_spacing \
    -pitch $flow(mesh_pitch) -offset $flow(m9_offset)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default cut arrays on V6 and V8 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $flow(m7_cut_pitch)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $flow(m9_cut_pitch)

# ------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------

define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
    -halo [lrepeat 4 $flow(macro_halo)]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $::env(FLOW_OUTPUT)
