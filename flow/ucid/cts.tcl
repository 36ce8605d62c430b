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

# CLOCK TREE
# The gates stay where placement put them, so each gated branch keeps its
# whole subtree behind its gate.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew \
    -apply_ndr none -no_gate_clones
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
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
set core_net [[$block findBTerm core_clk] getNet]
set units [$block getDbUnitsPerMicron]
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
    foreach net [tree_nets $core_net] {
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
