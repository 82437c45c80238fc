# The antenna diodes of flow/macro_diodes.tcl on a placed database, as the step before
# global routing inserts them (flow/global_route_pre.tcl): the check must find every SRAM
# input and every gate that an SRAM drives without a diode first, and none once they are
# in, legalized and placed by the placement check, and the well rules of the pin diodes met.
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
set wells [macro_diodes_wells_check]
if {$wells > 0} {
    utl::error FLW 1046 "Macro diode check: $wells faults of the well rules."
}
# The well check must see a pin diode moved into a row that its well bars, and a blockage
# put over a span of two sites (or else one) between two diodes
set barred_moved 0
foreach macro [macro_diode_macros] {
    set allowed [lmap entry [macro_diode_rows $macro] {lindex $entry 1}]
    foreach entry [macro_diode_rows $macro 1] {
        set row [lindex $entry 1]
        if {$row in $allowed} {
            continue
        }
        set index [lsearch [macro_diode_macros] $macro]
        foreach inst [$block getInsts] {
            if {[string match macro_diode_${index}_* [$inst getName]]} {
                set location [$inst getLocation]
                $inst setPlacementStatus PLACED
                $inst setLocation [lindex $location 0] [[$row getBBox] yMin]
                set barred_moved [list $inst $location]
                break
            }
        }
        break
    }
    if {$barred_moved ne "0"} {
        break
    }
}
if {$barred_moved eq "0"} {
    utl::error FLW 1047 "Macro diode check: no SRAM has a row that its well bars, so the bad case could not be made."
}
set bad_row [macro_diodes_wells_check 0]
lassign $barred_moved inst location
$inst setLocation {*}$location
$inst setPlacementStatus FIRM
set gap ""
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set starts {}
set pin_diodes {}
foreach inst [$block getInsts] {
    if {[string match macro_diode_* [$inst getName]]} {
        set box [$inst getBBox]
        dict set starts "[$box xMin],[$box yMin]" $inst
        lappend pin_diodes $inst
    }
}
foreach sites {2 1} {
    foreach inst $pin_diodes {
        set box [$inst getBBox]
        set x [expr {[$box xMax] + $sites * $site_width}]
        if {[dict exists $starts "$x,[$box yMin]"]} {
            set gap [odb::dbBlockage_create $block [$box xMax] [$box yMin] $x [$box yMax]]
            break
        }
    }
    if {$gap ne ""} {
        break
    }
}
if {$gap eq ""} {
    utl::error FLW 1047 "Macro diode check: no span of one or two sites between two pin diodes, so the bad case could not be made."
}
set bad_site [macro_diodes_wells_check 0]
odb::dbBlockage_destroy $gap
if {$bad_row == 0 || $bad_site == 0} {
    utl::error FLW 1048 "Macro diode check: the well check missed a bad case (diode in a barred row: $bad_row, blocked span: $bad_site faults)."
}
puts "Macro diode check: PASS ($before pins without a diode before insertion, none after, a second insertion changed nothing, well rules met; the well check found $bad_row fault with a diode moved into a barred row and $bad_site with a span between two diodes blocked)"
