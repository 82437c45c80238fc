# SRAM clock pins onto the leaves of their read capture registers

# The tree builder puts the SRAMs on a macro tree of their own, about 1 ns ahead of the
# registers, and that alone breaks the 0.6 ns skew limit. Each SRAM's clock pins are moved
# to the leaf that clocks its A_DOUT capture registers where that leaf has room under the
# fanout limit of 8, else to a new leaf buffer beside the macro on that leaf's parent net.
set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout 8
set leaf_master [$db findMaster sg13g2_buf_16]

proc sram_sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc sram_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Flops fed by a net, through any buffers that repair put on it
proc sram_capture_flops {net} {
    set flops {}
    set nets [list $net]
    for {set hop 0} {$hop < 4 && [llength $nets]} {incr hop} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                    lappend flops $inst
                } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return $flops
}

set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }

    # Clock pins and capture registers of this macro
    set clock_pins {}
    set flops {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match *_CLK $pin] && [$iterm getNet] ne "NULL"} {
            lappend clock_pins $iterm
        } elseif {[regexp {^[AB]_DOUT\[\d+\]$} $pin] && [$iterm getNet] ne "NULL"} {
            lappend flops {*}[sram_capture_flops [$iterm getNet]]
        }
    }
    if {![llength $flops]} {
        utl::warn FLW 960 "[$macro getName]: no capture register found, left on the macro tree."
        continue
    }

    # The capture leaf with the fewest sinks that has room, else a new leaf on the parent
    # of the first capture leaf whose parent has room. Leaves are put in name order before
    # the stable sort by sink count, so that ties fall the same way in every run: sorted as
    # object handles, which hold memory addresses, they fell differently from run to run
    # (run18 and run19 put the policer SRAM's new leaf beside different leaves).
    set leaf_by_name [dict create]
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        dict set leaf_by_name [$leaf getName] $leaf
    }
    set leaves [lmap name [lsort [dict keys $leaf_by_name]] {dict get $leaf_by_name $name}]
    set leaves [lsort -command {apply {{a b} {expr {[sram_sink_count $a] - [sram_sink_count $b]}}}} $leaves]
    set target ""
    foreach leaf $leaves {
        if {[sram_sink_count $leaf] + [llength $clock_pins] <= $max_fanout} {
            set target $leaf
            set how "on leaf [$leaf getName]"
            break
        }
    }
    if {$target eq ""} {
        foreach leaf $leaves {
            set parent [[[sram_driver $leaf] findITerm A] getNet]
            if {[sram_sink_count $parent] + 1 <= $max_fanout} {
                break
            }
            set parent ""
        }
        if {$parent eq ""} {
            utl::warn FLW 961 "[$macro getName]: every capture leaf and its parent are full, left on the macro tree."
            continue
        }
        set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set target [odb::dbNet_create $block ${name}_net]
        $target setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $target
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        set pin_box [[lindex $clock_pins 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        set how "on new leaf $name beside leaf [$leaf getName]"
    }
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $target
    }
    incr moved
    utl::info FLW 962 "[$macro getName]: [llength $clock_pins] clock pins $how."
}

# Macro tree buffers left without loads
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[sram_sink_count $net] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
}
utl::info FLW 963 "$moved SRAMs moved onto register leaves, $removed idle macro tree buffers removed."
