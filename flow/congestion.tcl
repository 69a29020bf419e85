# Global route of the placed level, for its congestion
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/libs.tcl

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
global_route -congestion_report_file $::env(STAGE_OUT) -allow_congestion -verbose
