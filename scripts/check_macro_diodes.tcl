# The antenna diodes of flow/macro_diodes.tcl on a placed database, as the step before
# global routing inserts them (flow/global_route_pre.tcl): the check must find every SRAM
# input and every gate that an SRAM drives without a diode first, and none once they are
# in, legalized and placed by the placement check.
# openroad -exit -no_init scripts/check_macro_diodes.tcl, with CHECK_ODB set
read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] .. flow macro_diodes.tcl]

set before [macro_diodes_check 0]
if {$before == 0} {
    utl::error FLW 1040 "Macro diode check: the database without diodes passed."
}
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
detailed_placement -max_displacement {1000 150}
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set after [macro_diodes_check]
if {$after > 0} {
    utl::error FLW 1041 "Macro diode check: $after pins without a diode after insertion."
}
set again [dict size [macro_diodes]]
if {$again > 0} {
    utl::error FLW 1042 "Macro diode check: a second insertion changed $again nets."
}
puts "Macro diode check: PASS ($before pins without a diode before insertion, none after, a second insertion changed nothing)"
