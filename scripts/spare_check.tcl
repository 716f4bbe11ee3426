# ============================================================
# spare_check.tcl
# Spare cell groups of one stage database
# ============================================================

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

# An ECO record turns the check to a metal revision of the base.
set revision [info exists ::env(ECO_RECORD)]
set inputs   {FLOW_INPUT SPARE_RECORD SCAN_RECORD}
if {$revision} { lappend inputs ECO_RECORD }
foreach variable $inputs {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        error "spare_check: no file for $variable"
    }
}
if {![info exists ::env(FLOW_OUTPUT)]} { error "spare_check: no FLOW_OUTPUT" }
set fault [expr {[info exists ::env(SPARE_FAULT)] ? $::env(SPARE_FAULT) : ""}]
if {$fault ni {"" remove untie used_tied}} { error "spare_check: unknown SPARE_FAULT '$fault'" }
if {$fault eq "used_tied" && !$revision} { error "spare_check: SPARE_FAULT used_tied needs ECO_RECORD" }

# The setup stops on the first spare cell that is missing from the database;
# that is a finding of this check, not a reason to skip it.
set setup_missing ""
if {[catch {source flow/setup.tcl} message]} {
    if {![regexp {^spare: (\S+) of the record is missing$} $message -> setup_missing]} {
        error $message
    }
}
set_thread_count 4

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(FLOW_INPUT)]]
set title [expr {$revision ? "$stage (revision)" : $stage}]

# ------------------------------------------------------------
# Failures
# ------------------------------------------------------------

set failures {}
set broken   {}
set owner    {}
set failed   {}

# A failure of a spare cell breaks its group for the reach and takes the cell
# out of the revision's inventory.
proc fail {name text} {
    lappend ::failures [format "FAIL  %-24s %s" $name $text]
    dict set ::failed $name 1
    if {[dict exists $::owner $name]} { dict set ::broken [dict get $::owner $name] 1 }
}

proc plain {name} {
    string map {\\ {}} $name
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# ------------------------------------------------------------
# Spare record
# ------------------------------------------------------------

set channel [open $::env(SPARE_RECORD)]
set record_text [read $channel]
close $channel

# Members of a group and their roles, as the placement creates them
set members {}
foreach {suffix master role row} $flow(spare_cells) {
    dict set members $suffix $role
}

set record {}
set groups {}
set number 0
foreach line [split $record_text "\n"] {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[catch {llength $line} count] || $count != 4} {
        fail record "cannot parse line $number of $::env(SPARE_RECORD): '$line'"
        continue
    }
    lassign $line group name master role
    if {![regexp {^spare_[0-9]+_[0-9]+$} $group] || ![string match ${group}_* $name]
        || $role ni {flop tie low high}} {
        fail record "cannot parse line $number of $::env(SPARE_RECORD): '$line'"
        continue
    }
    if {[dict exists $record $name]} {
        fail $name "listed twice in the record"
        continue
    }
    dict set record $name [list $group $master $role]
    dict set owner  $name $group
    dict lappend groups $group $name
}
if {![dict size $record]} { fail record "no spare cell in $::env(SPARE_RECORD)" }

# Group composition
dict for {group names} $groups {
    foreach name $names {
        set suffix [string range $name [string length ${group}_] end]
        set role   [lindex [dict get $record $name] 2]
        if {![dict exists $members $suffix]} {
            fail $name "is no member of a spare group"
        } elseif {[dict get $members $suffix] ne $role} {
            fail $name "has role $role in the record, [dict get $members $suffix] in the settings"
        }
    }
    foreach suffix [dict keys $members] {
        if {"${group}_$suffix" ni $names} {
            dict set owner ${group}_$suffix $group
            fail ${group}_$suffix "missing from the record"
        }
    }
}

# Block property
set property [odb::dbStringProperty_find $block spare_record]
if {$property eq "NULL"} {
    fail record "the database holds no spare_record property"
} elseif {[$property getValue] ne [string trimright $record_text "\n"]} {
    set kept [split [$property getValue] "\n"]
    set read [split [string trimright $record_text "\n"] "\n"]
    set line 0
    while {$line < [llength $read] && [lindex $kept $line] eq [lindex $read $line]} { incr line }
    fail record "the database's spare_record property differs from the file at line [expr {$line + 1}]: '[lindex $kept $line]'"
}

if {$setup_missing ne ""} {
    fail $setup_missing "missing, which stops the flow's setup before dont_touch"
}

