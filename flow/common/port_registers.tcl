# PORT REGISTERS
# A port register takes its D from a data input, or drives a data output,
# through at most one logic cell. Buffers, the port's own among them, hold
# cells and inverters are no stage, and a walk stops at clock nets and
# macros. The clock figures of the hand-off and the clock tree stage of
# revision B read the same set.

proc port_stage_cost {inst} {
    expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] ? 0 : 1}
}

# The registers (a dict of plain cell names) reached from one port's net.
proc port_register_walk {registers net direction} {
    set found {}
    set best {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net stages
        if {[dict exists $best $net] && [dict get $best $net] <= $stages} {
            continue
        }
        dict set best $net $stages
        if {[$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [string map {\\ ""} [$inst getName]]
            set pin [[$iterm getMTerm] getName]
            if {$direction eq "in" && ![$iterm isInputSignal]} {
                continue
            }
            if {$direction eq "out" && ![$iterm isOutputSignal]} {
                continue
            }
            if {[dict exists $registers $name]} {
                if {($direction eq "in" && $pin eq "D") || ($direction eq "out" && $pin in {Q QN})} {
                    lappend found $name
                }
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set next [expr {$stages + [port_stage_cost $inst]}]
            if {$next > 1} {
                continue
            }
            foreach other [$inst getITerms] {
                set wanted [expr {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$wanted && [$other getNet] ne "NULL"} {
                    lappend queue [list [$other getNet] $next]
                }
            }
        }
    }
    lsort -unique $found
}

# Returns the port registers as a dict of plain cell names, and the data
# ports that reach none. Clocks, resets, scan and test ports are no data
# ports.
proc port_registers {registers} {
    set port_cells {}
    set unregistered {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[$term getSigType] ne "SIGNAL" || [string match *_clk $name] || [string match *_rst_n $name]
            || [string match scan_* $name] || $name eq "test_mode"} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            continue
        }
        set direction [expr {[$term getIoType] eq "INPUT" ? "in" : "out"}]
        set found [port_register_walk $registers $net $direction]
        if {![llength $found]} {
            lappend unregistered $name
        }
        foreach cell $found {
            dict set port_cells $cell 1
        }
    }
    list $port_cells $unregistered
}
