# Clock insertion delay and skew on the final layout, one corner and mode a session; exits 1 on a violation

set max_insertion_ns 3.5
set max_skew_ns 0.6

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failures 0

# Libraries of the corner
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] stdcell_name io_name sram_suffix
suppress_message STA 1212
read_liberty $kit_lib/$stdcell_name.lib
read_liberty $kit_lib/$io_name.lib
foreach sram [glob $sram_lib/RM_IHPSG13_*_$sram_suffix.lib] {
    read_liberty $sram
}

# Layout and extracted parasitics
read_db $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} {
    puts "FAIL $corner $mode: no parasitics at $spef"
    exit 1
}
# Sign-off writes '|' as the divider, because a slash is part of a flat instance name.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Mode constraints with the tree built
set ::clock_tree_built 1
set sdc_file $::env(CHECK_SDC)
read_sdc $sdc_file
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# Sinks: register and SRAM clock pins
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -hierarchical */*_CLK] {
    if {[string match RM_IHPSG13_* [get_name [[$pin instance] cell]]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}

# Late arrival of the rising edge at each sink, per clock, in ns. A sink that two clocks
# reach counts under each of them with the later arrival.
set arrivals {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq "-INF"} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] [list $arrival $name]
    }
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $arrivals $clock_name]} {
        puts "FAIL $corner $mode $clock_name: reaches no sink"
        incr failures
        continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock_name]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$latest <= $max_insertion_ns && $skew <= $max_skew_ns ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s %s %s %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (limits %.1f, %.1f)" \
        $verdict $corner $mode $clock_name [llength $sorted] $earliest $latest $skew \
        $max_insertion_ns $max_skew_ns]
    puts "    earliest $earliest_pin"
    puts "    latest $latest_pin"
}

# Clock-path slew, only where some SDC limits it
set sdc_text ""
foreach file [glob [file dirname $sdc_file]/*.sdc] {
    append sdc_text [exec cat $file] "\n"
}
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_max_transition\b.*-clock_path} $line]} {
        set slew_violations [sta::max_slew_violation_count]
        set verdict [expr {$slew_violations == 0 ? "PASS" : "FAIL"}]
        if {$slew_violations} {
            incr failures
            report_check_types -max_slew -violators
        }
        puts "$verdict $corner $mode slew: $slew_violations pins over the limit"
        break
    }
}

exit [expr {$failures > 0}]
