# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# RAILS, COLUMNS AND PINS
# M7 columns reach the rails by via stacks and carry the M8 straps, which
# are the partition's supply pins. The top crosses them with its M9 straps.
# The stacks keep an 80 nm cut pitch. V6 spacing needs at least 78 nm, and
# at 78 nm the five-cut M5 pads came out 336 nm wide, an even multiple of
# the M5 width, which the deck forbids.
define_pdn_grid -name core -pins M8
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $column_width -pitch $column_pitch \
    -spacing [expr {$column_pitch / 2 - $column_width}] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $pin_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $pin_width}] -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
pdngen
