# Worst slack at the board-clock ports, one corner a session, and the table of both corners

proc fail {message} {
    puts "pin_timing: FAIL $message"
    exit 1
}

# A time in ns, refused unless it is a plain finite number. Tcl takes Inf and NaN as
# numbers, and an unconstrained path gives a huge slack, so neither can pass as a figure.
proc check_time {value what} {
    if {![regexp {^-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?$} $value] || abs($value) > 1000.0} {
        fail "$what is '$value'"
    }
    return $value
}

# Port groups of the integration notes, with their budgets at the pins
set groups {
    frame_inputs {
        "frame inputs" "valid 10 ns after the edge"
        {frame_in_data frame_in_sop frame_in_eop frame_in_err frame_in_val frame_out_enb}
    }
    cell_inputs {
        "cell inputs" "valid 9 ns after the edge"
        {cell_in_data cell_in_soc cell_in_enb_n cell_in_addr cell_out_enb_n cell_out_addr}
    }
    frame_outputs {
        "frame outputs" "from 2 ns to 12 ns"
        {frame_out_data frame_out_sop frame_out_eop frame_out_err frame_out_val frame_in_enb}
    }
    cell_outputs {
        "cell outputs" "from 2 ns to 12 ns"
        {cell_out_data cell_out_soc cell_out_clav cell_in_clav}
    }
}
set checks {slow setup fast hold}

