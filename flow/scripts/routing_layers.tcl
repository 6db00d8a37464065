# The routing settings that the floorplan stage stores in the database: routing layers for signal and clock
# nets, and each layer's global-route capacity adjustment. A database read back from DEF (eco_abstract.tcl)
# has lost them: on top-eco-t6 its incremental global route and its detailed route took every layer up to Pad,
# and the route stalled at 17 to 34 violations on M9 and Pad, above the top's MAX_ROUTING_LAYER of M7.
# btu_routing_layers sets them again from the flow's own variables, as the floorplan stage does.
proc btu_routing_layers {block} {
  if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  set tech [$block getTech]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  if {[$block getMaxRoutingLayer] != $top} {
    error "btu_routing_layers: the top routing layer is [$block getMaxRoutingLayer] after the settings, not $top"
  }
  return "signal [$block getMinRoutingLayer] to [$block getMaxRoutingLayer],\
    clock [$block getMinLayerForClock] to [$block getMaxLayerForClock]"
}
