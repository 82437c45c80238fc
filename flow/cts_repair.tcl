# Timing repair against the built tree

# Root mux test input back on the if_clk pad's net
$::test_clock_pin connect $::test_clock_net
utl::info FLW 952 "Root mux A1 back on [$::test_clock_net getName]."

# Trunk, root mux and clock gates free again
foreach inst $::clock_held_cells {
    $inst setPlacementStatus PLACED
}
foreach net $::clock_slot_nets {
    $net setDoNotTouch 0
}

source [file join [file dirname [info script]] cts_sram_leaves.tcl]
source [file join [file dirname [info script]] cts_fanout.tcl]
source [file join [file dirname [info script]] clock_sizing.tcl]
size_clock_buffers
source [file join [file dirname [info script]] cts_balance.tcl]

# Port budgets count from the mean clock arrival, which the SDC can only find once the
# tree exists, so read it again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper

# Hold misses that repair leaves, the board inputs and outputs among them
source [file join [file dirname [info script]] hold_delays.tcl]
add_hold_delays hold_delay $::env(HOLD_SLACK_MARGIN) 10 {estimate_parasitics -placement}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack after repair, worst over both corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
