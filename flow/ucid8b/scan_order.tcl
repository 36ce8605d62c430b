# SCAN ORDER
# Each chain keeps its flops, its ports and its clock. Its flops are walked
# again from the latest band of clock arrival at FF to the earliest, each
# band in rows of a few microns, so that every join stays within one band or
# goes to an earlier one and needs no hold delay.
set block [ord::get_db_block]
set row_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

proc is_scan_flop {inst} {
    return [string match "SDFH*" [[$inst getMaster] getName]]
}

# The scan input, or the scan port, that a net reaches through buffers,
# with the loads passed on the way there.
proc chain_next {net port} {
    set front [list [list $net {}]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry current path
            foreach term [$current getBTerms] {
                if {[$term getName] eq $port} {
                    return [list port $term [concat $path [list $term]]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst [concat $path [list $iterm]]]
                }
                if {[string match "BUF*" [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next [list $out [concat $path [list $iterm]]]
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# The first load on a path to the scan port behind which every buffer
# serves the port alone, so that moving it takes no other load along.
proc exit_lead {path} {
    set lead [lindex $path end]
    for {set index [expr {[llength $path] - 2}]} {$index >= 0} {incr index -1} {
        set out [[[lindex $path $index] getInst] findITerm Y]
        if {[load_count [$out getNet]] != 1} {
            break
        }
        set lead [lindex $path $index]
    }
    return $lead
}

# A synchronizer's second stage takes its scan input from its own data pin
# and follows its first stage.
proc second_stage {inst} {
    set name [$inst getName]
    if {![regexp {^(.*)stage1(.*)$} $name -> head tail]} {
        return ""
    }
    set second [[ord::get_db_block] findInst "${head}stage2${tail}"]
    if {$second eq "NULL"} {
        return ""
    }
    if {[[$second findITerm SI] getNet] ne [[$second findITerm D] getNet]} {
        return ""
    }
    return $second
}

proc qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc leaf_arrival {inst} {
    global leaf_times
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    if {![info exists leaf_times($key)]} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan order: clock net $key of [$inst getName] has no tree"
        }
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):} [corner_arrival_text ff $pin] -> early]} {
            error "scan order: no rising clock arrival at [get_full_name $pin]"
        }
        set leaf_times($key) $early
    }
    return $leaf_times($key)
}

# CHAINS
set scan_report [open $::env(RESULTS)/scan_order.rpt w]
dict for {clock chains} $scan_chains {
    foreach chain $chains {
        set in_port "scan_in\[$chain\]"
        set out_port "scan_out\[$chain\]"
        set start [chain_next [[$block findBTerm $in_port] getNet] $out_port]
        if {[lindex $start 0] ne "flop"} {
            error "scan order: chain $chain has no first flop"
        }
        set entry_net [[[lindex $start 1] findITerm SI] getNet]

        # Units of one flop, or of a synchronizer's two stages.
        set units {}
        set inst [lindex $start 1]
        while 1 {
            set second [second_stage $inst]
            set tail [expr {$second eq "" ? $inst : $second}]
            lappend units [list $inst $tail]
            set step [chain_next [qn_net $tail] $out_port]
            if {$step eq ""} {
                error "scan order: chain $chain breaks after [$tail getName]"
            }
            if {[lindex $step 0] eq "port"} {
                set exit [exit_lead [lindex $step 2]]
                break
            }
            set inst [lindex $step 1]
        }

        # Bands from the latest, rows alternating within a band and from
        # band to band.
        set keyed {}
        foreach unit $units {
            set head [lindex $unit 0]
            lassign [$head getLocation] x y
            set band [expr {int(floor([leaf_arrival $head] / $scan_band))}]
            lappend keyed [list $unit $band [expr {$y / $row_height}] $x]
        }
        set ordered {}
        set pass 0
        foreach band [lsort -integer -decreasing -unique [lmap entry $keyed {lindex $entry 1}]] {
            set members [lsearch -all -inline -index 1 -integer $keyed $band]
            set members [lmap entry $members {
                lassign $entry unit band row x
                set row [expr {$pass % 2 ? -$row : $row}]
                list $unit $row [expr {$row % 2 ? -$x : $x}]
            }]
            foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $members]] {
                lappend ordered [lindex $entry 0]
            }
            incr pass
        }

        # Stitch in the new order; the exit's first load moves to the new
        # last flop.
        set previous $entry_net
        set moved 0
        foreach unit $ordered {
            lassign $unit head tail
            set si [$head findITerm SI]
            if {[$si getNet] ne $previous} {
                $si disconnect
                $si connect $previous
                incr moved
            }
            set previous [qn_net $tail]
        }
        if {[$exit getNet] ne $previous} {
            $exit disconnect
            $exit connect $previous
        }
        set flops 0
        foreach unit $units {
            incr flops [expr {[lindex $unit 0] eq [lindex $unit 1] ? 1 : 2}]
        }
        set bands [llength [lsort -unique [lmap entry $keyed {lindex $entry 1}]]]
        puts $scan_report [format "chain %2d (%s): %d flops, %d bands of %.1f ps, %d joins moved" \
            $chain $clock $flops $bands $scan_band $moved]
    }
}

# BUFFERS LEFT WITHOUT LOADS
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match "BUF*" [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
            continue
        }
        if {[load_count $out] == 0 && [$out getSigType] ne "CLOCK"} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
            set again 1
        }
    }
}
puts $scan_report "buffers left without loads and removed: $removed"
puts "flow: destroyed $removed buffers"
close $scan_report
