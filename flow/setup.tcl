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

# SS times setup and FF times hold. The SRAM views are typical only, so both
# corners share them under their own derate.
set libraries {}
foreach corner {SS FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach file [list asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
                           asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                           asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
                           asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
                           asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
            read_liberty $lib_dir/$file
            dict lappend libraries $corner $lib_dir/$file
        }
    }
}
set sram_libraries [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
foreach file $sram_libraries {
    read_liberty $file
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)

    # A memory that the kit set-up withdrew stops the flow here in plain words,
    # before linking reports it as an unknown module.
    set masters {}
    set netlist [open $::env(FLOW_NETLIST)]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*module\s+([\w$]+)} $line -> name]} {
            dict set masters $name module
        } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> name]
                  && ![dict exists $masters $name]} {
            dict set masters $name instance
        }
    }
    close $netlist
    dict for {name kind} $masters {
        if {$kind eq "instance" && [[ord::get_db] findMaster $name] eq "NULL"
            && ![file exists $kit/lef/$name.lef]} {
            error "netlist names $name, which the platform does not hold"
        }
    }

    link_design ofe
} else {
    read_db $::env(FLOW_INPUT)
}

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

source flow/spare_record.tcl
set ::spare_record [read_spare_record]
apply_spare_dont_touch [ord::get_db_block] $::spare_record

# ------------------------------------------------------------
# Modes and corners
# ------------------------------------------------------------

# Both modes are timed together, so that repair also sees the scan shift
# paths, whose hold the functional mode's case analysis hides.
foreach {mode prefix} {scan scan_ func ""} {
    set_mode $mode
    foreach corner {SS FF} {
        define_scene $prefix$corner -mode $mode -liberty [concat [dict get $libraries $corner] $sram_libraries]
    }
    read_sdc -mode $mode constraints/$mode.sdc
}
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
set_dont_use $flow(dont_use)
set_thread_count $flow(threads)
