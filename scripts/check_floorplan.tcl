# Floorplan and scan checks on a placed database; exits 1 on any violation

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc report {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Planned figures (um and percent)
set target_utilization 52.0
set utilization_tolerance 3.0
set pin_halo 40.0
set side_halo 20.0
set min_row_depth 100.0
set north_strip 270.0
set south_strip 170.0
set top_signal_layer Metal5
set pads_per_edge 22

set core [$block getCoreArea]
set die [$block getDieArea]

# Cells and macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

# Utilization: standard cells and SRAMs over the core
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of %.0f um2, planned %.0f%% within %.0f points" \
        $utilization $core_area $target_utilization $utilization_tolerance]

# The pin edge of a macro after its orientation: the kit's SRAMs have every signal pin
# on the bottom edge of the master.
proc pin_edge {inst} {
    return [expr {[$inst getOrient] in {R0 MY} ? "south" : "north"}]
}

# Macro box grown by its halos
proc halo_box {inst} {
    global pin_halo side_halo
    set box [$inst getBBox]
    set south [expr {[pin_edge $inst] eq "south" ? $pin_halo : $side_halo}]
    set north [expr {[pin_edge $inst] eq "north" ? $pin_halo : $side_halo}]
    return [list [expr {[um [$box xMin]] - $side_halo}] [expr {[um [$box yMin]] - $south}] \
                 [expr {[um [$box xMax]] + $side_halo}] [expr {[um [$box yMax]] + $north}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Macros: count, placement, orientation
report [expr {[llength $macros] == 11}] macro_count "[llength $macros] SRAMs"
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    report [expr {$orient in {R0 MX MY R180}}] orientation/$name $orient
    report [$inst isPlaced] placed/$name [$inst getPlacementStatus]
}

# Halos: no standard cell inside any macro's halo, other than the antenna diodes of the
# macro's own input pins (flow/macro_diodes.tcl): an sg13g2_antennanp whose net reaches an
# input pin of that macro
set cell_boxes {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend cell_boxes [list $inst \
        [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
}
proc pin_diode_of {cell macro} {
    if {[[$cell getMaster] getName] ne "sg13g2_antennanp"} {
        return 0
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $macro && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}
foreach inst $macros {
    set halo [halo_box $inst]
    set intruders {}
    set diodes 0
    foreach entry $cell_boxes {
        if {[overlaps $halo [lindex $entry 1]]} {
            set cell [lindex $entry 0]
            if {[pin_diode_of $cell $inst]} {
                incr diodes
            } else {
                lappend intruders [$cell getName]
            }
        }
    }
    report [expr {[llength $intruders] == 0}] halo/[$inst getName] \
        "[llength $intruders] cells inside [lrange $intruders 0 2], besides $diodes diodes of its own input pins"
}

# Pin edges face rows at least 100 um deep, clear of every other macro and its halo
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach inst $macros {
    lassign [halo_box $inst] x0 y0 x1 y1
    if {[pin_edge $inst] eq "south"} {
        set front [list $x0 [expr {$y0 - $min_row_depth}] $x1 $y0]
    } else {
        set front [list $x0 $y1 $x1 [expr {$y1 + $min_row_depth}]]
    }
    set inside [expr {[lindex $front 1] >= [lindex $core_box 1] - 0.01 \
                      && [lindex $front 3] <= [lindex $core_box 3] + 0.01}]
    set blocked {}
    foreach other $macros {
        if {$other ne $inst && [overlaps $front [halo_box $other]]} {
            lappend blocked [$other getName]
        }
    }
    report [expr {$inside && [llength $blocked] == 0}] pin_rows/[$inst getName] \
        "pins [pin_edge $inst], [format %.0f $min_row_depth] um of rows [expr {$inside ? "inside the core" : "leave the core"}], blocked by [llength $blocked] macros"
}

# Strips along the north and south core edges
set lowest 1e9
set highest -1e9
foreach inst $macros {
    set box [$inst getBBox]
    set lowest [expr {min($lowest, [um [$box yMin]])}]
    set highest [expr {max($highest, [um [$box yMax]])}]
}
set north_depth [expr {[lindex $core_box 3] - $highest}]
set south_depth [expr {$lowest - [lindex $core_box 1]}]
report [expr {$north_depth >= $north_strip - 0.5}] north_strip [format "%.1f um, planned %.0f" $north_depth $north_strip]
report [expr {$south_depth >= $south_strip - 0.5}] south_strip [format "%.1f um, planned %.0f" $south_depth $south_strip]

# Pads: edge and slot of each pad, named by its port or its supply
set edges {north {} east {} south {} west {}}
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    set box [$inst getBBox]
    set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set distances [list north [expr {$die_y1 - $cy}] east [expr {$die_x1 - $cx}] south $cy west $cx]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set position [expr {$edge in {north south} ? $cx : $cy}]

    switch $master {
        sg13g2_IOPadVdd {set group VDD}
        sg13g2_IOPadVss {set group VSS}
        sg13g2_IOPadIOVdd {set group IOVDD}
        sg13g2_IOPadIOVss {set group IOVSS}
        default {
            set group ""
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
                    set group [regsub {\[\d+\]$} [[$iterm getNet] getName] ""]
                }
            }
        }
    }
    dict lappend edges $edge [list $position $group]
}

# Group of each port
proc port_group {name} {
    foreach {prefix group} {frame_in_ frame_in frame_out_ frame_out cell_in_ cell_in cell_out_ cell_out
                            spi_ top_middle core_clk top_middle if_clk top_middle test_mode top_middle
                            scan_en top_middle rst_n south_west irq_n south_west} {
        if {[string match $prefix* $name]} {
            return $group
        }
    }
    return $name
}

set expected_counts {
    north {frame_in 8 top_middle 8 VDD 2 VSS 2 IOVDD 1 IOVSS 1}
    west {frame_in 5 frame_out 13 VDD 1 VSS 1 IOVDD 1 IOVSS 1}
    east {cell_out 16 cell_in 2 VDD 1 VSS 1 IOVDD 1 IOVSS 1}
    south {cell_in 14 south_west 2 VDD 2 VSS 2 IOVDD 1 IOVSS 1}
}
dict for {edge pads} $edges {
    set order {}
    foreach pad [lsort -real -index 0 $pads] {
        lappend order [port_group [lindex $pad 1]]
    }
    dict set slots $edge $order
    set counts {}
    foreach group $order {
        dict incr counts $group
    }
    set wanted [dict get $expected_counts $edge]
    set ok [expr {[llength $order] == $pads_per_edge}]
    dict for {group count} $wanted {
        if {![dict exists $counts $group] || [dict get $counts $group] != $count} {
            set ok 0
        }
    }
    report $ok pads/$edge "[llength $order] pads: $counts"

    # Supply pads come in adjacent pairs
    set paired 1
    foreach {power ground} {VDD VSS IOVDD IOVSS} {
        for {set slot 0} {$slot < [llength $order]} {incr slot} {
            if {[lindex $order $slot] eq $power \
                    && [lindex $order [expr {$slot - 1}]] ne $ground \
                    && [lindex $order [expr {$slot + 1}]] ne $ground} {
                set paired 0
            }
        }
    }
    report $paired supply_pairs/$edge "supply pads [expr {$paired ? "in pairs" : "not paired"}]"
}

# Pad order: frame_in round the northwest corner above frame_out, cell_in round the
# southeast corner, the clock, SPI and test group in the middle of the north edge
proc slots_of {order group} {
    return [lsearch -all -exact $order $group]
}
set north [dict get $slots north]
set west [dict get $slots west]
set east [dict get $slots east]
set south [dict get $slots south]
report [expr {[slots_of $north frame_in] eq {0 1 2 3 4 5 6 7}}] order/frame_in_north \
    "north slots [slots_of $north frame_in]"
report [expr {[lindex [slots_of $west frame_in] 0] > [lindex [slots_of $west frame_out] end] \
              && [lindex [slots_of $west frame_in] end] == $pads_per_edge - 1}] order/frame_west \
    "west frame_in slots [slots_of $west frame_in], frame_out slots [slots_of $west frame_out]"
report [expr {[slots_of $east cell_in] eq {0 1} \
              && [lindex [slots_of $east cell_out] 0] > 1}] order/cell_east \
    "east cell_in slots [slots_of $east cell_in]"
report [expr {[lindex [slots_of $south cell_in] 0] == $pads_per_edge - 14 \
              && [llength [slots_of $south cell_in]] == 14}] order/cell_in_south \
    "south cell_in slots [slots_of $south cell_in]"
set middle [slots_of $north top_middle]
report [expr {[lindex $middle end] - [lindex $middle 0] == [llength $middle] - 1 \
              && [lindex $middle 0] < $pads_per_edge / 2 && [lindex $middle end] >= $pads_per_edge / 2}] \
    order/north_middle "clock, SPI and test slots $middle, across the middle of the edge"
report [expr {[lindex [slots_of $south south_west] end] < $pads_per_edge / 2}] order/south_west \
    "rst_n and irq_n slots [slots_of $south south_west]"

# Scan: every flop is a scan flop
set flops 0
set scan_flops 0
set plain {}
set scan_flop [dict create]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr flops
        incr scan_flops
        dict set scan_flop [$inst getName] $inst
    } elseif {[regexp {^sg13g2_df} $master]} {
        incr flops
        lappend plain [$inst getName]
    }
}
report [expr {$flops > 0 && $scan_flops == $flops}] scan_flops \
    "$scan_flops of $flops flops are scan flops [lrange $plain 0 2]"

# Scan nets and pads
proc net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc unbuffered {net} {
    set driver [net_driver $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
    }
    return $net
}

# Input pins on a net and on the nets of every buffer below it
proc buffered_loads {net} {
    set loads {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer [$iterm getInst]]} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Pad on a port, with its core-side net
proc port_pad {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pin {p2c c2p} {
            set core_iterm [$inst findITerm $pin]
            if {$core_iterm ne "NULL" && [$core_iterm getNet] ne "NULL"} {
                return [list $inst [$core_iterm getNet]]
            }
        }
    }
    return {}
}

