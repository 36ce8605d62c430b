foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

# PLACEMENT ESTIMATE
# Same wire values as the flow uses before routing, clock nets on M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)

if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "own_parasitics: no parasitics written to $::env(SPEF)"
    exit 1
}
puts "own_parasitics: placement estimate of [llength [get_nets *]] nets in $::env(SPEF)"
