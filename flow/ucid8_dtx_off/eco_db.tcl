# DATABASE
# The spliced DEF becomes the stage's database, from which the common final
# stage extracts, reports and writes the netlist.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# SUPPLY PINS
# Read back from DEF, the supply pins come first among the block's pins,
# where release 1.1's database and abstract have them last. They are made
# again, shapes and all, so that the abstract lists the pins in the same
# order as release 1.1's.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    set net [$term getNet]
    set kind [$term getSigType]
    set direction [$term getIoType]
    set pins {}
    foreach pin [$term getBPins] {
        set shapes {}
        foreach box [$pin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$pin getPlacementStatus] $shapes]
    }
    odb::dbBTerm_destroy $term
    set term [odb::dbBTerm_create $net $name]
    $term setSigType $kind
    $term setIoType $direction
    $term setSpecial
    foreach record $pins {
        lassign $record status shapes
        set pin [odb::dbBPin_create $term]
        foreach shape $shapes {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
    }
}
check_placement -verbose
write_db $::env(RESULTS)/eco.odb
