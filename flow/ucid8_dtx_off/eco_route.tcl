# HELD ROUTING
# A scratch session from the edited DEF. Every net that the ECO did not
# touch, the clock nets among them, has its wires turned into special
# wiring, which the router keeps as it is and routes around. Only the
# touched nets are routed, and their wiring is spliced back afterwards.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set block [ord::get_db_block]

set routed [dict create]
set channel [open $::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set routed $name 1
}
close $channel
set channel [open $::env(ECO_RELEASED)]
foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL" && ![dict exists $routed $name]} {
        dict set routed $name 1
        puts "eco route: $name met a routed net's violation and is routed again"
    }
}
close $channel

# RELEASED WIRING
# Held nets that an earlier try found in violations are routed again, as
# are the held wires on M1 to M2 over a cell that it found shut in, and
# those on M1 to M3 round the boxes of violations that it left among
# routed nets alone. Each such net is named in the log with its reason.
set tile 2000
set protected [dict create]

proc protect {layers x0 y0 x1 y1 reason} {
    foreach layer $layers {
        for {set x [expr {$x0 / $::tile}]} {$x <= $x1 / $::tile} {incr x} {
            for {set y [expr {$y0 / $::tile}]} {$y <= $y1 / $::tile} {incr y} {
                dict lappend ::protected "$layer,$x,$y" [list $x0 $y0 $x1 $y1 $reason]
            }
        }
    }
}

proc read_lines {name} {
    set channel [open $name]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    lsearch -all -inline -not -exact $lines ""
}

foreach line [read_lines $::env(ECO_BLOCKED)] {
    set box [[$block findInst [lindex $line 0]] getBBox]
    protect {M1 V1 M2} [expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] [expr {[$box xMax] + 100}] \
        [expr {[$box yMax] + 100}] "over shut-in cell [lindex $line 0]"
}
foreach line [read_lines $::env(ECO_WINDOWS)] {
    lassign $line x0 y0 x1 y1
    protect {M1 V1 M2 V2 M3} [expr {round(($x0 - 0.2) * 1000)}] [expr {round(($y0 - 0.2) * 1000)}] \
        [expr {round(($x1 + 0.2) * 1000)}] [expr {round(($y1 + 0.2) * 1000)}] "in a violation box"
}

proc protected_by {layer x0 y0 x1 y1} {
    for {set x [expr {$x0 / $::tile}]} {$x <= $x1 / $::tile} {incr x} {
        for {set y [expr {$y0 / $::tile}]} {$y <= $y1 / $::tile} {incr y} {
            if {![dict exists $::protected "$layer,$x,$y"]} {
                continue
            }
            foreach box [dict get $::protected "$layer,$x,$y"] {
                lassign $box bx0 by0 bx1 by1 reason
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                    return $reason
                }
            }
        }
    }
    return ""
}

set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set cut [string map {M V} [lindex $layers 0]]
            lappend layers $cut
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set reason ""
        foreach layer $layers {
            set reason [protected_by $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$reason ne ""} {
                break
            }
        }
        if {$reason ne ""} {
            dict set routed [$net getName] 1
            puts "eco route: [$net getName] is routed again, $reason"
            break
        }
    }
}

proc via_origin {via box} {
    set via_box [$via getBBox]
    list [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}]
}

set held 0
set held_shapes 0
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $routed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
        continue
    }
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lassign [via_origin $via $box] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco route: $held nets held as special wiring ($held_shapes shapes), $cleared touched nets cleared, [dict size $routed] to route"

set channel [open $results/eco_routed_nets.txt w]
foreach name [lsort [dict keys $routed]] {
    puts $channel $name
}
close $channel

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose
detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
# A further call goes on from the wires of the last one.
for {set call 1} {$call < 3 && [file size $results/eco_route_drc.rpt] > 0} {incr call} {
    detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
}
if {[file size $results/eco_route_drc.rpt] > 0} {
    error "eco route: violations left beside held wiring, see eco_route_drc.rpt"
}
write_def $results/eco_scratch.def

