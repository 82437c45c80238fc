# Antenna diodes at the SRAMs' pins and at the gates that the SRAMs drive

# OpenROAD's antenna check reads each SRAM pin's gate area from the macro's LEF but sees
# neither the metal nor the gates inside the macro, and takes the SRAM's output driver as a
# diode at every layer. In the GDS, where the macro's own wire counts and a driver or diode
# protects a gate only through the metal that joins them, nets across an SRAM's edge broke
# the kit's limit of 200 while check_antennas passed, and repair_antennas left some even
# with -ratio_margin 45. So every input pin of an SRAM gets an sg13g2_antennanp of its own
# in the rows just outside the pin edge, and every standard-cell input on a net that an
# SRAM output drives gets one beside its cell.
#
# macro_diodes is run before global routing and again after each step that changes the
# netlist. It is idempotent. The diode of a macro pin is named after the pin, and when a
# step has moved the pin to a new net (a hold delay cell in front of it, a clock trim
# buffer), the same diode is moved to the pin's new net, where it stays beside the pin. A
# load gate of an SRAM output that has no diode within macro_load_reach on its own net gets
# a new one at its location, which the caller's detailed_placement legalizes. Macro pin
# diodes are FIRM, since the pin edge lies in the SRAM's placement halo.
#
# Returns the nets whose pins it changed, as a dict of name to dbNet, so that an ECO step
# reroutes them. A pin diode that cannot be placed within macro_pin_rows rows of its pin is
# an error.
#
# Wells: a row whose NWell half faces the macro gets no pin diode when it lies closer to the
# macro than macro_nwell_clearance. The kit's SRAMs draw NWell up to 0.225 um outside their
# outline at the pin edge (RM_IHPSG13_1P_512x64 in MX), a cell's NWell reaches 0.39 um past
# its row, and NW.b1 asks for 1.8 um of PWell between NWells of different nets; on run34
# the first row above the 512x64 SRAMs, 2.15 um from their edge, broke it. A pin diode
# that stands in such a row is placed again. Sites left free in the diode rows are blocked,
# except a span of one or two sites between two diodes, which the filler cells close:
# sg13g2_antennanp draws its NWell 0.24 um past each side of its outline, so two diodes two
# sites (0.96 um) apart leave 0.48 um between their NWells, and NW.b asks for 0.62 um
# between NWells of one net (run35: 25 markers). Three sites leave 0.96 um.

set ::macro_pin_rows 10
set ::macro_pin_reach_sites 60
set ::macro_load_reach 30.0
set ::macro_nwell_clearance 2.42
# Widest span between two pin diodes that is left to the filler cells, in sites
set ::macro_fill_span_sites 2
# Halo of flow/macro_halos.tcl: on the pin edge and on the other edges
set ::macro_pin_halo 40.0
set ::macro_side_halo 20.0

proc macro_diode_master {} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        utl::error FLW 1030 "Macro diodes: no sg13g2_antennanp in the libraries."
    }
    return $master
}

# The SRAMs, in name order, so that each pin's diode name stays the same from run to run
proc macro_diode_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $macros] {lindex $entry 1}]
}

proc macro_diode_is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

# Whether a diode on the load's net has its centre within macro_load_reach of the load pin's
# centre (Manhattan)
proc macro_diode_load_covered {load} {
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [ord::microns_to_dbu $::macro_load_reach]
    foreach other [[$load getNet] getITerms] {
        if {![macro_diode_is_diode [$other getInst]]} {
            continue
        }
        set dbox [[$other getInst] getBBox]
        set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
        set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# Signal and clock inputs of a macro, connected to a net
proc macro_diode_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        lappend inputs $iterm
    }
    return $inputs
}

