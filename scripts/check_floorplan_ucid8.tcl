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
