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

# A stage of buffers of one cell, one ahead of each of the given pins, whose
# output pins are returned.
proc add_insertion_stage {pins cell} {
    set block [ord::get_db_block]
    set names {}
    foreach pin $pins {
        set name [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
            -buffer_name clock_insertion -net_name clock_insertion_net]]
        [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
        lappend names $name
    }
    puts "flow: inserted [llength $names] buffers"
    return [lmap name $names {string cat $name /A}]
}

# Takes out the stage whose buffers' inputs are the given pins.
proc remove_insertion_stage {pins} {
    set block [ord::get_db_block]
    foreach pin $pins {
        set buffer [$block findInst [string range $pin 0 end-2]]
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
    puts "flow: destroyed [llength $pins] buffers"
}

proc insertion_cost {pins aim_ss aim_ff} {
    estimate_parasitics -placement
    set ss [mean_insertion ss $pins]
    set ff [mean_insertion ff $pins]
    list [expr {max(abs($ss - $aim_ss), abs($ff - $aim_ff))}] $ss $ff
}

# Chains of one cell each are tried first, each as deep as brings the
# worse of the two corners nearer its aim, and the best one is built;
# each stage in turn may then take another cell (rematch_insertion). A
# chain of one cell keeps its SS-to-FF ratio, which a stage-by-stage
# choice of the largest step would not.
proc match_insertion {aim_ss aim_ff cells report_file} {
    unset_timing_derate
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
    lassign [insertion_cost $pins $aim_ss $aim_ff] cost ss ff
    puts $report [format "tree alone: %d port registers, mean %.1f ps at SS and %.1f ps at FF (aim %.1f and %.1f), %d branches below the root buffer" \
        [llength $pins] $ss $ff $aim_ss $aim_ff [llength $branch_pins]]
    set best [list "" 0 $cost $ss $ff]
    foreach cell $cells {
        set inputs [list $branch_pins]
        set depth 0
        set cell_cost $cost
        while {1} {
            lappend inputs [add_insertion_stage [lindex $inputs end] $cell]
            lassign [insertion_cost $pins $aim_ss $aim_ff] next next_ss next_ff
            if {$next >= $cell_cost} {
                break
            }
            incr depth
            set cell_cost $next
            puts $report [format "  %-20s x %d: mean %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f)" \
                $cell $depth $next_ss [expr {$next_ss - $aim_ss}] $next_ff [expr {$next_ff - $aim_ff}]]
            if {$next < [lindex $best 2]} {
                set best [list $cell $depth $next $next_ss $next_ff]
            }
        }
        for {set index [expr {[llength $inputs] - 1}]} {$index > 0} {incr index -1} {
            remove_insertion_stage [lindex $inputs $index]
        }
    }
    lassign $best cell depth cost ss ff
    set inputs $branch_pins
    for {set index 0} {$index < $depth} {incr index} {
        set inputs [add_insertion_stage $inputs $cell]
    }
    lassign [insertion_cost $pins $aim_ss $aim_ff] cost ss ff
    puts $report [format "chains of %d %s on %d branches: mean %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f), estimated on placement" \
        $depth $cell [llength $branch_pins] $ss [expr {$ss - $aim_ss}] $ff [expr {$ff - $aim_ff}]]
    close $report
    puts [format "insertion: %d stages of %s on %d branches below the root buffer, mean %.1f ps at SS and %.1f ps at FF" \
        $depth $cell [llength $branch_pins] $ss $ff]
    rematch_insertion $aim_ss $aim_ff $cells $report_file "each stage's cell"
}

# The chains' stages, each a list of the buffers at one depth below the
# root buffer, from the root down.
proc insertion_stages {} {
    set block [ord::get_db_block]
    set core_net [[$block findBTerm core_clk] getNet]
    set net ""
    foreach iterm [$core_net getITerms] {
        if {[$iterm isInputSignal]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set current [list $net]
    set stages {}
    while {1} {
        set stage {}
        foreach net $current {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match clock_insertion* [[$iterm getInst] getName]]} {
                    lappend stage [$iterm getInst]
                }
            }
        }
        if {![llength $stage]} {
            break
        }
        lappend stages $stage
        set current [lmap buffer $stage {[$buffer findITerm Y] getNet}]
    }
    return $stages
}

