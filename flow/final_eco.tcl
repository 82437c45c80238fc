# Last clock pin slew and antenna misses, mended on the routed chip after the ECO rounds

# Not yet a step of make eco. Run by hand on a copy of run24's routed database with the
# extraction of its final parasitics check, it sized the driver of the 181 ps clock pin from
# buf_4 to buf_8 and one other leaf driver from buf_8 to buf_16; the antenna net kept its
# violation after its reroute and after each of four rounds of repair_antennas, so that
# part mends nothing yet (runs/clock_power_release11.rst).

# The routed clock ECO moves leaf drivers to their sinks and sizes slow leaves up, which
# lengthens and loads the branch nets above them; the signal rounds then reroute nets
# beside them. In run24 one flop that the tree builder had hung on a south branch net ended
# at 181 ps of clock pin slew at the typical corner, against 150 ps. And one net kept a
# Metal2 antenna ratio of 813 against 200 at a nand2_1 input from detailed routing on, which
# none of the diodes that repair_antennas added mended. This stage reads sign-off's
# extraction of the ECO's result (typical corner, where sign-off judges clock pin slew):
#   - each register or SRAM clock pin over the leaf aim of 110 ps gets its net's driver
#     sized up, to the smallest size that brings the net's clock pins within the aim;
#   - each net that check_antennas still finds over a ratio loses its wire and is routed
#     again, and repair_antennas then runs up to five times.
define_corners typ
foreach lib $::env(CLOCK_ECO_LIBS) {
    read_liberty -corner typ $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(ECO_SDC)
set spef $::env(FINAL_ECO_SPEF)
if {![file exists $spef]} {
    utl::error FLW 1010 "Final ECO: no sign-off parasitics $spef."
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_sizing.tcl]
source [file join [file dirname [info script]] route_wires.tcl]

set slew_limit 0.11
set block [ord::get_db_block]
set clock_pins [sta::all_registers -clock_pins]
foreach pin [get_pins -hierarchical */*_CLK] {
    if {[string match RM_IHPSG13_* [get_name [[$pin instance] cell]]]} {
        lappend clock_pins $pin
    }
}
set slow_nets {}
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $slew_limit} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
        dict set slow_nets [$net getName] $net
    }
}

# Size for the net's clock pins only: the inputs of the buffers below are not judged here
set upsized {}
set unmended {}
dict for {net_name net} $slow_nets {
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set pin [sta_pin $iterm]
            if {[lsearch -exact $clock_pins $pin] >= 0} {
                lappend pins $pin
            }
        }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
        lappend unmended $net_name
        continue
    }
    set current [[$driver getMaster] getName]
    set index [lsearch -exact $::clock_sizes $current]
    if {$index < 0 || $index == [llength $::clock_sizes] - 1} {
        lappend unmended $net_name
        continue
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
    if {$chosen eq ""} {
        lappend unmended $net_name
        continue
    }
    dict set upsized [$driver getName] $chosen
    utl::info FLW 1011 [format "Final ECO: %s (%s) drives clock pins up to %.3f ns, sized to %s." \
        [$driver getName] $current [clock_sizing_worst_slew $pins] $chosen]
}
if {[llength $unmended]} {
    utl::warn FLW 1012 "Final ECO: clock nets over $slew_limit ns left as they are: [join $unmended {, }]."
}

# Nets over an antenna ratio, from the router's own check
set antenna_report $::env(REPORTS_DIR)/5_final_eco_antennas_before.log
check_antennas -report_file $antenna_report
set report [open $antenna_report]
set antenna_nets {}
foreach line [split [read $report] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 1013 "Final ECO: antenna report names $name, which is not a net."
        }
        dict set antenna_nets [$net getName] $net
    }
}
close $report
utl::info FLW 1014 "Final ECO: [dict size $upsized] clock drivers to size up, [dict size $antenna_nets] nets over an antenna ratio."

if {[dict size $upsized] == 0 && [dict size $antenna_nets] == 0} {
    return
}

set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
set touched $antenna_nets
dict for {name size} $upsized {
    set inst [$block findInst $name]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
    foreach terminal {A X} {
        set net [[$inst findITerm $terminal] getNet]
        dict set touched [$net getName] $net
    }
}

# Only the resized cells move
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_final_eco_drc.rpt -verbose 1
set antenna_round 0
while {[check_antennas] && $antenna_round < 5} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_final_eco_drc.rpt -verbose 1
    incr antenna_round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_final_eco_antennas.log

set drc_report [open $::env(REPORTS_DIR)/5_final_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
if {$violations > 0} {
    utl::error FLW 1015 "Final ECO: $violations routing violations left in 5_final_eco_drc.rpt."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
