# Regional trees of each clock aligned to the latest one

# The north strip's tree starts at the top of the trunk and reaches its registers well
# before the trees below the slot. Buffers of about 0.13 ns go in front of each early tap
# until the middle of its arrival range is within 80 ps of the latest region's.
set block [ord::get_db_block]
set step_cell [lindex [get_lib_cells */sg13g2_buf_4] 0]
set step_delay 0.13
set tolerance 0.08
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register and SRAM clock pins below a net, through buffers and, if asked, clock gates
proc tree_sinks {net {through_gates 1}} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    set output [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_*lgcp* $master]} {
                    if {!$through_gates} {
                        continue
                    }
                    set output [[$inst findITerm GCLK] getNet]
                } else {
                    lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    continue
                }
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Middle of the arrival range, so that aligned regions spread no wider than the widest
proc middle_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        return 0.0
    }
    return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# Clock gates up their region's tree
# A gated branch adds the gate and a tree of its own below a leaf, so its registers come
# up to 0.6 ns after the rest of the region. Each gate's clock input moves to the
# ancestor net of its leaf whose arrival takes that lateness off, as far up as the tap.
set direct_means {}
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        continue
    }
    set clock_pin [$gate findITerm CLK]
    set leaf [$clock_pin getNet]
    set ancestors {}
    set net $leaf
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        lappend ancestors $net $driver
        if {[string match clkbuf_tap_* [$driver getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "NULL" || ![string match clkbuf_tap_* [$driver getName]]} {
        continue
    }
    set tap [$driver getName]
    if {![dict exists $direct_means $tap]} {
        dict set direct_means $tap [mean_arrival [tree_sinks [[$driver findITerm X] getNet] 0]]
    }
    set lateness [expr {[mean_arrival [tree_sinks [[$gate findITerm GCLK] getNet]]] - [dict get $direct_means $tap]}]
    set leaf_arrival [get_property [get_pins [[net_driver $leaf] getName]/X] arrival_max_rise]
    set best $leaf
    set best_error [expr {abs($lateness)}]
    foreach {net driver} $ancestors {
        set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
        set error [expr {abs($leaf_arrival - $arrival - $lateness)}]
        if {$error < $best_error && [net_loads $net] < 8} {
            set best $net
            set best_error $error
        }
    }
    if {$best ne $leaf} {
        $clock_pin disconnect
        $clock_pin connect $best
        utl::info FLW 986 [format "%s: %.3f ns late, clock moved from %s to %s." [$gate getName] $lateness [$leaf getName] [$best getName]]
    }
}

# A leaf whose only load was a moved gate is left driving nothing, and its buffer would
# still toggle (seven such buffers in run22). Remove it, and any buffer above it that the
# removal leaves idle.
set idle 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[net_loads $net] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr idle
            set found 1
        }
    }
}
utl::info FLW 1003 "$idle clock buffers left without loads by the gate moves removed."
estimate_parasitics -placement

# The interface tree is aligned to the core tree too, because in shift scan_clk drives
# both and their spread is one skew.
set core_latest 0.0
foreach label {core if} {
    # Each region's tree hangs from its tap, and the delay goes in front of the tap
    set taps {}
    foreach region {main north south west east} {
        if {[$block findInst clkbuf_tap_${label}_$region] ne "NULL"} {
            lappend taps $region clkbuf_tap_${label}_$region
        }
    }
    set sinks {}
    dict for {region tap} $taps {
        dict set sinks $region [tree_sinks [[[$block findInst $tap] findITerm X] getNet]]
    }

    for {set round 1} {$round <= 8} {incr round} {
        set means {}
        dict for {region pins} $sinks {
            dict set means $region [middle_arrival $pins]
        }
        # The target is fixed in the first round, or buffers that overshoot it by less
        # than a step would make every region chase them.
        if {$round == 1} {
            set latest [tcl::mathfunc::max $core_latest {*}[dict values $means]]
        }
        set early {}
        dict for {region mean} $means {
            if {$mean < $latest - $tolerance} {
                lappend early $region
            }
        }
        utl::info FLW 985 "$label clock round $round, middle of arrival range [join [lmap {region mean} $means {format "%s %.3f" $region $mean}] {, }] ns."
        if {![llength $early]} {
            break
        }
        foreach region $early {
            set tap [$block findInst [dict get $taps $region]]
            lassign [$tap getLocation] x y
            set steps [expr {max(1, round(($latest - [dict get $means $region]) / $step_delay))}]
            for {set step 1} {$step <= $steps} {incr step} {
                set name clkbuf_delay_${label}_${region}_${round}_$step
                insert_buffer -buffer_cell $step_cell -load_pins [get_pins [$tap getName]/A] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name $name -net_name ${name}_net
            }
        }
        estimate_parasitics -placement
    }
    if {$label eq "core"} {
        set core_latest $latest
    }
}
