# Clock insertion and skew, hold buffers and slack of one corner
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/libs.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
if {$::env(PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(LEVEL_DIR)/final_$corner.spef
  read_spef $::env(LEVEL_DIR)/final_$corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Insertion delay of each register and SRAM clock pin, midway between its
# early and late arrival, as the port budgets count it
set lines {}
foreach kind {flops srams} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $reference]} {
      continue
    }
    set is_sram [string match *fakeram* $reference]
    if {($kind eq "srams") != $is_sram} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  set times [lsort -real $times]
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  lappend lines [format "insertion %-5s %s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
    $kind $corner $count [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  set all_$kind $times
}
set all [lsort -real [concat $all_flops $all_srams]]
lappend lines [format "insertion all   %s  min %6.1f  max %6.1f  skew %5.1f ps" \
  $corner [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

# Hold buffers against the standard-cell area, fill and taps aside
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
lappend lines [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

lappend lines [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps (%s)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $corner]

set report [open $::env(STAGE_OUT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
