source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# CORE
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area [expr {double($cell_area) / $units / $units}]
set row_height 0.27
set site_width 0.054
set core_width [expr {sqrt($cell_area / $core_utilization / $core_aspect)}]
set core_height [expr {$core_width * $core_aspect}]

# The top's straps of both nets must lie close to the west and east edges,
# so a lattice setting moves the die width to the nearest width that the
# strap pattern fits, and the height keeps the utilization.
if {[info exists die_width_lattice]} {
    lassign $die_width_lattice lattice_pitch lattice_phase
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_width [expr {round(($die_width - $lattice_phase) / $lattice_pitch) * $lattice_pitch + $lattice_phase}]
    set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
    set core_height [expr {$cell_area / $core_utilization / $core_width}]
}
set rows [expr {int(ceil($core_height / $row_height / 2.0)) * 2}]
set sites [expr {int(ceil($core_width / $site_width - 1e-6))}]
puts "floorplan: cell area [format %.0f $cell_area] um2, $rows rows of $sites sites"
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $::env(FLOW_DIR)/common/tracks.tcl
align_cell_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/taps.tcl
source $::env(FLOW_DIR)/ucid_psf/pdn.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(RESULTS)/floorplan.odb
