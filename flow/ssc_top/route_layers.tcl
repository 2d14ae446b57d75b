# layer capacity for global routing
# The stock quarter held back on every layer is kept where cells have their pins and on the
# vertical layers. M4 and M6 carry no cell pins, and in the south band they hold the long
# crossbar and L2 buses, so they keep back less.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# settings that belong to the layout tool alone are kept with the tools
if {[info exists ::env(TOP_TOOL_HOOK)] && $::env(TOP_TOOL_HOOK) ne ""} {
  source $::env(TOP_TOOL_HOOK)
}
