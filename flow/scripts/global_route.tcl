# CLOCK TRUNK LAYERS
# The global router keeps every clock net that drives no register on these layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(TRUNK_LAYERS)

source [file join $::env(FLOW_SCRIPTS) route_adjust.tcl]
source [file join $::env(FLOW_SCRIPTS) corner_rc.tcl]

# REPAIR MARGINS
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ROUTE_CAP_MARGIN)
