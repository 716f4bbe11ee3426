# ============================================================
# spare_record.tcl
# Spare cell record, kept in file and database
# ============================================================

# One line a cell: group, cell, master and role. The same text is kept as a
# property of the block, so that every later stage finds the spares in its
# own database.
proc write_spare_record {path record} {
    set lines [list "# group cell master role"]
    foreach entry $record {
        lassign $entry group inst role
        lappend lines "$group [$inst getName] [[$inst getMaster] getName] $role"
    }
    set text [join $lines "\n"]
    set channel [open $path w]
    puts $channel $text
    close $channel
    set block [ord::get_db_block]
    set old [odb::dbStringProperty_find $block spare_record]
    if {$old ne "NULL"} { odb::dbProperty_destroy $old }
    odb::dbStringProperty_create $block spare_record $text
}

# Cell name to {group master role}, from a file or, without one, from the
# block's property; empty where the layout holds no spares
proc read_spare_record {{path ""}} {
    if {$path ne ""} {
        set channel [open $path]
        set text [read $channel]
        close $channel
    } else {
        set property [odb::dbStringProperty_find [ord::get_db_block] spare_record]
        if {$property eq "NULL"} { return {} }
        set text [$property getValue]
    }
    set record {}
    set number 0
    foreach line [split $text "\n"] {
        incr number
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 4 || [lindex $line 3] ni {flop tie low high}} {
            error "spare record: cannot parse line $number: '$line'"
        }
        lassign $line group name master role
        dict set record $name [list $group $master $role]
    }
    return $record
}

# DEF keeps no dont_touch, so every stage sets it again.
proc apply_spare_dont_touch {block record} {
    dict for {name entry} $record {
        lassign $entry group master role
        if {$role eq "flop"} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "spare: $name of the record is missing" }
        $inst setDoNotTouch 1
        foreach suffix {high low} {
            set net [$block findNet ${group}_$suffix]
            if {$net ne "NULL"} { $net setDoNotTouch 1 }
        }
    }
}
