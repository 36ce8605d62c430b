source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source $::env(FLOW_DIR)/ucid/sram_clock.tcl
source $::env(FLOW_DIR)/ucid8b/read_paths.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# far ahead of their registers. Their clock pins leave the clock nets for
# the build and join their own register trees after it.
set sram_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set sram_nets [$inst getName] [$pin getNet]
    $pin disconnect
}

# CLOCK GATES
# The tree pads every branch up to the gated ones, the slowest, so the
# RTL's gates take the stronger cell first.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $design_gate_cell} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    }
}
detailed_placement

# CLOCK TREE
# The gates stay where placement put them, so each gated branch keeps its
# whole subtree behind its gate.
build_clock_tree $clock_root_cell $clock_cells $clock_max_skew 1
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# INSERTION DELAY
source $::env(FLOW_DIR)/ucid8b/insertion.tcl
match_insertion $port_arrival_aim_ss $port_arrival_aim_ff $insertion_cells $::env(RESULTS)/insertion.rpt
detailed_placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set core_net [[$block findBTerm core_clk] getNet]
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Nets above a pin's clock, through tree buffers and gates, by plain name.
proc clock_ancestors {pin} {
    set nets {}
    set net [get_nets -of_objects $pin]
    while {[llength $net]} {
        lappend nets [string map {\\ {}} [get_full_name $net]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master]} {
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == A"]]
        } elseif {[string match ICG* $master]} {
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]
        } else {
            break
        }
    }
    return $nets
}

# The registers driving an SRAM's inputs, earliest first, with their
# arrival at FF.
proc sram_registers {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set found {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
            continue
        }
        lappend found [list [get_full_name $start] [arrival $start early]]
    }
    return [lsort -real -index 1 $found]
}

proc register_subtree {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set nets {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
            continue
        }
        foreach net [clock_ancestors $start] {
            dict set nets $net 1
        }
    }
    return $nets
}

# SRAM CLOCK TAPS
# The root nets take no SRAM clock cell: the port's, and the root buffer's
# output (with any single-load buffers between them).
set root_nets [list $core_net]
set net $core_net
while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    lappend root_nets $net
}
puts "sram clock: root nets [lmap net $root_nets {$net getName}]"
set tree [tree_nets $core_net]

# SRAM CLOCK ADVANCE
# Each SRAM gets a clock cell of its own: a buffer, or for a gated SRAM a
# copy of its gate with the same enables. The cell is fed from an ungated
# net of its own registers' subtree that leads every one of them by the
# advance at FF (the SRAM's late arrival against the registers' early one).
# The cell stands at the net's driver, so that the tapped net carries only
# its input pin (a first run hung the cells beside the SRAMs, and their
# wires on the insertion chains slowed the chains by 103 ps at SS and 33
# at FF), and up to sram_tap_repeaters buffers, spread along the way,
# carry the clock to the pin. Nets are tried from the latest down, and
# of the first net that gives the aim, the way with the least advance above
# it is taken, since every ps of advance is a ps of hold on the read data.
proc hang_tap {inst gate net index location repeaters} {
    set cell [hang_sram $inst $gate $net $index $location]
    lassign $location x y
    lassign [beside_clock_pin $inst] pin_x pin_y
    for {set step 1} {$step <= $repeaters} {incr step} {
        set share [expr {double($step) / $repeaters}]
        insert_buffer -buffer_cell $::sram_clock_cell -net [[$inst findITerm clk] getNet] \
            -location [list [expr {$x + ($pin_x - $x) * $share}] [expr {$y + ($pin_y - $y) * $share}]] \
            -buffer_name sram_clkrep_${index}_ -net_name sram_clkrep_net_${index}_
    }
    if {$repeaters} {
        puts "flow: inserted $repeaters buffers"
    }
    return $cell
}

proc unhang_tap {inst cell index} {
    set block [ord::get_db_block]
    set repeaters {}
    foreach other [$block getInsts] {
        if {[string match sram_clkrep_${index}_* [$other getName]]} {
            lappend repeaters [$other getName]
        }
    }
    if {[llength $repeaters]} {
        remove_buffers {*}$repeaters
    }
    unhang_sram $inst $cell
}