proc center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Chain lengths from the scan chain report, where one is given
set report_given [expr {[info exists ::env(CHECK_SCAN_REPORT)] && $::env(CHECK_SCAN_REPORT) ne ""}]
set report_lengths [dict create]
if {$report_given} {
    set report_path $::env(CHECK_SCAN_REPORT)
    set detail "$report_path cannot be read"
    if {[file readable $report_path]} {
        set channel [open $report_path]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(\d+)\s+\S+\s+(\d+)\s} $line -> index length]} {
                dict set report_lengths $index $length
            }
        }
        close $channel
        set detail "[dict size $report_lengths] chains listed in $report_path"
    }
    report [expr {[dict size $report_lengths] == 8}] scan_report $detail
}

# Scan chains: from each frame_in_data pad through the flops' SCD pins to the test_mode
# mux in front of the frame_out_data pad of the same bit
set test_mode_net [lindex [port_pad test_mode] 1]
set on_chain [dict create]
set traced 0
set head_distances {}
set tail_distances {}
for {set index 0} {[$block findBTerm "frame_in_data\[$index\]"] ne "NULL"} {incr index} {
    set item scan_chain/$index
    set in_pad [port_pad "frame_in_data\[$index\]"]
    set out_pad [port_pad "frame_out_data\[$index\]"]
    if {[llength $in_pad] == 0 || [llength $out_pad] == 0} {
        report 0 $item "no pad found on frame_in_data\[$index\] or frame_out_data\[$index\]"
        continue
    }

    set mux ""
    set driver [net_driver [unbuffered [lindex $out_pad 1]]]
    if {$driver ne ""} {
        set select [[$driver getInst] findITerm S]
        if {$select ne "NULL" && $test_mode_net ne "" && [unbuffered [$select getNet]] eq $test_mode_net} {
            set mux [$driver getInst]
        }
    }
    if {$mux eq ""} {
        report 0 $item "frame_out_data\[$index\] is not driven by a test_mode mux"
        continue
    }

    # Follow Q to the one SCD pin or scan-out mux input below it
    set net [lindex $in_pad 1]
    set chain {}
    set problem ""
    while {$problem eq ""} {
        set next {}
        set ends 0
        foreach load [buffered_loads $net] {
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SCD" && [dict exists $scan_flop [$inst getName]]} {
                lappend next $inst
            } elseif {$pin eq "A1" && $inst eq $mux} {
                incr ends
            }
        }
        set from [expr {[llength $chain] > 0 ? [[lindex $chain end] getName] : "the scan-in pad"}]
        if {[llength $next] + $ends == 0} {
            set problem "nothing is scanned from $from"
        } elseif {[llength $next] + $ends > 1} {
            set problem "$from feeds [llength $next] SCD pins and $ends scan-out mux inputs"
        } elseif {$ends == 1} {
            break
        } elseif {[dict exists $on_chain [[lindex $next 0] getName]]} {
            set problem "[[lindex $next 0] getName] is reached a second time"
        } else {
            set flop [lindex $next 0]
            dict set on_chain [$flop getName] $index
            lappend chain $flop
            set net [[$flop findITerm Q] getNet]
            if {$net eq "NULL"} {
                set problem "Q of [$flop getName] is not connected"
            }
        }
    }
    if {$problem eq "" && [llength $chain] == 0} {
        set problem "the scan-in pad feeds the scan-out mux directly"
    }
    if {$problem ne ""} {
        report 0 $item "not traced from pad to pad: [llength $chain] flops, then $problem"
        continue
    }
    incr traced

    set length [llength $chain]
    set ok 1
    set listed ""
    if {$report_given} {
        if {[dict exists $report_lengths $index]} {
            set ok [expr {$length == [dict get $report_lengths $index]}]
            set listed " (report [dict get $report_lengths $index])"
        } else {
            set ok 0
            set listed " (not in the report)"
        }
    }
    set head [lindex $chain 0]
    set tail [lindex $chain end]
    set head_distance [distance $head [lindex $in_pad 0]]
    set mux_distance [distance $tail $mux]
    set tail_distance [distance $tail [lindex $out_pad 0]]
    lappend head_distances $head_distance
    lappend tail_distances $tail_distance
    report $ok $item [format "%d flops%s, head %s %.0f um from its scan-in pad, tail %s %.0f um from its scan-out mux and %.0f um from its pad" \
        $length $listed [$head getName] $head_distance [$tail getName] $mux_distance $tail_distance]
}

