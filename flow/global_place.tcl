# Global placement, ahead of scan stitching
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/design_setup.tcl

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Timing-driven placement keeps the buffers of its repair, which need supplies
global_connect

write_db $::env(STAGE_OUT)