# ------------------------------------------------------------
# ECO record
# ------------------------------------------------------------

# Used cells, their new connections and their groups
set used    {}
set listed  {}
set touched {}
if {$revision} {
    set channel [open $::env(ECO_RECORD)]
    set eco_text [read $channel]
    close $channel

    set number 0
    foreach line [split $eco_text "\n"] {
        incr number
        if {[string match #* $line] || [string trim $line] eq ""} continue
        set fields      [regexp -all -inline {\S+} $line]
        set connections [lrange $fields 4 end]
        lassign $fields group name master change
        if {[llength $connections] == 0 || [string match *=* $change]
            || [lsearch -not -regexp $connections {^[A-Za-z][A-Za-z0-9]*=[^=]+$}] >= 0} {
            fail eco_record "cannot parse line $number of $::env(ECO_RECORD): '$line'"
            continue
        }
        if {![dict exists $record $name]} {
            fail eco_record "line $number names $name, which is no cell of the spare record"
            continue
        }
        lassign [dict get $record $name] base_group base_master role
        if {$group ne $base_group || ![string match ${group}_* $name]} {
            fail $name "in group $group of the ECO record, $base_group of the spare record"
            continue
        }
        if {$master ne $base_master} {
            fail $name "is $master in the ECO record, $base_master in the spare record"
            continue
        }
        if {$role eq "tie"} {
            fail $name "used by the ECO record, but a tie cell holds its group's tied inputs"
            continue
        }
        if {[dict exists $used $name]} {
            fail $name "listed twice in the ECO record"
            continue
        }
        dict set used    $name $change
        dict set touched $group 1
        foreach connection $connections {
            lassign [split $connection =] pin net
            if {[dict exists $listed $name $pin]} { fail $name "pin $pin listed twice in the ECO record" }
            dict set listed $name $pin [plain $net]
        }
    }
    if {![dict size $used]} { fail eco_record "no used spare in $::env(ECO_RECORD)" }
}

# ------------------------------------------------------------
# Fault modes
# ------------------------------------------------------------

# The database refuses to edit a dont_touch cell or net, so the fault lifts
# it for the edit alone. Faults on unused spares take the first group whose
# cell of that name the revision leaves unused.
proc victim_group {suffix} {
    foreach group [dict keys $::groups] {
        if {![dict exists $::used ${group}_$suffix]} { return $group }
    }
    return ""
}

switch $fault {
    remove {
        set group    [victim_group NAND1]
        set tie_nets [lmap level {low high} { $block findNet ${group}_$level }]
        set victim   [$block findInst ${group}_NAND1]
        if {$victim eq "NULL" || "NULL" in $tie_nets} { error "spare_check: no ${group}_NAND1 to remove" }
        foreach net $tie_nets { $net setDoNotTouch 0 }
        $victim setDoNotTouch 0
        odb::dbInst_destroy $victim
        foreach net $tie_nets { $net setDoNotTouch 1 }
        puts "spare_check: fault remove deletes ${group}_NAND1"
    }
    untie {
        set group    [victim_group INV0]
        set tie_nets [lmap level {low high} { $block findNet ${group}_$level }]
        set victim   [$block findInst ${group}_INV0]
        if {$victim eq "NULL" || "NULL" in $tie_nets || [[$victim findITerm A] getNet] eq "NULL"} {
            error "spare_check: no tied ${group}_INV0/A to disconnect"
        }
        foreach net $tie_nets { $net setDoNotTouch 0 }
        $victim setDoNotTouch 0
        [$victim findITerm A] disconnect
        $victim setDoNotTouch 1
        foreach net $tie_nets { $net setDoNotTouch 1 }
        puts "spare_check: fault untie disconnects ${group}_INV0/A"
    }
    used_tied {
        # The first listed input of the first used cell goes back to its tie
        # net. A flop has a tie net on D alone.
        set name   [lindex [dict keys $used] 0]
        set victim [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
        set pin    ""
        if {$victim ne "NULL"} {
            lassign [dict get $record $name] group master role
            set level [expr {$role eq "flop" ? "low" : $role}]
            foreach candidate [dict keys [dict get $listed $name]] {
                set iterm [$victim findITerm $candidate]
                if {$iterm ne "NULL" && [$iterm isInputSignal] && ($role ne "flop" || $candidate eq "D")} {
                    set pin $candidate
                    break
                }
            }
        }
        if {$pin eq "" || [set tie_net [$block findNet ${group}_$level]] eq "NULL"} {
            error "spare_check: no listed input of a used spare to tie"
        }
        set iterm [$victim findITerm $pin]
        set net   [$iterm getNet]
        set held  [list $victim [$victim isDoNotTouch] $tie_net [$tie_net isDoNotTouch]]
        if {$net ne "NULL"} { lappend held $net [$net isDoNotTouch] }
        foreach {object flag} $held { $object setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $tie_net
        foreach {object flag} $held { $object setDoNotTouch $flag }
        puts "spare_check: fault used_tied moves $name/$pin from [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}] to ${group}_$level"
    }
}

# ------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------

set buffer_or_inverter {^(BUF|HB|INV|CKINV)}

# The driver of a net, followed back through buffers and inverters, and the
# cells passed on the way. The driver is {port NAME}, {pin INST PIN MASTER}
# or {open}.
proc trace_back {net} {
    set passed {}
    set seen   {}
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [list port [$bterm getName]] $passed] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $::buffer_or_inverter $master] || [$inst findITerm A] eq "NULL"} {
            return [list [list pin [plain [$inst getName]] [[$driver getMTerm] getName] $master] $passed]
        }
        lappend passed [list [plain [$inst getName]] $master]
        set net [[$inst findITerm A] getNet]
    }
    list open $passed
}

