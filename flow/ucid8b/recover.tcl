# THRESHOLD VOLTAGE RECOVERY ON EXTRACTED WIRES
# Setup repair at placement took 17,526 cells to a lower threshold on
# estimated wires, and the routed top keeps tens of ps of setup slack on
# most of them. Each logic cell in SLVT or LVT takes the RVT cell of the
# same function and drive, or failing that LVT, where the worst setup slack
# through its outputs at SS stays at least recover_setup_floor. The cells
# share footprint and pins, so no wire changes. Cells are tried from the
# largest slack down; each swap is timed at once, so a later cell sees the
# slack that the earlier swaps left. Slower data cells add delay at FF as
# well, so hold only gains. Clock, port, hold and flop cells keep their
# threshold: the first two shape the clock figures and the ports' Liberty
# arcs.
#
# The partition's input pins are timed here from its Liberty view, whose
# setup figures are scalars: on the build of commit e26f6cd, flat timing
# read each of the 1,731 timed pins 11 to 81 ps worse than the view, more the
# slower the pin's slew (runs record, revision B, section "Power"). So the
# cells that drive those pins keep their threshold, which keeps the pins'
# slews, and the rest of the pins' fan-in must keep recover_edge_margin
# above the floor. A swap must also keep the slew on the cell's output nets
# within recover_slew_limit. Cells with no timed path (infinite slack, such
# as the test controls' trees) keep their threshold, since the functional
# constraints don't judge them. A swap changes its input pins' load a
# little, which no check at the cell's own outputs sees: at the end, every
# swapped cell on a path that ends under its floor goes back, until none
# does.
#
# Needs: a block whose parasitics are read for both corners.

proc recover_output_slack {name} {
    set worst ""
    foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double -strict $slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The worst slew, rising or falling, on the nets that the cell drives.
proc recover_output_slew {name} {
    set worst 0.0
    foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
        foreach load [concat [list $pin] [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] {
            set slew [get_property $load slew_max]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# The logic cells in the fan-in of the partition's input pins, up to
# registers, ports and macros, as a dict of name to 1 for a cell that
# drives a pin itself and 0 for the rest.
proc recover_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc recover_partition_fanin {partition_master} {
    set block [ord::get_db_block]
    set cells [dict create]
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                lappend nets $net
            }
        }
    }
    set drivers [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![recover_sequential [$iterm getInst]]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [recover_sequential $inst]} {
                continue
            }
            dict set cells [$inst getName] [dict exists $drivers [$inst getName]]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cells
}

proc recover_dont_use {master_name} {
    set cells [get_lib_cells -quiet */$master_name]
    if {![llength $cells]} {
        return 1
    }
    return [get_property [lindex $cells 0] dont_use]
}

proc recover_threshold {floor edge_margin slew_limit skip partition_master report_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    set counts [dict create clock 0 skipped 0 unjudged 0 pin_drivers 0]
    set fanin [recover_partition_fanin $partition_master]
    set edge_floor [expr {$floor + $edge_margin}]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(\w+)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
            continue
        }
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|FILLER|DECAP|TAP)} $base]} {
            continue
        }
        set name [$inst getName]
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock} {
            dict incr counts clock
            continue
        }
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern $name]} {
                set skipped 1
            }
        }
        if {$skipped} {
            dict incr counts skipped
            continue
        }
        set cell_floor $floor
        if {[dict exists $fanin $name]} {
            if {[dict get $fanin $name]} {
                dict incr counts pin_drivers
                continue
            }
            set cell_floor $edge_floor
        }
        set slack [recover_output_slack [string map {\\ ""} $name]]
        if {$slack eq "" || $slack > 1e20} {
            dict incr counts unjudged
            continue
        }
        lappend candidates [list $name $master $base $vt $slack $cell_floor]
    }

    set swapped [dict create]
    set kept 0
    foreach candidate [lsort -real -decreasing -index 4 $candidates] {
        lassign $candidate name master base vt before cell_floor
        set inst [$block findInst $name]
        set plain [string map {\\ ""} $name]
        set done ""
        set targets [expr {$vt eq "SL" ? {R L} : {R}}]
        foreach target $targets {
            set twin ${base}_ASAP7_75t_$target
            set twin_master [$db findMaster $twin]
            if {$twin_master eq "NULL"
                || [$twin_master getWidth] != [[$inst getMaster] getWidth]
                || ([recover_dont_use $twin] && ![recover_dont_use $master])} {
                continue
            }
            $inst swapMaster $twin_master
            set after [recover_output_slack $plain]
            if {$after ne "" && $after >= $cell_floor && [recover_output_slew $plain] <= $slew_limit} {
                set done $target
                dict set swapped $plain [list $name $master $twin $before $after]
                break
            }
            $inst swapMaster [$db findMaster $master]
        }
        if {$done eq ""} {
            incr kept
        }
    }

    # GUARD
    # Swapped cells on paths that end under the floor, or at the
    # partition's pins under the floor and the margin, go back.
    set partition_pins {}
    foreach cell [get_cells -quiet * -filter "ref_name == $partition_master"] {
        lappend partition_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
    set reverted 0
    for {set round 1} {$round <= 10} {incr round} {
        set back {}
        set paths [find_timing_paths -path_delay max -scene ss -slack_max $floor \
                       -group_path_count 10000 -endpoint_path_count 10]
        if {[llength $partition_pins]} {
            lappend paths {*}[find_timing_paths -path_delay max -scene ss -slack_max $edge_floor \
                                  -to $partition_pins -group_path_count 10000 -endpoint_path_count 10]
        }
        foreach path $paths {
            foreach point [get_property $path points] {
                set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
                if {[dict exists $swapped $cell]} {
                    dict set back $cell 1
                }
            }
        }
        if {![dict size $back]} {
            break
        }
        foreach cell [dict keys $back] {
            lassign [dict get $swapped $cell] name master
            [$block findInst $name] swapMaster [$db findMaster $master]
            dict unset swapped $cell
            incr reverted
            incr kept
        }
    }
    set swaps [dict create SL-R 0 SL-L 0 L-R 0]
    set lines {}
    dict for {cell entry} $swapped {
        lassign $entry name master twin before after
        regexp {_(SL|L)$} $master -> from
        regexp {_(L|R)$} $twin -> to
        dict incr swaps $from-$to
        lappend lines [format "%-40s %-26s -> %-26s %8.1f -> %8.1f ps" $cell $master $twin $before $after]
    }

    set report [open $report_file w]
    puts $report "threshold recovery: [llength $candidates] logic cells in SLVT or LVT tried (floor $floor ps of setup slack at SS);\
        SLVT to RVT [dict get $swaps SL-R], SLVT to LVT [dict get $swaps SL-L], LVT to RVT [dict get $swaps L-R],\
        kept $kept ($reverted of them swapped and taken back by the guard);\
        not tried: [dict get $counts clock] on clock nets, [dict get $counts skipped] port, hold and reset cells,\
        [dict get $counts pin_drivers] driving the partition's pins, [expr {[dict size $fanin] - [dict get $counts pin_drivers]}] cells of the pins' fan-in held to [format %.0f $edge_floor] ps,\
        [dict get $counts unjudged] without a timed path; slack after each swap, before the guard"
    foreach line $lines {
        puts $report $line
    }
    close $report
    puts "recover: [dict size $swapped] of [llength $candidates] cells to a higher threshold, $reverted taken back"
}
