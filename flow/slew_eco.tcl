# Slew ECO on a routed level, ahead of the timing ECO
# Two limits of the specification are read on the routed wires here.
#
# Clock pins: 60 ps of slew at TT. The tree stage sizes a leaf driver on the
# clock-pin load of its group alone, with no allowance for the group's wire:
# on the first routed top of release 1.2 the BUFx8 of clknet_near_16 drove
# 13 gate and delay-cell pins (26.8 fF) spread over 68 um of the strip,
# 20.4 fF of wire on top, and its gates read 64.8 ps at TT. The driver of each
# clock net with a pin over CLOCK_SLEW_LIMIT less CLOCK_SLEW_MARGIN moves one
# size up, round by round, until none is over or a driver has no larger size.
# A larger driver brings its pins' clock earlier, and so costs setup at gates
# whose enables come from far: keep the margin small (plan, section "Routing
# and timing ECO").
#
# Signal pins: the Liberty limit of 320 ps at SS. The strip and the channel
# between the slice rows are 124 um apart, and the only layer that the slices
# leave free is M7, which the top's straps share: the router takes most nets
# from the strip to that channel down the 12 um columns between the slices on
# M3 to M5, for about twice their span. On the first complete top of release
# 1.2 five repeater inputs read 327 to 365 ps there, and a rule of twice the
# width and spacing on M4 to M7 for such nets left 258 router markers after
# eight passes. A load pin over the limit less SIGNAL_SLEW_MARGIN percent, at
# least twice its driver's output slew (so that the wire, not the driver, makes
# it), is instead driven through a new SIGNAL_SLEW_BUFFER placed in the rows
# at the point that makes the longer of its two Manhattan spans shortest: for
# a net from the strip to the channel, in the column beside it, half way down.
# A pin over the limit that its driver makes is listed and left.
#
# The resized and new cells are then legalized with every other cell locked,
# and the nets of the resized cells and the split nets lose their wires and get
# new guides; hold_eco_route.py routes them.
#
# SLEW_ECO_STEP=clock (a TT session) writes SLEW_ECO_DIR/swaps.txt,
# SLEW_ECO_STEP=signal (an SS session) SLEW_ECO_DIR/buffers.txt, and
# SLEW_ECO_STEP=place applies both and writes SLEW_ECO_DIR/hold_eco_placed.odb
# for the router, or STAGE_OUT directly when nothing is to change.
set start [clock milliseconds]
proc lap {label} {
  puts [format "slew_eco: %-28s %6.1f s" $label [expr {([clock milliseconds] - $::start) / 1000.0}]]
  set ::start [clock milliseconds]
}

set step $::env(SLEW_ECO_STEP)
set eco_dir $::env(SLEW_ECO_DIR)
file mkdir $eco_dir
set swap_file $eco_dir/swaps.txt
set buffer_file $eco_dir/buffers.txt
set spef $eco_dir/before.spef
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
set block [ord::get_db_block]

