foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
source $::env(SETTINGS)
set level $::env(LEVEL)
source [file join [file dirname [info script]] check_floorplan_$level.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc rule {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc um {value} {
    global units
    expr {double($value) / $units}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# UTILIZATION AND SHAPE
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set macro_areas {}
set flops {}
set std_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict lappend macro_areas [$master getName] $area
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE"} {
        incr std_cells
        if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
            incr slvt_cells
        }
    }
    if {[string match "SDFH*" [$master getName]]} {
        lappend flops $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {$std_cells ? double($slvt_cells) / $std_cells : 0.0}]
set shares [format "standard cells %.1f%%" [expr {100 * $cell_area / $core_area}]]
dict for {name areas} $macro_areas {
    append shares [format ", %s %.1f%%" $name [expr {100 * [tcl::mathop::+ {*}$areas] / $core_area}]]
}
rule [expr {$utilization <= $max_placed_utilization}] \
    [format "utilization %.1f%% of the core (%s), at most %.0f%%" [expr {100 * $utilization}] $shares \
        [expr {100 * $max_placed_utilization}]]
rule [expr {abs($die_width / $die_height - $die_aspect) <= $aspect_tolerance * $die_aspect}] \
    [format "die %.1f by %.1f um, aspect %.3f against %.3f" $die_width $die_height [expr {$die_width / $die_height}] $die_aspect]
rule [expr {$slvt_share <= 0.32}] [format "SLVT on %.1f%% of %d cells, at most 32%%" [expr {100 * $slvt_share}] $std_cells]
set slvt_flops [llength [lsearch -all -glob [lmap inst $flops {[$inst getMaster] getName}] *_SL]]
rule [expr {$slvt_flops == 0}] "$slvt_flops SLVT flops, none allowed beside the SRAM pins or elsewhere"

# KEEP-OUTS
# No standard cell may stand within the halo of a macro.
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set reach [expr {round(($macro_halo - 0.01) * $units)}]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            incr intruders
        }
    }
}
rule [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um halos of [llength $macros] macros"

# PINS
set wrong {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set expected [expected_edge $name]
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [lindex [lsort -real -index 1 [list \
        [list left [expr {$x - [$die xMin]}]] [list right [expr {[$die xMax] - $x}]] \
        [list bottom [expr {$y - [$die yMin]}]] [list top [expr {[$die yMax] - $y}]]]] 0 0]
    if {[lindex $expected 0] ne $edge} {
        lappend wrong "$name on $edge, not [lindex $expected 0]"
    } elseif {[llength $expected] == 3} {
        lassign $expected side slot slots
        set step [expr {[$die dx] / double($slots)}]
        if {$x < [$die xMin] + $slot * $step || $x > [$die xMin] + ($slot + 1) * $step} {
            lappend wrong "$name outside slot $slot of the $side edge"
        }
    }
}
set edge_pins {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge [lindex [lsort -real -index 1 [list \
            [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
            [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
        dict incr edge_pins $edge
    }
}
set pin_report {}
foreach edge {north south west east} {
    set count [expr {[dict exists $edge_pins $edge] ? [dict get $edge_pins $edge] : 0}]
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    lappend pin_report [format "%s %d on %.1f um (%.1f a um)" $edge $count $length [expr {$count / $length}]]
}
puts "pins by edge: [join $pin_report {, }]"
rule [expr {![llength $wrong]}] "pins on their edges ([llength $wrong] wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"
if {[llength [info procs check_pin_plan]]} {
    foreach {ok text} [check_pin_plan $macros] {
        rule $ok $text
    }
}

# MACROS
foreach {ok text} [check_macros $macros] {
    rule $ok $text
}

# SCAN CHAINS
# Each chain is walked from its scan_in port through SI pins and flop outputs
# to its scan_out port, across the buffers and inverters that repair put in.
# A partition is one step from its scan_in to its scan_out pin of the same
# index.
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $nets} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

proc chain_walk {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} {
            return [list broken $length $last]
        }
        set nets [buffered_nets $net]
        foreach reached $nets {
            foreach bterm [$reached getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return [list done $length $last]
                }
            }
        }
        set next ""
        foreach reached $nets {
            foreach iterm [$reached getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                if {$pin eq "SI"} {
                    set next [[$inst findITerm QN] getNet]
                    set last [$inst getName]
                    incr length
                    break
                }
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    set next [[$inst findITerm "scan_out\[$index\]"] getNet]
                    set last [$inst getName]
                    incr length $::block_chain_length
                    break
                }
            }
            if {$next ne ""} {
                break
            }
        }
        if {$next eq ""} {
            return [list broken $length $last]
        }
        set net $next
    }
    return [list loop $length $last]
}

set stitched 0
set chain_faults {}
foreach chain $scan_ports {
    lassign [chain_walk $chain] state length last
    incr stitched $length
    if {$state ne "done"} {
        lappend chain_faults "chain $chain $state after $length flops"
    } elseif {[string match "*stage1*" $last]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage $last"
    }
}
rule [expr {![llength $chain_faults]}] "[llength $scan_ports] scan chains from scan_in to scan_out[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 4]" : ""}]"
rule [expr {$stitched >= [llength $flops]}] "$stitched of [llength $flops] scan flops on chains"

# LAYERS
set top_signal [lindex [split $signal_layers -] 1]
rule [expr {[string range $top_signal 1 end] <= $max_signal_layer}] "signal layers $signal_layers, at most M$max_signal_layer"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set supply_top [lindex [lsort -dictionary [dict keys $supply_layers]] end]
rule [expr {$supply_top eq $supply_top_layer}] "supply straps up to $supply_top, [lsort -dictionary [dict keys $supply_layers]]"

puts "$failures rules failed"
exit [expr {$failures ? 1 : 0}]