# Connect iterm to net, also where the net or the old one is held
proc macro_diode_connect {iterm net changed_name} {
    upvar 1 $changed_name changed
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    set held {}
    foreach n [list $old $net] {
        if {$n ne "NULL" && [$n isDoNotTouch]} {
            $n setDoNotTouch 0
            lappend held $n
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set changed [$old getName] $old
    }
    $iterm connect $net
    dict set changed [$net getName] $net
    foreach n $held {
        $n setDoNotTouch 1
    }
}

proc macro_diode_power {inst} {
    set block [ord::get_db_block]
    foreach {pin net} {VDD VDD VSS VSS} {
        set iterm [$inst findITerm $pin]
        set supply [$block findNet $net]
        if {$iterm ne "NULL" && $supply ne "NULL" && [$iterm getNet] eq "NULL"} {
            $iterm connect $supply
        }
    }
}

# Rows outside the pin edge of a macro, nearest first, as pairs of gap and row: the first
# macro_pin_rows of them, and without the rows whose NWell comes too close to the macro
# unless all is given. A row in R0 has its NWell in its upper half, one in MX in its lower.
proc macro_diode_rows {macro {all 0}} {
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    set clearance [ord::microns_to_dbu $::macro_nwell_clearance]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} {
            continue
        }
        if {$pins_up && [$rbox yMin] >= [$box yMax]} {
            lappend rows [list [expr {[$rbox yMin] - [$box yMax]}] $row [expr {[$row getOrient] eq "MX"}]]
        } elseif {!$pins_up && [$rbox yMax] <= [$box yMin]} {
            lappend rows [list [expr {[$box yMin] - [$rbox yMax]}] $row [expr {[$row getOrient] eq "R0"}]]
        }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$::macro_pin_rows - 1}]]
    set result {}
    foreach entry $rows {
        lassign $entry gap row facing
        if {$all || !$facing || $gap >= $clearance} {
            lappend result [list $gap $row]
        }
    }
    return $result
}

# Occupied sites of the given rows, as a dict of row name to a dict of site index, from one
# pass over the placed cells. Rows are one cell high.
proc macro_diode_occupancy {rows} {
    set by_y {}
    set occupancy {}
    foreach row $rows {
        dict lappend by_y [[$row getBBox] yMin] $row
        dict set occupancy [$row getName] {}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $by_y [$box yMin]]} {
            continue
        }
        foreach row [dict get $by_y [$box yMin]] {
            set rbox [$row getBBox]
            if {[$box xMax] <= [$rbox xMin] || [$box xMin] >= [$rbox xMax]} {
                continue
            }
            set site_width [[$row getSite] getWidth]
            set sites [$row getSiteCount]
            set x0 [$rbox xMin]
            set first [expr {max(0, ([$box xMin] - $x0) / $site_width)}]
            set last [expr {min($sites - 1, ([$box xMax] - $x0 + $site_width - 1) / $site_width - 1)}]
            set occupied [dict get $occupancy [$row getName]]
            for {set s $first} {$s <= $last} {incr s} {
                dict set occupied $s 1
            }
            dict set occupancy [$row getName] $occupied
        }
    }
    return $occupancy
}

