# PINS
# A level with a pin_plan places every port at its planned position, as
# pin_plan.tcl does, and no other rule applies. Otherwise each port goes to an
# edge by the level's rules. A packed port in
# unit_ports is cut into one slice per unit, the first half of the units on
# the north edge and the rest on the south edge, west to east. side_ports
# send whole ports to one edge. A port that no rule names stops the flow.

if {[info exists pin_plan]} {
    source $::env(FLOW_DIR)/common/pin_plan.tcl
    return
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $units}]

if {![info exists unit_ports]} {
    set unit_ports {}
}

set widths {}
foreach term [$block getBTerms] {
    set name [$term getName]
    regexp {^([^\[]+)} $name -> base
    dict incr widths $base
}

set edge_ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
    if {[dict exists $unit_ports $base]} {
        set slice [dict get $unit_ports $base]
        set count [expr {[dict get $widths $base] / $slice}]
        set unit [expr {($index eq "" ? 0 : $index) / $slice}]
        set edge [expr {$unit < $count / 2 ? "top" : "bottom"}]
        set slot [expr {$unit % ($count / 2)}]
        dict lappend edge_ports "$edge $slot [expr {$count / 2}]" $name
        continue
    }
    set edge ""
    foreach {pattern side} $side_ports {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    if {$edge eq ""} {
        error "pins: no edge for port $name"
    }
    dict lappend edge_ports "$edge 0 1" $name
}

# A port in centre_ports keeps to the middle 20 um of its edge.
if {![info exists centre_ports]} {
    set centre_ports {}
}
dict for {key names} $edge_ports {
    lassign $key edge slot slots
    if {$slots != 1} {
        continue
    }
    set centred [lmap name $names {expr {$name in $centre_ports ? $name : [continue]}}]
    if {[llength $centred]} {
        set middle [expr {($edge in {top bottom} ? $die_width : double([$die yMax] - [$die yMin]) / $units) / 2}]
        set_io_pin_constraint -pin_names $centred -region $edge:[expr {$middle - 10}]-[expr {$middle + 10}]
        dict set edge_ports $key [lmap name $names {expr {$name in $centre_ports ? [continue] : $name}}]
    }
}

dict for {key names} $edge_ports {
    if {![llength $names]} {
        continue
    }
    lassign $key edge slot slots
    if {$slots == 1} {
        set_io_pin_constraint -pin_names $names -region $edge:*
    } else {
        set step [expr {$die_width / $slots}]
        set begin [format %.3f [expr {$slot * $step + 1.0}]]
        set end [format %.3f [expr {($slot + 1) * $step - 1.0}]]
        set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
    }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
