# ============================================================
# def_netlist.tcl
# Flat Verilog netlist of a placed or routed DEF
# ============================================================
# openroad -exit -no_init checks/def_netlist.tcl, with KIT_DIR, CHECK_DEF
# and CHECK_NETLIST set

set kit $::env(KIT_DIR)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef

read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
