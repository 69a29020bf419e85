# Top clock insertion per slice and for the top's registers, skew, hold
# buffers and slack of one corner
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
} elseif {$::env(PARASITICS) eq "global"} {
  # The global routes' layers and lengths, as the tree balanced its registers
  # on them, and as a check before detailed routing
  if {![grt::have_routes]} {
    set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
    global_route -allow_congestion
  }
  estimate_parasitics -global_routing
} else {
  # The trunk's own wire model, as the tree was balanced with it
  set_wire_rc -clock -h_resistance 0.0226 -h_capacitance 0.11 -v_resistance 0.0208 -v_capacitance 0.11
  estimate_parasitics -placement
}

# The slice's own insertion from its clock report, where each pin reads midway
# between early and late. Arrivals here are late ones, as flat timing reads
# them, so the slice's figures get the late derate.
set report [open $::env(BLOCK_CLOCK_REPORT)]
regexp "insertion all +$corner +min +(\[0-9.\]+) +max +(\[0-9.\]+)" [read $report] -> inner_min inner_max
close $report
set derate 1.05
set lines {}
set all {}
foreach slice [lsort [lmap cell [get_cells -filter "ref_name == nsrm_slice"] {get_full_name $cell}]] {
  set pin [get_property [get_pins $slice/core_clk] arrival_max_rise]
  set least [expr {$pin + $derate * $inner_min}]
  set most [expr {$pin + $derate * $inner_max}]
  lappend all $least $most
  lappend lines [format "insertion %-8s %s  pin %6.1f  sinks min %6.1f  max %6.1f ps" $slice $corner $pin $least $most]
}

set times {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $reference] || $reference eq "nsrm_slice"} {
    continue
  }
  lappend times [get_property $pin arrival_max_rise]
}
set times [lsort -real $times]
lappend lines [format "insertion top      %s  %d pins  min %6.1f  mean %6.1f  max %6.1f ps" $corner [llength $times] \
  [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
set all [lsort -real [concat $all [lindex $times 0] [lindex $times end]]]
lappend lines [format "insertion all      %s  min %6.1f  max %6.1f  skew %5.1f ps" \
  $corner [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

set times {}
foreach pin [all_registers -clock reg_clk -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend times [get_property $pin arrival_max_rise]
  }
}
set times [lsort -real $times]
lappend lines [format "insertion reg_clk  %s  %d pins  min %6.1f  max %6.1f ps" $corner [llength $times] \
  [lindex $times 0] [lindex $times end]]

# Hold buffers against the standard-cell area, fill and taps aside
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_count 0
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
  if {[string match clkdelay* [$inst getName]]} {
    incr delay_count
  }
}
lappend lines [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area (%.2f%%), clock delay cells %d" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] $delay_count]
lappend lines [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (%s)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $corner]

set report [open $::env(STAGE_OUT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
