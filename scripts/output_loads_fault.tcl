# ============================================================
# output_loads_fault.tcl
# Unloaded output check on a buffer cut from its loads
# ============================================================
# Run by the router on the tree stage's database (FLOW_INPUT). The run must
# end in error: the check passes on the database as it is, then fails once
# the buffer behind scan_in[0] has lost its loads.

source flow/setup.tcl
source flow/scan_record.tcl
set block [ord::get_db_block]

check_output_loads $block output_loads_fault

set buffer ""
foreach iterm [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
}
if {$buffer eq ""} { puts "output_loads_fault: nothing behind scan_in\[0\]"; exit 0 }
foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
}
puts "output_loads_fault: [$buffer getName] left without loads"
check_output_loads $block output_loads_fault
puts "output_loads_fault: not caught"
exit 0
