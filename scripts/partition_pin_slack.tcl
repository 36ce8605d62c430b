# SETUP SLACK AT THE PARTITION'S INPUT PINS, FLAT OR FROM ITS VIEW
# An analysis behind the threshold recovery's margin (flow/ucid8b/recover.tcl):
# the worst setup slack at SS of the paths through each input pin of the
# partition, timed either flat (MODE=flat: the partition's own netlist and
# parasitics under PSF_PATH) or as the top's flow times it (MODE=view: the
# partition's Liberty view, named in LIBS). Writes one line a pin to OUT:
# pin, slack, and in view mode the worst slew at the pin, all in ps.
# scripts/partition_pin_error.py compares the two files. Environment: LIBS,
# TOP_CELL, TOP_NETLIST, TOP_SPEF, SDC, PSF_PATH, MODE, OUT, and in flat
# mode PSF_NETLIST and PSF_SPEF.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set mode $::env(MODE)
set psf_path $::env(PSF_PATH)
if {$mode eq "flat"} {
    read_verilog $::env(PSF_NETLIST)
} elseif {$mode ne "view"} {
    puts "partition-pin-slack: MODE is flat or view, not $mode"
    exit 1
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_CELL)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
if {$mode eq "flat"} {
    read_spef -path $psf_path $::env(PSF_SPEF)
}

set pins [get_pins $psf_path/* -filter "direction == input"]
if {![llength $pins]} {
    puts "partition-pin-slack: no input pin under $psf_path"
    exit 1
}
set out [open $::env(OUT) w]
set written 0
foreach pin $pins {
    set name [get_full_name $pin]
    if {[string match *clk* [get_name $pin]]} {
        continue
    }
    # In the view the pin ends the path at its setup arc; flat, the path
    # runs on inside the partition.
    set where [expr {$mode eq "view" ? "-to" : "-through"}]
    set paths [find_timing_paths -path_delay max $where $pin -group_path_count 1]
    if {![llength $paths]} {
        puts $out "$name none"
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$mode eq "view"} {
        puts $out "$name $slack [get_property $pin slew_max]"
    } else {
        puts $out "$name $slack"
    }
    incr written
}
close $out
puts "partition-pin-slack: $mode, $written of [llength $pins] input pins timed"
