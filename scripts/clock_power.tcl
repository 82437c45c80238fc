# Clock network power by clock and tree level, from sign-off's instance power table

proc fail {message} {
    puts "clock_power: FAIL $message"
    exit 1
}

foreach name {CLOCK_POWER_ODB CLOCK_POWER_TABLE CLOCK_POWER_RUN CLOCK_POWER_RST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb $::env(CLOCK_POWER_ODB)
set table $::env(CLOCK_POWER_TABLE)
set run $::env(CLOCK_POWER_RUN)
foreach input [list $odb $table] {
    if {![file isfile $input]} {
        fail "no file at $input"
    }
}

# Instance power table
# Every line must give a name, a cell and four plain numbers in watts. Tcl would also take
# Inf, NaN and hexadecimal as numbers, so the fields are matched as text.
set number {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
set table_file [open $table]
set header [gets $table_file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$table line 1 is not the table's header: '$header'"
}
set powers {}
lassign {0.0 0.0 0.0 0.0} table_internal table_switching table_leakage table_total
set line_number 1
while {[gets $table_file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "$table line $line_number has [llength $fields] columns, not 6: '$line'"
    }
    lassign $fields instance cell internal switching leakage total
    foreach value [lrange $fields 2 5] {
        if {![regexp $number $value]} {
            fail "$table line $line_number has '$value' for a power: '$line'"
        }
    }
    if {[dict exists $powers $instance]} {
        fail "$table line $line_number repeats instance $instance"
    }
    dict set powers $instance [list $cell $internal $switching $leakage $total]
    set table_internal [expr {$table_internal + $internal}]
    set table_switching [expr {$table_switching + $switching}]
    set table_leakage [expr {$table_leakage + $leakage}]
    set table_total [expr {$table_total + $total}]
}
close $table_file
if {![dict size $powers]} {
    fail "$table has no instances"
}

read_db $odb
set block [ord::get_db_block]

# The power table writes names without the backslashes that escape brackets.
proc instance_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Walk of both trees
# Each entry of cells is clock, kind (pad, tree, gate, diode, flop, macro), gated and the
# instance. The core tree is walked first, so the root mux stays in it when the if_clk
# pad reaches its test input, which is how scan_clk gets into the core tree in shift.
set clock_pads {core_clk u_pad_core_clk if_clk u_pad_if_clk}
set cells {}
set test_inputs {}
dict for {clock pad_name} $clock_pads {
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} {
        fail "no clock pad $pad_name in $odb"
    }
    set pad_output [$pad findITerm p2c]
    if {$pad_output eq "NULL" || [$pad_output getNet] eq "NULL"} {
        fail "clock pad $pad_name drives no net"
    }
    dict set cells $pad_name [list $clock pad 0 $pad]

    set front [list [list [$pad_output getNet] 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net gated
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [instance_name $inst]
                set master [$inst getMaster]
                set master_name [$master getName]
                set pin [[$iterm getMTerm] getName]
                set load "$name/$pin ($master_name) on [$net getName]"

                if {[dict exists $cells $name]} {
                    lassign [dict get $cells $name] owner kind
                    if {$owner ne $clock && [string match sg13g2_mux2* $master_name]} {
                        lappend test_inputs "$clock pad reaches $name/$pin of the $owner tree, the path of scan_clk in shift"
                        continue
                    }
                    if {$owner ne $clock} {
                        fail "$load is reached from both $owner and $clock"
                    }
                    if {$kind ne "macro"} {
                        fail "$load is reached twice from $clock"
                    }
                    continue
                }

                if {[$master getType] eq "CORE_ANTENNACELL"} {
                    dict set cells $name [list $clock diode $gated $inst]
                } elseif {[string match sg13g2_*lgcp* $master_name]} {
                    if {$pin ne "CLK"} {
                        fail "clock reaches $load, not the gate's clock input"
                    }
                    dict set cells $name [list $clock gate $gated $inst]
                    foreach output [output_nets $inst] {
                        lappend next [list $output 1]
                    }
                } elseif {[$master isBlock]} {
                    if {![string match *_CLK $pin]} {
                        fail "clock reaches $load, not a macro clock pin"
                    }
                    dict set cells $name [list $clock macro $gated $inst]
                } elseif {[$master isSequential]} {
                    if {$pin ne "CLK"} {
                        fail "clock reaches $load, not a register clock pin"
                    }
                    dict set cells $name [list $clock flop $gated $inst]
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*|mux2)_} $master_name]
                        && $pin in {A A0 A1}} {
                    dict set cells $name [list $clock tree $gated $inst]
                    foreach output [output_nets $inst] {
                        lappend next [list $output $gated]
                    }
                } else {
                    fail "cannot classify clock load $load"
                }
            }
        }
        set front $next
    }
}