# Chain heads in the whole database: scan flops not scanned from another scan flop's Q
set heads 0
dict for {name inst} $scan_flop {
    set source [net_driver [unbuffered [[$inst findITerm SCD] getNet]]]
    if {$source eq "" || [[$source getMTerm] getName] ne "Q" || ![dict exists $scan_flop [[$source getInst] getName]]} {
        incr heads
    }
}
set ranges ""
if {$traced > 0} {
    set ranges [format ", heads %.0f to %.0f um from their scan-in pads, tails %.0f to %.0f um from their scan-out pads" \
        [tcl::mathfunc::min {*}$head_distances] [tcl::mathfunc::max {*}$head_distances] \
        [tcl::mathfunc::min {*}$tail_distances] [tcl::mathfunc::max {*}$tail_distances]]
}
report [expr {$heads == 8 && $traced == 8 && [dict size $on_chain] == [dict size $scan_flop]}] scan_chains \
    "$heads chains in the database, $traced traced from pad to pad, [dict size $on_chain] of [dict size $scan_flop] scan flops on them$ranges[expr {$report_given ? "" : ", no chain report given"}]"

# TopMetal2 supply lines: 5 um apart where one is wider than 5 um and they run side by
# side for over 50 um (the kit's TM2.bR)
set tm2_shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            lappend tm2_shapes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
}
set tm2_close 0
set tm2_count [llength $tm2_shapes]
for {set i 0} {$i < $tm2_count} {incr i} {
    lassign [lindex $tm2_shapes $i] ax0 ay0 ax1 ay1
    set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    for {set j [expr {$i + 1}]} {$j < $tm2_count} {incr j} {
        lassign [lindex $tm2_shapes $j] bx0 by0 bx1 by1
        set b_width [expr {min($bx1 - $bx0, $by1 - $by0)}]
        if {max($a_width, $b_width) <= 5.0} {
            continue
        }
        set x_gap [expr {max($bx0, $ax0) - min($bx1, $ax1)}]
        set y_gap [expr {max($by0, $ay0) - min($by1, $ay1)}]
        # Side by side: apart in one direction, overlapping by over 50 um in the other
        if {($x_gap > 0 && $x_gap < 5.0 && -$y_gap > 50.0) || ($y_gap > 0 && $y_gap < 5.0 && -$x_gap > 50.0)} {
            incr tm2_close
        }
    }
}
report [expr {$tm2_count > 0 && $tm2_close == 0}] tm2_spacing \
    "$tm2_close pairs of $tm2_count TopMetal2 supply shapes closer than 5 um"

# Signal layers: the flow's range and any wires in the database
set config [read [open $::env(CHECK_CONFIG)]]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[regexp "export $variable = (\\S+)" $config -> layer_name]} {
        set layer [$tech findLayer $layer_name]
        set ok [expr {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level}]
        report $ok layers/$variable $layer_name
    } else {
        report 0 layers/$variable "not set in the flow configuration"
    }
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
report [expr {$high_wires == 0}] layers/wires "$high_wires signal wire shapes above $top_signal_layer"

puts "$failures violations"
if {$failures > 0} {
    exit 1
}
