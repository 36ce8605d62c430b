# TIMING VIEW AND CONSTRAINTS
# Written by OpenROAD from the routed DEF and its parasitics, one corner a
# session: with several loaded, every view would take the slow corner's
# clock-to-output. With SDC_OUT set, the session writes the constraints as
# plain SDC instead, every helper resolved.
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

if {[info exists ::env(SDC_OUT)]} {
    write_sdc -no_timestamp $::env(SDC_OUT)
    exit
}

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set cell $::env(VIEW_CELL)
set corner $::env(CORNER)
write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(RESULTS)/${cell}_$corner.lib