# Clock cells by the names the flow steps give them that are outside both trees
foreach inst [$block getInsts] {
    set name [instance_name $inst]
    if {[dict exists $cells $name]} {
        continue
    }
    if {[regexp {^(clkbuf_|clkload|clock_balance_|clock_trim_|clock_detour_)} $name]
            || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        fail "clock cell $name ([[$inst getMaster] getName]) is on neither tree"
    }
}

# Level of every cell
# Cells that a flow step names keep that step's level wherever they stand, because the
# name is what ties them to the step. Of the tree builder's own buffers, those below a
# clock gate are counted apart, and the rest are leaf drivers when they drive a register
# or SRAM clock pin and branch buffers otherwise. A buffer whose output net has no load
# is idle: the tree balance moves clock gates up their tree and leaves the gate's old
# leaf driver toggling on its own (seven on run21).
set levels {
    pad     "clock pad"
    trunk   "trunk"
    tap     "region taps"
    branch  "branch buffers"
    leaf    "leaf drivers"
    sram    "SRAM leaves"
    gate    "clock gates and muxes"
    gated   "under clock gates"
    delay   "balance delay cells"
    eco     "clock ECO twins and repeaters"
    dummy   "dummy loads"
    idle    "idle buffers"
    diode   "antenna diodes"
    flop    "flops"
    macro   "macros"
}
set sink_levels {flop macro}

proc drives_sink {inst} {
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [instance_name [$iterm getInst]]
            if {[dict exists $::cells $name] && [lindex [dict get $::cells $name] 1] in {flop macro}} {
                return 1
            }
        }
    }
    return 0
}

proc has_loads {inst} {
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return 1
            }
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

set level_of {}
dict for {name entry} $cells {
    lassign $entry clock kind gated inst
    set master_name [[$inst getMaster] getName]
    if {$kind ne "tree"} {
        dict set level_of $name [dict get {pad pad gate gate diode diode flop flop macro macro} $kind]
        continue
    }
    set loaded [has_loads $inst]
    if {[string match clkload* $name]} {
        if {$loaded} {
            fail "dummy load $name ($master_name) drives a net with loads"
        }
        set level dummy
    } elseif {!$loaded} {
        set level idle
    } elseif {[string match sg13g2_mux2* $master_name]} {
        set level gate
    } elseif {[string match clkbuf_trunk_* $name]} {
        set level trunk
    } elseif {[string match clkbuf_tap_* $name]} {
        set level tap
    } elseif {[regexp {^(clkbuf_delay_|clock_balance_|clock_trim_)} $name]} {
        set level delay
    } elseif {[regexp {^clock_detour_|_near[0-9]*$} $name]} {
        set level eco
    } elseif {[string match clkbuf_sram_* $name]} {
        set level sram
    } elseif {![regexp {^sg13g2_(buf|inv)_} $master_name]} {
        fail "cannot classify clock cell $name ($master_name), a delay cell that no clock step named"
    } elseif {$gated} {
        set level gated
    } elseif {[drives_sink $inst]} {
        set level leaf
    } else {
        set level branch
    }
    dict set level_of $name $level
}

# Power by clock and level, in mW
proc add_power {key values} {
    if {![dict exists $::sums $key]} {
        dict set ::sums $key {0 {} 0.0 0.0 0.0 0.0}
    }
    lassign [dict get $::sums $key] count masters internal switching leakage total
    lassign $values master part_internal part_switching part_leakage part_total
    dict incr masters $master
    dict set ::sums $key [list [incr count] $masters \
        [expr {$internal + 1e3 * $part_internal}] [expr {$switching + 1e3 * $part_switching}] \
        [expr {$leakage + 1e3 * $part_leakage}] [expr {$total + 1e3 * $part_total}]]
}

set sums {}
dict for {name level} $level_of {
    lassign [dict get $cells $name] clock kind gated inst
    if {![dict exists $powers $name]} {
        fail "[dict get $levels $level] cell $name of $clock is not in $table"
    }
    set values [dict get $powers $name]
    set master_name [[$inst getMaster] getName]
    if {[lindex $values 0] ne $master_name} {
        fail "$name is a $master_name in $odb but a [lindex $values 0] in $table"
    }
    add_power [list $clock $level] $values
    add_power [list $clock [expr {$level in $sink_levels ? "sinks" : "network"}]] $values
    add_power [list all [expr {$level in $sink_levels ? "sinks" : "network"}]] $values
    add_power [list all clock] $values
}
dict for {name values} $powers {
    if {![dict exists $level_of $name]} {
        add_power {all other} $values
    }
}

