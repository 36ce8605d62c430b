source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ucid_psf/settings.tcl

# ABSTRACT
# It is written before routing, so the signal layers are blocked over the
# core by hand. The pins at the die edge stay open.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach layer {M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}
write_abstract_lef $::env(RESULTS)/ucid_psf.lef
