# LAYER ADJUSTMENTS
# Set here and not at the floorplan, because the placer reads them too and
# would spread the cells apart by them
foreach {layer adjustment} $::env(FLOW_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