# Table
proc masters_text {masters} {
    set pairs [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $masters]]
    return [join [lmap {master count} $pairs {format "%s (%d)" $master $count}] ", "]
}

# Rounded to the microwatt, without the sign of a rounded-off negative value
proc milliwatts {value} {
    return [format %.3f [expr {abs($value) < 0.0005 ? 0.0 : $value}]]
}

# Subtotal rows give no masters, since the rows above them do.
proc table_row {clock label key {subtotal 0}} {
    if {![dict exists $::sums $key]} {
        return {}
    }
    lassign [dict get $::sums $key] count masters internal switching leakage total
    set masters [expr {$subtotal ? "." : [masters_text $masters]}]
    return [list $clock $label $count $masters \
        [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $total]]
}

set rows [list [list Clock Level Cells "Cell masters" "Internal (mW)" "Switching (mW)" "Leakage (mW)" "Total (mW)"]]
foreach clock [dict keys $clock_pads] {
    dict for {level label} $levels {
        if {$level ni $sink_levels} {
            set row [table_row $clock $label [list $clock $level]]
            if {[llength $row]} {
                lappend rows $row
            }
        }
    }
    lappend rows [table_row $clock "clock network" [list $clock network] 1]
    foreach level $sink_levels {
        set row [table_row $clock [dict get $levels $level] [list $clock $level]]
        if {[llength $row]} {
            lappend rows $row
        }
    }
}
lappend rows [table_row both "clock network" {all network} 1]
lappend rows [table_row both "clock sinks" {all sinks} 1]
lappend rows [table_row chip "other cells" {all other} 1]
lappend rows [list chip "table total" [dict size $powers] "." \
    {*}[lmap value [list $table_internal $table_switching $table_leakage $table_total] {milliwatts [expr {1e3 * $value}]}]]

set columns [llength [lindex $rows 0]]
set widths {}
for {set column 0} {$column < $columns} {incr column} {
    set width 0
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set lines [list $rule]
foreach row $rows {
    set text {}
    for {set column 0} {$column < $columns} {incr column} {
        set width [lindex $widths $column]
        set cell [lindex $row $column]
        if {$column == 2 || $column > 3} {
            lappend text [format "%*s" $width $cell]
        } else {
            lappend text [format "%-*s" $width $cell]
        }
    }
    lappend lines [string trimright [join $text "  "]]
    if {[llength $lines] == 2} {
        lappend lines $rule
    }
}
lappend lines $rule

# Check and summary
set clock_total [lindex [dict get $sums {all clock}] 5]
set other_total [expr {[dict exists $sums {all other}] ? [lindex [dict get $sums {all other}] 5] : 0.0}]
set network_total [lindex [dict get $sums {all network}] 5]
set chip_total [expr {1e3 * $table_total}]
if {$chip_total <= 0.0} {
    fail "$table gives a chip total of [milliwatts $chip_total] mW"
}
set difference [expr {abs($clock_total + $other_total - $chip_total)}]
set parts_difference [expr {abs(1e3 * ($table_internal + $table_switching + $table_leakage - $table_total))}]
foreach line $test_inputs {
    puts "clock_power: $line"
}
puts [format "clock_power: %s chip total %.3f mW, clock network %.3f mW (%.1f %%), clock sinks %.3f mW" \
    $run $chip_total $network_total [expr {100.0 * $network_total / $chip_total}] \
    [lindex [dict get $sums {all sinks}] 5]]
set verdict [expr {$difference <= 0.01 && $parts_difference <= 0.01 ? "PASS" : "FAIL"}]
puts [format "clock_power: %s check: levels %.3f mW and other cells %.3f mW make %.3f mW against the table's total of %.3f mW, %.4f mW apart, and internal, switching and leakage add up to the total within %.4f mW (limit 0.01 mW)" \
    $verdict $clock_total $other_total [expr {$clock_total + $other_total}] $chip_total $difference $parts_difference]
if {$verdict ne "PASS"} {
    exit 1
}

set caption "Clock network power of $run at the typical corner on the testbench's sustained workload,\
from the instance table of sign-off's power check."
set rst_file [open $::env(CLOCK_POWER_RST) w]
puts $rst_file $caption
puts $rst_file ""
puts $rst_file [join $lines \n]
close $rst_file
puts "clock_power: table in $::env(CLOCK_POWER_RST)"