# Place a pin diode in the free sites nearest to the pin, in the macro's edge rows
proc macro_diode_place_at_pin {diode iterm rows occupancy_name} {
    upvar 1 $occupancy_name occupancy
    set width_sites [expr {[[$diode getMaster] getWidth] / [[[lindex $rows 0 1] getSite] getWidth]}]
    set pbox [$iterm getBBox]
    set pin_x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set mbox [[$iterm getInst] getBBox]
    set best {}
    foreach entry $rows {
        lassign $entry gap row
        if {[llength $best] && $gap >= [lindex $best 0]} {
            break
        }
        set occupied [dict get $occupancy [$row getName]]
        set rbox [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set sites [$row getSiteCount]
        set centre [expr {($pin_x - [$rbox xMin]) / $site_width - $width_sites / 2}]
        for {set offset 0} {$offset <= $::macro_pin_reach_sites} {incr offset} {
            set found ""
            foreach start [list [expr {$centre - $offset}] [expr {$centre + $offset}]] {
                set x [expr {[$rbox xMin] + $start * $site_width}]
                if {$start < 0 || $start + $width_sites > $sites
                    || $x < [$mbox xMin] || $x + $width_sites * $site_width > [$mbox xMax]} {
                    continue
                }
                set free 1
                for {set s $start} {$s < $start + $width_sites} {incr s} {
                    if {[dict exists $occupied $s]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set found $start
                    break
                }
            }
            if {$found ne ""} {
                set cost [expr {$gap + $offset * $site_width}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row $found]
                }
                break
            }
        }
    }
    if {![llength $best]} {
        utl::error FLW 1031 "Macro diodes: no free site for the diode of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] within $::macro_pin_rows rows."
    }
    lassign $best cost row start
    set rbox [$row getBBox]
    set site_width [[$row getSite] getWidth]
    # A FIRM diode placed again is released first, since ODB moves no FIRM instance
    $diode setPlacementStatus PLACED
    $diode setOrient [$row getOrient]
    $diode setLocation [expr {[$rbox xMin] + $start * $site_width}] [$rbox yMin]
    $diode setPlacementStatus FIRM
    set occupied [dict get $occupancy [$row getName]]
    for {set s $start} {$s < $start + $width_sites} {incr s} {
        dict set occupied $s 1
    }
    dict set occupancy [$row getName] $occupied
}

proc macro_diodes {} {
    set block [ord::get_db_block]
    set master [macro_diode_master]
    set changed {}
    set placed 0
    set moved 0
    set loads 0
    set load_index 0
    foreach inst [$block getInsts] {
        if {[regexp {^macro_load_diode_([0-9]+)$} [$inst getName] -> n] && $n >= $load_index} {
            set load_index [expr {$n + 1}]
        }
    }

    set edge_rows {}
    set all_rows {}
    foreach macro [macro_diode_macros] {
        set rows [macro_diode_rows $macro]
        if {![llength $rows]} {
            utl::error FLW 1032 "Macro diodes: no rows outside the pin edge of [$macro getName]."
        }
        dict set edge_rows [$macro getName] $rows
        foreach entry $rows {
            lappend all_rows [lindex $entry 1]
        }
    }
    set occupancy [macro_diode_occupancy [lsort -unique $all_rows]]

    set index 0
    set replaced 0
    foreach macro [macro_diode_macros] {
        set rows [dict get $edge_rows [$macro getName]]
        set row_ys [lmap entry $rows {[[lindex $entry 1] getBBox] yMin}]
        foreach iterm [macro_diode_inputs $macro] {
            set net [$iterm getNet]
            set name macro_diode_${index}_[regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
            set diode [$block findInst $name]
            if {$diode eq "NULL"} {
                set diode [odb::dbInst_create $block $master $name]
                macro_diode_power $diode
                macro_diode_place_at_pin $diode $iterm $rows occupancy
                incr placed
            } else {
                if {[[$diode findITerm A] getNet] ne $net} {
                    incr moved
                }
                # A diode in a row that its well bars is placed again, and its net rerouted
                if {[[$diode getBBox] yMin] ni $row_ys} {
                    macro_diode_place_at_pin $diode $iterm $rows occupancy
                    dict set changed [$net getName] $net
                    incr replaced
                }
            }
            macro_diode_connect [$diode findITerm A] $net changed
        }

        # Gates that the macro drives
        foreach iterm [$macro getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            if {[$mterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [macro_diode_is_diode $inst]} {
                    continue
                }
                if {[macro_diode_load_covered $load]} {
                    continue
                }
                # At the load cell's own place, which the caller's legalization moves it from
                set diode [odb::dbInst_create $block $master macro_load_diode_$load_index]
                incr load_index
                macro_diode_power $diode
                set location [$inst getLocation]
                $diode setOrient [$inst getOrient]
                $diode setLocation [lindex $location 0] [lindex $location 1]
                $diode setPlacementStatus PLACED
                macro_diode_connect [$diode findITerm A] $net changed
                incr loads
            }
        }
        incr index
    }
    utl::info FLW 1033 "Macro diodes: $placed new pin diodes, $moved moved to their pin's new net, $replaced placed again out of rows too close for their well, $loads new load diodes, on [dict size $changed] nets."
    return $changed
}

# Every macro input has its own diode on its net within macro_pin_rows rows, and every
# standard-cell load of a macro output has a diode on its net within macro_load_reach.
# Returns the count of pins without one, each reported unless verbose is 0.
proc macro_diodes_check {{verbose 1}} {
    set block [ord::get_db_block]
    set missing 0
    set pins 0
    set index 0
    foreach macro [macro_diode_macros] {
        set box [$macro getBBox]
        set reach [ord::microns_to_dbu [expr {$::macro_pin_rows * 3.78 + 30.0}]]
        foreach iterm [macro_diode_inputs $macro] {
            incr pins
            set name macro_diode_${index}_[regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
            set diode [$block findInst $name]
            set pbox [$iterm getBBox]
            if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne [$iterm getNet]} {
                if {$verbose} {utl::warn FLW 1034 "Macro diodes: [$macro getName]/[[$iterm getMTerm] getName] has no diode of its own on its net."}
                incr missing
                continue
            }
            set dbox [$diode getBBox]
            set distance [expr {abs([$dbox xMin] - [$pbox xMin]) + abs([$dbox yMin] - [$pbox yMin])}]
            if {$distance > $reach} {
                if {$verbose} {utl::warn FLW 1034 "Macro diodes: the diode of [$macro getName]/[[$iterm getMTerm] getName] is [ord::dbu_to_microns $distance] um from the pin."}
                incr missing
            }
        }
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [macro_diode_is_diode $inst]} {
                    continue
                }
                incr pins
                if {![macro_diode_load_covered $load]} {
                    if {$verbose} {utl::warn FLW 1034 "Macro diodes: [$inst getName]/[[$load getMTerm] getName], a load of [$macro getName]/[[$iterm getMTerm] getName], has no diode beside it."}
                    incr missing
                }
            }
        }
        incr index
    }
    utl::info FLW 1035 "Macro diodes: $pins pins checked, $missing without a diode beside them."
    return $missing
}