# Scan inputs and output gates that a net reaches through buffers and
# inverters, as INST/PIN
proc scan_stops {net} {
    set stops    {}
    set seen     [dict create $net 1]
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $::buffer_or_inverter $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL" && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend frontier $next
                }
            } else {
                lappend stops "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $stops
}

proc describe {trace} {
    switch [lindex $trace 0] {
        port    { return "port [lindex $trace 1]" }
        pin     { return [string trim "[lindex $trace 1]/[lindex $trace 2] [lindex $trace 3]"] }
        default { return "no driver" }
    }
}

# ------------------------------------------------------------
# Gates and ties
# ------------------------------------------------------------

# Pins of a used cell on the nets that the ECO record gives them
proc check_listed {inst name} {
    dict for {pin expected} [dict get $::listed $name] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail $name "has no pin $pin, which the ECO record lists"
            continue
        }
        set kind [expr {[$iterm isInputSignal] ? "input" : [$iterm isOutputSignal] ? "output" : "pin"}]
        set net  [$iterm getNet]
        if {$net eq "NULL"} {
            fail $name "$kind $pin is open, not on $expected of the ECO record"
        } elseif {[plain [$net getName]] ne $expected} {
            fail $name "$kind $pin is on [plain [$net getName]], not on $expected of the ECO record"
        }
    }
}

dict for {name entry} $record {
    lassign $entry group master role
    if {$role eq "flop"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail $name "missing from the database"
        continue
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} { fail $name "is $actual, recorded as $master" }
    if {![$inst isPlaced]} { fail $name "not placed ([$inst getPlacementStatus])" }
    if {![$inst isDoNotTouch]} { fail $name "not dont_touch" }

    set in_use [dict exists $used $name]
    if {$in_use} { check_listed $inst $name }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[dict exists $listed $name $pin]} {
            if {[$iterm isOutputSignal] && $net ne "NULL"
                && [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] == 0} {
                fail $name "output $pin drives [plain [$net getName]], which has no load"
            }
        } elseif {$role eq "tie"} {
            if {![$iterm isOutputSignal]} continue
            set level [expr {[string match TIEHI* $master] ? "high" : "low"}]
            if {$net eq "NULL" || [$net getName] ne "${group}_$level"} {
                fail $name "output $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${group}_$level"
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail $name "input $pin is open, not on ${group}_$role"
            } elseif {[$net getName] ne "${group}_$role"} {
                fail $name "input $pin is on [$net getName], not ${group}_$role"
            }
        } elseif {[$iterm isOutputSignal] && $in_use} {
            fail $name "output $pin is used but not in the ECO record"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads} { fail $name "output $pin drives [$net getName] with $loads loads" }
        }
    }
}

