# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# RAILS, COLUMNS AND PINS
# M7 columns reach the rails by via stacks and carry the M8 straps, which
# are the partition's supply pins. The top crosses them with its M9 straps.
# The stacks keep a 78 nm cut pitch on V6, which the deck's spacing needs.
define_pdn_grid -name core -pins M8
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $column_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $column_width}] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $pin_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $pin_width}] -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
pdngen
