source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental

# TEST CONTROLS
# Case analysis holds scan_en and test_mode, so repair saw no slew on their
# nets, while sign-off limits it in every mode. They are repaired with it
# lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# RESET PINS
# The functional constraints cut hold from the reset pins, but shift times
# them as plain inputs, so each reset synchronizer's first stage gets a
# delay cell ahead of it.
unset_dont_use $reset_delay_cell
foreach pin $reset_first_stages {
    insert_buffer -buffer_cell $reset_delay_cell -load_pins [get_pins $pin] \
        -buffer_name reset_delay -net_name reset_delay_net
}
set_dont_use $reset_delay_cell

# SRAM CLOCK ADVANCE ON THE ROUTED LAYOUT
# Every ps of advance at FF over an SRAM's driving registers costs about
# 1.7 ps of hold on its read data at SS, since the SRAM's view is typical
# only. The tree stage aims at the advance on estimated wires, and the
# registers' side came out up to 9 ps later once routed. Here, before the
# read paths' hold repair, the cell that drives each SRAM's clock pin
# takes the weakest buffer that keeps the advance at least
# sram_routed_advance at FF; it is timed on global-route estimates.
if {[info exists sram_routed_advance]} {
    source $::env(FLOW_DIR)/ucid/sram_clock.tcl
    estimate_parasitics -global_routing
    set advance_report [open $results/eco_sram_advance.rpt w]
    foreach cell [get_cells -filter "ref_name == $sram_master" *] {
        set name [get_full_name $cell]
        set registers [sram_registers_arrival $name]
        set driver [[net_driver [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]] getInst]
        set kept [[$driver getMaster] getName]
        set before [expr {$registers - [arrival [get_pins $name/clk] late]}]
        set chosen [list $kept $before]
        if {[string match BUF* $kept]} {
            foreach master $sram_slow_cells {
                $driver swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -global_routing
                set advance [expr {$registers - [arrival [get_pins $name/clk] late]}]
                if {$advance >= $sram_routed_advance && $advance < [lindex $chosen 1]} {
                    set chosen [list $master $advance]
                }
            }
            $driver swapMaster [[ord::get_db] findMaster [lindex $chosen 0]]
            estimate_parasitics -global_routing
        }
        puts $advance_report [format "%-45s %-20s advance %5.1f ps, now %-20s %5.1f ps" $name $kept $before {*}$chosen]
    }
    close $advance_report
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1

# ROUTED REPAIR
# Setup and hold are mended on extracted wires at both corners. Each round
# routes its own changes again.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
unset_dont_use $hold_cells
repair_extracted_timing 3 $eco_setup_margin $eco_hold_margin
set_dont_use $hold_cells

# SRAM CLOCK ADVANCE
# Measured on extracted wires, one set of rules for both corners.
if {[info exists sram_min_advance]} {
    source $::env(FLOW_DIR)/ucid/sram_clock.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/eco.spef
    read_spef -corner ss $results/eco.spef
    read_spef -corner ff $results/eco.spef
    foreach name [repair_sram_clocks $sram_min_advance $results/eco_sram_clock.rpt] {
        puts "sram clock: $name leads its registers by less than $sram_min_advance ps after repair"
    }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
write_db $results/eco.odb
