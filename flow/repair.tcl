# Setup, then hold at both corners with a margin for extraction, on the built
# clock tree and the chains stitched on it. Hold takes the kit's delay cells.
# REPAIR_DESIGN, where set, gives the arguments of a repair_design ahead of
# them. The inserted cells are recorded as REPAIR_LABEL_design, _setup and
# _hold.
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
source $::env(FLOW_DIR)/cell_record.tcl
source $::env(FLOW_DIR)/hold_cells.tcl
set label $::env(REPAIR_LABEL)

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {[info exists ::env(REPAIR_DESIGN)] && $::env(REPAIR_DESIGN) ne ""} {
  set before [instance_names]
  repair_design {*}$::env(REPAIR_DESIGN)
  record_inserted ${label}_design $before
}
set before [instance_names]
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
record_inserted ${label}_setup $before
set before [instance_names]
repair_hold_cells $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
record_inserted ${label}_hold $before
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
