# ============================================================
# extract.tcl
# Parasitics of a routed layout for the ECO's timing
# ============================================================
# Run by openroad on EXTRACT_DEF; writes EXTRACT_SPEF. The router's own
# extractor gives up to 7 ps more hold slack than sign-off's at the same
# layout and rules, so the ECO times on this extraction instead.

set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef
read_def $::env(EXTRACT_DEF)
set_thread_count 4

# Cut resistances of the kit, one model for every corner
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
