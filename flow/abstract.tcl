# LEF abstract and one corner's timing model of the routed slice
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/libs.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(LEVEL_DIR)/views_$corner.spef
  read_spef $::env(LEVEL_DIR)/views_$corner.spef
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(STAGE_OUT)
}