set advance_report [open $::env(RESULTS)/sram_clock.rpt w]
set sram_index 0
dict for {name root} $sram_nets {
    set inst [$block findInst $name]
    set full_name [get_full_name [get_cells $name]]
    set earliest [sram_registers_arrival $name]
    set subtree [register_subtree $name]
    set registers [sram_registers $name]
    puts [format "sram clock: %s has %d registers, earliest %s" $name [llength $registers] \
        [join [lrange $registers 0 4] ", "]]

    set gate ""
    set root_driver [net_driver $root]
    if {$root_driver ne "" && [string match ICG* [[[$root_driver getInst] getMaster] getName]]} {
        set gate [$root_driver getInst]
    }

    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set nets {}
    foreach net $tree {
        if {$net in $root_nets || ![dict exists $subtree [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        lassign [$driver getAvgXY] found x y
        set time [arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] early]
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
        if {$distance <= $sram_tap_reach && $time <= $earliest - $sram_min_advance} {
            set ways {}
            for {set repeaters 0} {$repeaters <= $sram_tap_repeaters} {incr repeaters} {
                lappend ways [list [list [expr {double($x) / $units}] [expr {double($y) / $units}]] $repeaters]
            }
            lappend nets [list $net $time $ways]
        }
    }

    set best ""
    set best_advance 0
    foreach item [lsort -real -decreasing -index 1 $nets] {
        lassign $item net time ways
        set aimed ""
        foreach way $ways {
            lassign $way location repeaters
            set cell [hang_tap $inst $gate $net $sram_index $location $repeaters]
            estimate_parasitics -placement
            set advance [expr {$earliest - [arrival [get_pins $full_name/clk] late]}]
            puts [format "sram clock: %s from %s by a cell at %.1f %.1f um and %d repeaters, advance %.1f ps" \
                $name [$net getName] {*}$location $repeaters $advance]
            unhang_tap $inst $cell $sram_index
            if {$advance >= $sram_clock_advance && ($aimed eq "" || $advance < [lindex $aimed 1])} {
                set aimed [list [list $net $location $repeaters] $advance]
            }
            if {$advance >= $sram_min_advance && $advance > $best_advance} {
                set best [list $net $location $repeaters]
                set best_advance $advance
            }
        }
        if {$aimed ne ""} {
            set best [lindex $aimed 0]
            break
        }
    }
    if {$best eq ""} {
        write_db $::env(RESULTS)/cts_failed.odb
        error "no net of the subtree of $name leads its registers by $sram_min_advance ps"
    }
    lassign $best net location repeaters
    set cell [hang_tap $inst $gate $net $sram_index $location $repeaters]
    estimate_parasitics -placement
    set sram_time [arrival [get_pins $full_name/clk] late]
    puts $advance_report [format "%-45s %-28s %-18s %d repeaters, registers %6.1f ps, SRAM %6.1f ps, advance %5.1f ps" \
        $name [$net getName] [[$cell getMaster] getName] $repeaters $earliest $sram_time [expr {$earliest - $sram_time}]]
    incr sram_index
}
close $advance_report
detailed_placement

# INSERTION DELAY WITH THE SRAM CLOCK CELLS
rematch_insertion $port_arrival_aim_ss $port_arrival_aim_ff $insertion_cells $::env(RESULTS)/insertion.rpt \
    "with the SRAM clock cells"
detailed_placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set advance_report [open $::env(RESULTS)/sram_clock.rpt a]
puts $advance_report "after the chains were matched again:"
dict for {name root} $sram_nets {
    set full_name [get_full_name [get_cells $name]]
    set earliest [sram_registers_arrival $name]
    set sram_time [arrival [get_pins $full_name/clk] late]
    puts $advance_report [format "%-45s registers %6.1f ps, SRAM %6.1f ps, advance %5.1f ps" $name $earliest \
        $sram_time [expr {$earliest - $sram_time}]]
}
close $advance_report

# SCAN ORDER
source $::env(FLOW_DIR)/ucid8b/scan_order.tcl
detailed_placement

# CONSTRAINTS ON THE TREE
# Port delays count from the mean clock arrival at the registers, so the
# constraints are read again once the tree stands.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
hide_read_paths
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
report_hold_before $::env(RESULTS)/cts_hold_before.rpt $hold_margin
repair_hold $hold_margin 40
detailed_placement
check_placement -verbose
show_read_paths

set report_stage cts
source $::env(FLOW_DIR)/common/reports.tcl
write_db $::env(RESULTS)/cts.odb
