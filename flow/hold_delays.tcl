# Delay cells for the hold misses that repair_timing leaves (RSZ-0064)

# repair_timing -hold gives up on a few endpoints, chiefly the board inputs, which need about
# the whole interface tree's insertion (over 2 ns at the fast corner) on their data paths.
# Each round walks the shortest path to every endpoint still short of the margin, back from
# the endpoint, and puts one delay cell in front of the first input pin whose setup slack can
# pay for it. Output ports get theirs in front of the pad input.
proc add_hold_delays {prefix margin rounds estimate} {
    set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
    set setup_reserve 1.0
    for {set round 1} {$round <= $rounds} {incr round} {
        # Pins first: a slack query starts a new search, which frees the path ends.
        set short_paths {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
            lappend short_paths [[$path_end path] pins]
        }

        set pins {}
        foreach path_pins $short_paths {
            if {[get_property [lindex $path_pins 0] is_port]} {
                set path_pins [lrange $path_pins 1 end]
            }
            foreach pin $path_pins {
                if {[get_property $pin is_port] || [get_property $pin is_register_clock]} {
                    break
                }
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                if {[get_property $pin slack_max] >= $setup_reserve} {
                    dict set pins [get_full_name $pin] $pin
                    break
                }
            }
        }

        foreach {name pin} $pins {
            set buffer ${prefix}_[regsub -all {[^A-Za-z0-9]+} $name _]_$round
            insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net
        }
        utl::info FLW 987 "Hold round $round: [llength $short_paths] endpoints short of $margin ns, [dict size $pins] delay cells."
        if {![dict size $pins]} {
            break
        }
        eval $estimate
    }
}

# Hold misses read on extracted wires, each mended next to its endpoint. The path to each
# endpoint short of the margin is walked back from the endpoint, and a delay cell goes in
# front of the first input pin, counted from the endpoint, whose setup slack is at least
# the reserve. The cell then delays only the paths through that one pin. The walk stops at
# a register's clock pin and at a pad's board pin; an output port's pad input counts as an
# input pin. An endpoint with no pin that can pay is reported and left.
proc add_endpoint_hold_delays {prefix margin delay_cell setup_reserve} {
    set short_paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        lappend short_paths [[$path_end path] pins]
    }
    set pins {}
    set left 0
    foreach path_pins $short_paths {
        set chosen ""
        # The path's pins run from its endpoint back to its start
        foreach pin $path_pins {
            if {[get_property $pin is_port]} {
                continue
            }
            if {[get_property $pin is_register_clock]
                || ([string match sg13g2_IOPad* [get_name [[$pin instance] cell]]] && [get_name $pin] eq "pad")} {
                break
            }
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            if {[get_property $pin slack_max] >= $setup_reserve} {
                set chosen $pin
                break
            }
        }
        if {$chosen eq ""} {
            incr left
            utl::warn FLW 1028 "Hold on extraction: no pin on the path to [get_full_name [lindex $path_pins 0]] has $setup_reserve ns of setup slack; left as it is."
            continue
        }
        dict set pins [get_full_name $chosen] $chosen
    }
    foreach {name pin} $pins {
        set buffer ${prefix}_[regsub -all {[^A-Za-z0-9]+} $name _]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net
    }
    utl::info FLW 1027 "Hold on extraction: [llength $short_paths] endpoints short of [format %.3f $margin] ns, [dict size $pins] delay cells, $left left."
    return [dict size $pins]
}
