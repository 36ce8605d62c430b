# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M7 columns reach the rails by via stacks. M8 straps join every column and
# every M9 strap of a net, so that straps that no bump covers are fed over
# the mesh and not over the rails. The stacks keep an 80 nm cut pitch, which
# the V6 spacing rule and the M5 width rule both allow.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $column_width -pitch $column_pitch \
    -spacing [expr {$column_pitch / 2 - $column_width}] -offset $column_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
    -spacing $strap_spacing -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps cross the SRAMs' M4 supply pins, and M6 straps over the macro
# meet the core's M7 columns.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256} -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width $sram_m6_width -pitch $sram_m6_pitch \
    -spacing [expr {$sram_m6_pitch / 2 - $sram_m6_width}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.08

# PARTITION GRID
# The core's M9 straps run over the partition and meet its M8 supply pins.
define_pdn_grid -name partition -macro -cells [list $partition_cell] -halo 0
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

pdngen
