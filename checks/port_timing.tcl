# ============================================================
# port_timing.tcl
# Setup, hold and clock-to-output at the block's ports
# ============================================================

set kit     $::env(KIT_DIR)
set lib_dir $kit/lib/NLDM
set corner  $::env(VIEW_CORNER)
sta::set_thread_count 4

# ------------------------------------------------------------
# Routed block at one corner
# ------------------------------------------------------------

foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# The model is timed as one instance under a top with the block's own ports,
# so that the view's constraints apply to it as they do to the block.
if {[info exists ::env(CHECK_MODEL)]} {
    read_liberty $::env(CHECK_MODEL)
    set netlist [open $::env(CHECK_NETLIST)]
    set ports {}
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range$name;"
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $netlist
    set top [open $::env(CHECK_OUT).top.v w]
    puts $top "module ofe_model ([join $ports {, }]);"
    puts $top [join $declarations \n]
    puts $top "  ofe u_model ([join [lmap name $ports { string cat .$name ($name) }] {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $::env(CHECK_OUT).top.v
    link_design ofe_model
} else {
    read_verilog $::env(CHECK_NETLIST)
    link_design ofe
    read_spef $::env(CHECK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Port groups
# ------------------------------------------------------------

# Groups follow the interface tables. Resets are asynchronous and are
# measured apart, since their bound ignores the clock latency.
set groups {
    {input stream}  clk     {s_axis_*}
    {output stream} clk     {m_axis_*}
    {register port} reg_clk {reg_req reg_ack reg_we reg_addr* reg_wdata* reg_rdata* reg_irq}
    {reset}         clk     {rst_n}
    {reset}         reg_clk {reg_rst_n}
    {scan}          {}      {scan_* test_mode}
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

set group_of {}
foreach {group clock patterns} $groups {
    foreach port [get_ports $patterns] {
        dict set group_of [get_full_name $port] [list $group $clock]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![dict exists $group_of $name]} {
        puts "port_timing: $name belongs to no port group"
        exit 1
    }
}

# ------------------------------------------------------------
# Port delays
# ------------------------------------------------------------

# A timing model is referred to the clock at its own pin and carries no
# clock uncertainty, which the design around it adds. Each port is therefore
# timed from or to the ideal clock edge, with no delay outside and no
# uncertainty.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
unset_input_delay  [all_inputs]
unset_output_delay [all_outputs]
dict for {name entry} $group_of {
    lassign $entry group clock
    if {$clock eq ""} continue
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

proc ps {time} {
    format %.3f [sta::time_sta_ui $time]
}

# Setup at an input is the period less the slack. On paths under a maximum
# delay, that delay stands in for the period.
proc input_figures {port clock} {
    set period [get_property [get_clocks $clock] period]
    set figures {}
    foreach edge {rise fall} {
        foreach {kind delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                if {$kind eq "setup" && [$path is_path_delay]} {
                    set value [expr {[ps [$path data_required_time]] + [ps [$path margin]] - [ps [$path slack]]}]
                } elseif {$kind eq "setup"} {
                    set value [expr {$period - [ps [$path slack]]}]
                } else {
                    set value [expr {-[ps [$path slack]]}]
                }
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
            if {$worst ne ""} {
                lappend figures [list $kind $edge [format %.3f $worst]]
            }
        }
    }
    return $figures
}

proc output_figures {port} {
    set figures {}
    foreach edge {rise fall} {
        foreach {kind delay} {late max early min} {
            set worst ""
            foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set value [ps [$path data_arrival_time]]
                if {$worst eq "" || ($kind eq "late" ? $value > $worst : $value < $worst)} {
                    set worst $value
                }
            }
            if {$worst ne ""} {
                lappend figures [list $kind $edge $worst]
            }
        }
    }
    return $figures
}

set out [open $::env(CHECK_OUT) w]
puts $out "# corner $corner"

dict for {name entry} $group_of {
    lassign $entry group clock
    set port [get_ports $name]
    puts $out [join [list port $name $group $clock [get_property $port direction]] \t]
    if {$clock eq ""} {
        continue
    } elseif {[get_property $port direction] eq "input"} {
        set figures [input_figures $port $clock]
    } else {
        set figures [output_figures $port]
    }
    foreach figure $figures {
        puts $out [join [concat figure $name $figure] \t]
    }
}
close $out
