# Revision B's final reports are release 1.1's.
source $::env(FLOW_DIR)/ucid/final_reports.tcl
