# BUFFER TREE PROCEDURES

# Signal nets, clocks and supplies aside, with at least the given number of
# loads, largest first.
proc high_fanout_nets {min_loads} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set loads 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK" || [string match *clk [$mterm getName]]} {
                set clock 1
                break
            }
            incr loads
        }
        if {!$clock && $loads >= $min_loads} {
            lappend found [list $net $loads]
        }
    }
    return [lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}]
}

# Splits a list of {iterm x y} at the median of its longer side until each
# part holds at most the given count.
proc split_clusters {points fanout} {
    if {[llength $points] <= $fanout} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    # Parts of whole clusters, so that no leaf buffer is left with a few loads.
    set clusters [expr {int(ceil([llength $points] / double($fanout)))}]
    set half [expr {($clusters / 2) * [llength $points] / $clusters}]
    return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [split_clusters [lrange $sorted $half end] $fanout]]
}

# Each level clusters the net's loads by place, gives every cluster a
# buffer at its centre, and hands the buffers' inputs to the level above,
# until one root buffer is left for the driver.
proc plan_buffer_tree {net cell fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set name [$net getName]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
        }
    }
    set loads [llength $points]
    set level 0
    set buffers 0
    while {[llength $points] > 1} {
        set next {}
        set index 0
        foreach cluster [split_clusters $points $fanout] {
            set tag "tree_${level}_${index}_[regsub -all {[^A-Za-z0-9_]} $name _]"
            set buffer [odb::dbInst_create $block $master $tag]
            set output [odb::dbNet_create $block "${tag}_net"]
            set sum_x 0
            set sum_y 0
            foreach point $cluster {
                lassign $point iterm x y
                $iterm disconnect
                $iterm connect $output
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {round($sum_x / double([llength $cluster]))}]
            set y [expr {round($sum_y / double([llength $cluster]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
        set points $next
        incr level
    }
    puts [format "buffer tree: %s, %d loads, %d buffers in %d levels" $name $loads $buffers $level]
}
