# Drivers far over the Liberty slew limit on the global route, buffered before repair

# Placement leaves a few small gates driving a millimetre or more: a nand4_1 on the reset
# table path drives 1.65 mm, with 0.40 pF and 7 ns of slew on placement estimates and
# 0.59 pF and 10 ns on the global route. Setup repair at global route mends such a net only
# when it happens to buffer it: run22's did, and a run with the sized clock trees stopped at
# -3.73 ns on it. Each driver over the limit on the global route gets a buf_8 beside it that
# takes every load. This runs in a session of its own before global_route_repair.tcl, since
# repair in a session whose netlist changed after its global route stops with EST-0104, and
# the buffer is made in the database, since insert_buffer's own legalization crashes here.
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

set block [ord::get_db_block]
set db [ord::get_db]
set isolate_master [$db findMaster sg13g2_buf_8]
set isolate_limit 2.5
global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set isolate {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]]} {
        continue
    }
    set slew [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slew_max]
    if {$slew ne "INF" && $slew > $isolate_limit} {
        lappend isolate [list $net $driver $loads $slew]
    }
}
set isolated 0
foreach entry $isolate {
    lassign $entry net driver loads slew
    incr isolated
    set name grt_isolate_$isolated
    while {[$block findInst $name] ne "NULL"} {
        set name grt_isolate_[incr isolated]
    }
    set buffer [odb::dbInst_create $block $isolate_master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    [$buffer findITerm X] connect $buffer_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set location [[$driver getInst] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    utl::info FLW 1004 [format "%s (%s) drives %s at %.2f ns of slew: %s beside it." \
        [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [$net getName] $slew $name]
}
utl::info FLW 1005 "[llength $isolate] drivers over $isolate_limit ns of slew on the global route given a buffer."
if {$isolated > 0} {
    detailed_placement -max_displacement {1000 150}
    check_placement -verbose
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb

