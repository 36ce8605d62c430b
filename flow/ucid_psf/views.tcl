# TIMING VIEW
# Written by OpenROAD from the placed DEF, one corner a session: with several
# loaded, every view would take the slow corner's clock-to-output.
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set corner $::env(CORNER)
estimate_parasitics -placement
write_timing_model -library_name ucid_psf_$corner -cell_name ucid_psf $::env(RESULTS)/ucid_psf_$corner.lib
