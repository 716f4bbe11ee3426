# ============================================================
# views.tcl
# Hand-off views of the routed block, one corner a session
# ============================================================

source flow/settings.tcl
set kit     $::env(KIT_DIR)
set lib_dir $kit/lib/NLDM
set corner  $::env(VIEW_CORNER)
set out     $::env(VIEW_DIR)

# ------------------------------------------------------------
# Physical and timing views of one corner
# ------------------------------------------------------------

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef

# Each corner is written in a session of its own: with several corners
# loaded, a fast view takes the slow clock-to-output.
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(FLOW_INPUT)

# The view's constraints leave out the input drivers, which the timing model
# would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/ofe_$corner.spef
read_spef $out/ofe_$corner.spef
write_timing_model -library_name ofe_$corner $out/ofe_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/ofe.lef
}
