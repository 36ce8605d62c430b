set block [ord::get_db_block]

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $term connect $net
    }
    return $net
}

# Drops what drives an output port today (a tie cell in the RTL's place)
# and hands the port to the given net.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set old [$term getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match "TIE*" [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            } else {
                $iterm disconnect
            }
        }
        $term disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $term connect $net
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc connect_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# FLOPS BY CLOCK
set flops {}
set second_stages {}
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set clocks [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "scan stitch: $name is clocked by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    # A synchronizer's second stage follows its first in the chain, so that
    # the first stage never drives anything but the second.
    if {[regexp {^(.*)stage2(.*)$} $name -> head tail]} {
        set first [$block findInst "${head}stage1${tail}"]
        if {$first ne "NULL"} {
            dict set second_stages "${head}stage1${tail}" $inst
            continue
        }
    }
    dict lappend flops $clock $inst
}

# CHAINS BY LOCATION
# Flops of a clock are cut into vertical stripes of equal count, one a chain,
# and each stripe is walked in rows of a few microns, alternating direction.
set row_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
dict for {clock chains} $scan_chains {
    if {![dict exists $flops $clock]} {
        error "scan stitch: no flop in $clock"
    }
    set by_x [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {
        list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
    }]]
    set count [llength $by_x]
    set stripes [llength $chains]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $count / $stripes}]
        set last [expr {($stripe + 1) * $count / $stripes - 1}]
        set members [lrange $by_x $first $last]
        set keyed [lmap member $members {
            lassign $member inst x y
            set row [expr {$y / $row_height}]
            set key [expr {$row % 2 ? -$x : $x}]
            list $inst $row $key
        }]
        set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

        set chain [lindex $chains $stripe]
        set previous [port_net "scan_in\[$chain\]"]
        set length 0
        foreach member $ordered {
            set inst [lindex $member 0]
            connect_input [$inst findITerm SI] $previous
            set previous [output_net $inst]
            incr length
            if {[dict exists $second_stages [$inst getName]]} {
                set second [dict get $second_stages [$inst getName]]
                connect_input [$second findITerm SI] [[$second findITerm D] getNet]
                set previous [output_net $second]
                incr length
            }
        }
        drive_port "scan_out\[$chain\]" $previous
        puts "scan chain $chain ($clock): $length flops"
    }
}
