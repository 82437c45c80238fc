# Clock buffers sized for their load

# The tree builder makes every clock buffer a buf_16, rated for 4.8 pF, where a leaf of at
# most 8 flops loads it with about 25 fF of clock pins (2.9 fF each) and a short wire, and
# each buf_16 input adds 17.0 fF to the level above (buf_2 2.6 fF, buf_4 3.7 fF, buf_8
# 8.6 fF). Most of the clock network's power was the internal power of those drivers
# (runs/clock_power_run22.rst). Here each buffer of the tree gets the smallest size whose
# output slew, at its own loads and at the loads of the buffers it drives, stays within
# an aim:
#   - leaves: 110 ps at the typical corner, the leaf slew that the routed clock ECO aims
#     at, inside the 150 ps limit;
#   - branches (every level above the leaves): about 80 ps at the typical corner. At the
#     leaves' aim a stage takes about 0.3 ns at the slow corner, and a trial on run22's
#     placement with every level at 110 ps put the latest sink at 3.43 ns, against the
#     3.2 ns aim and the 3.5 ns limit; with the branches at 80 ps it was 2.93 ns.
# The sessions that size the tree hold the slow and fast corners only, so the aims are
# scaled to the slow corner by the kit's buffer tables, whose output transition is 1.53
# to 1.55 times the typical one for buf_2 to buf_16 at these loads: 0.17 and 0.12 ns.
#
# Sizes run from buf_2 to buf_16. buf_1 is left out: in the kit's typical tables its delay
# at 40 fF is 0.04 ns above buf_2's and grows twice as fast with the load (2.8 against
# 1.4 ps per fF), which would spread the leaves' arrivals. The buffers are sized from the leaves up, so that each level is sized for
# the inputs of the level below as they will stay. The trunk and the region taps
# (clkbuf_trunk_*, clkbuf_tap_*) keep buf_16, since their wires run up to a millimetre, and
# so do the region balance cells, which are sized for their delay.
set ::clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_slew_target_slow 0.17
set ::clock_branch_slew_target_slow 0.12

proc clock_sizable {inst} {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_trunk_* $name]
        || [string match clkbuf_tap_* $name] || [string match clkbuf_delay_* $name]} {
        return 0
    }
    return [expr {[lsearch -exact $::clock_sizes [[$inst getMaster] getName]] >= 0}]
}

# Input pins on the net that a buffer drives
proc clock_sizing_loads {inst} {
    set loads {}
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return $loads
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# In the tree stage's session a resized cell's nets lose their wire estimate, and the slew
# then reads the pins alone (0.13 ns for 0.87 on a branch of 800 um in a trial), so the
# nets of a resized buffer are estimated again at once.
proc clock_sizing_estimate {inst} {
    foreach terminal {A X} {
        set net [[$inst findITerm $terminal] getNet]
        if {$net ne "NULL"} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
}

proc clock_sizing_target {height} {
    if {$height == 1} {
        return $::clock_slew_target_slow
    }
    return $::clock_branch_slew_target_slow
}

# Whether every pin's slew is within its aim
proc clock_sizing_met {checks} {
    foreach check $checks {
        lassign $check pin target
        set slew [get_property $pin slew_max]
        if {$slew ne "INF" && $slew > $target} {
            return 0
        }
    }
    return 1
}

proc clock_sizing_worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "INF" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Height above the sinks of each buffer, by name: 1 for a leaf, one more than the highest
# sizable buffer below
proc clock_buffer_heights {buffers} {
    set height {}
    set pending [dict keys $buffers]
    set level 1
    while {[llength $pending]} {
        set next {}
        foreach name $pending {
            set ready 1
            foreach iterm [clock_sizing_loads [dict get $buffers $name]] {
                set child [[$iterm getInst] getName]
                if {[dict exists $buffers $child] && ![dict exists $height $child]} {
                    set ready 0
                    break
                }
            }
            if {$ready} {
                dict set height $name $level
            } else {
                lappend next $name
            }
        }
        if {[llength $next] == [llength $pending]} {
            utl::error FLW 1000 "Clock sizing: [llength $next] clock buffers form a loop."
        }
        set pending $next
        incr level
    }
    return $height
}

# Sizes every sizable clock buffer for its load; returns the count by size
proc size_clock_buffers {} {
    set block [ord::get_db_block]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[clock_sizable $inst]} {
            dict set buffers [$inst getName] $inst
        }
    }
    set height [clock_buffer_heights $buffers]
    set level [expr {[tcl::mathfunc::max 0 {*}[dict values $height]] + 1}]

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set sized {}
    set over 0
    foreach name [lsort -command [list clock_sizing_order $height] [dict keys $buffers]] {
        set inst [dict get $buffers $name]
        # Pins to judge, each with the aim of the buffer that drives it
        set checks {}
        foreach iterm [clock_sizing_loads $inst] {
            lappend checks [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                [clock_sizing_target [dict get $height $name]]]
            set child [[$iterm getInst] getName]
            if {[dict exists $buffers $child]} {
                foreach grandchild [clock_sizing_loads [dict get $buffers $child]] {
                    lappend checks [list [get_pins [[$grandchild getInst] getName]/[[$grandchild getMTerm] getName]] \
                        [clock_sizing_target [dict get $height $child]]]
                }
            }
        }
        if {![llength $checks]} {
            continue
        }
        set sta_inst [get_cells $name]
        foreach size $::clock_sizes {
            if {[get_property $sta_inst ref_name] ne $size} {
                replace_cell $sta_inst [lindex [get_lib_cells */$size] 0]
                clock_sizing_estimate $inst
            }
            set met [clock_sizing_met $checks]
            if {$met} {
                break
            }
        }
        if {!$met} {
            incr over
        }
        dict incr sized $size
    }
    utl::info FLW 1001 "Clock sizing: [dict size $buffers] buffers over [expr {$level - 1}] levels,\
        [join [lmap {size count} $sized {format "%d %s" $count $size}] {, }];\
        $over still over their aim at buf_16."
    return $sized
}

