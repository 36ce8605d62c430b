read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]

puts $out [join [list U [$block getDbUnitsPerMicron]] \t]

# PORTS
foreach term [$block getBTerms] {
    set net [$term getNet]
    puts $out [join [list B [$term getName] [$term getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}

# CELLS AND THEIR PINS
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out [join [list I [$inst getName] [$master getName] [$master getType] [$inst getSourceType] \
        [$master getWidth] [$master getHeight]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out [join [list P [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
    }
}
close $out
