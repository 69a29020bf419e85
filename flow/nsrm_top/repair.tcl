# Setup, then hold at both corners with a margin for extraction, on the
# balanced top clock tree
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
source $::env(FLOW_DIR)/cell_record.tcl
source $::env(FLOW_DIR)/nsrm_top/hold_cells.tcl

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Long nets from the strip to the channel between the rows cross the slices on
# M7, and their routes vary from run to run: some came out of routing with
# twice the slew that repair at placement had seen. A cap on wire length and a
# margin keep them clear of the limit.
set before [instance_names]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
record_inserted repair_design $before
set before [instance_names]
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
record_inserted repair_setup $before
set before [instance_names]
repair_hold_cells $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
record_inserted repair_hold $before
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_db $::env(STAGE_OUT)
