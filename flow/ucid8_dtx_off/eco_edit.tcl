source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set ::touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc eco_net {kind name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {$kind ne "new"} {
            error "eco: the layout has no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    touch $net
    return $net
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# START
# Status of every cell, and the fill, which is taken out while the new
# cells find their sites and put back where they left it free.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
puts "eco: [dict size $start_status] cells, [llength $start_fill] of them fill"
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# The buffer stands at the pin, and repair leaves the port's own net to it
# alone, so that any hold cell goes behind the buffer as at the other
# inputs.
set added {}
set port_nets {}
foreach {port buffered} $eco_port_buffers {
    set term [$block findBTerm $port]
    set port_net [$term getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $port]
        $term connect $port_net
    }
    set inst [odb::dbInst_create $block [$db findMaster $eco_port_buffer] \
        ${eco_name}_input_[string trim [regsub -all {\W+} $port _] _]]
    join_pin $inst A $port_net
    lappend port_nets [$port_net getName]
    join_pin $inst Y [eco_net new $buffered]
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2 - 2000}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    lappend added $inst
}

# CONE GATES
foreach {name master pins} $eco_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name ($master)"
    }
    foreach {pin kind net} $pins {
        join_pin $inst $pin [eco_net $kind $net]
    }
    lappend added $inst
}

# NEW REGISTERS
# Each takes its scan twin at once. Clock and scan enable follow once it
# is placed. The database escapes the brackets of a register's name, as
# it does for the start's registers, so that netlist and parasitics name
# it alike.
set registers {}
foreach {name master pins siblings} $eco_registers {
    set scan_master [dict get $eco_scan_master_of $master]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    foreach {pin kind net} $pins {
        join_pin $inst $pin [eco_net $kind $net]
    }
    lappend added $inst
    lappend registers $inst $siblings
}

# CHANGED REGISTERS
set dead_candidates {}
foreach {name kind net} $eco_changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the layout has no register $name"
    }
    lappend dead_candidates [[[$inst findITerm D] getNet] getName]
    join_pin $inst D [eco_net $kind $net]
}

# DEAD GATES
# A start gate whose outputs drive nothing any more goes, and then its
# inputs are looked at in turn.
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set removed {}
while {[llength $dead_candidates]} {
    set net [$block findNet [lindex $dead_candidates 0]]
    set dead_candidates [lrange $dead_candidates 1 end]
    if {$net eq "NULL" || [loads_of $net] > 0} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram|ucid)} $master_name]} {
        continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            touch $input_net
            lappend dead_candidates [$input_net getName]
        }
    }
    lappend removed [$driver getName]
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset ::touched [$output getName]
        odb::dbNet_destroy $output
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# PLACEMENT
# Each new cell starts at the mean of the start cells and ports it
# connects to, new neighbours counting once they have a place.
set placed [dict create]
set anchored [dict create]
foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] 1
        dict set anchored [$inst getName] 1
    }
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    foreach inst $added {
        if {[dict exists $anchored [$inst getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $start_status [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
                    lassign [location_of $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach term [$net getBTerms] {
                set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: no place found for [$inst getName]"
    }
}

# Every start cell is locked while the new ones are legalized, each with
# two sites' room either side so that the router can reach its pins past
# the held wiring.
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 2 -right 2
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}

# CLOCK AND SCAN ENABLE
# A new register takes the clock leaf and scan enable net of the nearest
# start register on its clock.
proc nearest {inst names} {
    set block [ord::get_db_block]
    lassign [location_of $inst] x y
    set best NULL
    set best_distance 0
    foreach name $names {
        set other [$block findInst $name]
        if {$other eq "NULL"} {
            continue
        }
        lassign [location_of $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
foreach {inst siblings} $registers {
    set sibling [nearest $inst $siblings]
    join_pin $inst CLK [[$sibling findITerm CLK] getNet]
    join_pin $inst SE [[$sibling findITerm SE] getNet]
}

# SCAN CHAINS
# A new register goes into a chain of its clock after the nearest start
# register whose successor is another register: the successor's scan input
# moves to the new register's output, and the new register's scan input
# takes the successor's old net, hold cells and all.
proc chain_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(HB|BUF)} $master]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return NULL
}
set joins 0
foreach {inst siblings} $registers {
    set candidates {}
    foreach name $siblings {
        if {![string match *stage1* $name] && ![string match *u_sync_* $name]} {
            lappend candidates $name
        }
    }
    set previous NULL
    while {[llength $candidates]} {
        set previous [nearest $inst $candidates]
        set successor [chain_successor $previous]
        if {$successor ne "NULL" && ![string match *stage2* [[$successor getInst] getName]]} {
            break
        }
        set candidates [lsearch -all -inline -not -exact $candidates [$previous getName]]
        set previous NULL
    }
    if {$previous eq "NULL"} {
        error "eco: no chain place for [$inst getName]"
    }
    set successor_net [$successor getNet]
    join_pin [$successor getInst] SI [[$inst findITerm QN] getNet]
    join_pin $inst SI $successor_net
    puts "eco: [$inst getName] joins the chain after [$previous getName]"
    incr joins
}
puts "eco: $joins registers stitched"

# REPAIR
# Only the new and changed nets and the new cells may change.
foreach net [$block getNets] {
    if {![dict exists $::touched [$net getName]] || [$net getName] in $port_nets} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -through [get_nets [dict keys $::touched]] -digits 1 -group_path_count 5 \
    > $results/eco_edit_setup_before.rpt
report_checks -path_delay min -corner ff -through [get_nets [dict keys $::touched]] -digits 1 -group_path_count 5 \
    > $results/eco_edit_hold_before.rpt
global_route -start_incremental
repair_design
unset_dont_use $hold_cells
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
set_dont_use $hold_cells
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        lappend added $inst
        if {[$inst getPlacementStatus] ne "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} {
        touch $net
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -through [get_nets [dict keys $::touched]] -digits 1 -group_path_count 5 \
    > $results/eco_edit_setup.rpt
report_checks -path_delay min -corner ff -through [get_nets [dict keys $::touched]] -digits 1 -group_path_count 5 \
    > $results/eco_edit_hold.rpt

# FILL
# The start's fill comes back wherever the new cells left its sites free,
# and new fill takes the rest.
set kept 0
set dropped {}
foreach record $start_fill {
    lassign $record name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    set overlap 0
    foreach other $added {
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        odb::dbInst_destroy $inst
        lappend dropped $name
    } else {
        incr kept
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
puts "eco: start fill kept $kept, removed [llength $dropped]"

# OUTPUT
set channel [open $results/eco_nets.txt w]
foreach name [lsort [dict keys $::touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $channel $name
    }
}
close $channel
set channel [open $results/eco_removed.txt w]
foreach name $removed {
    puts $channel $name
}
close $channel
set channel [open $results/eco_fill_removed.txt w]
foreach name $dropped {
    puts $channel $name
}
close $channel
set channel [open $results/eco_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![string match ECO_FILLER_* [$inst getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $channel
write_def $results/eco_placed.def
write_db $results/eco_placed.odb
