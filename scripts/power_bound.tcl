# POWER BOUND OF THE TOP'S CELL CHOICE
# An analysis, not a check: how much of the full-load standard-cell power
# the top's cell choice could give back at all. It reads own-idle's inputs
# (the routed netlists and parasitics, TT Liberty, and the pin activity of
# the busy window) and reports the total of the same power report as
# own-idle after each what-if, with timing ignored, so that each figure is
# an upper bound on the saving of that kind of change. The base figure is
# first split into the partition, the top's flops, its clock network cells
# (clock buffers, clock gates, SRAM clock cells) and its other cells. The
# what-ifs:
#   logic_rvt   every logic cell of the top (no flop, clock gate, clock net
#               cell, port buffer or hold cell) in RVT at the same drive
#   logic_min   the same cells at the smallest drive of their function in
#               RVT, dont_use cells included
#   flops_x1    every flop of the top as SDFHx1 in RVT
# The partition and the SRAMs are left as they are. Environment: LIBS,
# TOP_CELL, TOP_NETLIST, PSF_NETLIST, PSF_PATH, SDC, TOP_SPEF, PSF_SPEF,
# SAIF, SCOPE.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(PSF_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_CELL)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
read_spef -path $::env(PSF_PATH) $::env(PSF_SPEF)
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation

proc total_mw {tag} {
    with_output_to_variable text {report_power -digits 6}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        puts "power-bound: cannot read the total power"
        exit 1
    }
    puts [format "BOUND %-10s total %.4f mW" $tag [expr {$total * 1e3}]]
    return [expr {$total * 1e3}]
}

# The clock network's cells, from the flops' and the SRAMs' clock pins
# (the partition's too) back through buffers and gates to the clock port.
set clock_cells {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set net [get_nets -quiet -of_objects $pin]
    while {[llength $net]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        if {[dict exists $clock_cells $cell_name]} {
            break
        }
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|INV|ICG)} $master]} {
            break
        }
        dict set clock_cells $cell_name 1
        set input [get_pins -of_objects $cell -filter "direction == input && name != ENA && name != SE"]
        set net [get_nets -quiet -of_objects [lindex $input 0]]
    }
}
puts "power-bound: [dict size $clock_cells] clock network cells left out"

set logic {}
set flops {}
foreach cell [get_cells * -filter "ref_name =~ *_ASAP7_75t_*"] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^(\w+?)(x\w+)_ASAP7_75t_(\w+)$} $master -> function drive vt]} {
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAP|TIE|HB)} $function] || [dict exists $clock_cells $name]
        || [regexp {^(input|output|hold|reset_delay)} $name]} {
        continue
    }
    if {[regexp {^(SDF|DFF)} $function]} {
        lappend flops [list $cell $master]
    } elseif {![regexp {^ICG} $function]} {
        lappend logic [list $cell $master $function]
    }
}
puts "power-bound: [llength $logic] logic cells, [llength $flops] flops of the top"

proc swap_all {entries chooser} {
    set count 0
    foreach entry $entries {
        set new [$chooser $entry]
        if {$new ne "" && $new ne [lindex $entry 1]} {
            replace_cell [lindex $entry 0] [lindex [get_lib_cells */$new] 0]
            incr count
        }
    }
    return $count
}
proc restore_all {entries} {
    foreach entry $entries {
        replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 1]] 0]
    }
}
proc to_rvt {entry} {
    set new [regsub {_ASAP7_75t_\w+$} [lindex $entry 1] {_ASAP7_75t_R}]
    if {[llength [get_lib_cells -quiet */$new]]} {
        return $new
    }
    return ""
}
proc to_min {entry} {
    set function [lindex $entry 2]
    set best ""
    set best_area 0
    foreach lib_cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_R] {
        set name [get_name $lib_cell]
        if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_R\$" $name]} {
            continue
        }
        set area [get_property $lib_cell area]
        if {$best eq "" || $area < $best_area} {
            set best $name
            set best_area $area
        }
    }
    return $best
}
proc to_x1 {entry} {
    return SDFHx1_ASAP7_75t_R
}

# WHERE THE POWER GOES
# The base figure by part: the partition, and the top's flops, clock
# network cells and other cells, summed from the report by instance.
proc part_mw {cells} {
    if {![llength $cells]} {
        return 0.0
    }
    with_output_to_variable text [list report_power -instances $cells -digits 9]
    set sum 0.0
    set read 0
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 5 && [string is double -strict [lindex $words 3]]} {
            set sum [expr {$sum + [lindex $words 3]}]
            incr read
        }
    }
    if {$read != [llength $cells]} {
        puts "power-bound: read $read of [llength $cells] instance figures"
        exit 1
    }
    return [expr {$sum * 1e3}]
}
# Physical-only cells have no timing view and no power.
proc powered {cells} {
    set kept {}
    foreach cell $cells {
        if {![regexp {^(FILLER|DECAP|TAPCELL)} [get_property $cell ref_name]]} {
            lappend kept $cell
        }
    }
    return $kept
}
set partition_cells [powered [get_cells $::env(PSF_PATH)/* -filter "ref_name =~ *_ASAP7_75t_*"]]
set top_clock {}
set top_rest {}
foreach cell [powered [get_cells * -filter "ref_name =~ *_ASAP7_75t_*"]] {
    if {[dict exists $clock_cells [get_full_name $cell]]} {
        lappend top_clock $cell
    } elseif {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        lappend top_rest $cell
    }
}
set top_flops [lmap entry $flops {lindex $entry 0}]
foreach {tag cells} [list partition $partition_cells top_flops $top_flops top_clock $top_clock top_other $top_rest] {
    puts [format "BOUND part %-10s %6d cells %.4f mW" $tag [llength $cells] [part_mw $cells]]
}

set base [total_mw base]
foreach {tag entries chooser} [list logic_rvt $logic to_rvt logic_min $logic to_min flops_x1 $flops to_x1] {
    set count [swap_all $entries $chooser]
    set figure [total_mw $tag]
    puts [format "BOUND %-10s %6d cells changed, saving %.4f mW" $tag $count [expr {$base - $figure}]]
    restore_all $entries
}
