# DATABASE
# The spliced DEF becomes the stage's database, from which the common final
# stage extracts, reports and writes the netlist.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
check_placement -verbose
write_db $::env(RESULTS)/eco.odb
