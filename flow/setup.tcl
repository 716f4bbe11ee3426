# ============================================================
# setup.tcl
# Kit views, design and constraints for each stage
# ============================================================

source flow/settings.tcl
set kit     $::env(KIT_DIR)
set lib_dir $kit/lib/NLDM

# ------------------------------------------------------------
# Physical views
# ------------------------------------------------------------

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef

# ------------------------------------------------------------
# Timing views
# ------------------------------------------------------------

# SS times setup and FF times hold; the SRAM views are typical only and
# stand in both corners under their own derate.
define_corners SS FF
foreach corner {SS FF} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design ofe
} else {
    read_db $::env(FLOW_INPUT)
}

read_sdc constraints/func.sdc
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
set_dont_use $flow(dont_use)
set_thread_count $flow(threads)
