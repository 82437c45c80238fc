# Clock leaves over sign-off's pin slew limit, split on the routed chip

# Typical corner, where sign-off judges clock pin slew
define_corners typ
foreach lib $::env(CLOCK_ECO_LIBS) {
    read_liberty -corner typ $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(ECO_SDC)
set spef $::env(CLOCK_ECO_SPEF)
if {![file exists $spef]} {
    utl::error FLW 990 "Clock ECO: no sign-off parasitics $spef."
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_propagated_clock [all_clocks]

# Sinks over the limit, by the leaf net that drives them. The limit is 150 ps; we aim at
# 110 ps. The leaf that keeps the near sinks also gets a little faster, and a later
# reroute can make a long leaf slower: on run15 a signal round rerouted a leaf whose
# driver stood 360 um from its sinks, and its clock pins went from 128 to 153 ps.
set slew_limit 0.11
# A leaf driver this far (Manhattan, um) from the middle of its sinks is moved there
# whatever its slew, so that no leaf keeps a long wire.
set leaf_distance 150
set block [ord::get_db_block]
set clock_pins [sta::all_registers -clock_pins]
foreach pin [get_pins -hierarchical */*_CLK] {
    if {[string match RM_IHPSG13_* [get_name [[$pin instance] cell]]]} {
        lappend clock_pins $pin
    }
}
set slow_sinks {}
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $slew_limit} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    dict lappend slow_sinks [$net getName] $iterm
}
utl::info FLW 991 "Clock ECO: [llength [concat {*}[dict values $slow_sinks]]] clock pins over $slew_limit ns on [dict size $slow_sinks] leaf nets."

source [file join [file dirname [info script]] route_wires.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set touched {}

# A slow leaf whose driver is below the largest size is first sized up, to the smallest
# size that brings its sinks within the aim on this extraction (the tree stage sizes each
# buffer for its load, flow/clock_sizing.tcl). Only a leaf that misses at buf_16 is split
# below. The sizes are chosen here, with the driver put back, and set once the incremental
# global route has started.
source [file join [file dirname [info script]] clock_sizing.tcl]
set upsized {}
dict for {net_name sinks} $slow_sinks {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
        continue
    }
    set current [[$driver getMaster] getName]
    set index [lsearch -exact $::clock_sizes $current]
    if {$index < 0 || $index == [llength $::clock_sizes] - 1} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [sta_pin $iterm]
        }
    }
    set sta_driver [get_cells [$driver getName]]
    set chosen ""
    foreach size [lrange $::clock_sizes [expr {$index + 1}] end] {
        replace_cell $sta_driver [lindex [get_lib_cells */$size] 0]
        if {[clock_sizing_worst_slew $pins] <= $slew_limit} {
            set chosen $size
            break
        }
    }
    replace_cell $sta_driver [lindex [get_lib_cells */$current] 0]
    if {$chosen ne ""} {
        dict set upsized [$driver getName] $chosen
        dict unset slow_sinks $net_name
    }
}
utl::info FLW 1002 "Clock ECO: [dict size $upsized] leaf drivers to be sized up, [dict size $slow_sinks] slow leaves left to split."

# Leaves whose driver stands far from its sinks
set dbu [$block getDbUnitsPerMicron]
set leaf_sinks {}
foreach pin $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict lappend leaf_sinks [$net getName] $iterm
    }
}
set far_leaves 0
dict for {net_name sinks} $leaf_sinks {
    if {[dict exists $slow_sinks $net_name]} {
        continue
    }
    set net [$block findNet $net_name]
    set driver_iterm ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_iterm $iterm
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    # Only nets whose every load is a clock sink
    if {$driver_iterm eq "" || $loads != [llength $sinks]} {
        continue
    }
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    lassign [$driver_iterm getAvgXY] found driver_x driver_y
    set distance [expr {(abs($x / [llength $sinks] - $driver_x) + abs($y / [llength $sinks] - $driver_y)) / double($dbu)}]
    if {$distance > $leaf_distance} {
        dict set slow_sinks $net_name $sinks
        incr far_leaves
    }
}
utl::info FLW 996 "Clock ECO: $far_leaves leaf drivers more than $leaf_distance um from their sinks."

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

dict for {name size} $upsized {
    set inst [$block findInst $name]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
    foreach iterm [list [$inst findITerm A] [$inst findITerm X]] {
        set net [$iterm getNet]
        dict set touched [$net getName] $net
    }
}

# Each leaf gets a twin of its driver on the same input net, placed at the middle of the
# slow sinks, which move onto the twin. A leaf whose sinks are all slow keeps one driver,
# moved to the middle of its sinks.
set max_fanout 8

