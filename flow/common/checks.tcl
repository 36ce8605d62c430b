# FLOW CHECKS
# A constraint that matches nothing is caught by the make rule in the log.

set block [ord::get_db_block]
set failures {}

# Unconstrained endpoints
# The timer lists an endpoint that only a set_max_delay from an asynchronous
# pin reaches, such as a synchronizer's first stage, so each listed pin is
# tried for a timed path before it counts.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $report "\n"] {
    if {[regexp -nocase {unclocked|no clock} $line]} {
        lappend failures "unclocked registers: $line"
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            set pins [get_ports -quiet $name]
        }
        if {![llength $pins] || ![llength [find_timing_paths -to $pins -path_delay max]]} {
            lappend failures "unconstrained endpoint $name"
        }
    }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "CHECK FAILED: $failure"
    }
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed: [llength $macros] macros"
