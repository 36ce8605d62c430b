source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# CORE SIZE
# Cells, SRAMs and the partition's whole footprint are counted.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.27
set site_width 0.054
set core_width [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
set rows [expr {int(ceil($core_width * $core_aspect / $row_height / 2.0)) * 2}]
set sites [expr {int(ceil($core_width / $site_width))}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %d rows of %d sites" $cell_area $macro_area $rows $sites]
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $::env(FLOW_DIR)/common/tracks.tcl
align_cell_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

source $::env(FLOW_DIR)/ucid/macros.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/taps.tcl
source $::env(FLOW_DIR)/ucid/pdn.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(RESULTS)/floorplan.odb
