# Before global routing: antenna diodes at the SRAMs' pins and at the gates that the SRAMs
# drive (flow/macro_diodes.tcl), then the global-route layer capacity
# (flow/global_route_setup.tcl). ORFS sources this inside a procedure.

source [file join [file dirname [info script]] macro_diodes.tcl]

set block [ord::get_db_block]
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
macro_diodes
macro_diode_halos
# Only the new load diodes move
detailed_placement -max_displacement {1000 150}
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
if {[macro_diodes_check] > 0} {
    utl::error FLW 1038 "Macro diodes: pins without a diode beside them before global routing."
}

source [file join [file dirname [info script]] global_route_setup.tcl]
