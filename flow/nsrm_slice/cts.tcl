# Slice clock tree. The chains are stitched again on it and the repairs
# follow, in stages of their own.
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/design_setup.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers, so their clock pins leave the net until the
# register tree is built.
set sram_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_insts $inst
    [$inst findITerm clk] disconnect
  }
}

# Tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# SRAM clock buffers
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf of the ungated register tree, so that the
# SRAM is clocked at the level of the registers' leaves.
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[string match clkbuf_leaf_* [$inst getName]] && [string match *_core_clk [[$output getNet] getName]]} {
    lappend leaves $inst
  }
}
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach sram $sram_insts {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    set location [$leaf getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]

  set macro_box [$sram getBBox]
  set offset [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "sram %s clk from %s through %s, leaf %.1f um away" \
    [$sram getName] [$feed getName] [$buffer getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr index
}

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree from here
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SRAM clock balance
# The SRAM leaves sit higher in the tree than the gated registers' leaves, so
# each SRAM clock pin gets delay buffers until it is within 10 ps of the mean
# register arrival. They go ahead of the SRAM's leaf buffer: a BUFx2 at the
# pin itself drove the 25 fF clock pin at 79 ps of slew at TT on release 1.1.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $reference] && ![string match *fakeram* $reference]} {
    set sum [expr {$sum + [arrival $pin]}]
    incr count
  }
}
set register_mean [expr {$sum / $count}]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach sram $sram_insts {
  set pin [$sram findITerm clk]
  set sta_pin [get_pins [$sram getName]/clk]
  set before [arrival $sta_pin]
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  set input [$leaf findITerm A]
  while {$register_mean - [arrival $sta_pin] > 10} {
    set net [$input getNet]
    set delay [odb::dbInst_create $block $delay_master clkbuf_sram_delay_$index]
    $delay setLocation {*}[$leaf getLocation]
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block clknet_sram_delay_$index]
    $delay_net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    $input connect $delay_net
    incr index
    estimate_parasitics -placement
  }
  puts [format "sram %s clock %.1f ps, then %.1f ps against the registers' %.1f ps" \
    [$sram getName] $before [arrival $sta_pin] $register_mean]
}
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_placement -verbose
global_connect
write_db $::env(STAGE_OUT)
