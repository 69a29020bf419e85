# Post-route hold ECO on the routed top, first session: extracted timing at SS
# and FF, and the delay cells that mend each hold miss. The cells are tried in
# this session and written to HOLD_ECO_FILE, and hold_eco_route.py makes them
# on the routed database, because a database written after extraction loses
# the router's patches.
set start [clock milliseconds]
proc lap {label} {
  puts [format "hold_eco: %-28s %6.1f s" $label [expr {([clock milliseconds] - $::start) / 1000.0}]]
  set ::start [clock milliseconds]
}

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
set level_dir $::env(LEVEL_DIR)
set block [ord::get_db_block]
lap "read database and views"

# ASAP7 has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/hold_eco_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $level_dir/hold_eco_before.spef
}
lap "extraction"

proc report_corners {when} {
  foreach corner {SS FF} {
    puts [format "hold_eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $when $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
report_corners before
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $level_dir/hold_eco_before_FF.rpt
lap "timing before"

# Clock ECO, ahead of the hold cells so that they are chosen on the new clock.
# Flat timing of the layout without it read the slices' registers as a group
# earlier than the top's own (mean 488.9 against 517.9 ps at SS, late rise),
# with u_slice4 and u_slice5 earliest: that set the flat skew (106.3 ps at SS,
# from u_slice4 to the top's return stations) and moved the mean clock arrival
# that the port budgets count from 23 ps earlier in flat timing than in this
# level's own (8 ps at FF), which broke flat hold on two input-port paths.
# Every slice's clock therefore enters through CLOCK_ECO_CELLS more BUFx2, one
# more stage of the delay chain that the tree gave it, in front of its pin
# driver, so that the strong driver still sets the slew at the slice pin. All
# slices move alike, so the paths between slices (scan hops) keep their clock.
proc front_cell {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}
proc clock_arrivals {pin} {
  # late rise at SS and early rise at FF: the ends that set skew at each corner
  return [format "SS %.1f ps FF %.1f ps" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set clock_cell BUFx2_ASAP7_75t_L
set clock_cells $::env(CLOCK_ECO_CELLS)
set clock_choices [open $::env(CLOCK_ECO_FILE) w]
foreach slice [lsort [lmap cell [get_cells -filter "ref_name == nsrm_slice"] { get_full_name $cell }]] {
  set slice_pin [get_pins $slice/core_clk]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $slice_pin] -filter "direction == output"]]
  set inputs [get_pins -of_objects $driver -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "clock_eco: the driver [get_full_name $driver] of $slice/core_clk is not a buffer"
  }
  set before [clock_arrivals $slice_pin]
  set load $inputs
  for {set added 0} {$added < $clock_cells} {incr added} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    insert_buffer -buffer_cell $clock_cell -load_pins $load -buffer_name clock_eco -net_name clock_eco_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [front_cell $load]
    set load [get_pins [$buffer getName]/A]
  }
  puts $clock_choices [list [get_full_name $inputs] $clock_cell $clock_cells]
  puts "clock_eco: $slice/core_clk through [get_full_name $driver] ([get_property $driver ref_name]),\
    $clock_cells cells: $before before, [clock_arrivals $slice_pin] after, without the new nets' wires"
}
close $clock_choices
lap "clock ECO"
report_corners clock

# Hold misses against the margin, one line per endpoint pin. A path from an
# input port gets a margin of its own: its minimum input delay counts from the
# register nearest the mean clock arrival at this level's registers, and that
# register is not the same in every session. Flat timing, with the slices'
# registers in the mean, picks an earlier one; and this session, with both
# corners loaded, picks the register nearest the mean at both, which on the
# layout without the clock ECO arrived 7.1 ps later at FF than the one that a
# session of FF alone picks (evt_data[4]: 13.6 against 6.6 ps of hold slack).
set margin $::env(HOLD_ECO_MARGIN)
set port_margin $::env(HOLD_ECO_PORT_MARGIN)
set endpoints {}
foreach corner {FF SS} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max [expr {max($margin, $port_margin)}]] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set from_port [expr {[get_property [get_property $path_end startpoint] is_port]}]
    set wanted [expr {$from_port ? $port_margin : $margin}]
    if {[get_property $path_end slack] < $wanted && ![info exists endpoint_margin($name)]} {
      lappend endpoints $name
      set endpoint_margin($name) $wanted
    } elseif {[info exists endpoint_margin($name)] && $wanted > $endpoint_margin($name)} {
      set endpoint_margin($name) $wanted
    }
  }
}
puts "hold_eco: [llength $endpoints] endpoints under $margin ps of hold slack ($port_margin ps from input ports)"

# Each endpoint gets BUFx2 delay cells in front of it, one at a time and up to
# three, until hold has the margin at both corners, while setup at the pin
# keeps 40 ps. The new nets carry no parasitics here, so the routed figures
# are judged after re-extraction.
set cell BUFx2_ASAP7_75t_L
set choices [open $::env(HOLD_ECO_FILE) w]
foreach name $endpoints {
  set pin [get_pins $name]
  set load $pin
  set added 0
  while {$added < 3 && [get_property $pin slack_min] < $endpoint_margin($name) && [get_property $pin slack_max] > 40} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $load -buffer_name hold_eco -net_name hold_eco_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [front_cell $load]
    set load [get_pins [$buffer getName]/A]
    incr added
  }
  puts $choices [list $name $cell $added]
  puts [format "hold_eco: %s %d cells, hold %.1f ps, setup %.1f ps" $name $added \
    [get_property $pin slack_min] [get_property $pin slack_max]]
}
close $choices
lap "choice of delay cells"
report_corners tried
