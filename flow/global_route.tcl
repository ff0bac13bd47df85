# LAYER ADJUSTMENTS
# Set here and not at the floorplan, because the placer reads them too and
# would spread the cells apart by them
foreach {layer adjustment} $::env(FLOW_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# HOLD MARGIN
# Hold was repaired after the tree with the level's margin. On the global
# routes a level may set another. The repair also pads ends that meet hold
# narrowly, unless its margin lies just under zero: at the top that padded
# 500 more paths that had moved a few picoseconds. Ends that fail by the
# extracted wires are repaired by the ECO.
if {[info exists ::env(FLOW_GRT_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(FLOW_GRT_HOLD_MARGIN)
}