# Table from both corners' logs
# The table step loads no design. It only reads the pin_timing lines that the two corner
# sessions printed, so a corner that failed or was not run leaves a hole and stops it.
if {[info exists ::env(PIN_TIMING_RST)]} {
    set run $::env(PIN_TIMING_RUN)
    set results {}
    foreach log $::env(PIN_TIMING_LOGS) {
        if {![file exists $log]} {
            fail "no log at $log"
        }
        set log_file [open $log]
        foreach line [split [read $log_file] \n] {
            if {[regexp {^pin_timing: (\w+) (\w+) (\w+) (\S+) (\S+)$} $line -> corner check group value pin]} {
                dict set results $corner $check $group [list $value $pin]
            }
        }
        close $log_file
    }

    set rows [list [list Pins "Budget at the pins" "Setup slack, slow ($run)" "Hold slack, fast ($run)"]]
    dict for {group entry} $groups {
        lassign $entry label budget
        set row [list $label $budget]
        foreach {corner check} $checks {
            if {![dict exists $results $corner $check $group]} {
                fail "no $corner $check slack for $group in $::env(PIN_TIMING_LOGS)"
            }
            lassign [dict get $results $corner $check $group] slack pin
            check_time $slack "$corner $check slack of $group"
            lappend row [format "%+.2f ns (``%s``)" $slack $pin]
        }
        lappend rows $row
    }

    set widths {}
    foreach column {0 1 2 3} {
        set width 0
        foreach row $rows {
            set width [expr {max($width, [string length [lindex $row $column]])}]
        }
        lappend widths $width
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set rule [join $rule "  "]
    set lines [list $rule]
    foreach row $rows {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule

    set rst_file [open $::env(PIN_TIMING_RST) w]
    puts $rst_file [join $lines \n]
    close $rst_file

    # Clock-to-out at the output pins
    # Measured as the fast corner's earliest and the slow corner's latest data arrival. The
    # slacks give the same range against 11.4 ns (the 20 ns period less the 8 ns output
    # delay and 0.6 ns uncertainty) and 2.05 ns (the 2 ns hold and 0.05 ns uncertainty).
    foreach group {frame_outputs cell_outputs} {
        foreach {corner check} $checks {
            if {![dict exists $results $corner $check ${group}_arrival]} {
                fail "no $corner arrival for $group in $::env(PIN_TIMING_LOGS)"
            }
        }
        lassign [dict get $results fast hold ${group}_arrival] earliest earliest_pin
        lassign [dict get $results slow setup ${group}_arrival] latest latest_pin
        check_time $earliest "fast arrival of $group"
        check_time $latest "slow arrival of $group"
        set from_slack [expr {2.05 + [lindex [dict get $results fast hold $group] 0]}]
        set to_slack [expr {11.4 - [lindex [dict get $results slow setup $group] 0]}]
        puts [format "pin_timing: %s clock-to-out %.2f to %.2f ns measured as arrival at %s (fast) and %s (slow), %.2f to %.2f ns from the slacks" \
            $group $earliest $latest $earliest_pin $latest_pin $from_slack $to_slack]
    }
    puts "pin_timing: table in $::env(PIN_TIMING_RST)"
    exit 0
}

# Libraries of the corner alone
# With several corners loaded, the fast view can get the slow corner's delays.
set corner $::env(PIN_TIMING_CORNER)
set corner_names {
    slow {setup sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {hold sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
    fail "corner '$corner' is neither slow nor fast"
}
lassign [dict get $corner_names $corner] check stdcell_name io_name sram_suffix
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $kit_lib/$stdcell_name.lib $kit_lib/$io_name.lib]
foreach macro {1P_2048x64 2P_1024x32 1P_512x64 1P_1024x16 1P_256x32} {
    lappend libraries $sram_lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_suffix.lib
}
set odb $::env(PIN_TIMING_ODB)
set spef $::env(PIN_TIMING_SPEF)
set sdc $::env(PIN_TIMING_SDC)
foreach input [concat $libraries [list $odb $spef $sdc]] {
    if {![file exists $input]} {
        fail "$corner: no file at $input"
    }
}
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}

# Layout and sign-off's parasitics of the corner
read_db $odb
# Sign-off writes '|' as the divider, because a slash is part of a flat instance name.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Functional constraints with the tree built
read_sdc $sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# Worst path of every endpoint from or to each pin
# A row takes the worst of all constrained paths at its pins, in whatever path group they
# fall, as sign-off does. A pin without a constrained path stops the script rather than
# dropping out of its row. Arrival is the data arrival at the path's end in ns from the
# if_clk edge at the pad, which for an output is the clock-to-out.
set path_delay [dict get {setup max hold min} $check]
dict for {group entry} $groups {
    set inputs [string match *_inputs $group]
    set side [expr {$inputs ? "-from" : "-to"}]
    set worst {}
    set clock_to_out {}
    set path_count 0
    foreach name [lindex $entry 2] {
        set ports [get_ports -quiet [list $name "$name\\\[*\\\]"]]
        if {[llength $ports] == 0} {
            fail "$corner: no port $name in $group"
        }
        foreach port $ports {
            set pin [get_full_name $port]
            set direction [get_property $port direction]
            if {$inputs != ($direction eq "input")} {
                fail "$corner: $pin in $group is an $direction"
            }
            set path_ends [find_timing_paths $side $port -path_delay $path_delay \
                -group_path_count 100000 -endpoint_path_count 1]
            if {[llength $path_ends] == 0} {
                fail "$corner: no constrained $check path at $pin"
            }
            incr path_count [llength $path_ends]

            foreach path_end $path_ends {
                set slack [check_time [sta::time_sta_ui [$path_end slack]] "$check slack at $pin"]
                set arrival [check_time [sta::time_sta_ui [$path_end data_arrival_time]] "arrival at $pin"]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack $pin]
                }
                if {$clock_to_out eq "" || ($check eq "setup" ? $arrival > [lindex $clock_to_out 0] : $arrival < [lindex $clock_to_out 0])} {
                    set clock_to_out [list $arrival $pin]
                }
            }
        }
    }

    puts [format "pin_timing: %s %s %s %.3f %s" $corner $check $group {*}$worst]
    if {!$inputs} {
        puts [format "pin_timing: %s %s %s_arrival %.3f %s" $corner $check $group {*}$clock_to_out]
    }
    puts "pin_timing: $corner $check $group: $path_count paths"
}
