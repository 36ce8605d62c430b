source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# HOLD CELL TRIM
# Hold was repaired at the tree and at global route on estimated wires, and
# on the SRAM read paths only on extracted ones. On the routed and extracted
# layout, each hold cell goes whose removal keeps the hold slack of every
# end that it feeds above the repair margin at SS and at FF. Each end has a
# budget per corner, its slack less the margin; a cell is taken out when
# its delay at each corner fits the budgets of all its ends, which then
# shrink by that delay. Cells are tried from the shortest delay up. A cell
# that feeds more than trim_max_ends ends stays.
proc extract_both {file_name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $file_name
    read_spef -corner ss $file_name
    read_spef -corner ff $file_name
}

# The worst hold slack at a pin and corner, from the slack report.
proc hold_slack {corner pin} {
    set text [with_output_to_variable report_slack -scene $corner -digits 3 $pin]
    set worst ""
    foreach {all rise fall} [regexp -all -inline {\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+} $text] {
        foreach value [list $rise $fall] {
            if {$worst eq "" || $value < $worst} {
                set worst $value
            }
        }
    }
    if {$worst eq ""} {
        error "trim: no hold slack at [get_full_name $pin] at $corner"
    }
    return $worst
}

# A buffer's longer delay, rising or falling, at a corner.
proc cell_delay {corner cell} {
    set text [with_output_to_variable report_dcalc -from [get_pins $cell/A] -to [get_pins $cell/Y] \
        -scene $corner -digits 3]
    set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
    if {[llength $delays] != 4} {
        error "trim: no delay of $cell at $corner"
    }
    expr {max([lindex $delays 1], [lindex $delays 3])}
}

extract_both $results/trim_before.spef

set hold_masters {}
foreach pattern $hold_cells {
    foreach master [get_lib_cells */$pattern] {
        dict set hold_masters [get_name $master] 1
    }
}
set candidates {}
set kept_wide 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $hold_masters [[$inst getMaster] getName]] || [string match reset_delay* $name]} {
        continue
    }
    set ends [get_fanout -from [get_pins $name/Y] -endpoints_only]
    if {[llength $ends] > $trim_max_ends} {
        incr kept_wide
        continue
    }
    lappend candidates [list $name [cell_delay ff $name] [cell_delay ss $name] [lmap end $ends {get_full_name $end}]]
}

set budgets {}
set removed {}
set nets {}
foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate name delay_ff delay_ss ends
    set fits 1
    foreach end $ends {
        if {![dict exists $budgets $end]} {
            dict set budgets $end [list [expr {[hold_slack ss [get_pins $end]] - $eco_hold_margin}] \
                [expr {[hold_slack ff [get_pins $end]] - $eco_hold_margin}]]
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
puts $report "hold cells: [llength $candidates] tried, $kept_wide kept as feeding over $trim_max_ends ends, [llength $removed] removed (margin $eco_hold_margin ps at SS and FF)"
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
# The trim kept every budget, but the joined wires differ from the old
# ones: any end left under the margin is repaired again, each round routing
# its own changes.
extract_both $results/trim.spef
foreach corner {ss ff} {
    report_checks -path_delay min -scene $corner -format end -slack_max $eco_hold_margin \
        -group_path_count 1000 > $results/trim_short_$corner.rpt
}
unset_dont_use $hold_cells
repair_extracted_timing 1 $eco_setup_margin $eco_hold_margin
set_dont_use $hold_cells

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $results/trim_drc.rpt -verbose 1
write_db $results/trim.odb
