# Metal2 holds the cell pins and most escapes, and Metal3 the first turns,
# so the global router keeps part of them free for the detailed router.
# Each block sets the shares in ROUTING_ADJUSTMENTS.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
