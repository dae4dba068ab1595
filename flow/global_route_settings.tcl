# Global routing capacity by layer

# Metal2 gives the cells' pins their way in, so it keeps the most in hand.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $GRT_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
