# Abstract LEF of a routed revision

source [file dirname [info script]]/views.tcl

read_db $::env(VIEW_DB)

# Every layer that the block uses is blocked over the whole die, so the top
# routes around the block and reaches the pins at its edges.
set start [clock milliseconds]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts [format "views: abstract LEF in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