# Clock nets that routing took the long way round. The south register tree's first net
# runs 1 mm down the slot between the banks when routing finds room there (run15, 0.21 pF),
# and 3 mm round the west side of the bank field when it does not (run14 0.60 pF, run17
# 0.54 pF, with 0.93 ns of slew at its load and the south registers 0.6 ns late). Such a
# net with one load gets two repeaters at a third and two thirds of its routed length.
set detour_ratio 1.6
set detour_length 800
set repeater_master [lindex [get_lib_cells */sg13g2_buf_16] 0]
set detours 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] != 1
        || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set segments [wire_segments $net]
    if {![llength $segments]} {
        continue
    }
    set length 0
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [[lindex $loads 0] getAvgXY] found load_x load_y
    set span [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$length < $detour_length * $dbu || $length < $detour_ratio * $span} {
        continue
    }
    set points [wire_points $segments [list $driver_x $driver_y] [list $load_x $load_y]]
    if {[llength $points] < 2} {
        utl::warn FLW 999 "Clock ECO: [$net getName] routed [expr {$length / $dbu}] um, but its wire gave no path between its pins."
        continue
    }
    set length 0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
            + abs([lindex $point 1] - [lindex $previous 1])}]
        set previous $point
    }
    set near [along $points [expr {$length / 3.0}]]
    set far [along $points [expr {2.0 * $length / 3.0}]]
    incr detours
    set name clock_detour_$detours
    $net setDoNotTouch 0
    set load_pin [sta_pin [lindex $loads 0]]
    insert_buffer -buffer_cell $repeater_master -load_pins [list $load_pin] \
        -location [list [expr {[lindex $far 0] / double($dbu)}] [expr {[lindex $far 1] / double($dbu)}]] \
        -buffer_name ${name}_2 -net_name ${name}_2_net
    set far_net [[lindex $loads 0] getNet]
    foreach iterm [$far_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set far_input [[$iterm getInst] findITerm A]
        }
    }
    insert_buffer -buffer_cell $repeater_master -load_pins [list [sta_pin $far_input]] \
        -location [list [expr {[lindex $near 0] / double($dbu)}] [expr {[lindex $near 1] / double($dbu)}]] \
        -buffer_name ${name}_1 -net_name ${name}_1_net
    set near_net [$far_input getNet]
    foreach changed [list $net $near_net $far_net] {
        $changed setSigType CLOCK
        dict set touched [$changed getName] $changed
    }
    utl::info FLW 997 [format "Clock ECO: %s routed %.0f um for %.0f um between its pins, repeaters at (%.0f, %.0f) and (%.0f, %.0f) um." \
        [$net getName] [expr {$length / double($dbu)}] [expr {$span / double($dbu)}] \
        [expr {[lindex $near 0] / double($dbu)}] [expr {[lindex $near 1] / double($dbu)}] \
        [expr {[lindex $far 0] / double($dbu)}] [expr {[lindex $far 1] / double($dbu)}]]
}
utl::info FLW 998 "Clock ECO: $detours clock nets repeated after a detour."
set twins 0
set moved 0
dict for {net_name sinks} $slow_sinks {
    set net [$block findNet $net_name]
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        utl::warn FLW 992 "Clock ECO: $net_name is not driven by a clock buffer, left as it is."
        continue
    }
    set input_net [[$driver findITerm A] getNet]
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]

    if {[llength $sinks] == [llength [clock_loads $net]]} {
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        dict set touched [$net getName] $net
        dict set touched [$input_net getName] $input_net
        incr moved
        continue
    }
    if {[llength [clock_loads $input_net]] + 1 > $max_fanout} {
        utl::warn FLW 993 "Clock ECO: the input net of [$driver getName] is full, $net_name left as it is."
        continue
    }

    set name [$driver getName]_near
    set suffix 1
    while {[$block findInst $name] ne "NULL"} {
        set name [$driver getName]_near[incr suffix]
    }
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    [$twin findITerm VDD] connect [$block findNet VDD]
    [$twin findITerm VSS] connect [$block findNet VSS]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $twin_net
    }
    dict set touched [$net getName] $net
    dict set touched [$input_net getName] $input_net
    dict set touched [$twin_net getName] $twin_net
    incr twins
}
utl::info FLW 994 "Clock ECO: $twins twin leaf drivers, $moved leaf drivers moved."

# Diodes of SRAM pins that moved to a new net, and of gates that now hang on an SRAM
# output (flow/macro_diodes.tcl)
dict for {name net} [macro_diodes] {
    dict set touched $name $net
}

# Legalize only the new and moved drivers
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

# Only the changed clock nets lose their wires
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

if {[dict size $touched] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_clock_eco_drc.rpt -verbose 1

    repair_routed_antennas $::env(REPORTS_DIR)/5_clock_eco_drc.rpt $::env(REPORTS_DIR)/5_clock_eco_antennas.log

    # The router's own check: the stage fails on any violation it leaves
    set drc_report [open $::env(REPORTS_DIR)/5_clock_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
    close $drc_report
    if {$violations > 0} {
        utl::error FLW 995 "Clock ECO: $violations routing violations left in 5_clock_eco_drc.rpt."
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
