source [file join [file dirname [info script]] check_floorplan_ucid8.tcl]
