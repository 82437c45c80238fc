# Timing repair on the routed chip, with extracted parasitics at the slow and fast corners.
# The round named diodes repairs no timing: it only places again the SRAM pin diodes that
# stand in a row too close for their well, and reroutes their nets (flow/macro_diodes.tcl).

# Libraries by corner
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
source [file join [file dirname [info script]] route_wires.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Extraction of the routed wires
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
remove_fillers
global_route -start_incremental
set repair_round [expr {$::env(ECO_ROUND) ne "diodes"}]

# Repair reads sign-off's own parasitics, maximum RC at the slow corner and minimum RC at
# the fast one. OpenRCX's nominal extraction read about 0.9 ns better than sign-off on run9.
foreach {corner file} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
    if {!$repair_round} {
        break
    }
    if {![file exists $file]} {
        utl::error FLW 982 "ECO: no sign-off parasitics $file for the $corner corner."
    }
    read_spef -corner $corner $file
}

# A net that repair adds or changes gets a placement estimate with the fitted layer RC.
# With the SPEF alone such nets had no wire at all, so run12's first round put a buf_1 on
# 0.31 pF and lost 1.2 ns of setup. Global-route estimates stopped run13's round with
# RSZ-0074 on a net whose stored guides missed a pin.
est::set_parasitics_src placement

puts "ECO round $::env(ECO_ROUND) before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
puts "slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"

# Cells as routed
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

if {$repair_round} {
    source [file join [file dirname [info script]] clock_trim.tcl]
} else {
    set trim_nets {}
}

# Registers keep their size, so no clock pin moves and the clock wires stay as routed.
# Their masters are barred rather than the instances held, because repair cannot put a
# buffer in front of a held instance's pin (RSZ-3006 on run12).
set register_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isSequential] && ![$master isBlock]} {
            lappend register_masters [$master getName]
        }
    }
}
set_dont_use $register_masters
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# Repair: slew and capacitance first, then setup, then hold
set setup_margin 0.1
set hold_margin 0.05

source [file join [file dirname [info script]] hold_delays.tcl]
if {!$repair_round} {
    puts "ECO round diodes: no timing repair"
} elseif {![string match hold* $::env(ECO_ROUND)]} {
    source [file join [file dirname [info script]] route_repair.tcl]

    # Hold misses left by repair
    add_hold_delays eco$::env(ECO_ROUND)_hold $hold_margin 10 {}
} else {
    # A hold round: hold after the repair rounds, hold_scan after the scan clock balance.
    # Each repair round reads hold met on its estimates, yet the next extraction read
    # misses (trial e26: -0.125 ns before round 2, -0.028 before round 3, +0.043 after
    # round 3). This round reads only sign-off's extraction of the last change to the
    # chip, so the misses it sees are those that sign-off sees, and each one gets
    # a short delay cell near its endpoint, where it delays no other path. The round's
    # margin is 10 ps over the repair rounds', for what the new cells' own wires move.
    add_endpoint_hold_delays eco_$::env(ECO_ROUND) [expr {$hold_margin + 0.01}] [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0] 0.7
}

# Diodes of SRAM pins that moved to a new net (a hold delay cell in front of the pin), and
# of gates that now hang on an SRAM output (flow/macro_diodes.tcl)
set diode_nets [macro_diodes]
macro_diode_halos

# Legalize only new and resized cells. Every other cell is locked where it was routed.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
}
detailed_placement -max_displacement {1000 150}
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of the cells that the ECO added, resized or moved
set changed_cells 0
set touched {}
set touched_by {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
        lassign [dict get $routed $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
            dict lappend touched_by [$net getName] $name
        }
    }
}
dict for {name net} $diode_nets {
    if {![dict exists $touched $name]} {
        dict set touched $name $net
        dict lappend touched_by $name "a macro diode"
    }
}
# A clock net may change only by the clock trim, or by a pin diode of an SRAM clock input
# that is placed again
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[$net getSigType] ne "CLOCK" || $net in $trim_nets} {
        continue
    }
    set by [dict get $touched_by $name]
    if {[llength [lsearch -all -inline -not -regexp $by {^(macro_diode_[0-9]+_.*|a macro diode)$}]] > 0} {
        utl::error FLW 980 "ECO: clock net $name was changed, by [join $by {, }]."
    }
    utl::info FLW 978 "ECO: clock net $name rerouted for its SRAM pin diode."
}
utl::info FLW 981 "ECO: $changed_cells new, resized or moved cells on [dict size $touched] nets."

# Only the touched nets lose their wires. The clock nets and every other signal net keep
# the routing that the tree was balanced on.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# A round that changed nothing leaves the routing as it is
if {[dict size $touched] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

    # Antennas, as in the routing stage
    repair_routed_antennas $::env(REPORTS_DIR)/5_eco_drc.rpt $::env(REPORTS_DIR)/5_eco_antennas.log

    # The router's own check: the stage fails on any violation it leaves
    set drc_report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
    close $drc_report
    if {$violations > 0} {
        utl::error FLW 979 "ECO: $violations routing violations left in 5_eco_drc.rpt."
    }
}

foreach object $held {
    $object setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {[macro_diodes_check] > 0} {
    utl::error FLW 1039 "Macro diodes: pins without a diode beside them after ECO round $::env(ECO_ROUND)."
}
if {$::env(ECO_ROUND) eq "diodes" && [macro_diodes_wells_check] > 0} {
    utl::error FLW 1049 "Macro diodes: well rules broken after ECO round diodes."
}

# Written before the extraction, which drops the router's patches (run9: 16,026 Metal2
# minimum-area violations in sign-off's routing check)
write_db $::env(RESULTS_DIR)/5_route.odb

# Nominal extraction of the result, for the log only
extract_routed $::env(ECO_DIR)/after_$::env(ECO_ROUND).spef
puts "ECO after repair, round $::env(ECO_ROUND), nominal RC"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
puts "slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