# The well rules of the pin diodes (see Wells above): no pin diode in a row that its well
# bars, and no hard blockage over a free span of one or two sites between two pin diodes
# of a row.
# Returns the count of faults, each reported unless verbose is 0.
proc macro_diodes_wells_check {{verbose 1}} {
    set block [ord::get_db_block]
    set faults 0
    set index 0
    foreach macro [macro_diode_macros] {
        set allowed [lmap entry [macro_diode_rows $macro] {[[lindex $entry 1] getBBox] yMin}]
        set by_row {}
        foreach inst [$block getInsts] {
            if {![string match macro_diode_${index}_* [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box yMin] ni $allowed} {
                if {$verbose} {utl::warn FLW 1043 "Macro diodes: [$inst getName] stands in a row too close to [$macro getName] for its well."}
                incr faults
            }
            dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
        }
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        dict for {y spans} $by_row {
            set spans [lsort -integer -index 0 $spans]
            for {set i 1} {$i < [llength $spans]} {incr i} {
                set x0 [lindex $spans [expr {$i - 1}] 1]
                set x1 [lindex $spans $i 0]
                if {$x1 <= $x0 || $x1 - $x0 > $::macro_fill_span_sites * $site_width} {
                    continue
                }
                foreach blockage [$block getBlockages] {
                    set bbox [$blockage getBBox]
                    if {![$blockage isSoft] && [$bbox xMin] < $x1 && [$bbox xMax] > $x0
                        && [$bbox yMin] <= $y && [$bbox yMax] > $y} {
                        if {$verbose} {utl::warn FLW 1044 "Macro diodes: a blockage keeps the span at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y]) beside [$macro getName] free of filler."}
                        incr faults
                        break
                    }
                }
            }
        }
        incr index
    }
    utl::info FLW 1045 "Macro diodes: well rules checked, $faults faults."
    return $faults
}

# The pin diodes stand in the macro's placement halo, whose hard blockage the placement
# check reads as no row. Each macro's halo is cut again: the band of rows that hold its pin
# diodes, across the macro's width, is left out, and the free sites in that band are blocked
# one span at a time, so that no other cell can be legalized there. A span of one or two
# sites between two diodes is left open for the filler cells (see Wells above). Every hard blockage
# inside the halo is made again, so the step can run after each one that places diodes.
proc macro_diode_halo_box {macro} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$macro getBBox]
    set pin [ord::microns_to_dbu $::macro_pin_halo]
    set side [ord::microns_to_dbu $::macro_side_halo]
    set below [expr {[$macro getOrient] eq "R0" ? $pin : $side}]
    set above [expr {[$macro getOrient] eq "MX" ? $pin : $side}]
    return [list [expr {max([$box xMin] - $side, [$core xMin])}] [expr {max([$box yMin] - $below, [$core yMin])}] \
        [expr {min([$box xMax] + $side, [$core xMax])}] [expr {min([$box yMax] + $above, [$core yMax])}]]
}

proc macro_diode_inside {bbox box} {
    lassign $box x0 y0 x1 y1
    return [expr {[$bbox xMin] >= $x0 && [$bbox yMin] >= $y0 && [$bbox xMax] <= $x1 && [$bbox yMax] <= $y1}]
}

