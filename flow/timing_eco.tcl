# Timing ECO on the detailed-routed database by threshold-voltage swaps alone.
# A swap between flavours keeps the cell's outline and every pin shape, so no
# wire changes and the routing stays as the router left it. Setup swaps go one
# flavour faster and hold swaps one slower, so RVT is read here as well.
# Extraction drops the router's patches, so this session only chooses the
# swaps, and apply_swaps.tcl makes them on the routed database. Cells go by
# their database names, which keep the netlist's escapes.
read_db $::env(STAGE_IN)
set ::env(FLOW_VT) "$::env(FLOW_VT) RVT"
source $::env(FLOW_DIR)/corners.tcl
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
set level_dir $::env(LEVEL_DIR)
set block [ord::get_db_block]

# ASAP7 has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/vt_eco.spef

# A swap drops the parasitics of the nets on the cell's pins, and the wires
# stay as they are, so every round reads the same extraction again
proc annotate {} {
  read_spef -corner SS $::level_dir/vt_eco.spef
  read_spef -corner FF $::level_dir/vt_eco.spef
}
annotate

# Worst slack over both corners: setup binds at SS, hold at either
proc report_slack {when} {
  puts [format "vt_eco: %s setup WNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

report_slack before
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# The worst paths' LVT logic cells swap to SLVT, a round at a time, until
# setup is met or no candidate is left. Flops, clock gates and the clock
# tree keep their flavour.
proc swap_candidates {} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(ICG|DFF|SDF|DHL|DLL)} $master] || ![string match *_ASAP7_75t_L $master]} {
        continue
      }
      dict set candidates [[sta::sta_to_db_inst $cell] getName] [regsub {_L$} $master _SL]
    }
  }
  return $candidates
}
for {set round 1} {$round <= 10 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set candidates [swap_candidates]
  if {![dict size $candidates]} {
    break
  }
  dict for {name master} $candidates {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  annotate
  puts [format "vt_eco: round %d swaps %d cells, setup WNS %.1f ps" $round [dict size $candidates] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Slew: the driver of each net with a pin over its limit swaps from LVT to
# SLVT, the stronger flavour of the same outline
report_check_types -max_slew -violators > $level_dir/vt_eco_slew.rpt
set slow_drivers {}
set report [open $level_dir/vt_eco_slew.rpt]
while {[gets $report line] >= 0} {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_L $master]} {
      dict set slow_drivers [[sta::sta_to_db_inst $cell] getName] [regsub {_L$} $master _SL]
    }
  }
}
close $report
dict for {name master} $slow_drivers {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
annotate
puts [format "vt_eco: slew swaps %d drivers, setup WNS %.1f ps, hold WNS %.1f ps" [dict size $slow_drivers] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Hold: on each failing path, the data-path cell with the most setup slack
# swaps one flavour slower, if setup through it keeps 40 ps. A round that
# costs setup is taken back. Only buffers and inverters go to RVT, since the
# one-corner sessions of the reports and views read RVT for those alone.
proc slower_master {master} {
  if {[string match *_ASAP7_75t_SL $master]} {
    return [regsub {_SL$} $master _L]
  }
  if {[regexp {^(BUF|INV)\w*_ASAP7_75t_L$} $master]} {
    return [regsub {_L$} $master _R]
  }
  return ""
}
proc hold_candidates {setup_margin} {
  # A slack query frees the path ends, so their pins are read out first
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -slack_max 0] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
    lappend paths $pins
  }

  set candidates {}
  foreach pins $paths {
    set best ""
    set best_slack $setup_margin
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set slower [slower_master $master]
      if {[regexp {^(ICG|DFF|SDF|DHL|DLL)} $master] || $slower eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack >= $best_slack} {
        set best [list [[sta::sta_to_db_inst $cell] getName] $slower]
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set candidates {*}$best
    }
  }
  return $candidates
}
set setup_floor [expr {min([sta::worst_slack_cmd max], 0.0)}]
for {set round 1} {$round <= 10 && [sta::worst_slack_cmd min] < 0} {incr round} {
  set candidates [hold_candidates 40]
  if {![dict size $candidates]} {
    break
  }
  set undo {}
  dict for {name master} $candidates {
    set inst [$block findInst $name]
    lappend undo $inst [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  annotate
  puts [format "vt_eco: hold round %d swaps %d cells, hold WNS %.1f ps, setup WNS %.1f ps" $round \
    [dict size $candidates] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {[sta::worst_slack_cmd max] < $setup_floor} {
    foreach {inst master} $undo {
      $inst swapMaster $master
    }
    annotate
    puts "vt_eco: hold round $round taken back"
    break
  }
}

# The chosen swaps, one line each
set swaps [open $::env(SWAP_FILE) w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "vt_eco: $name is new"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  puts "vt_eco: $name [$old getName] -> [$new getName]"
  puts $swaps [list $name [$new getName]]
  incr swapped
}
close $swaps
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "vt_eco: the instance count changed"
}
puts "vt_eco: $swapped cells to swap"
report_slack after
report_checks -path_delay max -group_path_count 5 -digits 1 > $level_dir/vt_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $level_dir/vt_eco_hold.rpt
