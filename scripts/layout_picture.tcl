# ============================================================
# layout_picture.tcl
# Picture of a placed or routed DEF
# ============================================================
# openroad -exit scripts/layout_picture.tcl, with PICTURE_DEF and
# PICTURE_PNG naming the layout and the picture.

set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and the M2 to M7 signal wires, without the supply mesh
set options {}
foreach control {Layers/M1 Layers/M8 Layers/M9 Layers/V8 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.4 {*}$options $::env(PICTURE_PNG)
