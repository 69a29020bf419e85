# LEF abstract and one corner's timing model of the placed slice
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/design_setup.tcl

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
estimate_parasitics -placement

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
} else {
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(STAGE_OUT)
}
