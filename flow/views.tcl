# ============================================================
# views.tcl
# Hand-off views of the routed block
# ============================================================

source flow/settings.tcl
set kit     $::env(KIT_DIR)
set lib_dir $kit/lib/NLDM
set corner  $::env(VIEW_CORNER)
set out     $::env(VIEW_DIR)

# The writers' own first line gives way to one that names the make target.
proc stamp {file comment} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {^(#|/\*|//) ?generated-by:[^\n]*\n} $text first]} {
        set text [string range $text [string length $first] end]
    }
    set channel [open $file w]
    puts -nonewline $channel "$comment\n$text"
    close $channel
}

# ------------------------------------------------------------
# Kit views of one corner
# ------------------------------------------------------------

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef

set libraries {}
foreach flavour {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
                      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
foreach file $libraries {
    read_liberty $file
}

read_db $::env(FLOW_INPUT)
set_thread_count $::env(VIEW_THREADS)
set ::clock_tree_built 1

if {$::env(VIEW_SET) eq "timing"} {

    # ------------------------------------------------------------
    # Parasitics and timing model
    # ------------------------------------------------------------

    # Each corner is written in a session of its own, because with several
    # corners loaded a fast model takes the slow clock-to-output. The
    # constraints leave out the input drivers, which the model would
    # otherwise count into every arc.
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    # The model is timed on the sign-off extraction of the layout. The
    # router's own extraction, without the kit's cut resistances, is kept
    # only for the check that must tell the two apart.
    if {$::env(VIEW_EXTRACTION) eq "router"} {
        extract_parasitics -ext_model_file $kit/rcx_patterns.rules
        write_spef $out/ofe_router.spef
        read_spef $out/ofe_router.spef
    } else {
        read_spef $::env(VIEW_SPEF)
    }

    # Router timer as the sign-off timer reads gates
    source tools/views_timer.tcl

    write_timing_model -library_name ofe_$corner $out/ofe_$corner.lib
    stamp $out/ofe_$corner.lib "/* Written by 'make views' from the routed layout, $corner corner. Do not edit. */"

} else {

    # ------------------------------------------------------------
    # Abstract and netlist
    # ------------------------------------------------------------

    write_abstract_lef -bloat_occupied_layers $out/ofe.lef
    stamp $out/ofe.lef "# Written by 'make views' from the routed layout. Do not edit."

    write_verilog -remove_cells [concat {TAPCELL*} $flow(fill_cells)] $out/ofe.v
    stamp $out/ofe.v "// Written by 'make views' from the routed layout. Do not edit."

    # ------------------------------------------------------------
    # Constraints by mode
    # ------------------------------------------------------------

    # Port budgets are written against the registers that the mean clock
    # arrival picks on the sign-off extraction, so that the files stand alone.
    foreach mode {func scan} {
        set_mode $mode
        define_scene $mode -mode $mode -liberty $libraries
    }
    read_spef $::env(VIEW_SPEF)

    foreach mode {func scan} {
        read_sdc -mode $mode constraints/$mode.sdc
        write_sdc -mode $mode $out/ofe_$mode.sdc
        stamp $out/ofe_$mode.sdc "# Written by 'make views' from the routed layout, $mode mode. Do not edit."
    }
}
