foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# FAULTS
# One path SRAM turned away from its partner, one result pin on the west
# edge, and one soft-bit pin moved 30 um north along its own edge, out of
# its range in a pin plan.

foreach inst [$block getInsts] {
    if {[regexp {g_path\\?\[0\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

set pin [lindex [[$block findBTerm {m_res_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $y0 $width $y1

set pin [lindex [[$block findBTerm {s_llr_tdata[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechLayer]] x0 y0 x1 y1 layer
set shift [expr {30 * [$block getDbUnitsPerMicron]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]

write_def $::env(BAD_DEF)
