# Global routing capacity per layer
# Metal2 and Metal3 carry most pin access, so they keep the most headroom. At the top,
# TopMetal1 is the only layer that crosses the spine's macros north to south, and it has no
# pins to reach, so all of its tracks are offered.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.0
  # Cells cover about 3% of the top's core, so less is held back for pin access there. The
  # 40 um strips beside the input buffers carry through-traffic at the full reserve's limit,
  # and the west middle channel, which holds no cells, carries the 121 west ports and the clock
  # on Metal3 and Metal5 alone. With the blocks' reserves the strips overflowed by about 250
  # tracks, and the channel, once the scan chains were stitched, by about 150.
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal5 0.1
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
