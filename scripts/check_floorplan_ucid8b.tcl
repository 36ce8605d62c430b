# Revision B keeps release 1.1's floorplan and pin plan, so the derivative's
# rules apply unchanged.
source [file join [file dirname [info script]] check_floorplan_ucid8.tcl]
