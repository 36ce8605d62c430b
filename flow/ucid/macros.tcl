# MACROS
# Path SRAMs stand in two rows along the north and south core edges, the
# first half of the units north and the rest south, west to east. Two units
# make a pair whose SRAMs face each other across a shared pin channel. The
# buffers take the north-west and south-west corners with their pins facing
# east, and the partition sits in the middle of the band between the rows.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]

set paths {}
set buffers {}
set partition ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$master getName] eq $partition_cell} {
        set partition $inst
    } elseif {[regexp {g_path\\?\[(\d+)\\?\]} $name -> unit]} {
        dict set paths $unit $inst
    } elseif {[regexp {u_buf\.u_buf(\d)} $name -> index]} {
        dict set buffers $index $inst
    } else {
        error "macros: no rule places $name"
    }
}
if {$partition eq "" || [dict size $buffers] != 2 || [dict size $paths] % 4} {
    error "macros: expected the partition, two buffers and path SRAMs in pairs"
}

proc snap {value step origin} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set sram [[lindex [dict values $paths] 0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $units}]
set sram_height [expr {double([$sram getHeight]) / $units}]
set north_y [snap [expr {$core_y1 - $sram_height}] 0.27 $core_y0]
if {$north_y + $sram_height > $core_y1} {
    set north_y [expr {$north_y - 0.27}]
}
set south_y $core_y0

# Buffers: R180 and MY put the pins on the east edge.
place [dict get $buffers 0] $core_x0 $north_y R180
place [dict get $buffers 1] $core_x0 $south_y MY

# Path SRAM pairs: the west SRAM of a pair faces east, the east one west.
set per_row [expr {[dict size $paths] / 2}]
set pairs [expr {$per_row / 2}]
set pair_width [expr {2 * $sram_width + $pin_channel}]
set row_width [expr {$pairs * $pair_width + ($pairs - 1) * $pair_gap}]
set row_x0 [snap [expr {$centre_x - $row_width / 2}] 0.054 $core_x0]
foreach unit [lsort -integer [dict keys $paths]] {
    set north [expr {$unit < $per_row}]
    set slot [expr {$unit % $per_row}]
    set pair [expr {$slot / 2}]
    set east [expr {$slot % 2}]
    set x [expr {$row_x0 + $pair * ($pair_width + $pair_gap) + $east * ($sram_width + $pin_channel)}]
    set x [snap $x 0.054 $core_x0]
    if {$north} {
        place [dict get $paths $unit] $x $north_y [expr {$east ? "MX" : "R180"}]
    } else {
        place [dict get $paths $unit] $x $south_y [expr {$east ? "R0" : "MY"}]
    }
}

# Partition: units 0 to 3 on its north edge face the north row.
set psf_master [$partition getMaster]
set psf_width [expr {double([$psf_master getWidth]) / $units}]
set psf_height [expr {double([$psf_master getHeight]) / $units}]
set band_y [expr {($south_y + $sram_height + $north_y) / 2}]
set psf_x [snap [expr {$centre_x - $psf_width / 2}] 0.054 $core_x0]

# On the strap lattice, the partition's west edge lies the inset short of
# the M9 strap pair nearest the centred place, so that both nets' straps
# run close inside its west and east edges.
if {[info exists partition_strap_inset]} {
    set first_strap [expr {$core_x0 + $strap_offset}]
    set pair [expr {round(($psf_x + $partition_strap_inset - $first_strap) / $strap_pitch)}]
    set psf_x [snap [expr {$first_strap + $pair * $strap_pitch - $partition_strap_inset}] 0.054 $core_x0]
}
place $partition $psf_x [snap [expr {$band_y - $psf_height / 2}] 0.27 $core_y0] R0

# KEEP-OUTS
# A hard halo round each macro, and soft blockages in the gaps between
# pairs, where global placement would crowd the mouths of the pin channels.
foreach inst [concat [dict values $paths] [dict values $buffers] [list $partition]] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, double([$box xMin]) / $units - $macro_halo)}] \
        [expr {max($core_y0, double([$box yMin]) / $units - $macro_halo)}] \
        [expr {min($core_x1, double([$box xMax]) / $units + $macro_halo)}] \
        [expr {min($core_y1, double([$box yMax]) / $units + $macro_halo)}]] -inst [$inst getName]
}
for {set pair 0} {$pair < $pairs - 1} {incr pair} {
    set gap_x0 [expr {$row_x0 + ($pair + 1) * $pair_width + $pair * $pair_gap}]
    set gap_x1 [expr {$gap_x0 + $pair_gap}]
    create_blockage -region [list $gap_x0 $north_y $gap_x1 $core_y1] -soft
    create_blockage -region [list $gap_x0 $south_y $gap_x1 [expr {$south_y + $sram_height}]] -soft
}

foreach inst [concat [dict values $paths] [dict values $buffers] [list $partition]] {
    set box [$inst getBBox]
    puts [format "macro %-40s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}
