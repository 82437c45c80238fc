# Clock subtrees that routing left early, delayed into the skew window at the slow corner
#
# BALANCE_MODE func (the default) balances the functional trees, with the root mux passing
# each tree its own clock. BALANCE_MODE shift balances the two trees as the scan clock sees
# them: test_mode high, so that the root mux passes if_clk to the core tree too, and the
# core tree's sinks arrive later by the pad-to-mux difference of the two clock pins (run31:
# 0.063 ns at the slow corner on every core sink).
set mode [expr {[info exists ::env(BALANCE_MODE)] ? $::env(BALANCE_MODE) : "func"}]
if {$mode ni {func shift}} {
    utl::error FLW 967 "Clock balance: BALANCE_MODE is $mode, not func or shift."
}

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] global_route_setup.tcl]
set_propagated_clock [all_clocks]

remove_fillers
global_route -start_incremental

foreach {corner file} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
    if {![file exists $file]} {
        utl::error FLW 960 "Clock balance: no sign-off parasitics $file for the $corner corner."
    }
    read_spef -corner $corner $file
}

# Sign-off allows 0.6 ns of skew. We aim at 0.48 ns on the slow corner, which leaves
# room for the fast corner and for the rerouted nets.
set window 0.48
set guard 0.02
set most_cells 400

# Delay cells, longest first, with their slow-corner delay into a leaf buffer's input as a
# first guess. Each guess is replaced by the delay that the cell was seen to add.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
array set cell_delay {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.12}

set block [ord::get_db_block]
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

# Clock sinks: register clock pins and the SRAMs' clock pins
set sink_pins [sta::all_registers -clock_pins]
foreach pin [get_pins -hierarchical */*_CLK] {
    if {[string match RM_IHPSG13_* [get_name [[$pin instance] cell]]]} {
        lappend sink_pins $pin
    }
}

# Clock buffers that the clock ECO left slow are sized up on this extraction first
# (flow/clock_sizing.tcl), before any cell gets a placement estimate.
source [file join [file dirname [info script]] route_wires.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] clock_sizing.tcl]
set sink_ids {}
foreach pin $sink_pins {
    dict set sink_ids [[sta::sta_to_db_pin $pin] getId] 1
}
set upsized [upsize_clock_buffers $sink_ids]
est::set_parasitics_src placement

# Latest arrival of each sink, by its database pin, and the sinks of each clock. Both
# corners are loaded, so the latest arrival is the slow corner's.
proc sink_arrivals {} {
    set arrivals {}
    set by_clock {}
    foreach pin $::sink_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        dict set arrivals [[sta::sta_to_db_pin $pin] getId] $arrival
        foreach clock [get_property $pin clocks] {
            dict lappend by_clock [get_name $clock] $arrival
        }
    }
    return [list $arrivals $by_clock]
}

proc skew_report {label} {
    lassign [sink_arrivals] arrivals by_clock
    dict for {clock_name clock_arrivals} $by_clock {
        set earliest [tcl::mathfunc::min {*}$clock_arrivals]
        set latest [tcl::mathfunc::max {*}$clock_arrivals]
        utl::info FLW 961 [format "Clock balance %s %s, %s: %d sinks, %.3f to %.3f ns, skew %.3f ns" \
            $::mode $label $clock_name [llength $clock_arrivals] $earliest $latest [expr {$latest - $earliest}]]
    }
}

# Earliest and latest sink below a clock cell, from the database's connectivity. Only
# buffers, inverters, clock gates and muxes lead further down.
proc clock_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate|lgcp|slgcp|mux2)} [[$inst getMaster] getName]]
}

proc subtree_range {inst arrivals} {
    set earliest INF
    set latest -INF
    if {![clock_cell $inst]} {
        return [list $earliest $latest]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set id [$load getId]
            if {[dict exists $arrivals $id]} {
                set earliest [expr {min($earliest, [dict get $arrivals $id])}]
                set latest [expr {max($latest, [dict get $arrivals $id])}]
            } else {
                lassign [subtree_range [$load getInst] $arrivals] low high
                if {$low ne "INF"} {
                    set earliest [expr {min($earliest, $low)}]
                    set latest [expr {max($latest, $high)}]
                }
            }
        }
    }
    return [list $earliest $latest]
}

# The clock cells at the top of each early subtree that fits the window as a whole,
# searched from the clock ports down
proc early_subtrees {net arrivals low high} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[dict exists $arrivals [$load getId]] || ![clock_cell $inst]} {
            continue
        }
        lassign [subtree_range $inst $arrivals] earliest latest
        if {$earliest eq "INF" || $earliest >= $low} {
            continue
        }
        if {$latest - $earliest <= $high - $low} {
            lappend found [list $load $earliest $latest]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend found {*}[early_subtrees [$iterm getNet] $arrivals $low $high]
            }
        }
    }
    return $found
}

skew_report before

# Input pins of the clock cells by database id, since insert_buffer takes the timer's pins.
# Read again for each clock, because the cells put in for the first clock can head a
# subtree of the second (run17 stopped on such a cell when the map was read once).
proc clock_input_pins {} {
    set inputs {}
    foreach pattern {*/A */A0 */A1 */CLK} {
        foreach pin [get_pins -hierarchical $pattern] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[clock_cell [$iterm getInst]]} {
                dict set inputs [$iterm getId] $pin
            }
        }
    }
    return $inputs
}

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [$inst getLocation]
}

