# ROUTING TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