# Each driver's next size: the buffers of the flow's Vt, and the clock gate
# of the tree (ICGx4 at the top's direct gates). A driver off these ladders
# is reported and left.
set ladders {
  {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc next_size {master} {
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master -> base flavour]} {
    return ""
  }
  foreach ladder $::ladders {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$flavour
    }
  }
  return ""
}
proc pin_slew {term} {
  return [get_property [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max]
}
proc term_name {term} {
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

if {$step eq "clock"} {
  source $::env(FLOW_DIR)/libs.tcl
  if {$corner ne "TT"} {
    error "slew_eco: the clock-pin limit is judged at TT, and this session reads $corner"
  }
  source $::env(FLOW_DIR)/design_setup.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  lap "extraction"

  set limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(CLOCK_SLEW_MARGIN)}]
  # Clock pins: every register's, latch's and clock gate's CLK, and a hard
  # block's clock pin, which its own tree takes on
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK"} {
          lappend pins $term
        }
      }
    } elseif {[regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  if {$pins eq ""} {
    error "slew_eco: no clock pin found"
  }
  proc over_limit {} {
    set rows {}
    foreach term $::pins {
      set slew [pin_slew $term]
      if {$slew > $::limit} {
        lappend rows [list $term $slew]
      }
    }
    return $rows
  }

  set swaps [dict create]
  set left {}
  for {set round 1} {$round <= 6} {incr round} {
    set over [over_limit]
    set worst [expr {$over eq "" ? 0.0 : [tcl::mathfunc::max {*}[lmap row $over {lindex $row 1}]]}]
    puts [format "slew_eco: round %d, %d clock pins over %.1f ps at TT, worst %.1f ps" $round [llength $over] $limit $worst]
    set chosen [dict create]
    foreach row $over {
      lassign $row term slew
      set net [$term getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "slew_eco: [$net getName] has no driver"
      }
      set cell [$driver getInst]
      set name [$cell getName]
      if {[dict exists $chosen $name]} {
        continue
      }
      set bigger [next_size [[$cell getMaster] getName]]
      if {$bigger eq "" || [[ord::get_db] findMaster $bigger] eq "NULL"} {
        lappend left [format "%s %.1f ps on %s, its driver %s %s has no larger size" \
          [term_name $term] $slew [$net getName] $name [[$cell getMaster] getName]]
        continue
      }
      dict set chosen $name $bigger
      puts [format "slew_eco: %s %.1f ps on %s (%d pins): %s %s -> %s" [[$term getInst] getName] $slew \
        [$net getName] [llength [$net getITerms]] $name [[$cell getMaster] getName] $bigger]
    }
    if {![dict size $chosen]} {
      break
    }
    dict for {name master} $chosen {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      dict set swaps $name $master
    }
  }
  foreach line [lsort -unique $left] {
    puts "slew_eco: left: $line"
  }
  set out [open $swap_file w]
  dict for {name master} $swaps {
    puts $out [list $name $master]
  }
  close $out
  set worst 0.0
  foreach term $pins {
    set worst [expr {max($worst, [pin_slew $term])}]
  }
  puts [format "slew_eco: %d clock drivers to resize; after them %d clock pins over %.1f ps, worst %.1f ps at TT" \
    [dict size $swaps] [llength [over_limit]] $limit $worst]
  lap "choice"
  exit
}

if {$step eq "signal"} {
  source $::env(FLOW_DIR)/libs.tcl
  source $::env(FLOW_DIR)/design_setup.tcl
  read_spef $spef
  # The violators under a limit tightened by the margin. The tightened limit
  # is an SDC limit of this session alone.
  set liberty_limit $::env(SIGNAL_SLEW_LIMIT)
  set limit [expr {$liberty_limit * (100.0 - $::env(SIGNAL_SLEW_MARGIN)) / 100.0}]
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $eco_dir/signal_slew_$corner.rpt
  set split [dict create]
  set left {}
  set left_nets {}
  set count 0
  set report [open $eco_dir/signal_slew_$corner.rpt]
  while {[gets $report line] >= 0} {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    incr count
    # The first field as printed, its brackets still escaped for get_pins
    regexp {^(\S+)} $line -> name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "slew_eco: no pin $name, read from report_check_types"
    }
    set slew [get_property $pin slew_max]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} {
      error "slew_eco: no database net for $name"
    }
    set net_name [$db_net getName]
    if {[$db_net getSigType] eq "CLOCK"} {
      lappend left [format "%s %.1f ps: a clock net, for the clock part" $name $slew]
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_slew [expr {$driver eq "" ? 0.0 : [get_property $driver slew_max]}]
    if {[get_property $pin direction] eq "output" || $slew < 2.0 * $driver_slew} {
      lappend left [format "%s %.1f ps, its driver %.1f ps: set by the driver, not the wire" $name $slew $driver_slew]
      continue
    }
    if {![dict exists $split $net_name]} {
      dict set split $net_name [dict create pins {} why {}]
    }
    dict with split $net_name {
      lappend pins $name
      lappend why [format "%s %.1f ps, its driver %.1f ps" $name $slew $driver_slew]
    }
  }
  close $report
  foreach line [lsort -unique $left] {
    puts "slew_eco: left: $line"
  }

  # A point in the rows for each new buffer. Along a row the longer of the
  # two spans is least where they are equal, at an end of the row, or at the
  # driver's or the loads' x: those are the candidates.
  set dbu [$block getDbUnitsPerMicron]
  proc term_xy {term} {
    lassign [$term getAvgXY] ok x y
    if {!$ok} {
      error "slew_eco: [term_name $term] has no pin shape"
    }
    return [list $x $y]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] + $dbu}] [expr {[$box xMax] - 5 * $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set out [open $buffer_file w]
  set index 0
  dict for {net_name entry} $split {
    set db_net [$block findNet $net_name]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      error "slew_eco: $net_name has no driver in the database"
    }
    lassign [term_xy $driver] xd yd
    set xl 0
    set yl 0
    set pins [dict get $entry pins]
    foreach name $pins {
      set term [sta::sta_to_db_pin [get_pins $name]]
      if {$term eq "NULL"} {
        error "slew_eco: $name is no instance pin"
      }
      lassign [term_xy $term] x y
      set xl [expr {$xl + $x / double([llength $pins])}]
      set yl [expr {$yl + $y / double([llength $pins])}]
    }
    set best {}
    foreach row $rows {
      lassign $row x0 x1 y
      if {$x1 <= $x0} {
        continue
      }
      set k [expr {abs($y - $yd) - abs($y - $yl)}]
      foreach x [list $x0 $x1 $xd $xl [expr {($xd + $xl - $k) / 2.0}] [expr {($xd + $xl + $k) / 2.0}]] {
        set x [expr {min(max($x, $x0), $x1)}]
        set d1 [expr {abs($x - $xd) + abs($y - $yd)}]
        set d2 [expr {abs($x - $xl) + abs($y - $yl)}]
        set cost [expr {max($d1, $d2)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $d1 $d2]
        }
      }
    }
    lassign $best cost x y d1 d2
    set direct [expr {(abs($xl - $xd) + abs($yl - $yd)) / double($dbu)}]
    if {$cost / double($dbu) >= $direct} {
      lappend left_nets [format "%s: no point in the rows shortens its %.1f um span" $net_name $direct]
      continue
    }
    incr index
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    puts $out [list $net_name $pins $x $y slew_buffer_$index slew_net_$index]
    puts [format "slew_eco: split %s at (%.1f, %.1f): %.1f um from its driver %s and %.1f um from its loads, %.1f um apart; %s" \
      $net_name $x $y [expr {$d1 / double($dbu)}] [term_name $driver] [expr {$d2 / double($dbu)}] $direct \
      [join [dict get $entry why] "; "]]
  }
  close $out
  foreach line $left_nets {
    puts "slew_eco: left: $line"
  }
  puts [format "slew_eco: %d signal pins over %.1f ps at %s (Liberty %.1f ps less %s%%), %d nets to split" \
    $count $limit $corner $liberty_limit $::env(SIGNAL_SLEW_MARGIN) $index]
  lap "signal slew at $corner"
  exit
}

