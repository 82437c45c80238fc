# Repair of one routed ECO round: antennas, slew and capacitance, detours, setup and hold.
# Sourced by flow/route_eco.tcl in its repair rounds, at the global level, with the
# round's parasitics, the held nets and the margins already set.

# Slew and capacitance misses that repair_design leaves. It judges a net's repair on its
# own wire model and leaves some extracted misses as they are (run14's second round: 143
# slew misses, 14 buffers). Each such net's driver is sized up one step a pass, and a net
# whose driver cannot grow (a register, or the largest size) gets a buffer at the middle of
# its loads. Pad pins facing the board are left out, as in sign-off.
proc electrical_nets {report_file} {
    report_check_types -max_slew -max_capacitance -violators > $report_file
    set nets {}
    set stream [open $report_file]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
            continue
        }
        # Bus bits match as written, brackets inside an instance name only when escaped
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [regsub -all {([][])} $name {\\\1}]]
        }
        if {$pin eq ""} {
            utl::warn FLW 977 "ECO electrical: pin $name not found."
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"
            || [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        # A macro's own pin is kept as the entry's third element
        set macro_pin ""
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $pin
        }
        dict set nets [$net getName],$macro_pin [list $net [get_nets -of_objects $pin] $macro_pin]
    }
    close $stream
    return [dict values $nets]
}

# A point 4 um outside the macro edge nearest to the pin, where a buffer stands next to it
proc beside_macro_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gap [expr {4 * $dbu}]
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
    return [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
}

proc next_size {master_name} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> family size]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size
            && $name ni $::register_masters && ($best eq "" || $other < [lindex $best 1])} {
            set best [list $name $other]
        }
    }
    return [lindex $best 0]
}

# Misses at a macro's pin get a buffer beside the pin: an input's own load is split off a
# long net (the SRAMs' BIST inputs on run15, 0.93 ns against 0.60), and an output drives
# only the buffer (the descriptor SRAM's data outputs on run15, up to 131 fF against 64,
# with the buffer placed at the loads 150 um away). This runs ahead of repair_design,
# which judges such nets on its own wire model, found them met and left them as routed.
proc buffer_macro_pin {macro_pin sta_net} {
    if {$macro_pin eq ""} {
        return 0
    }
    set key [get_full_name $macro_pin]
    if {$key in $::macro_buffered} {
        return 0
    }
    lappend ::macro_buffered $key
    set buffer eco$::env(ECO_ROUND)_macro_[llength $::macro_buffered]
    if {[get_property $macro_pin direction] eq "input"} {
        insert_buffer -buffer_cell $::electrical_buffer -load_pins [list $macro_pin] \
            -location [beside_macro_pin $macro_pin] -buffer_name $buffer -net_name ${buffer}_net
    } else {
        insert_buffer -buffer_cell $::electrical_buffer -net $sta_net \
            -location [beside_macro_pin $macro_pin] -buffer_name $buffer -net_name ${buffer}_net
    }
    return 1
}
# Gates that the routed wires leave over an antenna ratio, which diodes did not mend in
# the routing stage or the clock steps, get a buffer for their net's far loads
# (flow/route_wires.tcl). Judged on the wires as this round reads them, before any
# net is changed: a net that a macro pin's buffer has just changed reads as over a
# ratio (8 SRAM data outputs in a trial on run24's database).
check_antennas -report_file $::env(ECO_DIR)/antennas_$::env(ECO_ROUND).rpt
set antenna_buffers [antenna_split $::env(ECO_DIR)/antennas_$::env(ECO_ROUND).rpt \
    eco$::env(ECO_ROUND)_antenna [lindex [get_lib_cells */sg13g2_buf_4] 0] 200]
utl::info FLW 1024 "ECO antennas: $antenna_buffers nets split."

set electrical_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
set macro_buffered {}
set macro_split 0
foreach entry [electrical_nets $::env(ECO_DIR)/electrical_$::env(ECO_ROUND)_0.rpt] {
    lassign $entry net sta_net macro_pin
    incr macro_split [buffer_macro_pin $macro_pin $sta_net]
}
utl::info FLW 979 "ECO electrical: $macro_split macro pins buffered ahead of repair_design."

repair_design -slew_margin 20 -cap_margin 20

