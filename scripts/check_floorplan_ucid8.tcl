source [file join [file dirname [info script]] check_floorplan_ucid.tcl]

# TARGETS OF THE DERIVATIVE
# The partition may stand up to half a strap pitch off the centre, since it
# sits on the strap lattice.
set centre_tolerance 5.4
set strap_reach 5.0

rename check_macros check_macro_rows

# Each net needs an M9 strap over the partition within reach of its west and
# of its east edge.
proc check_macros {macros} {
    global units strap_reach partition_cell
    set results [check_macro_rows $macros]
    set block [ord::get_db_block]
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $partition_cell} {
            set box [$inst getBBox]
        }
    }
    set west [expr {double([$box xMin]) / $units}]
    set east [expr {double([$box xMax]) / $units}]
    set faults {}
    set found {}
    foreach name {VDD VSS} {
        set centres {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                    lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}]
                }
            }
        }
        set inside [lsort -real [lmap x $centres {expr {$x > $west && $x < $east ? $x : [continue]}}]]
        if {![llength $inside]} {
            lappend faults "$name has no strap over the partition"
            continue
        }
        set west_gap [expr {[lindex $inside 0] - $west}]
        set east_gap [expr {$east - [lindex $inside end]}]
        lappend found [format "%s %.2f and %.2f um" $name $west_gap $east_gap]
        if {$west_gap > $strap_reach || $east_gap > $strap_reach} {
            lappend faults "$name strap [format %.2f $west_gap] um from the west edge, [format %.2f $east_gap] um from the east"
        }
    }
    lappend results [expr {![llength $faults]}] \
        "partition edges within $strap_reach um of a strap of each net ([join [concat $found $faults] {; }])"
    return $results
}

# PIN PLAN
# Every port stands in its range of the plan in flow/ucid8/settings.tcl, at
# its place in the range's order: within half a track of start + index x
# pitch, along the edge. No range lies beside a macro that stands within
# 5 um of its edge, halo included, and the clock pin is at the middle of the
# south edge. The plan is read here from the settings; the names are
# expanded without the flow's script.
proc check_pin_plan {macros} {
    global units pin_plan pin_pitch macro_halo
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set tolerance [expr {0.024 * $units}]
    set halo [expr {round($macro_halo * $units)}]
    set reach [expr {5 * $units}]
    set misplaced {}
    set beside {}
    set planned {}
    set ranges 0
    foreach {edge start layer names} $pin_plan {
        incr ranges
        set vertical [expr {$edge in {bottom top}}]
        if {$start eq "centre"} {
            set first [expr {$vertical ? ([$die xMin] + [$die xMax]) / 2.0 : ([$die yMin] + [$die yMax]) / 2.0}]
        } else {
            set first [expr {$start * $units + ($vertical ? [$die xMin] : [$die yMin])}]
        }
        # Spans along this edge that macros next to it cover.
        set spans {}
        foreach inst $macros {
            set box [$inst getBBox]
            set near [switch -- $edge {
                left   { expr {[$box xMin] - [$core xMin] <= $reach} }
                right  { expr {[$core xMax] - [$box xMax] <= $reach} }
                bottom { expr {[$box yMin] - [$core yMin] <= $reach} }
                top    { expr {[$core yMax] - [$box yMax] <= $reach} }
            }]
            if {$near} {
                lappend spans [expr {$vertical ? [$box xMin] - $halo : [$box yMin] - $halo}] \
                    [expr {$vertical ? [$box xMax] + $halo : [$box yMax] + $halo}] [$inst getName]
            }
        }
        set index 0
        foreach name $names {
            set ports $name
            if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> base low high]} {
                set ports {}
                for {set bit $low} {$bit <= $high} {incr bit} {
                    lappend ports "$base\[$bit\]"
                }
            }
            foreach port $ports {
                dict set planned $port 1
                set term [$block findBTerm $port]
                if {$term eq "NULL" || ![llength [$term getBPins]]} {
                    lappend misplaced "$port has no pin"
                    incr index
                    continue
                }
                set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set along [expr {$vertical ? $x : $y}]
                set expected [expr {$first + $index * $pin_pitch * $units}]
                if {abs($along - $expected) > $tolerance} {
                    lappend misplaced [format "%s at %.3f um, planned %.3f" $port \
                        [expr {($along - ($vertical ? [$die xMin] : [$die yMin])) / $units}] \
                        [expr {($expected - ($vertical ? [$die xMin] : [$die yMin])) / $units}]]
                }
                foreach {low high macro} $spans {
                    if {$along > $low && $along < $high} {
                        lappend beside "$port beside $macro"
                    }
                }
                incr index
            }
        }
    }
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND} && ![dict exists $planned [$term getName]]} {
            lappend misplaced "[$term getName] not in the plan"
        }
    }
    set results {}
    lappend results [expr {![llength $misplaced]}] \
        "pins in the plan's [expr {$ranges}] ranges and order, [dict size $planned] ports at $pin_pitch um ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"
    lappend results [expr {![llength $beside]}] \
        "no pin beside a macro at its edge ([llength $beside][expr {[llength $beside] ? ": [lrange $beside 0 4]" : ""}])"
    set clock [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
    set offset [expr {(([$clock xMin] + [$clock xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $units}]
    lappend results [expr {abs($offset) <= $pin_pitch / 2}] \
        [format "core_clk %.3f um from the middle of the south edge" $offset]
    return $results
}