# Lowest first, then by name, so that the order does not depend on the database's
proc clock_sizing_order {height a b} {
    set difference [expr {[dict get $height $a] - [dict get $height $b]}]
    if {$difference != 0} {
        return $difference
    }
    return [string compare $a $b]
}

# Clock buffers sized up on the routed chip's extraction, where the clock ECO has moved
# leaf drivers and sized slow leaves up, which lengthens and loads the branch nets above
# them. In run24 the south region's branch nets reached 178 to 359 ps at the typical corner
# at their leaf drivers' inputs, and one flop that the tree builder had hung on a branch
# net ended at 181 ps of clock pin slew against 150. Each buffer, leaves first, gets the
# smallest size at or above its own whose loads are within the aims at the slow corner: a
# register or SRAM clock pin the leaf aim, a clock buffer's input the branch aim. No
# buffer is made smaller here. Reads the session's parasitics as they stand, so it runs
# before a placement estimate replaces a resized cell's nets. Returns the new size of each
# resized buffer, by name.
proc upsize_clock_buffers {sink_ids} {
    set block [ord::get_db_block]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[clock_sizable $inst]} {
            dict set buffers [$inst getName] $inst
        }
    }
    set height [clock_buffer_heights $buffers]
    set upsized {}
    set over 0
    foreach name [lsort -command [list clock_sizing_order $height] [dict keys $buffers]] {
        set inst [dict get $buffers $name]
        set checks {}
        foreach iterm [clock_sizing_loads $inst] {
            if {[dict exists $sink_ids [$iterm getId]]} {
                set target $::clock_slew_target_slow
            } elseif {[dict exists $buffers [[$iterm getInst] getName]]} {
                set target $::clock_branch_slew_target_slow
            } else {
                continue
            }
            lappend checks [list [sta_pin $iterm] $target]
        }
        if {![llength $checks] || [clock_sizing_met $checks]} {
            continue
        }
        set sta_inst [get_cells $name]
        set current [get_property $sta_inst ref_name]
        set index [lsearch -exact $::clock_sizes $current]
        set chosen $current
        foreach size [lrange $::clock_sizes [expr {$index + 1}] end] {
            replace_cell $sta_inst [lindex [get_lib_cells */$size] 0]
            set chosen $size
            if {[clock_sizing_met $checks]} {
                break
            }
        }
        if {$chosen eq $current} {
            incr over
            continue
        }
        if {![clock_sizing_met $checks]} {
            incr over
        }
        dict set upsized $name $chosen
        utl::info FLW 1025 [format "Clock sizing on the routed chip: %s from %s to %s, loads up to %.3f ns at slow." \
            $name $current $chosen [clock_sizing_worst_slew [lmap check $checks {lindex $check 0}]]]
    }
    utl::info FLW 1026 "Clock sizing on the routed chip: [dict size $upsized] buffers sized up, $over still over their aim."
    return $upsized
}
