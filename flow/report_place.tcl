# Timing, area and Vt mix of the placed level at SS
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/design_setup.tcl
set level_dir $::env(LEVEL_DIR)

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
estimate_parasitics -placement

set report $level_dir/placed_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

report_tns -digits 1
report_wns -digits 1
report_design_area
report_cell_usage

# Cells by Vt, taps and fill aside
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "cells %-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
