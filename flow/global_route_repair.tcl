# Setup repair on global-route parasitics, between global and detailed routing

# Placement parasitics miss the detours around the SRAMs, and a driver 300 um from its load
# across a macro can see 0.4 pF once routed. The stock repair at global route starts with
# repair_design, whose long-wire buffers land between stacked SRAMs and cannot be legalized
# (DPL-0036), and repair_timing inside the stock session stops with EST-0104. So this runs
# in a session of its own, where both work.
define_corners slow fast
foreach lib $::env(REPAIR_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REPAIR_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] global_route_setup.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set_dont_use $::env(DONT_USE_CELLS)

global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

global_route -start_incremental
# New buffers next to an SRAM get the SRAM's diodes (flow/macro_diodes.tcl)
macro_diodes
detailed_placement -max_displacement {1000 150}
global_route -end_incremental
if {[macro_diodes_check] > 0} {
    utl::error FLW 1039 "Macro diodes: pins without a diode beside them after the global-route repair."
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_db $::env(RESULTS_DIR)/5_1_grt.odb
