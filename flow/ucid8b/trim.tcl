source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# HOLD CELL TRIM
# Hold was repaired at the tree and at global route on estimated wires, and
# on the SRAM read paths only on extracted ones. On the routed and extracted
# layout, each hold cell goes whose removal keeps the hold slack of every
# end that it feeds above the repair margin at SS and at FF. Each end has a
# budget per corner, its slack less the margin and a guard; a cell is taken out when
# its delay at each corner fits the budgets of all its ends, which then
# shrink by that delay. Cells are tried from the shortest delay up. Only
# hold repair's own cells (named hold*) are tried: port buffers that a
# repair sized to a delay cell stay, since they shape the ports' Liberty
# arcs. A cell that feeds more than trim_max_ends ends stays.
proc extract_both {file_name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $file_name
    read_spef -corner ss $file_name
    read_spef -corner ff $file_name
}

# The worst hold slack at a pin and corner, from the slack report's
# minimum figures ("r MIN:MAX f MIN:MAX" for each clock), or an empty
# string where the pin has none, in which case its cells stay.
proc hold_slack {corner pin} {
    with_output_to_variable text {report_slack -scene $corner -digits 3 $pin}
    set worst ""
    foreach {all rise fall} [regexp -all -inline {\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+} $text] {
        foreach value [list $rise $fall] {
            if {$worst eq "" || $value < $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# A buffer's longer delay, rising or falling, at a corner: the report
# gives one "Delay =" line for each of the two arcs.
proc cell_delay {corner cell} {
    with_output_to_variable text {
        report_dcalc -from [get_pins $cell/A] -to [get_pins $cell/Y] -scene $corner -digits 3
    }
    set delays [lmap {all value} [regexp -all -inline {Delay = ([-0-9.]+)} $text] {set value}]
    if {[llength $delays] != 2} {
        error "trim: [llength $delays] delays of $cell at $corner, not one for each edge"
    }
    tcl::mathfunc::max {*}$delays
}

extract_both $results/trim_before.spef

set hold_masters {}
foreach pattern $hold_cells {
    foreach master [get_lib_cells */$pattern] {
        dict set hold_masters [get_name $master] 1
    }
}
set candidates {}
set end_pins {}
set kept_wide 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $hold_masters [[$inst getMaster] getName]] || ![string match hold* $name]} {
        continue
    }
    set ends [get_fanout -from [get_pins $name/Y] -endpoints_only]
    if {[llength $ends] > $trim_max_ends} {
        incr kept_wide
        continue
    }
    foreach end $ends {
        dict set end_pins [get_full_name $end] $end
    }
    lappend candidates [list $name [cell_delay ff $name] [cell_delay ss $name] [lmap end $ends {get_full_name $end}]]
}

set budgets {}
set unjudged 0
set removed {}
set nets {}
foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate name delay_ff delay_ss ends
    set fits 1
    foreach end $ends {
        if {![dict exists $budgets $end]} {
            set slack_ss [hold_slack ss [dict get $end_pins $end]]
            set slack_ff [hold_slack ff [dict get $end_pins $end]]
            if {$slack_ss eq "" || $slack_ff eq ""} {
                incr unjudged
                set fits 0
                break
            }
            dict set budgets $end [list [expr {$slack_ss - $eco_hold_margin - $trim_guard}] \
                [expr {$slack_ff - $eco_hold_margin - $trim_guard}]]
        }
        lassign [dict get $budgets $end] budget_ss budget_ff
        if {$delay_ss > $budget_ss || $delay_ff > $budget_ff} {
            set fits 0
            break
        }
    }
    if {!$fits} {
        continue
    }
    foreach end $ends {
        lassign [dict get $budgets $end] budget_ss budget_ff
        dict set budgets $end [list [expr {$budget_ss - $delay_ss}] [expr {$budget_ff - $delay_ff}]]
    }
    lappend removed $name
    set inst [$block findInst $name]
    foreach pin {A Y} {
        dict set nets [[[$inst findITerm $pin] getNet] getName] 1
    }
}
set report [open $results/trim.rpt w]
puts $report "hold cells: [llength $candidates] tried, $kept_wide kept as feeding over $trim_max_ends ends, $unjudged kept as feeding an end without hold slack, [llength $removed] removed (margin $eco_hold_margin ps at SS and FF)"
foreach name $removed {
    puts $report "removed $name"
}
close $report
puts "trim: [llength $removed] of [expr {[llength $candidates] + $kept_wide}] hold cells removed"

# ROUTING AGAIN
# The nets that joined are routed again; the rest keep their wires.
if {[llength $removed]} {
    remove_fillers
    global_route -start_incremental
    remove_buffers {*}$removed
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/trim_drc.rpt -verbose 1
}

# CHECK ON EXTRACTED WIRES
# The trim kept every budget, less trim_guard, but the joined wires differ
# from the old ones. An end left under the margin at either corner gets
# one delay cell ahead of its pin, and the round is routed and extracted
# again, for at most trim_mend_rounds rounds. The common repair is not
# used here: with one end under the margin it mended every end up to about
# 9 ps and put back 1,715 cells (runs record, revision B). Slew, load and
# setup are mended without hold repair.
proc short_ends {file_name} {
    set ends {}
    foreach corner {ss ff} {
        report_checks -path_delay min -scene $corner -format end -slack_max $::eco_hold_margin \
            -group_path_count 10000 > $file_name.$corner
        foreach path [find_timing_paths -path_delay min -scene $corner -slack_max $::eco_hold_margin \
                          -group_path_count 10000 -endpoint_path_count 1] {
            dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
        }
    }
    return $ends
}

extract_both $results/trim.spef
set mend_report [open $results/trim_mend.rpt w]
for {set round 1} {$round <= $trim_mend_rounds} {incr round} {
    set ends [short_ends $results/trim_short_$round]
    puts $mend_report "round $round: [dict size $ends] ends under $eco_hold_margin ps"
    if {![dict size $ends]} {
        break
    }
    remove_fillers
    global_route -start_incremental
    unset_dont_use $trim_mend_cell
    dict for {name pin} $ends {
        set cell [insert_buffer -buffer_cell $trim_mend_cell -load_pins $pin -buffer_name hold -net_name hold_net]
        puts $mend_report "  [get_full_name $cell] ahead of $name"
    }
    set_dont_use $trim_mend_cell
    puts "flow: inserted [dict size $ends] buffers"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/trim_drc.rpt -verbose 1
    extract_both $results/trim.spef
}
set ends [short_ends $results/trim_short_final]
puts $mend_report "after mending: [dict size $ends] ends under $eco_hold_margin ps"
close $mend_report

# THRESHOLD VOLTAGE RECOVERY
# On the wires just extracted (flow/ucid8b/recover.tcl).
source $::env(FLOW_DIR)/ucid8b/recover.tcl
recover_threshold $recover_setup_floor $recover_edge_margin $recover_slew_limit $recover_skip $partition_cell $results/recover.rpt
repair_extracted_limits 1 $eco_setup_margin

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $results/trim_drc.rpt -verbose 1
write_db $results/trim.odb