proc macro_diode_halos {} {
    set block [ord::get_db_block]
    set halo_boxes {}
    foreach macro [macro_diode_macros] {
        dict set halo_boxes [$macro getName] [macro_diode_halo_box $macro]
    }
    set index 0
    foreach macro [macro_diode_macros] {
        set mbox [$macro getBBox]
        set pins_up [expr {[$macro getOrient] eq "MX"}]
        lassign [dict get $halo_boxes [$macro getName]] hx0 hy0 hx1 hy1
        # The halo's blockages: the whole halo, or the pieces of an earlier cut. A blockage
        # that also lies inside another macro's halo is left alone.
        set own {}
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            if {[$blockage isSoft] || ![macro_diode_inside $bbox [list $hx0 $hy0 $hx1 $hy1]]} {
                continue
            }
            set shared 0
            dict for {name box} $halo_boxes {
                if {$name ne [$macro getName] && [macro_diode_inside $bbox $box]} {
                    set shared 1
                }
            }
            if {!$shared} {
                lappend own $blockage
            }
        }
        if {![llength $own]} {
            utl::error FLW 1036 "Macro diodes: no halo blockage around [$macro getName]."
        }
        # The rows that hold this macro's pin diodes
        set diodes {}
        foreach inst [$block getInsts] {
            if {[string match macro_diode_${index}_* [$inst getName]]} {
                lappend diodes $inst
            }
        }
        if {![llength $diodes]} {
            incr index
            continue
        }
        set band_rows {}
        foreach entry [macro_diode_rows $macro 1] {
            set row [lindex $entry 1]
            set rbox [$row getBBox]
            foreach diode $diodes {
                set y [[$diode getBBox] yMin]
                if {$y == [$rbox yMin]} {
                    lappend band_rows $row
                    break
                }
            }
        }
        set band_y0 [tcl::mathfunc::min {*}[lmap row $band_rows {[$row getBBox] yMin}]]
        set band_y1 [tcl::mathfunc::max {*}[lmap row $band_rows {[$row getBBox] yMax}]]
        # Every row between the macro and the outermost diode row belongs to the band
        if {$pins_up} {
            set band_y0 [$mbox yMax]
        } else {
            set band_y1 [$mbox yMin]
        }
        set bx0 [expr {max([$mbox xMin], $hx0)}]
        set bx1 [expr {min([$mbox xMax], $hx1)}]
        foreach blockage $own {
            odb::dbBlockage_destroy $blockage
        }
        # The halo without the band: beyond it, on either flank, and the rest of the side
        set pieces {}
        if {$pins_up} {
            lappend pieces [list $hx0 $band_y1 $hx1 $hy1]
            lappend pieces [list $hx0 $hy0 $hx1 $band_y0]
        } else {
            lappend pieces [list $hx0 $hy0 $hx1 $band_y0]
            lappend pieces [list $hx0 $band_y1 $hx1 $hy1]
        }
        lappend pieces [list $hx0 $band_y0 $bx0 $band_y1]
        lappend pieces [list $bx1 $band_y0 $hx1 $band_y1]
        # Free spans of each band row, inside the macro's width
        set open_sites 0
        foreach row $band_rows {
            set rbox [$row getBBox]
            set site_width [[$row getSite] getWidth]
            set spans {}
            foreach diode $diodes {
                set dbox [$diode getBBox]
                if {[$dbox yMin] == [$rbox yMin]} {
                    lappend spans [list [$dbox xMin] [$dbox xMax]]
                }
            }
            set x $bx0
            set after_diode 0
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span a b
                if {$a > $x} {
                    if {$after_diode && $a - $x <= $::macro_fill_span_sites * $site_width} {
                        incr open_sites
                    } else {
                        lappend pieces [list $x [$rbox yMin] $a [$rbox yMax]]
                    }
                }
                set x [expr {max($x, $b)}]
                set after_diode 1
            }
            if {$x < $bx1} {
                lappend pieces [list $x [$rbox yMin] $bx1 [$rbox yMax]]
            }
        }
        # Rows of the band that hold no diode (between the macro and the outermost diode
        # row), those too close for a diode's well among them
        foreach entry [macro_diode_rows $macro 1] {
            set row [lindex $entry 1]
            set rbox [$row getBBox]
            if {$row ni $band_rows && [$rbox yMin] >= $band_y0 && [$rbox yMax] <= $band_y1} {
                lappend pieces [list $bx0 [$rbox yMin] $bx1 [$rbox yMax]]
            }
        }
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x1 > $x0 && $y1 > $y0} {
                odb::dbBlockage_create $block $x0 $y0 $x1 $y1
            }
        }
        utl::info FLW 1037 "Macro diodes: [$macro getName] halo cut around [llength $diodes] pin diodes in [llength $band_rows] rows, [llength $pieces] blockages, $open_sites spans of one or two sites left to filler cells."
        incr index
    }
}