# Resize, split, legalize, and new guides for the nets of both
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/design_setup.tcl
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set swaps [dict create]
set list [open $swap_file]
while {[gets $list line] >= 0} {
  dict set swaps {*}$line
}
close $list
set buffers {}
set list [open $buffer_file]
while {[gets $list line] >= 0} {
  lappend buffers $line
}
close $list
if {![dict size $swaps] && $buffers eq ""} {
  puts "slew_eco: nothing to change; the routed database goes on unchanged"
  write_db $::env(STAGE_OUT)
  exit
}
global_route -start_incremental -allow_congestion
set placement [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $swaps [$inst getName]] && ![$inst isFixed]} {
    dict set placement $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set touched [dict create]
dict for {name master} $swaps {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setPlacementStatus PLACED
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set buffer_master $::env(SIGNAL_SLEW_BUFFER)
foreach entry $buffers {
  lassign $entry net_name pins x y buffer_name new_net
  insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name $buffer_name -net_name $new_net
  # insert_buffer appends a number to both names: find the buffer as the new
  # driver of the first load
  set load [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
  set driver [[$load getNet] getFirstOutput]
  set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$inst eq "NULL" || ![string match ${buffer_name}* [$inst getName]]} {
    error "slew_eco: insert_buffer put no $buffer_name ahead of [lindex $pins 0] on $net_name"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  puts "slew_eco: [$inst getName] [[$inst getMaster] getName] at ([lindex [$inst getLocation] 0], [lindex [$inst getLocation] 1]) on $net_name"
}
detailed_placement
dict for {inst status} $placement {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect
lap "resize, buffers and legalization"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "slew_eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
pin_access
set_thread_count $::env(THREADS)
write_db $eco_dir/hold_eco_placed.odb
lap "guides and pin access"
