# The speed grade keeps the base's pin register regions: the TX DMA against
# the east edge beside link 2's macros, and each link's PHY band along the
# south edge.
source [file join [file dirname [info script]] .. bayamo_tbp registers.tcl]
