# TARGETS OF THE TOP
set max_placed_utilization 0.65  ;# 50% at the start, repair and taps on top
set die_aspect 1.6
set aspect_tolerance 0.02
set max_signal_layer 7
set supply_top_layer M9
set scan_ports {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}
set block_chain_length 0
set pin_channel_target 24.0
set centre_tolerance 5.0

proc expected_edge {name} {
    switch -glob -- $name {
        s_desc_* - s_llr_* { return left }
        m_res_* - apb_* { return right }
        core_clk - core_rst_n - scan_* - test_mode { return bottom }
    }
    return none
}

# Path SRAMs in two rows, facing pairs with a shared pin channel, buffers in
# the west corners with pins east, the partition in the middle of the band.
proc check_macros {macros} {
    global units pin_channel_target partition_cell centre_tolerance
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set results {}
    set paths {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {[regexp {g_path\\?\[(\d+)\\?\]} $name -> unit]} {
            dict set paths $unit $inst
        } elseif {[regexp {u_buf\.u_buf(\d)} $name -> index]} {
            set corner_y [expr {$index == 0 ? [$box yMax] >= [$core yMax] - 2 * $units : [$box yMin] <= [$core yMin] + 2 * $units}]
            set west [expr {[$box xMin] <= [$core xMin] + 2 * $units}]
            lappend results [expr {$corner_y && $west && $orient in {R180 MY}}] \
                "buffer $index in its west corner with pins east ($orient)"
        } elseif {[[$inst getMaster] getName] eq $partition_cell} {
            set psf $inst
        }
    }
    set count [dict size $paths]
    set per_row [expr {$count / 2}]
    set north_ok 1
    set pair_faults {}
    foreach unit [lsort -integer [dict keys $paths]] {
        set inst [dict get $paths $unit]
        set box [$inst getBBox]
        set north [expr {$unit < $per_row}]
        if {$north && [$box yMax] < [$core yMax] - 2 * $units} { set north_ok 0 }
        if {!$north && [$box yMin] > [$core yMin] + 2 * $units} { set north_ok 0 }
        if {$unit % 2 == 0 && [dict exists $paths [expr {$unit + 1}]]} {
            set partner [dict get $paths [expr {$unit + 1}]]
            set gap [expr {double([[$partner getBBox] xMin] - [$box xMax]) / $units}]
            set facing [expr {[$inst getOrient] in {R180 MY} && [$partner getOrient] in {R0 MX}}]
            if {!$facing || abs($gap - $pin_channel_target) > 1.0} {
                lappend pair_faults "units $unit and [expr {$unit + 1}]: [$inst getOrient] [$partner getOrient], channel [format %.1f $gap] um"
            }
        }
    }
    lappend results $north_ok "path SRAMs of units 0 to [expr {$per_row - 1}] along the north edge, the rest along the south"
    lappend results [expr {![llength $pair_faults]}] "path SRAM pairs face each other across a $pin_channel_target um channel $pair_faults"
    set box [$psf getBBox]
    set psf_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    lappend results [expr {abs($psf_x - $core_x) < $centre_tolerance * $units && [$psf getOrient] eq "R0"}] \
        "partition in the middle of the band, [$psf getOrient]"
    return $results
}