# Stages that feed only the next one are taken out while that brings the
# worse corner nearer its aim. Then each stage in turn, from the root
# down, takes the cell that brings the
# worse of the two corners nearest its aim, over two passes, and the
# result is added to the report. It runs once the chains are built and
# again once the SRAM clock cells hang on them, whose loads slow the
# chains' last stages.
proc rematch_insertion {aim_ss aim_ff cells report_file title} {
    unset_timing_derate
    estimate_parasitics -placement
    set pins [port_register_clock_pins]
    set stages [insertion_stages]
    set ss [mean_insertion ss $pins]
    set ff [mean_insertion ff $pins]
    set cost [expr {max(abs($ss - $aim_ss), abs($ff - $aim_ff))}]
    set report [open $report_file a]
    puts $report [format "%s: mean %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f)" \
        $title $ss [expr {$ss - $aim_ss}] $ff [expr {$ff - $aim_ff}]]
    # A stage whose buffers drive only the next stage goes while that brings
    # the worse corner nearer its aim, so that no SRAM clock cell moves.
    while {1} {
        set removable ""
        foreach stage [lrange $stages 0 end-1] {
            set only_chain 1
            set loads {}
            foreach buffer $stage {
                foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    if {![string match clock_insertion* [[$iterm getInst] getName]]} {
                        set only_chain 0
                    }
                    lappend loads "[[$iterm getInst] getName]/A"
                }
            }
            if {$only_chain} {
                set removable [list $stage $loads]
                break
            }
        }
        if {$removable eq ""} {
            break
        }
        lassign $removable stage loads
        set cell [[[lindex $stage 0] getMaster] getName]
        remove_insertion_stage [lmap buffer $stage {string cat [$buffer getName] /A}]
        lassign [insertion_cost $pins $aim_ss $aim_ff] next next_ss next_ff
        if {$next >= $cost} {
            add_insertion_stage $loads $cell
            set stages [insertion_stages]
            break
        }
        lassign [list $next $next_ss $next_ff] cost ss ff
        puts $report [format "  one stage of %-20s out: mean %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f)" \
            $cell $ss [expr {$ss - $aim_ss}] $ff [expr {$ff - $aim_ff}]]
        set stages [insertion_stages]
    }
    for {set pass 1} {$pass <= 2} {incr pass} {
        set index 0
        foreach stage $stages {
            incr index
            set kept [[[lindex $stage 0] getMaster] getName]
            set best [list $kept $cost $ss $ff]
            foreach cell $cells {
                if {$cell eq $kept} {
                    continue
                }
                foreach buffer $stage {
                    $buffer swapMaster [[ord::get_db] findMaster $cell]
                }
                estimate_parasitics -placement
                set next_ss [mean_insertion ss $pins]
                set next_ff [mean_insertion ff $pins]
                set next [expr {max(abs($next_ss - $aim_ss), abs($next_ff - $aim_ff))}]
                if {$next < [lindex $best 1]} {
                    set best [list $cell $next $next_ss $next_ff]
                }
            }
            lassign $best cell cost ss ff
            foreach buffer $stage {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
            }
            if {$cell ne $kept} {
                puts $report [format "  pass %d, stage %d: %-20s mean %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f)" \
                    $pass $index $cell $ss [expr {$ss - $aim_ss}] $ff [expr {$ff - $aim_ff}]]
            }
        }
    }
    estimate_parasitics -placement
    puts $report [format "chains matched again: mean %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f), estimated on placement" \
        $ss [expr {$ss - $aim_ss}] $ff [expr {$ff - $aim_ff}]]
    close $report
    puts [format "insertion: %s, mean %.1f ps at SS and %.1f ps at FF" $title $ss $ff]
}
