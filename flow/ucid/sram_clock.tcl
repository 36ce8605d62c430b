# SRAM CLOCK PROCEDURES

# Arrival of the rising core clock at a pin at FF, early or late.
proc arrival {pin edge} {
    set text [corner_arrival_text ff $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin]"
    }
    return [expr {$edge eq "early" ? $early : $late}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
                || [string match sram_clkbuf_* [$inst getName]]} {
                continue
            }
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
            }
        }
    }
    return $nets
}

# A place just outside the halo, level with the SRAM's clock pin.
proc beside_clock_pin {inst} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {double([$box xMin]) / $units - $::macro_halo - 1.0}]
    } else {
        set x [expr {double([$box xMax]) / $units + $::macro_halo + 1.0}]
    }
    return [list $x [expr {double($pin_y) / $units}]]
}

# Returns the new cell, which drives the SRAM's clock pin from the net and
# stands at the location given in microns.
proc hang_sram {sram gate net index location} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign $location x y
    set clock_net [odb::dbNet_create $block sram_clknet_$index]
    $clock_net setSigType CLOCK
    if {$gate eq ""} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_cell] sram_clkbuf_$index]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $clock_net
    } else {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_gate_cell] "[$gate getName]_sram"]
        foreach pin {ENA SE} {
            [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$cell findITerm CLK] connect $net
        [$cell findITerm GCLK] connect $clock_net
    }
    $cell setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $cell setPlacementStatus PLACED
    [$sram findITerm clk] connect $clock_net
    return $cell
}

proc unhang_sram {sram cell} {
    set clock_net [[$sram findITerm clk] getNet]
    [$sram findITerm clk] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $clock_net
}

# The earliest early arrival at FF among the registers that drive the
# SRAM's inputs.
proc sram_registers_arrival {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set earliest ""
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
            continue
        }
        set time [arrival $start early]
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
        }
    }
    return $earliest
}

proc report_sram_clocks {file_name} {
    set report [open $file_name w]
    foreach cell [get_cells -filter "ref_name == $::sram_master" *] {
        set name [get_full_name $cell]
        set registers [sram_registers_arrival $name]
        set sram [arrival [get_pins $name/clk] late]
        puts $report [format "%-45s registers %6.1f ps, SRAM %6.1f ps, advance %5.1f ps at FF" \
            $name $registers $sram [expr {$registers - $sram}]]
    }
    close $report
}

# An SRAM whose clock leads its registers by less than the minimum gets its
# clock cell in SLVT, which keeps the footprint and the wires. Returns the
# SRAMs still short.
proc repair_sram_clocks {minimum file_name} {
    set report [open $file_name w]
    set short {}
    foreach cell [get_cells -filter "ref_name == $::sram_master" *] {
        set name [get_full_name $cell]
        set registers [sram_registers_arrival $name]
        set before [expr {$registers - [arrival [get_pins $name/clk] late]}]
        set after $before
        set driver [net_driver [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]]
        set master [[$driver getInst] getMaster]
        if {$before < $minimum && [regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL faster]} {
            [$driver getInst] swapMaster [[ord::get_db] findMaster $faster]
            set after [expr {$registers - [arrival [get_pins $name/clk] late]}]
        }
        puts $report [format "%-45s %-28s advance %5.1f ps, after repair %5.1f ps" \
            $name [[[$driver getInst] getMaster] getName] $before $after]
        if {$after < $minimum} {
            lappend short $name
        }
    }
    close $report
    return $short
}
