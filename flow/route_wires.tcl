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
