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
source [file join [file dirname [info script]] cts_balance.tcl]

# Port budgets count from the mean clock arrival, which the SDC can only find once the
# tree exists, so read it again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper

# Output hold at the pads. The board's 2 ns hold needs about 1 ns more than the fast
# corner gives, and repair leaves these pad nets short (RSZ-0064), so delay cells go in
# front of each pad input, one a round, until every output meets hold with margin.
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set pad_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_IOPad*Out*"] -filter "direction == input"]
for {set round 1} {$round <= 6} {incr round} {
    set short {}
    foreach pin $pad_inputs {
        if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
            lappend short $pin
        }
    }
    if {![llength $short]} {
        break
    }
    foreach pin $short {
        # Without explicit names insert_buffer crashes while it makes up its own.
        set name hold_pad_[regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]_$round
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
    }
    estimate_parasitics -placement
    utl::info FLW 955 "Output hold round $round: delay cells before [llength $short] pad pins."
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack after repair, worst over both corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