# A tie net holds its tie cell's output, the gate inputs of its level and,
# on the low net, the spare flop's D, and nothing else. Pins that the ECO
# record lists have left it.
dict for {group names} $groups {
    foreach level {low high} tie {TIELO0 TIEHI0} {
        set tie_cell ${group}_$tie
        set net [$block findNet ${group}_$level]
        if {$net eq "NULL"} {
            fail $tie_cell "net ${group}_$level is missing"
            continue
        }
        if {![$net isDoNotTouch]} { fail $tie_cell "net ${group}_$level not dont_touch" }
        foreach bterm [$net getBTerms] {
            fail $tie_cell "net ${group}_$level also reaches port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            set load [plain [[$iterm getInst] getName]]
            set pin  [[$iterm getMTerm] getName]
            set role [expr {[dict exists $record $load] ? [lindex [dict get $record $load] 2] : ""}]
            if {[dict exists $owner $load] && [dict get $owner $load] eq $group
                && ![dict exists $listed $load $pin]
                && (($load eq $tie_cell && [$iterm isOutputSignal])
                    || ($role eq $level && [$iterm isInputSignal])
                    || ($role eq "flop" && $level eq "low" && $pin eq "D"))} continue
            fail $tie_cell "net ${group}_$level also holds $load/$pin"
        }
    }
}

# ------------------------------------------------------------
# Scan record
# ------------------------------------------------------------

set channel [open $::env(SCAN_RECORD)]
set chain_text [read $channel]
close $channel

set chains   {}
set position {}
set number 0
foreach line [split $chain_text "\n"] {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[catch {llength $line} count] || $count != 3
        || ![string is digit -strict [lindex $line 0]] || ![string is digit -strict [lindex $line 1]]} {
        fail chains "cannot parse line $number of $::env(SCAN_RECORD): '$line'"
        continue
    }
    lassign $line chain index name
    if {[dict exists $chains $chain $index]} {
        fail chains "chain $chain position $index listed twice in $::env(SCAN_RECORD)"
        continue
    }
    dict set chains $chain $index $name
    dict lappend position $name [list $chain $index]
}
if {![dict size $chains]} { fail chains "no chain in $::env(SCAN_RECORD)" }
dict for {chain flops} $chains {
    if {[dict size $flops] && [tcl::mathfunc::max {*}[dict keys $flops]] != [dict size $flops] - 1} {
        fail chains "chain $chain of $::env(SCAN_RECORD) has gaps in its positions"
    }
}

# ------------------------------------------------------------
# Flops
# ------------------------------------------------------------

dict for {name entry} $record {
    lassign $entry group master role
    if {$role ne "flop"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail $name "missing from the database"
        continue
    }

    # Master and placement
    set actual [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} { set vt "" }
    if {![regexp "^SDFHx\[1-4\]_ASAP7_75t_$vt\$" $actual]} {
        fail $name "is $actual, not an SDFHx1 to x4 of Vt $vt"
    }
    if {![$inst isPlaced]} { fail $name "not placed ([$inst getPlacementStatus])" }

    # Data, scan enable and clock
    if {[dict exists $used $name]} { check_listed $inst $name }
    set data [[$inst findITerm D] getNet]
    if {![dict exists $listed $name D] && ($data eq "NULL" || [$data getName] ne "${group}_low")} {
        fail $name "D is on [expr {$data eq "NULL" ? "no net" : [$data getName]}], not ${group}_low"
    }
    lassign [trace_back [[$inst findITerm SE] getNet]] enable passed
    set inverters [lmap cell $passed { expr {[regexp {^(BUF|HB)} [lindex $cell 1]] ? [continue] : [lindex $cell 0]} }]
    if {$enable ne {port scan_en}} {
        fail $name "SE comes from [describe $enable], not port scan_en"
    } elseif {[llength $inverters] % 2} {
        fail $name "SE reaches port scan_en through [llength $inverters] inverters ([join [lrange $inverters 0 1] {, }][expr {[llength $inverters] > 2 ? ", ..." : ""}]), an odd count"
    }
    lassign [trace_back [[$inst findITerm CLK] getNet]] clock passed
    if {$clock ne {port clk}} {
        fail $name "CLK comes from [describe $clock], not port clk through buffers and inverters"
    }

    # Chain place
    if {![dict exists $position $name]} {
        fail $name "in no chain of $::env(SCAN_RECORD)"
        continue
    }
    if {[llength [dict get $position $name]] != 1} {
        fail $name "in [llength [dict get $position $name]] places of $::env(SCAN_RECORD)"
        continue
    }
    lassign [lindex [dict get $position $name] 0] chain index
    if {$chain >= $flow(core_chains)} {
        fail $name "on chain $chain, which is not the core clock's"
        continue
    }

    # Scan input and output
    set flops [dict get $chains $chain]
    if {$index == 0} {
        set expected [list port "scan_in\[$chain\]"]
    } else {
        set previous [dict get $flops [expr {$index - 1}]]
        set expected [list pin $previous QN]
    }
    set source [lindex [trace_back [[$inst findITerm SI] getNet]] 0]
    if {[lrange $source 0 2] ne $expected} {
        fail $name "SI comes from [describe $source], not [describe $expected] of chain $chain"
    }
    if {[dict exists $flops [expr {$index + 1}]]} {
        set next "[dict get $flops [expr {$index + 1}]]/SI"
    } else {
        set next "scan_out_gate_$chain/A"
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        fail $name "QN is open, so it misses $next of chain $chain"
    } elseif {$next ni [scan_stops $output]} {
        fail $name "QN does not reach $next of chain $chain"
    }
}

