foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(PSF_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_CELL)

set routed [expr {$::env(ESTIMATED) eq "0"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}
read_spef $::env(TOP_SPEF)
read_spef -path $::env(PSF_PATH) $::env(PSF_SPEF)

# ACTIVITY OF ONE WINDOW
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation

# STANDARD CELLS ALONE
# The SRAM macros are taken off the total by instance.
with_output_to_variable total_text [list report_power -digits 6]
puts $total_text
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $total_text -> internal switching leakage total]} {
    puts "own-power: cannot read the total power"
    exit 1
}

set srams [get_cells -hierarchical * -filter "ref_name == fakeram7_64x256"]
set sram_total 0.0
set sram_count 0
if {[llength $srams] > 0} {
    with_output_to_variable sram_text [list report_power -digits 6 -instances $srams]
    puts $sram_text
    foreach line [split $sram_text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 5 && [string is double -strict [lindex $words 3]]} {
            set sram_total [expr {$sram_total + [lindex $words 3]}]
            incr sram_count
        }
    }
}
if {$sram_count != [llength $srams]} {
    puts "own-power: read $sram_count of [llength $srams] SRAM figures"
    exit 1
}
puts [format "FIGURE %s total_w %.6e sram_w %.6e srams %d cells_w %.6e" $::env(WINDOW) $total \
    $sram_total $sram_count [expr {$total - $sram_total}]]
