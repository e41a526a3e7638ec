# Wire parasitics of this chip for every estimate
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

# Global routing layers
# Crowding Metal2 slows detailed routing most, so global routing leaves more of
# Metal2 and Metal3 free than the flat adjustment used during placement.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
