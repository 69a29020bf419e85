# Setup ECO on the detailed-routed database by threshold-voltage swaps alone.
# A swap between flavours keeps the cell's outline and every pin shape, so no
# wire changes and the routing stays as the router left it. Hold is reported
# and not repaired here, since a hold buffer needs new routing.
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
set level_dir $::env(LEVEL_DIR)
set block [ord::get_db_block]

# ASAP7 has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/vt_eco.spef
read_spef -corner SS $level_dir/vt_eco.spef
read_spef -corner FF $level_dir/vt_eco.spef

# Worst slack over both corners: setup binds at SS, hold at either
proc report_slack {when} {
  puts [format "vt_eco: %s setup WNS %.1f ps, hold WNS %.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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
      dict set candidates [get_full_name $cell] [regsub {_L$} $master _SL]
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
  puts [format "vt_eco: round %d swaps %d cells, setup WNS %.1f ps" $round [dict size $candidates] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Every change must be a swap in place: same instances, same outline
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
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "vt_eco: $name changed outline from [$old getName] to [$new getName]"
  }
  puts "vt_eco: $name [$old getName] -> [$new getName]"
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "vt_eco: the instance count changed"
}
puts "vt_eco: $swapped cells swapped in place"
report_slack after
report_checks -path_delay max -group_path_count 5 -digits 1 > $level_dir/vt_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $level_dir/vt_eco_hold.rpt

write_db $::env(STAGE_OUT)
