# Reads the logical netlist and the SPEF of each corner back in OpenROAD

set views $::env(VIEWS_OUT)
set failures 0

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
suppress_message STA 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# Logical netlist
read_verilog $views/verilog/southerly_iwf.v
link_design southerly_iwf
set block [ord::get_db_block]
puts "netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, [llength [$block getNets]] nets"

# Final database, for the routed wire of each net
# It goes into a database of its own, so that the timing engine keeps the logical netlist.
# views-check names no database, so the flow's result beside the views is taken.
if {[info exists ::env(VIEWS_ODB)]} {
    set final_odb $::env(VIEWS_ODB)
} else {
    set final_odb [file normalize $views/../flow/results/ihp-sg13g2/southerly_iwf/base/6_final.odb]
}
if {![file exists $final_odb]} {
    puts "FAIL spef: no final database $final_odb"
    exit 1
}
set final [odb::dbDatabase_create]
odb::read_db $final $final_odb
set final_block [[$final getChip] getBlock]

# Parasitics, one corner after the other. A SPEF of another netlist leaves many drivers
# partly annotated, and that fails. A driver without parasitics is grouped by what it drives,
# and it fails where its net has routed wire in the final database.
foreach spef [lsort [glob $views/spef/*.spef]] {
    set spef_name [file tail $spef]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> missing listed partial]} {
        puts "FAIL spef $spef_name: no annotation report"
        incr failures
        continue
    }
    puts "spef $spef_name: $partial drivers partly annotated, $missing without parasitics"
    if {$partial > 0} {
        incr failures
    }
    set drivers [lmap line [split [string trim $listed] \n] { string trim $line }]
    if {[llength $drivers] != $missing} {
        puts "FAIL spef $spef_name: $missing drivers without parasitics, but [llength $drivers] listed"
        incr failures
        continue
    }

    set counts {}
    set on_wire {}
    set examples {}
    set routed {}
    foreach driver $drivers {
        # The database escapes the brackets in instance names, and not in port names.
        set name [string map {\\ {}} $driver]
        set inst NULL
        set term NULL
        set port NULL
        if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
            set inst [$final_block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst ne "NULL"} {
            set master [$inst getMaster]
            set cell [$master getName]
            set term [$inst findITerm $pin_name]
            if {$term eq "NULL"} {
                puts "FAIL spef $spef_name: driver $name is not in the final database"
                incr failures
                continue
            }
            set net [$term getNet]
        } else {
            set port [$final_block findBTerm $name]
            if {$port eq "NULL"} {
                puts "FAIL spef $spef_name: driver $name is not in the final database"
                incr failures
                continue
            }
            set cell port
            set net [$port getNet]
        }

        set loads {}
        set wire ""
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {$load ne $term && [$load getIoType] in {INPUT INOUT}} {
                    lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            foreach load [$net getBTerms] {
                if {$load ne $port && [$load getIoType] in {OUTPUT INOUT}} {
                    lappend loads "port [$load getName]"
                }
            }
            if {[$net getWire] ne "NULL"} {
                set wire [[$net getWire] count]
            }
        }

        if {$net eq "NULL"} {
            set group "unconnected output"
        } elseif {[$net getSigType] in {POWER GROUND}} {
            set group "supply"
        } elseif {$cell eq "port"} {
            set group "input port to its pad"
        } elseif {[string match PAD* [$master getType]]} {
            set group "pad to its output port"
        } elseif {[string match *tie* $cell]} {
            set group "tie cell"
        } elseif {![llength $loads]} {
            set group "net without loads"
        } else {
            set group "signal net"
        }
        if {$wire ne ""} {
            lappend routed "$name ($cell) drives [$net getName] over $wire routed wire segments to [llength $loads] loads"
        }
        if {![dict exists $counts $group]} {
            set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
            set first_load [expr {[llength $loads] ? ", first [lindex $loads 0]" : ""}]
            dict set examples $group "$name ($cell), $net_name, [llength $loads] loads$first_load"
            dict set on_wire $group 0
        }
        dict incr counts $group
        if {$wire ne ""} {
            dict incr on_wire $group
        }
    }

    dict for {group count} $counts {
        puts "spef $spef_name: $count without parasitics as $group, [dict get $on_wire $group] of them on routed wire, for example [dict get $examples $group]"
    }
    foreach line [lrange $routed 0 19] {
        puts "FAIL spef $spef_name: $line, and has no parasitics"
    }
    if {[llength $routed] > 20} {
        puts "FAIL spef $spef_name: [expr {[llength $routed] - 20}] more routed drivers without parasitics"
    }
    incr failures [llength $routed]
}

exit [expr {$failures > 0}]
