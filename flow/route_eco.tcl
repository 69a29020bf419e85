# Route ECO on the detailed-routed database: timing repair on the extracted
# parasitics at both corners, then the nets of the changed cells and of the
# router's remaining violations are ripped up and routed again, in up to
# ECO_ROUNDS rounds. Each round writes route_eco_N.rpt; the stage fails when a
# report can't be read, and prints what is left, which the sign-off drc,
# routing and slack checks then judge.
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
set level_dir $::env(LEVEL_DIR)
set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)

# ASAP7 has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
proc extract {name} {
  global level_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/$name.spef
  read_spef -corner SS $level_dir/$name.spef
  read_spef -corner FF $level_dir/$name.spef
}

# Worst slack over both corners: setup binds at SS, hold at either
proc report_slack {when} {
  puts [format "route_eco: %s setup WNS %.1f ps, hold WNS %.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Signal nets named in a router report, and the number of violations in it
proc report_nets {path} {
  if {![file exists $path]} {
    error "route_eco: there is no report $path"
  }
  set file [open $path]
  set violations 0
  set nets {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $file
  return [list $violations [lsort -unique $nets]]
}

# Rips up the wires of the named signal nets; returns how many had one
proc rip_up {names} {
  global block
  set ripped 0
  foreach name $names {
    # The router's report escapes brackets that the database may not
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route_eco: no net $name in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  return $ripped
}

# Timing repair
extract eco_before
report_slack before
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend changed [$net getName]
    }
  }
}
set changed [lsort -unique $changed]
puts "route_eco: [rip_up $changed] nets of changed cells ripped up"
global_route -end_incremental
check_placement -verbose
global_connect

# Routing, with the router's remaining violations ripped up first
lassign [report_nets $level_dir/route_drc.rpt] violations nets
puts "route_eco: $violations violations in route_drc.rpt, [rip_up $nets] nets ripped up: $nets"
set round 0
while {1} {
  incr round
  set report $level_dir/route_eco_$round.rpt
  detailed_route \
    -output_drc $report \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1
  lassign [report_nets $report] violations nets
  puts "route_eco: $violations violations after round $round"
  if {$violations == 0 || $round >= $::env(ECO_ROUNDS)} {
    break
  }
  set ripped [rip_up $nets]
  puts "route_eco: round [expr {$round + 1}] rips up $ripped nets: $nets"
  if {$ripped == 0} {
    break
  }
}
puts "route_eco: $violations violations left"
check_antennas -report_file $level_dir/antenna.rpt

extract eco_after
report_slack after
write_db $::env(STAGE_OUT)
