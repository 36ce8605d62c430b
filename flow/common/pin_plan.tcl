# PIN PLAN
# pin_plan lists ranges of edge, start, layer and ports. The ports of a range
# stand in the listed order at pin_pitch from its start, in um along the edge
# (west and east edges from their south end, south and north edges from
# their west end); 'centre' starts a range at the middle of its edge. A
# name[a:b] stands for its bits a to b in that order. The start is moved to
# the nearest track of the layer, and pin_pitch is a whole number of its
# tracks, so that every pin lies on a track. Each pin is fixed. A port that
# the plan leaves out, or names twice, stops the flow.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc plan_ports {names} {
    set ports {}
    foreach name $names {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> base first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$base\[$bit\]"
            }
        } else {
            lappend ports $name
        }
    }
    return $ports
}

# Track grid of a layer across the edge: offset and pitch in database units.
proc track_grid {layer_name vertical} {
    set tech [ord::get_db_tech]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer_name]]
    if {$grid eq "NULL"} {
        error "pin plan: no tracks on $layer_name"
    }
    if {$vertical} {
        set origins [$grid getGridX]
    } else {
        set origins [$grid getGridY]
    }
    list [lindex $origins 0] [expr {[lindex $origins 1] - [lindex $origins 0]}]
}

set planned {}
foreach {edge start layer names} $pin_plan {
    set vertical [expr {$edge in {bottom top}}]
    lassign [track_grid $layer $vertical] origin track
    set pitch [expr {round($pin_pitch * $units)}]
    if {$pitch % $track} {
        error "pin plan: pitch $pin_pitch um is not a whole number of $layer tracks"
    }
    if {$start eq "centre"} {
        set along [expr {$vertical ? ([$die xMin] + [$die xMax]) / 2 : ([$die yMin] + [$die yMax]) / 2}]
    } else {
        set along [expr {round($start * $units) + ($vertical ? [$die xMin] : [$die yMin])}]
    }
    set along [expr {$origin + round(double($along - $origin) / $track) * $track}]
    foreach port [plan_ports $names] {
        if {[$block findBTerm $port] eq "NULL"} {
            error "pin plan: no port $port"
        }
        if {[dict exists $planned $port]} {
            error "pin plan: $port is planned twice"
        }
        switch -- $edge {
            left   { set xy [list [$die xMin] $along] }
            right  { set xy [list [$die xMax] $along] }
            bottom { set xy [list $along [$die yMin]] }
            top    { set xy [list $along [$die yMax]] }
            default { error "pin plan: no edge $edge" }
        }
        set location [lmap value $xy {expr {double($value) / $units}}]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        dict set planned $port $edge
        incr along $pitch
    }
}

foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && ![dict exists $planned [$term getName]]} {
        error "pin plan: no place for port [$term getName]"
    }
}
puts "pin plan: [dict size $planned] ports placed in [expr {[llength $pin_plan] / 4}] ranges"
