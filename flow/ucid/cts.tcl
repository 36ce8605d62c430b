source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source $::env(FLOW_DIR)/ucid/sram_clock.tcl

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
# The tree pads every branch up to the gated ones, the slowest, so with a
# clock_gate_cell setting the RTL's gates take that stronger cell first.
if {[info exists clock_gate_cell]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $design_gate_cell} {
            $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
        }
    }
    detailed_placement
}

# CLOCK TREE
# The gates stay where placement put them, so each gated branch keeps its
# whole subtree behind its gate.
build_clock_tree $clock_root_cell $clock_cells $clock_max_skew 1
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set core_net [[$block findBTerm core_clk] getNet]
set units [$block getDbUnitsPerMicron]

# SRAM CLOCK ROOTS
# The tree was balanced without the SRAM clock cells, and hung on its trunk
# they make the branches that share the trunk's wires later. With a
# sram_root_cell setting each row of SRAMs gets a buffer of its own on the
# root net, beside the first trunk buffer, and its SRAMs hang from that.
if {[info exists sram_root_cell]} {
    foreach iterm [$core_net getITerms] {
        if {[$iterm isInputSignal]} {
            set root_net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found trunk_x trunk_y
            break
        }
    }
    set rows {}
    dict for {name net} $sram_nets {
        lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
        dict set rows [expr {round($y / (10.0 * $units))}] 1
    }
    set sram_tap_nets {}
    foreach row [dict keys $rows] {
        set index [llength $sram_tap_nets]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $sram_root_cell] sram_clkroot_$index]
        set net [odb::dbNet_create $block sram_clkroot_net_$index]
        $net setSigType CLOCK
        [$cell findITerm A] connect $root_net
        [$cell findITerm Y] connect $net
        $cell setLocation $trunk_x $trunk_y
        $cell setPlacementStatus PLACED
        lappend sram_tap_nets $net
    }
    lappend sram_tap_nets $root_net
    detailed_placement
} else {
    set sram_tap_nets [tree_nets $core_net]
}
estimate_parasitics -placement

# SRAM CLOCK ADVANCE
# Each SRAM gets a clock cell of its own beside its clock pin: a buffer, or
# for a gated SRAM a copy of its gate with the same enables. The cell is fed
# from the ungated tree net that leads every register driving the SRAM's
# inputs by the advance at FF (the SRAM's late arrival against the
# registers' early one), so that the SRAM's input hold needs no delay cells.
# Nets are tried from the latest down, the cell first beside the pin and
# then, for a far net, beside the net's driver, where it drives the long
# wire itself.
set advance_report [open $::env(RESULTS)/sram_clock.rpt w]
set sram_index 0
dict for {name root} $sram_nets {
    set inst [$block findInst $name]
    set full_name [get_full_name [get_cells $name]]
    set earliest [sram_registers_arrival $name]

    set gate ""
    set root_driver [net_driver $root]
    if {$root_driver ne "" && [string match ICG* [[[$root_driver getInst] getMaster] getName]]} {
        set gate [$root_driver getInst]
    }

    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set candidates {}
    foreach net $sram_tap_nets {
        set driver [net_driver $net]
        if {$driver eq ""} {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
            set time 0.0
        } else {
            lassign [$driver getAvgXY] found x y
            set time [arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] early]
        }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
        if {$distance <= $sram_tap_reach && $time <= $earliest - $sram_clock_advance} {
            lappend candidates [list $net $time [beside_clock_pin $inst]]
            if {$distance > $sram_far_tap} {
                lappend candidates [list $net $time [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
            }
        }
    }

    set chosen ""
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate net time location
        set cell [hang_sram $inst $gate $net $sram_index $location]
        estimate_parasitics -placement
        set sram_time [arrival [get_pins $full_name/clk] late]
        puts [format "sram clock: %s from %s by a cell at %.1f %.1f um, %.1f ps for registers at %.1f ps" \
            $name [$net getName] {*}$location $sram_time $earliest]
        if {$earliest - $sram_time >= $sram_clock_advance} {
            set chosen $net
            break
        }
        unhang_sram $inst $cell
    }
    if {$chosen eq ""} {
        error "no clock net leads the registers of $name by $sram_clock_advance ps"
    }
    puts $advance_report [format "%-45s %-28s %-16s registers %6.1f ps, SRAM %6.1f ps, advance %5.1f ps" \
        $name [$chosen getName] [[$cell getMaster] getName] $earliest $sram_time [expr {$earliest - $sram_time}]]
    incr sram_index
}
close $advance_report
detailed_placement

source $::env(FLOW_DIR)/common/post_cts.tcl

set report_stage cts
source $::env(FLOW_DIR)/common/reports.tcl
write_db $::env(RESULTS)/cts.odb
