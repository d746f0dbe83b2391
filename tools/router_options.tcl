# options that only the router's own commands take
set cts_options [list -max_skew $cts_max_skew]
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
