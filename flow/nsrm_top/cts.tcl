# Top clock tree: the top's own registers by the tree builder, the slices by
# a trunk of their own, balanced to each other at SS
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/design_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Slice clock pins
# The tree builder would put the slices on a macro tree clocked apart from the
# registers, so their clock pins leave the net until the register tree is built.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nsrm_slice"} {
    lappend slices $inst
    [$inst findITerm core_clk] disconnect
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

# Register taps
# The top's registers lie mostly in the north strip, with the far-row stations
# in the channels and margins, so a tree over their bounding box runs through
# the middle of the die and back. Instead a one-dimensional H-tree along the
# strip feeds one tap above each column, every register and clock gate joins
# the tap of its column, and the tree builder grows the taps' trees.
repair_clock_inverters
set root_net [[$block findBTerm core_clk] getNet]
set root_box [[$block findBTerm core_clk] getBBox]
set die [$block getDieArea]
set strip_y [expr {[$die yMax] - 17 * $dbu}]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set column_x {}
foreach slice [lrange $slices 0 3] {
  set box [[$slice findITerm core_clk] getBBox]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

set register_loads {}
foreach term [$root_net getITerms] {
  lappend register_loads $term
}
set register_root [clock_buffer clkbuf_register_root $tap_master [$root_box xMin] $strip_y $root_net]
set west [clock_buffer clkbuf_register_west $tap_master \
  [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] $strip_y $register_root]
set east [clock_buffer clkbuf_register_east $tap_master \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}] $strip_y $register_root]
set tap_nets {}
foreach x $column_x half [list $west $west $east $east] column {0 1 2 3} {
  lappend tap_nets [clock_buffer clkbuf_register_tap$column $tap_master $x $strip_y $half]
}
foreach term $register_loads {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  foreach column {1 2 3} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  $term disconnect
  $term connect [lindex $tap_nets $nearest]
}

# Slice trunk
# A root buffer beside the clock port drives a net of the eight slice clock
# pins, which the tree builder buffers with the rest. The far row's longer
# wire is then made up on the near row.
set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_slice_root]
$trunk_root setLocation [$root_box xMin] [expr {[$die yMax] - 4 * $dbu}]
$trunk_root setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clknet_slice_root]
$trunk_net setSigType CLOCK
[$trunk_root findITerm A] connect $root_net
[$trunk_root findITerm Y] connect $trunk_net
foreach slice $slices {
  [$slice findITerm core_clk] connect $trunk_net
}

# Tap and gated trees
set clock_nets {}
foreach net $tap_nets {
  lappend clock_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
set gated {}
foreach net [lrange $clock_nets 4 end] {
  lappend gated [$net getName]
}
# One call for every net: a second call in the same session stops at CTS-0065
set clock_nets [concat [lrange $clock_nets 0 3] $gated clknet_slice_root \
  [[[$block findBTerm reg_clk] getNet] getName]]
clock_tree_synthesis \
  -clk_nets [join $clock_nets " "] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_latency -clocks core_clk -digits 1 > $::env(LEVEL_DIR)/cts_register_latency.rpt

set_placement_padding -global -left 0 -right 0
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Slice insertion inside the block, from its SS timing view
set view [open [lindex $::env(BLOCK_LIBS_SS) 0]]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} [read $view] -> slice_internal
close $view
puts "slice insertion from its view: $slice_internal ps"

# Mean arrival of the top's own registers and of the slices' registers at SS
proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "nsrm_slice"} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}
proc slice_pin_arrivals {slices} {
  set arrivals {}
  foreach slice $slices {
    set pin [get_pins [$slice getName]/core_clk]
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return $arrivals
}

# Near-row branches get delay buffers until they reach the far row
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set arrivals [slice_pin_arrivals $slices]
puts "slice clock pins before balancing: $arrivals"
set far [tcl::mathfunc::max {*}$arrivals]
set added 0
foreach slice $slices arrival $arrivals {
  set pin [$slice findITerm core_clk]
  set stages 0
  while {$far - $arrival > 10 && $stages < 8} {
    incr stages
    set net [$pin getNet]
    set box [$pin getBBox]
    set delay [odb::dbInst_create $block $delay_master clkbuf_delay_[$slice getName]_$added]
    $delay setLocation [$box xMin] [expr {[$box yMax] + 5 * $dbu}]
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block clknet_delay_[$slice getName]_$added]
    $delay_net setSigType CLOCK
    $pin disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    $pin connect $delay_net
    incr added
    estimate_parasitics -placement
    set arrival [lindex [slice_pin_arrivals [list $slice]] 0]
  }
}
set arrivals [slice_pin_arrivals $slices]
puts "slice clock pins after balancing: $arrivals"

# The top's registers wait for the slices' registers: delay buffers go in
# between the root and the register tree until the means meet
set slice_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $slice_internal}]
set root_loads {}
foreach term [$root_net getITerms] {
  if {[[$term getInst] getName] eq "clkbuf_register_root"} {
    lappend root_loads $term
  }
}
set top_mean [top_register_mean]
puts "top registers [format %.1f $top_mean] ps, slice registers [format %.1f $slice_mean] ps"
set feed $root_net
set index 0
while {$slice_mean - $top_mean > 8} {
  set delay [odb::dbInst_create $block $delay_master clkbuf_register_delay_$index]
  $delay setLocation [expr {[$root_box xMin] + (2 + $index) * $dbu}] [expr {[$die yMax] - 6 * $dbu}]
  $delay setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block clknet_register_delay_$index]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delay_net
  foreach term $root_loads {
    $term disconnect
    $term connect $delay_net
  }
  set feed $delay_net
  incr index
  estimate_parasitics -placement
  set top_mean [top_register_mean]
}
puts "after $index root delay buffers: top registers [format %.1f $top_mean] ps, slice registers [format %.1f $slice_mean] ps"

detailed_placement
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup, then hold at both corners with a margin for extraction
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(STAGE_OUT)
