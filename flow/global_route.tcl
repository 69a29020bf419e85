# Global route, then repair on its parasitics at both corners, hold with the
# kit's delay cells
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
source $::env(FLOW_DIR)/cell_record.tcl
source $::env(FLOW_DIR)/hold_cells.tcl
set level_dir $::env(LEVEL_DIR)
set top_layer $::env(TOP_ROUTING_LAYER)

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(LAYER_ADJUSTMENT)
global_route -congestion_report_file $level_dir/congestion_route.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair, then the moved cells' routes again
set before [instance_names]
repair_design
record_inserted global_route_design $before
set before [instance_names]
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
record_inserted global_route_setup $before
set before [instance_names]
repair_hold_cells $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
record_inserted global_route_hold $before
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/congestion_repair.rpt

# Timing and hold repair and the moves of legalisation change the routes of
# nets that the first repair_design had left clean: long station and fanout
# nets came out of the first pass with up to 700 ps of slew. A second pass,
# with a margin, repairs them on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
set before [instance_names]
repair_design -slew_margin 10 -cap_margin 10
record_inserted global_route_design_margin $before
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_db $::env(STAGE_OUT)
