# The speed grade drops into the base's place in today's top floorplan, so
# it takes the base's outline unchanged.
source [file join [file dirname [info script]] .. bayamo_tbp outline.tcl]
