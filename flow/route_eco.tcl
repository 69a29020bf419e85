# Route ECO on the detailed-routed database: the nets of the violations that
# the router left are ripped up and routed again from their guides, in up to
# ECO_ROUNDS rounds. Each round writes route_eco_N.rpt; the stage fails when
# a report can't be read, and reports (without failing) what is left, which
# the sign-off drc and routing checks then judge.
read_db $::env(STAGE_IN)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)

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

set block [ord::get_db_block]
set report $level_dir/route_drc.rpt
lassign [report_nets $report] violations nets
puts "route_eco: $violations violations in $report"
set round 0
while {$violations > 0 && $round < $::env(ECO_ROUNDS)} {
  incr round
  set ripped 0
  foreach name $nets {
    set net [$block findNet $name]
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
  puts "route_eco: round $round rips up $ripped nets: $nets"
  if {$ripped == 0} {
    puts "route_eco: no signal net to rip up; the violations stay"
    break
  }
  set report $level_dir/route_eco_$round.rpt
  detailed_route \
    -output_drc $report \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1
  lassign [report_nets $report] violations nets
  puts "route_eco: $violations violations after round $round"
}
puts "route_eco: $violations violations left"
check_antennas -report_file $level_dir/antenna.rpt

write_db $::env(STAGE_OUT)
