# Routed wires as paths: shared by the clock ECO (flow/clock_eco.tcl) and the signal
# ECO (flow/route_eco.tcl)

# The routed wire as segments {x0 y0 x1 y1}. The router writes each piece as a path of
# its own, with vias as pieces of no length.
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set segments {}
    while {[$iterator getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set previous [list [$point getX] [$point getY]]
        while {[$iterator getNextShape $shape]} {
            set point [odb::dbWirePathShape_point_get $shape]
            set current [list [$point getX] [$point getY]]
            lappend segments [concat $previous $current]
            set previous $current
        }
    }
    return $segments
}

proc nearest {nodes point} {
    set best ""
    set best_d 0
    dict for {node unused} $nodes {
        set d [expr {abs([lindex $node 0] - [lindex $point 0]) + abs([lindex $node 1] - [lindex $point 1])}]
        if {$best eq "" || $d < $best_d} {
            set best $node
            set best_d $d
        }
    }
    return $best
}

# The points of the wire from the end nearest one pin to the end nearest the other, by
# the shortest way through the segments (a point inside another segment joins it)
proc wire_points {segments from to} {
    set nodes {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        dict set nodes "$x0 $y0" {}
        dict set nodes "$x1 $y1" {}
    }
    set edges {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set on {}
        dict for {node unused} $nodes {
            lassign $node x y
            if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
                && ($x0 == $x1 || $y0 == $y1)} {
                lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
            }
        }
        set on [lsort -integer -index 0 $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            set a [lindex $on [expr {$i - 1}] 1]
            set b [lindex $on $i 1]
            set d [expr {[lindex $on $i 0] - [lindex $on [expr {$i - 1}] 0]}]
            dict lappend edges $a [list $b $d]
            dict lappend edges $b [list $a $d]
        }
    }
    set source [nearest $nodes $from]
    set target [nearest $nodes $to]
    # Dijkstra on a few dozen nodes
    set distance [dict create $source 0]
    set previous {}
    set done {}
    while {1} {
        set node ""
        dict for {candidate d} $distance {
            if {![dict exists $done $candidate] && ($node eq "" || $d < [dict get $distance $node])} {
                set node $candidate
            }
        }
        if {$node eq "" || $node eq $target} {
            if {$node ne ""} {
                dict set done $node 1
            }
            break
        }
        dict set done $node 1
        if {![dict exists $edges $node]} {
            continue
        }
        foreach edge [dict get $edges $node] {
            lassign $edge next d
            set candidate [expr {[dict get $distance $node] + $d}]
            if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
                dict set distance $next $candidate
                dict set previous $next $node
            }
        }
    }
    if {![dict exists $done $target]} {
        return {}
    }
    set points [list $target]
    set node $target
    while {$node ne $source} {
        set node [dict get $previous $node]
        set points [linsert $points 0 $node]
    }
    return $points
}

proc along {points distance} {
    set walked 0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$step > 0 && $walked + $step >= $distance} {
            set part [expr {double($distance - $walked) / $step}]
            return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
        }
        set walked [expr {$walked + $step}]
        set previous $point
    }
    return [lindex $points end]
}

proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [regsub -all {([][])} $name {\\\1}]]
    }
    return $pin
}

# Antenna repair after an ECO's detailed route, shared by every ECO step: diodes from
# repair_antennas, a round at a time, while each round lowers the count of nets over a
# ratio. A round that leaves the count as it was stops the loop. In run24 one net kept a
# Metal2 ratio of 813 against 200 at one gate through every round of every ECO step (29
# diodes, none with room beside the gate, each wired to another part of the net), and
# each round cost a detailed route of several minutes. Such a net is split in the signal
# rounds (antenna_split below). Returns the count left.
proc repair_routed_antennas {drc_report antenna_report} {
    set count [check_antennas]
    set antenna_round 0
    while {$count > 0 && $antenna_round < 5} {
        repair_antennas
        detailed_route -output_drc $drc_report -verbose 1
        incr antenna_round
        set previous $count
        set count [check_antennas]
        if {$count >= $previous} {
            utl::warn FLW 1020 "Antennas: $count nets over a ratio after round $antenna_round, as many as before it; no further rounds."
            break
        }
    }
    check_antennas -report_file $antenna_report
    return $count
}

# Gate pins over an antenna ratio in check_antennas' report, as {pin net} pairs of
# database objects
proc antenna_violations {report_file} {
    set block [ord::get_db_block]
    set stream [open $report_file]
    set found {}
    set pin_name ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
            continue
        }
        if {![string match *VIOLATED* $line] || $pin_name eq ""} {
            continue
        }
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            close $stream
            utl::error FLW 1021 "Antennas: the report names pin $pin_name, whose cell is not in the design."
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            close $stream
            utl::error FLW 1021 "Antennas: the report names pin $pin_name, which is not connected."
        }
        dict set found [$iterm getId] [list $iterm [$iterm getNet]]
        set pin_name ""
    }
    close $stream
    return [dict values $found]
}

# A gate left over a ratio sits where a long wire to far loads leaves the part of the net
# near the driver: in run24, nand2 _50375_ stood 0.28 mm from the register driving
# sweep_index[6], and the net's one far load, a buffer 0.97 mm further south, was reached
# by a Metal2 run that started at that gate's pin and went up to Metal3 only at the far
# end. A buffer beside the gate takes over the far loads, so the long wire hangs on the
# buffer's output, whose diffusion protects it, and the gate keeps a short wire. Far
# loads are those more than split_distance um from the gate and further from the driver
# than the gate is. Clock nets are left to the clock steps. Returns the count of buffers.
proc antenna_split {report_file prefix master split_distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$split_distance * $dbu}]
    set split 0
    set done {}
    foreach violation [antenna_violations $report_file] {
        lassign $violation gate net
        if {[dict exists $done [$net getName]] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::warn FLW 1022 "Antenna split: [$net getName] has no cell driving it; left to diodes."
            continue
        }
        lassign [$gate getAvgXY] found gx gy
        lassign [$driver getAvgXY] found dx dy
        set gate_reach [expr {abs($gx - $dx) + abs($gy - $dy)}]
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $gate || ![$iterm isInputSignal]
                || [string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $gx) + abs($y - $gy) > $limit && abs($x - $dx) + abs($y - $dy) > $gate_reach} {
                lappend far [sta_pin $iterm]
            }
        }
        if {![llength $far]} {
            utl::warn FLW 1022 "Antenna split: [$net getName] has no load beyond $split_distance um of [[$gate getInst] getName]; left to diodes."
            continue
        }
        dict set done [$net getName] 1
        incr split
        set buffer ${prefix}_$split
        insert_buffer -buffer_cell $master -load_pins $far \
            -location [list [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        utl::info FLW 1023 "Antenna split: $buffer beside [[$gate getInst] getName]/[[$gate getMTerm] getName] takes [llength $far] far loads of [$net getName]."
    }
    return $split
}