set dbu [$block getDbUnitsPerMicron]
set split_nets {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set sized 0
    set split 0
    foreach entry [electrical_nets $::env(ECO_DIR)/electrical_$::env(ECO_ROUND)_$pass.rpt] {
        lassign $entry net sta_net macro_pin
        if {$macro_pin ne ""} {
            incr split [buffer_macro_pin $macro_pin $sta_net]
            continue
        }
        set driver ""
        set x 0
        set y 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lassign [$iterm getAvgXY] found load_x load_y
                incr x $load_x
                incr y $load_y
                incr loads
            }
        }
        if {$driver eq "" || !$loads} {
            continue
        }
        set larger [next_size [[$driver getMaster] getName]]
        if {$larger ne ""} {
            replace_cell [$driver getName] $larger
            incr sized
        } elseif {[$net getName] ni $split_nets} {
            lappend split_nets [$net getName]
            set location [list [expr {$x / $loads / double($dbu)}] [expr {$y / $loads / double($dbu)}]]
            set buffer eco$::env(ECO_ROUND)_electrical_[llength $split_nets]
            insert_buffer -buffer_cell $electrical_buffer -net $sta_net -location $location \
                -buffer_name $buffer -net_name ${buffer}_net
            incr split
        }
    }
    utl::info FLW 978 "ECO electrical pass $pass: $sized drivers sized up, $split nets buffered, slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] left, pads included."
    if {!$sized && !$split} {
        break
    }
}
# Nets that routing took round the SRAMs, on paths short of the setup margin. The SRAMs
# block Metal1 to Metal4 and Metal5 runs horizontally, so no wire runs vertically across
# one, while a placement estimate draws its Steiner tree straight over it. On run19 three
# nets of one path had 0.87 to 0.95 mm between their pins, were routed 2.4 to 2.8 mm and
# carried 0.48 to 0.71 pF. Once repair touches such a net it reads its estimate, about
# 0.21 pF: in run19's second round one pin swap read the path from -0.221 to +0.678 ns,
# and sign-off's extraction then gave -0.281 ns. Such a net gets repeaters along its
# routed path to its far loads, so that each new net is short and runs the way the old
# wire ran, and its estimate holds. The repeaters are held through repair, which would
# otherwise take them out on the strength of the same estimate.
set detour_ratio 1.6
set detour_length [expr {800 * $dbu}]
set repeater_spacing [expr {900 * $dbu}]
set detour_master [lindex [get_lib_cells */sg13g2_buf_8] 0]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {10 * $dbu}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc in_macro {point} {
    lassign $point x y
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
proc path_length {points} {
    set length 0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
            + abs([lindex $point 1] - [lindex $previous 1])}]
        set previous $point
    }
    return $length
}
# The point at a distance along the path, or the nearest one to it within 300 um that is
# clear of the SRAMs and their halos
proc clear_point {points distance length} {
    set step [expr {20 * $::dbu}]
    for {set offset 0} {$offset <= 300 * $::dbu} {incr offset $step} {
        foreach d [list [expr {$distance + $offset}] [expr {$distance - $offset}]] {
            if {$d > 0 && $d < $length} {
                set point [along $points $d]
                if {![in_macro $point]} {
                    return $point
                }
            }
        }
    }
    return {}
}
set detour_nets {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            dict set detour_nets [$net getName] $net
        }
    }
}
set detours 0
set repeaters {}
foreach net [dict values $detour_nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set segments [wire_segments $net]
    if {$driver eq "" || ![llength $loads] || ![llength $segments]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    # Loads that the wire reaches the long way round, and the farthest of them
    set far {}
    set farthest ""
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        set points [wire_points $segments [list $driver_x $driver_y] [list $x $y]]
        if {[llength $points] < 2} {
            continue
        }
        set routed_length [path_length $points]
        set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$routed_length >= $detour_length && $routed_length >= $detour_ratio * $span} {
            lappend far [list $load $x $y $routed_length]
            if {$farthest eq "" || $routed_length > [lindex $farthest 3]} {
                set farthest [list $load $x $y $routed_length $points]
            }
        }
    }
    if {$farthest eq ""} {
        continue
    }
    lassign $farthest unused end_x end_y routed_length points
    # The far loads within 300 um of the farthest move onto the repeaters
    set moved {}
    foreach entry $far {
        lassign $entry load x y
        if {abs($x - $end_x) + abs($y - $end_y) <= 300 * $dbu} {
            lappend moved $load
        }
    }
    set count [expr {min(3, max(1, int($routed_length / $repeater_spacing)))}]
    set places {}
    for {set i $count} {$i >= 1} {incr i -1} {
        set place [clear_point $points [expr {$i * $routed_length / ($count + 1.0)}] $routed_length]
        if {$place ne ""} {
            lappend places $place
        }
    }
    if {![llength $places]} {
        utl::warn FLW 941 "ECO detour: [$net getName] routed [expr {$routed_length / $dbu}] um, no place clear of the SRAMs along it."
        continue
    }
    incr detours
    # From the far end back to the driver: each repeater drives the one after it
    set name eco$::env(ECO_ROUND)_detour_$detours
    set load_iterms $moved
    set chain {}
    set index [llength $places]
    foreach place $places {
        set buffer ${name}_$index
        set load_pins {}
        foreach iterm $load_iterms {
            lappend load_pins [sta_pin $iterm]
        }
        if {[catch {insert_buffer -buffer_cell $detour_master -load_pins $load_pins \
                -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
                -buffer_name $buffer -net_name ${buffer}_net} message]} {
            utl::warn FLW 942 "ECO detour: repeater $buffer not put in on [$net getName]: $message"
            break
        }
        # The repeater is the driver of the net its loads are now on
        set inst ""
        foreach iterm [[[lindex $load_iterms 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || [[$inst getMaster] getName] ne [get_name $detour_master]} {
            utl::error FLW 945 "ECO detour: repeater $buffer was not found on [$net getName]."
        }
        lappend chain $inst
        set load_iterms [list [$inst findITerm A]]
        incr index -1
    }
    if {![llength $chain]} {
        continue
    }
    # Held only once the chain is whole: no buffer goes in front of a held pin
    foreach inst $chain {
        $inst setDoNotTouch 1
        lappend held $inst
        lappend repeaters [$inst getName]
    }
    utl::info FLW 943 "ECO detour: [$net getName] routed [expr {$routed_length / $dbu}] um to [llength $moved] far loads, repeaters [lrange $repeaters end-[expr {[llength $chain] - 1}] end]."
}
utl::info FLW 944 "ECO detour: $detours nets, [llength $repeaters] repeaters."
report_worst_slack -max -digits 3

# No buffer is taken out. On a copy of run19's database the setup repair stopped in the
# global router, which holds no route for routed nets (GRT-0703), and ran through with
# removal off. A merged net would also be judged on its estimate alone.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
