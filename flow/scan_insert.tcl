# ============================================================
# scan_insert.tcl
# Swap plain flops for their ASAP7 scan twins
# ============================================================

source flow/setup.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------
# Swap
# ------------------------------------------------------------

# DFFHQNxN and SDFHxN share their QN polarity, so the swap changes no logic;
# synchronizer stages and flops with an asynchronous reset stay plain. The
# scan twin has two more pins, so it is a new instance under the old name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain   0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set unscanned 0
    foreach pattern $flow(unscanned) {
        if {[string match $pattern $name]} { set unscanned 1 }
    }
    if {$unscanned} {
        incr plain
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped, $plain synchronizer flops left plain"

global_connect
write_db $::env(FLOW_OUTPUT)
