# COMMANDS
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set plain_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_propagated_clock set_case_analysis set_timing_derate
    set_driving_cell set_load set_input_delay set_output_delay set_input_transition
    set_max_transition set_max_capacitance set_max_fanout set_disable_timing set_units}
set query_commands {get_ports port get_pins pin get_cells cell get_nets net get_clocks clock
    get_lib_cells lib_cell}
set exception_objects {-from -to -through -rise_from -fall_from -rise_to -fall_to
    -rise_through -fall_through}
set exception_flags {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path}

set psf_cell ucid_psf
if {[lindex $argv 0] eq "-cell"} {
    set psf_cell [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
lassign $argv lef
set sdc_files [lrange $argv 1 end]
set psf_instances {u_polar.u_psf u_polar/u_psf}

# PARTITION PORTS
set psf_ports {}
if {[catch {open $lef} handle]} {
    puts "own-psf-exceptions: FAIL, cannot read the partition's abstract: $handle"
    exit 1
}
set in_macro 0
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words 0 1] eq [list MACRO $psf_cell]} {
        set in_macro 1
    } elseif {$in_macro && [lindex $words 0] eq "PIN"} {
        lappend psf_ports [lindex $words 1]
    } elseif {[lrange $words 0 1] eq [list END $psf_cell]} {
        set in_macro 0
    }
}
close $handle
if {[llength $psf_ports] == 0} {
    puts "own-psf-exceptions: FAIL, no pin of $psf_cell found in $lef"
    exit 1
}

# Glob as SDC reads it: only * and ? are wild, brackets are bus bits.
proc pattern_regexp {pattern} {
    set expression ""
    foreach char [split $pattern ""] {
        switch -- $char {
            * {append expression {.*}}
            ? {append expression {.}}
            default {
                if {[string match {[a-zA-Z0-9_]} $char]} {
                    append expression $char
                } else {
                    append expression "\\$char"
                }
            }
        }
    }
    return "^$expression\$"
}

proc matches_any {pattern names} {
    set expression [pattern_regexp $pattern]
    foreach name $names {
        if {[regexp -- $expression $name]} {
            return $name
        }
    }
    return ""
}

# What an object of an exception names of the partition, or "" for nothing.
proc psf_object {level kind pattern} {
    global psf_ports psf_instances
    if {$level eq "partition"} {
        switch -- $kind {
            port - net {
                return [matches_any $pattern $psf_ports]
            }
            clock {
                return "every port timed on clock $pattern"
            }
        }
        return ""
    }
    switch -- $kind {
        pin {
            foreach instance $psf_instances {
                set names [lmap port $psf_ports {string cat $instance / $port}]
                set found [matches_any $pattern $names]
                if {$found ne ""} {
                    return $found
                }
            }
        }
        cell {
            return [matches_any $pattern $psf_instances]
        }
        net {
            return "net $pattern, which may reach u_polar.u_psf"
        }
    }
    return ""
}

# STUBS
# Each SDC runs in an interpreter of its own, in which every constraint
# command is a stub that records its call, object queries return the
# patterns they were given, and any other command is an error.
proc define_stubs {child} {
    global plain_commands query_commands exception_commands
    foreach command $plain_commands {
        interp alias $child $command {} stub_plain $child $command
    }
    foreach {command kind} $query_commands {
        interp alias $child $command {} stub_query $kind
    }
    interp alias $child all_inputs {} stub_all port
    interp alias $child all_outputs {} stub_all port
    interp alias $child all_clocks {} stub_all clock
    interp alias $child all_registers {} stub_all cell
    interp alias $child delete_from_list {} stub_delete
    interp alias $child at_mean_arrival {} stub_arrival
    interp alias $child mean_clock_arrival {} stub_mean
    foreach command $exception_commands {
        interp alias $child $command {} stub_exception $child $command
    }
    $child eval {rename source own_real_source}
    interp alias $child source {} stub_source $child
    $child eval {
        proc unknown {args} {
            error "unknown SDC command '[lindex $args 0]'"
        }
    }
}

proc stub_plain {child command args} {
    return ""
}

