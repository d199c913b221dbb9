# Top global routing layers

# Derate every layer's capacity by 10% rather than the platform's 25%
#
# The spine strip holds cells on about a sixth of its area, so far fewer tracks
# are lost to pin access than the platform's figure assumes. With 25% the chains
# that run along the strip's top showed about 3,000 tracks of overflow that the
# detailed router then routed without a violation.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
