# Electrical and setup repair with detailed placement, after scan stitching
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/design_setup.tcl
set level_dir $::env(LEVEL_DIR)

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25

# Electrical repair, then legal placement
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Setup repair at SS, then the slews that its moves broke. The margin covers
# the estimate's error on long wires into slice pins, which the first pass left.
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(STAGE_OUT)
write_verilog $level_dir/placed.v
