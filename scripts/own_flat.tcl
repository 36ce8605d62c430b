foreach lib $::env(LIBS) {
    read_liberty $lib
}

# BOTH LEVELS AS ONE NETLIST
# The partition's own netlist stands in for its abstract, which is left
# unread so that the instance links to the module.
read_verilog $::env(PSF_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_CELL)

set psf_path $::env(PSF_PATH)
if {[llength [get_cells $psf_path/*]] == 0} {
    puts "own-flat: no cell found under $psf_path"
    exit 1
}

# CONSTRAINTS AND PARASITICS
set routed [expr {$::env(ESTIMATED) eq "0"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}
read_spef $::env(TOP_SPEF)
read_spef -path $psf_path $::env(PSF_SPEF)

# SLACK
set corner $::env(CORNER)
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# NETS WITHOUT PARASITICS
# Drivers with no load (unused inputs, spare outputs of adders) carry no
# parasitics and are fine. Any other one means the two levels' files do not
# match the netlists.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        puts "own-flat: cannot find unannotated driver $name"
        incr missing
        continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        puts "own-flat: no parasitics on $name, which drives a load"
        incr missing
    }
}
puts [format "FIGURE %s setup_ps %.1f hold_ps %.1f unannotated_loaded %d" $corner $setup $hold $missing]
