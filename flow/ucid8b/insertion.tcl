# INSERTION DELAY
# The SoC's tree is balanced to release 1.2's timing arcs, which count from
# the mean core_clk arrival at the port registers. The tree builder's tree
# on revision B's placement is shallower than release 1.2's, so chains of
# clock buffers below the root buffer, one on each of its branches, bring
# the mean back to release 1.2's. Below the root net, the chains belong to
# the subtrees that the SRAM clock cells may tap. Arrivals are nominal, as in the hand-off views,
# midway between the early and the late rising edge; the constraints'
# derates are read again by the caller.

source $::env(FLOW_DIR)/common/port_registers.tcl

proc insertion_registers {} {
    set macro_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macro_cells [string map {\\ ""} [$inst getName]] 1
        }
    }
    set registers {}
    foreach cell [all_registers -edge_triggered -cells] {
        if {![dict exists $macro_cells [get_full_name $cell]]} {
            dict set registers [get_full_name $cell] 1
        }
    }
    return $registers
}

proc mean_insertion {corner pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set text [corner_arrival_text $corner $pin]
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising core_clk arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    expr {$sum / $count}
}

# Returns the clock pins of the core_clk port registers.
proc port_register_clock_pins {} {
    set registers [insertion_registers]
    lassign [port_registers $registers] port_cells unregistered
    set pins {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Adds a stage of buffers at a time, one ahead of each load of the root
# buffer, so that every branch keeps its own chain below the root net. Each
# stage takes the cell that brings the worse of the two corners nearest its
# aim, while one does, and the chain is reported.
proc match_insertion {aim_ss aim_ff cells report_file} {
    unset_timing_derate
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set pins [port_register_clock_pins]
    set core_net [[$block findBTerm core_clk] getNet]
    set root_buffers {}
    foreach iterm [$core_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend root_buffers [$iterm getInst]
        }
    }
    if {[llength $root_buffers] != 1} {
        error "core_clk drives [llength $root_buffers] cells, not one root buffer"
    }
    set branch_pins {}
    foreach iterm [[[[lindex $root_buffers 0] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend branch_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
    }
    set report [open $report_file w]
    set ss [mean_insertion ss $pins]
    set ff [mean_insertion ff $pins]
    set cost [expr {max(abs($ss - $aim_ss), abs($ff - $aim_ff))}]
    puts $report [format "tree alone: %d port registers, mean %.1f ps at SS and %.1f ps at FF (aim %.1f and %.1f), %d branches below the root buffer" \
        [llength $pins] $ss $ff $aim_ss $aim_ff [llength $branch_pins]]
    set chain {}
    while {1} {
        set buffers {}
        set names {}
        foreach pin $branch_pins {
            set name [get_full_name [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pin] \
                -buffer_name clock_insertion -net_name clock_insertion_net]]
            set buffer [$block findInst $name]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            lappend buffers $buffer
            lappend names $name
        }
        set best ""
        foreach cell $cells {
            foreach buffer $buffers {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
            }
            estimate_parasitics -placement
            set next_ss [mean_insertion ss $pins]
            set next_ff [mean_insertion ff $pins]
            set next [expr {max(abs($next_ss - $aim_ss), abs($next_ff - $aim_ff))}]
            if {$best eq "" || $next < [lindex $best 1]} {
                set best [list $cell $next $next_ss $next_ff]
            }
        }
        lassign $best cell next next_ss next_ff
        if {$next >= $cost} {
            # No cell brings the chains nearer: the stage goes again.
            foreach buffer $buffers {
                set in_net [[$buffer findITerm A] getNet]
                set out_net [[$buffer findITerm Y] getNet]
                foreach iterm [$out_net getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $in_net
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $out_net
            }
            break
        }
        foreach buffer $buffers {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
        }
        lassign [list $next $next_ss $next_ff] cost ss ff
        lappend chain $cell
        puts $report [format "  stage %d: %-20s mean %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f)" \
            [llength $chain] $cell $ss [expr {$ss - $aim_ss}] $ff [expr {$ff - $aim_ff}]]
        set branch_pins [lmap name $names {string cat $name /A}]
    }
    estimate_parasitics -placement
    puts $report [format "chains of %d on %d branches: mean %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f), estimated on placement" \
        [llength $chain] [llength $branch_pins] $ss [expr {$ss - $aim_ss}] $ff [expr {$ff - $aim_ff}]]
    close $report
    puts [format "insertion: %d stages on %d branches below the root buffer, mean %.1f ps at SS and %.1f ps at FF" \
        [llength $chain] [llength $branch_pins] $ss $ff]
}
