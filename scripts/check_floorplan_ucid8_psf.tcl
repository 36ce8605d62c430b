source [file join [file dirname [info script]] check_floorplan_ucid_psf.tcl]

# TARGETS OF THE DERIVATIVE'S PARTITION
# The crossbar routes on M6 and M7 too, which the top never crosses.
set max_signal_layer 7
