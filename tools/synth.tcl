lassign $argv top out_dir sdc file_list

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# SOURCES
set files {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend files $line
    }
}
close $channel
if {[info exists ::env(SYNTH_BLACKBOX)] && $::env(SYNTH_BLACKBOX) ne ""} {
    foreach box $::env(SYNTH_BLACKBOX) {
        read_rtl -blackbox $box
    }
}
foreach name $::env(SYNTH_DEFINES) {
    read_rtl -define $name
}
read_rtl -top $top {*}$files

# Units are kept as modules so that cells can be counted by unit, and cells
# keep their unit's path in the flat netlist.
set_keep_hierarchy {*}$::env(SYNTH_KEEP)

# Registers stay one to one with the RTL, so that the equivalence check and
# the sign-off register comparison pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells_by_unit.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/synth.v
