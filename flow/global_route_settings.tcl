# Global routing capacity by layer

# Metal2 gives the cells' pins their way in, so it keeps the most in hand.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Clock nets above the leaves (the trunks and the trees' upper levels) take the
# two thick layers, which the signal nets leave mostly to the power grid.
set_routing_layers -clock $CLOCK_LAYERS
foreach {layer adjustment} $GRT_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
