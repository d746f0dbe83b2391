# options that only the router's own commands take
set cts_options [list -max_skew $cts_max_skew]
# the leaves' slew aim, where the level's settings bound it
if {[info exists cts_sink_slew]} { lappend cts_options -max_sink_slew $cts_sink_slew }
# hold repair pads only the ends that miss its margin, where the router's own
# default also keeps slack in hand at ends that meet it
set hold_options [list -hold_missed_only]
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
