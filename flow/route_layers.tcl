# Global routing capacity per layer
# Metal2 and Metal3 carry most pin access, so they keep the most headroom. At the top,
# TopMetal1 is the only layer that crosses the spine's macros north to south, and it has no
# pins to reach, so all of its tracks are offered.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.0
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