set touched {}
set added 0
dict for {name size} $upsized {
    set inst [$block findInst $name]
    foreach terminal {A X} {
        set net [[$inst findITerm $terminal] getNet]
        dict set touched [$net getName] $net
    }
}
# Both trees carry scan_clk in shift mode, so each is balanced to the latest sink of
# either clock (run14: core_clk 2.878 to 3.387 ns and if_clk 2.347 to 2.852 ns left
# scan_clk 1.101 ns of skew). In shift the if_clk pin reaches both trees.
set balance_clocks [expr {$mode eq "shift" ? {if_clk} : {core_clk if_clk}}]
foreach clock_name $balance_clocks {
    set clock_inputs [clock_input_pins]
    lassign [sink_arrivals] arrivals by_clock
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $by_clock]]]
    set low [expr {$latest - $window}]
    set high [expr {$latest - $guard}]

    set port_net [[$block findBTerm $clock_name] getNet]
    set roots {}
    foreach iterm [$port_net getITerms] {
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend roots [$out getNet]
            }
        }
    }
    set subtrees {}
    foreach root $roots {
        lappend subtrees {*}[early_subtrees $root $arrivals $low $high]
    }
    utl::info FLW 962 [format "Clock balance %s %s: latest %.3f ns, %d early subtrees below %.3f ns." \
        $mode $clock_name $latest [llength $subtrees] $low]
    foreach subtree $subtrees {
        lassign $subtree load earliest latest
        utl::info FLW 966 [format "Clock balance: %s/%s, %.3f to %.3f ns." \
            [[$load getInst] getName] [[$load getMTerm] getName] $earliest $latest]
    }

    # Each subtree gets delay cells in front of its top cell, one at a time, until its
    # earliest sink reaches the window. The next cell is the longest that the remaining
    # need can take, judged by the delay the previous cells gave.
    foreach subtree $subtrees {
        lassign $subtree load earliest latest
        set pin [dict get $clock_inputs [$load getId]]
        set pin_name [get_full_name $pin]
        set step 0
        while {$earliest < $low && $step < 6 && $added < $most_cells} {
            set need [expr {$low - $earliest}]
            set cell ""
            foreach candidate $delay_cells {
                if {$cell_delay($candidate) <= $need + $guard} {
                    set cell $candidate
                    break
                }
            }
            if {$cell eq ""} {
                set cell [lindex $delay_cells end]
                if {$need < $cell_delay($cell) / 2} {
                    break
                }
            }
            if {$latest + $cell_delay($cell) > $high} {
                break
            }
            set buffer clock_balance[expr {$mode eq "shift" ? "_shift" : ""}]_[regsub -all {[^A-Za-z0-9]+} $pin_name _]_[incr step]
            insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [list $pin] \
                -buffer_name $buffer -net_name ${buffer}_net
            incr added

            # The tool may number the names, so the new cell is found from the pin
            set new_net [$load getNet]
            $new_net setSigType CLOCK
            dict set touched [$new_net getName] $new_net
            foreach iterm [$new_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set input_net [[[$iterm getInst] findITerm A] getNet]
                    dict set touched [$input_net getName] $input_net
                }
            }

            set previous $earliest
            lassign [subtree_range [$load getInst] [lindex [sink_arrivals] 0]] earliest latest
            set cell_delay($cell) [expr {max($earliest - $previous, 0.02)}]
            utl::info FLW 965 [format "Clock balance: %s in front of %s, %.3f ns, earliest %.3f ns." \
                $cell $pin_name $cell_delay($cell) $earliest]
        }
    }
}
utl::info FLW 963 "Clock balance $mode: $added delay cells on [dict size $touched] nets."
skew_report after

# Diodes of SRAM pins that moved to a new net, and of gates that now hang on an SRAM
# output (flow/macro_diodes.tcl)
dict for {name net} [macro_diodes] {
    dict set touched $name $net
}

# Legalize only the new and resized cells
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [$inst getLocation]
        && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $upsized $name]} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement -max_displacement {1000 150}
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

if {[dict size $touched] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_clock_balance_${mode}_drc.rpt -verbose 1

    repair_routed_antennas $::env(REPORTS_DIR)/5_clock_balance_${mode}_drc.rpt $::env(REPORTS_DIR)/5_clock_balance_${mode}_antennas.log

    set drc_report [open $::env(REPORTS_DIR)/5_clock_balance_${mode}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
    close $drc_report
    if {$violations > 0} {
        utl::error FLW 964 "Clock balance: $violations routing violations left in 5_clock_balance_${mode}_drc.rpt."
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