proc stub_query {kind args} {
    set patterns {}
    set skip 0
    foreach word $args {
        if {$skip} {
            set skip 0
            continue
        }
        if {[string match -* $word]} {
            if {$word in {-filter -of_objects}} {
                set skip 1
            }
            continue
        }
        foreach pattern $word {
            lappend patterns [list $kind $pattern]
        }
    }
    return $patterns
}

proc stub_all {kind args} {
    return [list [list $kind *]]
}

# Kept whole: what is taken off a list can only narrow an exception.
proc stub_delete {list args} {
    return $list
}

proc stub_arrival {clock} {
    return [list -clock [list [list clock $clock]]]
}

proc stub_mean {args} {
    return 0.0
}

proc stub_source {child path} {
    if {[string match /opt/signoff/* $path]} {
        return ""
    }
    if {[file dirname [file normalize $path]] ne [file dirname [file normalize $::current_file]]} {
        error "source of $path, outside the constraints"
    }
    $child eval [list own_real_source $path]
}

proc stub_exception {child command args} {
    global exception_objects exception_flags findings executed level current_file
    set line ?
    set file $current_file
    for {set depth [$child eval {info frame}]} {$depth > 0} {incr depth -1} {
        set frame [$child eval [list info frame $depth]]
        if {[dict get $frame type] eq "source"} {
            set line [dict get $frame line]
            set file [dict get $frame file]
            break
        }
    }
    dict set executed "$file:$line" 1

    set index 0
    set count [llength $args]
    while {$index < $count} {
        set word [lindex $args $index]
        incr index
        if {$word in $exception_objects} {
            if {$index >= $count} {
                error "$command: $word without objects"
            }
            foreach object [lindex $args $index] {
                if {[llength $object] != 2} {
                    error "$command: cannot read object '$object' of $word"
                }
                lassign $object kind pattern
                set named [psf_object $level $kind $pattern]
                if {$named ne ""} {
                    lappend findings "[file tail $file]:$line: $command $word names $named"
                }
            }
            incr index
        } elseif {$word eq "-comment"} {
            incr index
        } elseif {$word in $exception_flags || [string is double -strict $word]} {
            continue
        } else {
            error "$command: cannot read argument '$word'"
        }
    }
    return ""
}

# Lines where an exception command starts, from the text alone.
proc exception_lines {path} {
    global exception_commands
    set handle [open $path]
    set number 0
    set continued 0
    set lines {}
    while {[gets $handle text] >= 0} {
        incr number
        set word [lindex [regexp -inline {^\s*(\S+)} $text] 1]
        if {!$continued && $word in $exception_commands} {
            lappend lines $number
        } elseif {!$continued && [regexp {(^|[\[;\s])(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)(\s|$)} $text]
                  && ![string match #* [string trim $text]]} {
            lappend lines $number
        }
        set continued [regexp {\\$} $text]
    }
    close $handle
    return $lines
}

# CHECK EACH SDC
set failures 0
set checked 0
foreach current_file $sdc_files {
    set level [expr {[string match ucid_psf* [file tail $current_file]] ? "partition" : "top"}]
    set findings {}
    set executed {}
    set child [interp create]
    define_stubs $child
    if {[catch {$child eval [list own_real_source $current_file]} message]} {
        puts "own-psf-exceptions: [file tail $current_file]: cannot read: $message"
        incr failures
        interp delete $child
        continue
    }
    interp delete $child

    foreach line [exception_lines $current_file] {
        if {![dict exists $executed "[file normalize $current_file]:$line"]} {
            lappend findings "[file tail $current_file]:$line: an exception that was not run, on a branch not taken"
        }
    }
    foreach finding $findings {
        puts "own-psf-exceptions: $finding"
    }
    set failures [expr {$failures + [llength $findings]}]
    incr checked
    puts "[file tail $current_file] ($level): [dict size $executed] exceptions run, [llength $findings] findings"
}

if {$failures > 0 || $checked == 0} {
    puts "own-psf-exceptions: FAIL, $failures findings in [llength $sdc_files] SDC files"
    exit 1
}
puts "own-psf-exceptions: PASS, no exception names a port of $psf_cell in $checked SDC files\
    ([llength $psf_ports] ports)"
