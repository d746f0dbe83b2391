# options that only the router's own commands take
set cts_options [list -max_skew $cts_max_skew]
# hold repair pads only the ends that miss its margin, where the router's own
# default also keeps slack in hand at ends that meet it
set hold_options [list -hold_missed_only]
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
