# Power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 macro grids on the SRAMs

# Supply pins
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Keep TopMetal2 off the SRAMs. pdngen cuts its straps at these obstructions, and the
# router never uses the layer for signals.
set block [ord::get_db_block]
set tm2 [[[ord::get_db] getTech] findLayer TopMetal2]
set sram_margin [ord::microns_to_dbu 10.0]
set sram_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
        set box [$inst getBBox]
        odb::dbObstruction_create $block $tm2 \
            [expr {[$box xMin] - $sram_margin}] [expr {[$box yMin] - $sram_margin}] \
            [expr {[$box xMax] + $sram_margin}] [expr {[$box yMax] + $sram_margin}]
    }
}

# Core grid and ring. TopMetal2 lines wider than 5 um need 5 um to a parallel neighbour,
# so the ring keeps that spacing and the straps stay at 4 um. The Metal1 rails reach
# TopMetal1 every 50.4 um: at 75.6 um one VDD rail of run5 carried 84.7% of the Metal1
# current limit at 1.25 times the workload's power, against the 70% allowed.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {8.0} -spacings {5.0} \
    -core_offsets {2.0} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {4.0} -pitch {50.4} -offset {13.6} \
    -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {4.0} -pitch {75.6} -offset {13.6} \
    -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# SRAM grids: Metal5 straps across the upright Metal4 supply pins, joined to the core
# grid's TopMetal1 straps that pass over the macro. pdngen runs a strap on past the
# macro's side to a TopMetal1 strap just outside it, and on run7 those vias overlapped the
# rail stacks of the standard cells beside the macro (TV1.a, TV1.b and M5.b). Metal5
# blockages along both sides of each macro stop that, and flow/pdn_cleanup.tcl removes
# them before placement.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set side [ord::microns_to_dbu 8.0]
set ::pdn_side_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        foreach {x0 x1} [list [expr {[$box xMin] - $side}] [$box xMin] [$box xMax] [expr {[$box xMax] + $side}]] {
            lappend ::pdn_side_blockages [odb::dbObstruction_create $block $metal5 $x0 [$box yMin] $x1 [$box yMax]]
        }
    }
}
define_pdn_grid -macro -name {sram} -voltage_domains {CORE} -cells [lsort -unique $sram_masters] \
    -grid_over_boundary -halo {0.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {25.0} -offset {10.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