# ------------------------------------------------------------
# Cells and area
# ------------------------------------------------------------

# The macro leaf buffers on the kept clock sites lie in blocked channels,
# where no group can stand, so the reach leaves them out.
set clock_sites [lmap row [$block getRows] { expr {[string match clock_site* [$row getName]] ? [$row getBBox] : [continue]} }]
proc on_clock_site {box} {
    foreach site $::clock_sites {
        if {[$box yMin] >= [$site yMin] && [$box yMax] <= [$site yMax]
            && [$box xMin] >= [$site xMin] && [$box xMax] <= [$site xMax]} { return 1 }
    }
    return 0
}

set by_master  {}
set left       {}
set spare_area 0
set cell_area  0
set logic      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [plain [$inst getName]]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set type [$master getType]
    set filler [expr {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
    if {[$inst isPlaced] && !$filler} { incr cell_area $area }
    if {[dict exists $record $name]} {
        dict incr by_master [$master getName]
        incr spare_area $area
        lassign [dict get $record $name] group recorded role
        if {$revision && $role ne "tie" && ![dict exists $used $name] && ![dict exists $failed $name]} {
            set box [$inst getBBox]
            dict lappend left $recorded $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        continue
    }
    if {[string match spare_* $name]} { fail $name "named as a spare but not in the record" }
    if {$filler || $type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    if {[on_clock_site $box]} continue
    lappend logic $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------
# Reach
# ------------------------------------------------------------

# Centres of the whole groups
set centres {}
dict for {group names} $groups {
    if {[dict exists $broken $group] || [dict exists $touched $group]} continue
    set boxes [lmap name $names { [$block findInst $name] getBBox }]
    set lx [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set ly [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set ux [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set uy [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    lappend centres $group [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
}

set limit  [expr {round($flow(spare_reach) * $dbu)}]
set target [expr {round($flow(spare_grid_reach) * $dbu)}]
set worst        -1
set worst_cell   ""
set worst_group  ""
set total        0.0
set beyond       0
set over         {}

# Largest and summed distance from the logic cells to the nearest site
proc nearest {logic sites} {
    set worst      -1
    set worst_cell ""
    set worst_site ""
    set total      0.0
    foreach {name x y} $logic {
        set best 1e18
        foreach {site sx sy} $sites {
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance < $best} {
                set best    $distance
                set nearest $site
            }
        }
        set total [expr {$total + $best}]
        if {$best > $worst} {
            set worst      $best
            set worst_cell $name
            set worst_site $nearest
        }
    }
    list $worst $worst_cell $worst_site $total
}

# A revision's used groups are no longer whole, so it reports the reach of
# each spare type and holds it to no limit.
set types   [lsort -unique [lmap entry [dict values $record] { expr {[lindex $entry 2] eq "tie" ? [continue] : [lindex $entry 1]} }]]
set by_type {}
if {$revision} {
    if {![llength $logic]} { fail reach "no logic cell in the database" }
    foreach type $types {
        if {[dict exists $left $type] && [llength $logic]} {
            dict set by_type $type [nearest $logic [dict get $left $type]]
        }
    }
} elseif {![llength $centres]} {
    fail reach "no whole spare group"
} elseif {![llength $logic]} {
    fail reach "no logic cell in the database"
} else {
    foreach {name x y} $logic {
        set best 1e18
        foreach {group cx cy} $centres {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best} {
                set best    $distance
                set nearest $group
            }
        }
        set total [expr {$total + $best}]
        if {$best > $target} { incr beyond }
        if {$best > $limit} { lappend over [list $name $best $nearest] }
        if {$best > $worst} {
            set worst       $best
            set worst_cell  $name
            set worst_group $nearest
        }
    }
}

# Cells over the limit, furthest first; the rest are counted
set over [lsort -integer -decreasing -index 1 $over]
foreach entry [lrange $over 0 19] {
    lassign $entry name distance group
    fail $name [format "%.1f um from the nearest whole group %s, over the %g um limit" [um $distance] $group $flow(spare_reach)]
}
if {[llength $over] > 20} {
    fail reach "[expr {[llength $over] - 20}] more logic cells over the $flow(spare_reach) um limit"
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set cell_count  [tcl::mathop::+ 0 {*}[dict values $by_master]]
set whole       [expr {[llength $centres] / 3}]
set logic_count [expr {[llength $logic] / 3}]
set share       [expr {$cell_area ? 100.0 * $spare_area / $cell_area : 0.0}]
set mean        [expr {$logic_count ? $total / $logic_count / $dbu : 0.0}]

set lines [list "# spare cells of $::env(FLOW_INPUT), record $::env(SPARE_RECORD), chains $::env(SCAN_RECORD)"]
if {$revision} { lappend lines "# revision, ECO record $::env(ECO_RECORD)" }
if {$fault ne ""} { lappend lines "# fault $fault" }
lappend lines {*}$failures
lappend lines "cells   [join [lmap {master number} [lsort -stride 2 $by_master] { list $master $number }] {, }]"
lappend lines [format "area    %.1f um2 of %.1f um2 placed standard cells, %.2f %%" \
                   [um [um $spare_area]] [um [um $cell_area]] $share]
lappend lines "groups  [dict size $groups], $whole whole"
set verdict [expr {[llength $failures] ? "fails with [llength $failures] failures" : "passes"}]

if {$revision} {
    dict for {name change} $used {
        set connections [lmap {pin net} [dict get $listed $name] { string cat $pin = $net }]
        lappend lines [format "used    %-24s %-22s %-12s %s" $name [lindex [dict get $record $name] 1] $change $connections]
    }
    set counts [lmap type $types { expr {[dict exists $left $type] ? [llength [dict get $left $type]] / 3 : 0} }]
    lappend lines "left    [join [lmap type $types count $counts { list $type $count }] {, }]"

    # Furthest and widest type, for the summary
    set furthest {0 none}
    set widest   {0 none}
    foreach type $types {
        if {![dict exists $by_type $type]} {
            lappend lines [format "reach   %-22s no unused cell" $type]
            continue
        }
        lassign [dict get $by_type $type] distance cell site sum
        set type_mean [expr {$sum / $logic_count / $dbu}]
        lappend lines [format "reach   %-22s %5.1f um at %s from %s, mean %.1f um" $type [um $distance] $cell $site $type_mean]
        if {[um $distance] > [lindex $furthest 0]} { set furthest [list [um $distance] $type] }
        if {$type_mean > [lindex $widest 0]} { set widest [list $type_mean $type] }
    }

    set spare_gates [llength [lmap entry [dict values $record] { expr {[lindex $entry 2] eq "tie" ? [continue] : 1} }]]
    lappend lines [format "spare_check %s: %s; %d used cells, %d of %d groups whole, %d of %d gates and flops left, reach by type up to %.1f um (%s), mean up to %.1f um (%s)" \
                       $title $verdict [dict size $used] $whole [dict size $groups] \
                       [tcl::mathop::+ 0 {*}$counts] $spare_gates {*}$furthest {*}$widest]
} else {
    if {$worst >= 0} {
        lappend lines [format "reach   %.1f um at %s from %s, limit %g um; mean %.1f um, %d of %d logic cells beyond %g um" \
                           [um $worst] $worst_cell $worst_group $flow(spare_reach) $mean $beyond $logic_count $flow(spare_grid_reach)]
    }
    set reach [expr {$worst >= 0 ? [format "%.1f um" [um $worst]] : "none"}]
    lappend lines [format "spare_check %s: %s; %d of %d groups whole, %d cells, %.2f %% of cell area, reach %s (limit %g um), mean %.1f um, %d beyond %g um" \
                       $stage $verdict $whole [dict size $groups] $cell_count $share $reach \
                       $flow(spare_reach) $mean $beyond $flow(spare_grid_reach)]
}

set report [open $::env(FLOW_OUTPUT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {[llength $failures]} {
    error "spare_check: $title fails with [llength $failures] failures, first: [string trim [lindex $failures 0]]"
}
