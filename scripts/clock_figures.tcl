foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The figures are nominal, as the arcs of the hand-off Liberty views are, so
# the derates of the constraints come off.
unset_timing_derate

set corner $::env(CORNER)
set block [ord::get_db_block]

# ARRIVALS
# An insertion delay is taken midway between the early and the late arrival
# of the rising edge, the measure that the port budgets use for the mean
# arrival.
proc insertion {clock pin} {
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clock ni $clocks} {
        return ""
    }
    if {[llength $clocks] > 1} {
        puts "clock-figures: [get_full_name $pin] takes $clocks, so its arrival is no insertion delay of $clock"
        exit 1
    }
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc figure {clock group pins} {
    global corner
    set times {}
    foreach pin $pins {
        set time [insertion $clock $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        puts "clock-figures: $clock reaches no $group"
        exit 1
    }
    set times [lsort -real $times]
    set smallest [lindex $times 0]
    set largest [lindex $times end]
    puts [format "FIGURE %s %-8s %-18s %5d pins  smallest %6.1f  largest %6.1f  spread %5.1f ps" \
        $corner $clock $group [llength $times] $smallest $largest [expr {$largest - $smallest}]]
    return $times
}

# REGISTERS AND MACROS
# The database escapes the brackets in instance names, and the timer does not.
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# The timer lists the SRAMs and the partition among the registers, so the
# macros are taken out by name.
set macros {}
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] [plain_name $inst]
        dict set macro_cells [plain_name $inst] 1
    }
}
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![dict exists $macro_cells [get_full_name $cell]]} {
        dict set registers [get_full_name $cell] 1
    }
}

# PORT REGISTERS
source [file join [file dirname [info script]] .. flow common port_registers.tcl]
lassign [port_registers $registers] port_cells unregistered
puts "FIGURE $corner data ports without a register within one stage: [llength $unregistered] $unregistered"

# FIGURES BY CLOCK
foreach clock {core_clk apb_clk} {
    set clock_pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $registers [get_full_name [$pin instance]]]} {
            lappend clock_pins $pin
        }
    }
    figure $clock registers $clock_pins

    set port_pins {}
    foreach pin $clock_pins {
        if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
            lappend port_pins $pin
        }
    }
    set times [figure $clock "port registers" $port_pins]
    puts [format "FIGURE %s %-8s mean port register arrival %.1f ps over %d pins" \
        $corner $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]

    dict for {master names} $macros {
        set pins {}
        foreach name $names {
            foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
                if {[sta::is_clock $pin] && [insertion $clock $pin] ne ""} {
                    lappend pins $pin
                }
            }
        }
        if {[llength $pins]} {
            figure $clock $master $pins
        }
    }

    lassign [at_mean_arrival $clock] - - - reference
    puts [format "FIGURE %s %-8s mean register arrival %.1f ps, nearest register %s" \
        $corner $clock [mean_clock_arrival $clock] [get_full_name $reference]]
}

# PATHS BESIDE THE LIBERTY VIEW
# One output and one input of each clock, to hold against the view's arcs.
report_clock_latency -digits 1
foreach port {m_res_tdata[0] apb_prdata[0]} {
    report_checks -to [get_ports $port] -path_delay max -format full_clock_expanded -digits 1
}
foreach port {s_llr_tdata[0] apb_pwdata[0]} {
    report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 1
    report_checks -from [get_ports $port] -path_delay min -format full_clock_expanded -digits 1
}
