# Test clock tap of the core tree's root mux

# In shift the if_clk pad drives the core tree through input A1 of the root mux. Left on
# the net, that pin becomes a leaf of the if_clk tree and the whole core tree starts a
# tree's depth late. Take it off while the trees are built and put it back on the pad's
# own net afterwards.
set block [ord::get_db_block]
set root_mux [$block findInst u_core.u_core_clk_mux.u_mux]
if {$root_mux eq "NULL"} {
    utl::error FLW 950 "Root clock mux u_core.u_core_clk_mux.u_mux not found."
}
set ::test_clock_pin [$root_mux findITerm A1]
set ::test_clock_net [$::test_clock_pin getNet]
$::test_clock_pin disconnect
utl::info FLW 951 "Root mux A1 taken off [$::test_clock_net getName] for the tree build."

# Root mux beside the core_clk pad, at double drive. Placed where the netlist put it, it
# sits at the end of a long pad wire and its own output slew adds most of a nanosecond.
set db [ord::get_db]
$root_mux swapMaster [$db findMaster sg13g2_mux2_2]
set clock_pad [$block findInst u_pad_core_clk]
set pad_box [$clock_pad getBBox]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set mux_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set mux_y [expr {[$core yMax] - 2 * [$row_height dy]}]
$root_mux setLocation $mux_x $mux_y
$root_mux setPlacementStatus PLACED
source [file join [file dirname [info script]] cts_trunk.tcl]
detailed_placement
utl::info FLW 953 "Root mux at ([ord::dbu_to_microns [[$root_mux getBBox] xMin]], [ord::dbu_to_microns [[$root_mux getBBox] yMin]]) beside u_pad_core_clk."

# The tree builder moves every clock gate and mux to the middle of its fanout, which put
# the root mux 1.3 mm from its pad and the BIST gate on an SRAM, from where legalization
# took it 826 um away. Hold them, and the trunk, where they stand until the tree is built.
set ::clock_held_cells [concat [list $root_mux] $::clock_trunk_cells]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend ::clock_held_cells $inst
    }
}
foreach inst $::clock_held_cells {
    $inst setPlacementStatus FIRM
}

# Legalization after the tree build uses the default reach of 240 um, and a clock gate or
# buffer that the builder drops between stacked SRAMs then has no legal site (DPL-0036).
# Give every later call the placement stage's reach.
if {[info commands detailed_placement_default_reach] eq ""} {
    rename detailed_placement detailed_placement_default_reach
    proc detailed_placement {args} {
        detailed_placement_default_reach -max_displacement {1000 150} {*}$args
    }
}
