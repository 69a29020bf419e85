# Post-route hold ECO on a routed level, ahead of hold_eco_route.py
# HOLD_ECO_STEP=extract writes the routed parasitics. HOLD_ECO_STEP=list, one
# corner a session as sign-off times it, lists the endpoints under their
# margin at that corner. HOLD_ECO_STEP=choose tries the delay cells with both
# corners loaded and writes them to HOLD_ECO_FILE; hold_eco_route.py makes
# them on the routed database, because a database written after extraction
# loses the router's patches.
set start [clock milliseconds]
proc lap {label} {
  puts [format "hold_eco: %-28s %6.1f s" $label [expr {([clock milliseconds] - $::start) / 1000.0}]]
  set ::start [clock milliseconds]
}

set step $::env(HOLD_ECO_STEP)
set level_dir $::env(LEVEL_DIR)
set spef $level_dir/hold_eco_before.spef
set margin $::env(HOLD_ECO_MARGIN)
set port_margin $::env(HOLD_ECO_PORT_MARGIN)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1

# Extraction
# ASAP7 has one set of extraction rules, for every corner.
if {$step eq "extract"} {
  source $::env(FLOW_DIR)/libs.tcl
  source $::env(FLOW_DIR)/design_setup.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  lap "extraction"
  exit
}

# Endpoints under their margin at one corner
# A path from an input port gets a margin of its own: its minimum input delay
# counts from the register nearest the mean clock arrival at this level's
# registers, and flat timing, with the slices' registers in that mean, picks
# another one.
if {$step eq "list"} {
  source $::env(FLOW_DIR)/libs.tcl
  # Parasitics ahead of the constraints, as sign-off reads them, so that the
  # port budgets' reference register is the one that sign-off takes
  set sdc_file $::env(SDC_FILE)
  set ::env(SDC_FILE) ""
  source $::env(FLOW_DIR)/design_setup.tcl
  read_spef $spef
  read_sdc $sdc_file
  puts [format "hold_eco: before %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 5 -digits 1 > $level_dir/hold_eco_before_$corner.rpt
  # The paths are read out before any other timing query, which would free
  # them.
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max [expr {max($margin, $port_margin)}]] {
    set wanted [expr {[get_property [get_property $path_end startpoint] is_port] ? $port_margin : $margin}]
    set slack [get_property $path_end slack]
    if {$slack < $wanted} {
      lappend misses [list [get_full_name [get_property $path_end endpoint]] [expr {$wanted - $slack}]]
    }
  }
  set out [open $level_dir/hold_eco_$corner.txt w]
  set count 0
  foreach miss $misses {
    lassign $miss name missing
    puts $out [list $name $missing [get_property [get_pins $name] slack_max]]
    incr count
  }
  close $out
  puts "hold_eco: $corner $count endpoints under $margin ps of hold slack ($port_margin ps from input ports)"
  lap "timing at $corner"
  exit
}

# Delay cells
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/design_setup.tcl
if {[[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] eq "NULL"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
lap "read database, views and parasitics"

proc front_cell {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}
proc corner_slack {pin corner} {
  set path [find_timing_paths -path_delay min -corner $corner -to $pin]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

# Shortfalls from the sessions of one corner. This session loads both
# corners, so the port budgets' reference register can differ from theirs:
# it judges each cell by the change in slack that it makes, never by its own
# slack.
set shortfall [dict create]
foreach corner {SS FF} {
  set list [open $level_dir/hold_eco_$corner.txt]
  while {[gets $list line] >= 0} {
    lassign $line name missing
    dict set shortfall $name $corner $missing
  }
  close $list
}
puts "hold_eco: [dict size $shortfall] endpoints under their margin at SS or FF"

# Each endpoint gets RVT delay cells in front of it, one at a time and up to
# four, the smallest that covers what is left at FF, or the largest, until
# the shortfall is gone at both corners, while setup at the pin keeps 40 ps.
# The new nets carry no parasitics here, so the routed figures are judged
# after re-extraction.
set cells {HB1xp67_ASAP7_75t_R 11 HB2xp67_ASAP7_75t_R 19 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_R 1e6}
set choices [open $::env(HOLD_ECO_FILE) w]
dict for {name missing} $shortfall {
  set pin [get_pins $name]
  set left_ss [expr {[dict exists $missing SS] ? [dict get $missing SS] : 0.0}]
  set left_ff [expr {[dict exists $missing FF] ? [dict get $missing FF] : 0.0}]
  set load $pin
  set added {}
  while {[llength $added] < 4 && ($left_ss > 0 || $left_ff > 0) && [get_property $pin slack_max] > 40} {
    foreach {cell covers} $cells {
      if {$left_ff <= $covers} {
        break
      }
    }
    set before_ss [corner_slack $pin SS]
    set before_ff [corner_slack $pin FF]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $load -buffer_name hold_eco -net_name hold_eco_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set load [get_pins [[front_cell $load] getName]/A]
    set left_ss [expr {$left_ss - ([corner_slack $pin SS] - $before_ss)}]
    set left_ff [expr {$left_ff - ([corner_slack $pin FF] - $before_ff)}]
    lappend added $cell
  }
  # hold_eco_route.py puts each listed cell straight in front of the pin, so
  # the cell next to the pin here is listed last
  foreach cell [lreverse $added] {
    puts $choices [list $name $cell 1]
  }
  puts [format "hold_eco: %s %s, left SS %.1f ps FF %.1f ps, setup %.1f ps" $name \
    [expr {$added eq "" ? "no cell" : [join $added +]}] $left_ss $left_ff [get_property $pin slack_max]]
}
close $choices
lap "choice of delay cells"
