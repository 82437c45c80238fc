# Clock trunks down the slot and one tree for each region

# The tree builder grows one H-tree over the whole core. Its branch points for the north
# strip and the rows south of the banks fall on the SRAM field, so they end up in the
# channel and reach those rows through leaf wires over 1 mm long, 0.5 ns behind the rest.
# Each pad therefore gets a trunk of fixed buffers: one beside the pad, one at the north
# end of the slot and one in the channel, with a tap for the north strip at the top and
# taps in the channel for the rows south of the banks and for the west and east bands.
# Each region then gets a tree of its own, and cts_balance.tcl delays the early taps to
# the latest region after the build.
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster sg13g2_buf_16]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set min_region_sinks 16

# Macro field from the placement blockages
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set field_top [$core yMin]
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set field_top [expr {max($field_top, [$box yMax])}]
    if {[$box yMax] < $center_y} {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    }
    if {[$box yMin] > $center_y} {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    }
}
# Bank row south of the channel: its bottom bounds the south region, its width the field
set bank_bottom $channel_bottom
set field_left [$core xMax]
set field_right [$core xMin]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] == $channel_bottom} {
        set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
        set field_left [expr {min($field_left, [$box xMin])}]
        set field_right [expr {max($field_right, [$box xMax])}]
    }
}
set slot_x [expr {($field_left + $field_right) / 2}]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
utl::info FLW 980 "Channel at y [ord::dbu_to_microns $channel_y], slot at x [ord::dbu_to_microns $slot_x], north strip from y [ord::dbu_to_microns $field_top], south rows under y [ord::dbu_to_microns $bank_bottom]."

proc trunk_region {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $::trunk_field_top} {
        return north
    }
    if {$x < $::trunk_field_left} {
        return west
    }
    if {$x > $::trunk_field_right} {
        return east
    }
    if {$y < $::trunk_bank_bottom} {
        return south
    }
    return main
}
set ::trunk_field_top $field_top
set ::trunk_bank_bottom $bank_bottom
set ::trunk_field_left $field_left
set ::trunk_field_right $field_right

proc trunk_buffer {name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::trunk_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::clock_trunk_cells $buffer
    return $buffer
}
set ::trunk_master $trunk_master
set ::clock_trunk_cells {}
set ::clock_slot_nets {}
set tree_nets {}

# Clock gates whose registers lie in more than one region get a copy for each further
# region, beside those registers. The BIST gate clocks the controller in the channel and
# its result registers in the north strip, and one gated tree over both crossed the
# field twice.
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend loads [trunk_region [$iterm getInst]] $iterm
        }
    }
    set home [trunk_region $gate]
    dict for {region iterms} $loads {
        if {$region eq $home || [llength $iterms] < $min_region_sinks} {
            continue
        }
        set name [$gate getName]_$region
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_gclk]
        $copy_net setSigType CLOCK
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "GCLK"} {
                [$copy findITerm GCLK] connect $copy_net
            } elseif {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $copy setPlacementStatus PLACED
        utl::info FLW 983 "[$gate getName]: copy $name for [llength $iterms] registers in the $region region."
    }
}

# Every gate beside its registers, unless that spot is on a macro. A gate left where
# placement put it drives up to 500 um of wire to its tree at single strength, which
# made its registers 0.4 to 0.6 ns later than the rest of the region.
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            incr count
        }
    }
    if {!$count} {
        continue
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        $gate setLocation $x $y
    }
}

# Core trunk starts at the root mux output, the interface trunk at its pad
set core_root [[[$block findInst u_core.u_core_clk_mux.u_mux] findITerm X] getNet]
set if_pad [$block findInst u_pad_if_clk]
set if_root [[$if_pad findITerm p2c] getNet]
set top_y [expr {[$core yMax] - 4 * $row_height}]
foreach {label root pad} [list core $core_root u_pad_core_clk if $if_root u_pad_if_clk] {
    set pad_box [[$block findInst $pad] getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]

    # Sinks by region
    set sinks {north {} south {} west {} east {} main {}}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        dict lappend sinks [trunk_region [$iterm getInst]] $iterm
    }
    foreach region {north south west east} {
        if {[llength [dict get $sinks $region]] < $min_region_sinks} {
            dict set sinks main [concat [dict get $sinks main] [dict get $sinks $region]]
            dict set sinks $region {}
        }
    }

    # Trunk: pad, north end of the slot, channel
    set top [trunk_buffer clkbuf_trunk_${label}_top $root $pad_x $top_y]
    set top_net [[$top findITerm X] getNet]
    set slot [trunk_buffer clkbuf_trunk_${label}_slot $top_net $slot_x [expr {$field_top + $row_height}]]
    set slot_net [[$slot findITerm X] getNet]
    set channel [trunk_buffer clkbuf_trunk_${label}_channel $slot_net $slot_x $channel_y]
    set channel_net [[$channel findITerm X] getNet]
    lappend ::clock_slot_nets $slot_net

    # Taps: the north strip at the top of the trunk, the rest from the channel, the bands
    # at its ends
    set tap_places [list \
        north $top_net $pad_x [expr {$top_y - 2 * $row_height}] \
        main $channel_net $slot_x [expr {$channel_y + 2 * $row_height}] \
        south $channel_net $slot_x [expr {$channel_y - 2 * $row_height}] \
        west $channel_net $field_left $channel_y \
        east $channel_net $field_right $channel_y]
    foreach {region input x y} $tap_places {
        set region_sinks [dict get $sinks $region]
        if {![llength $region_sinks]} {
            continue
        }
        set tap [trunk_buffer clkbuf_tap_${label}_$region $input $x $y]
        set net [[$tap findITerm X] getNet]
        foreach iterm $region_sinks {
            $iterm disconnect
            $iterm connect $net
        }
        lappend tree_nets [$net getName]
        utl::info FLW 981 "$label clock, $region region: [llength $region_sinks] sinks on [$net getName]."
    }
}

# The slot wires cross the SRAM field, where no buffer can stand. Keep the builder's long
# wire repair off them, or its buffers are legalized hundreds of microns away.
foreach net $::clock_slot_nets {
    $net setDoNotTouch 1
}

# Gated nets need their own trees once the builder is given a list of nets.
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
append ::env(CTS_ARGS) " -clk_nets {[join $tree_nets { }]}"
utl::info FLW 982 "Tree builder runs on [llength $tree_nets] nets."
