# Scan chains stitched again on the built clock tree
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Registers by clock port and leaf net
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_pin {inst} {
  return [sta::find_pin "[$inst getName]/CLK"]
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
foreach inst $registers {
  set net [[$inst findITerm CLK] getNet]
  set port [clock_port $net]
  if {$port eq ""} {
    error "scan_restitch: [$inst getName] has no clock port"
  }
  lappend leaf_registers($port,[$net getName]) $inst
}

# Old scan connections
# Each SI pin leaves its net, and buffers that then drive nothing go with it,
# but for the input buffers of the scan_in ports: a chain's first register
# hung straight on its port breaks the rule that every port meets a buffer.
foreach inst $registers {
  [$inst findITerm SI] disconnect
}
proc port_buffer {inst} {
  set input [$inst findITerm A]
  return [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0}]
}
set removed 0
for {set pass 0} {$pass < 16} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [port_buffer $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || ([llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0)} {
      lappend idle $inst
    }
  }
  if {$idle eq ""} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan_restitch: [llength $registers] registers, $removed buffers of the old chains removed"
estimate_parasitics -placement

# Leaf arrivals
# With both corners loaded, the early arrival is the one at FF.
proc leaf_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [get_property [clock_pin $inst] arrival_min_rise]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# Registers of one leaf follow each other along a serpentine of rows, from
# the end nearest the point where the chain arrives
proc leaf_order {insts from} {
  set rows [dict create]
  foreach inst $insts {
    lassign [centre $inst] x y
    dict lappend rows [expr {int($y / (5 * $::dbu))}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $rows]]
  lassign $from from_x from_y
  if {abs([lindex $keys end] * 5 * $::dbu - $from_y) < abs([lindex $keys 0] * 5 * $::dbu - $from_y)} {
    set keys [lreverse $keys]
  }
  set first_row [lsort -real -index 0 [dict get $rows [lindex $keys 0]]]
  set west_first [expr {abs([lindex $first_row 0 0] - $from_x) <= abs([lindex $first_row end 0] - $from_x)}]
  set order {}
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$west_first} {
      set row [lreverse $row]
    }
    set west_first [expr {!$west_first}]
    foreach item $row {
      lappend order [lindex $item 1]
    }
  }
  return $order
}

# Clock nets from a leaf up to its port. The derates count in full on the
# clock path that two registers do not share, so of two leaves of about the
# same arrival the one that shares more of the tree makes the better hop.
proc clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set path [linsert $path 0 [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}
proc shared_depth {a b} {
  set shared 0
  foreach x $::clock_paths($a) y $::clock_paths($b) {
    if {$x ne $y} {
      break
    }
    incr shared
  }
  return $shared
}
foreach key [array names leaf_registers] {
  set net [[[lindex $leaf_registers($key) 0] findITerm CLK] getNet]
  set clock_paths([$net getName]) [clock_path $net]
}

# Chains
# A port's registers are split into bands by x, one a chain. In a band, the
# chain takes the leaves in falling order of clock arrival at FF, so that a
# hop launches no earlier than it captures and the skew adds to hold margin.
# Leaves within arrival_window of the latest one left count as equal. Of
# those, the one that shares the most of the tree with the last leaf comes
# next, and the nearest of equals, because a strict order would cross the band
# for every hop between leaves.
set arrival_window $::env(SCAN_ARRIVAL_WINDOW)
set sync_first_stage $::env(SYNC_FIRST_STAGE)
set chain_nets {}
foreach entry [split $::env(SCAN_PLAN) ,] {
  lassign [split $entry :] port first count
  set groups {}
  foreach key [lsort [array names leaf_registers $port,*]] {
    set net [string range $key [string length $port,] end]
    set insts $leaf_registers($key)
    set sum 0
    foreach inst $insts {
      set sum [expr {$sum + [lindex [centre $inst] 0]}]
    }
    lappend groups [list [expr {$sum / [llength $insts]}] $net [leaf_arrival $insts] $insts]
  }
  set total [::tcl::mathop::+ {*}[lmap group $groups {llength [lindex $group 3]}]]
  set size [expr {($total + $count - 1) / $count}]
  if {$size > 1500} {
    error "scan_restitch: $port has $total registers, chains of $size"
  }

  # Bands, a leaf split where a band ends
  set bands {}
  set band {}
  set filled 0
  foreach group [lsort -real -index 0 $groups] {
    lassign $group x net arrival insts
    while {[llength $insts] > 0} {
      set room [expr {$size - $filled}]
      set part [lrange $insts 0 [expr {$room - 1}]]
      set insts [lrange $insts $room end]
      lappend band [list $net $arrival $part]
      incr filled [llength $part]
      if {$filled == $size} {
        lappend bands $band
        set band {}
        set filled 0
      }
    }
  }
  if {$band ne ""} {
    lappend bands $band
  }

  for {set index 0} {$index < $count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[[expr {$first + $index}]\]"]
    set here [centre [lindex [lindex $bands $index 0 2] 0]]
    set left [lsort -real -decreasing -index 1 [lindex $bands $index]]
    set here_net [lindex $left 0 0]
    set chain {}
    while {$left ne ""} {
      set latest [lindex $left 0 1]
      set best 0
      set best_distance ""
      set best_shared -1
      for {set candidate 0} {$candidate < [llength $left] && [lindex $left $candidate 1] >= $latest - $arrival_window} {incr candidate} {
        lassign [centre [lindex $left $candidate 2 0]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        set shared [shared_depth $here_net [lindex $left $candidate 0]]
        if {$shared > $best_shared || ($shared == $best_shared && $distance < $best_distance)} {
          set best $candidate
          set best_distance $distance
          set best_shared $shared
        }
      }
      set ordered [leaf_order [lindex $left $best 2] $here]
      lappend chain {*}$ordered
      set here [centre [lindex $ordered end]]
      set here_net [lindex $left $best 0]
      set left [lreplace $left $best $best]
    }

    # A chain never ends on a synchronizer's first stage
    if {[regexp $sync_first_stage [[lindex $chain end] getName]]} {
      for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {![regexp $sync_first_stage [[lindex $chain $last] getName]]} {
          break
        }
      }
      set moved [lindex $chain $last]
      set chain [concat [lreplace $chain $last $last] [list $moved]]
    }

    # SDFH has only QN, so every stage of a chain inverts
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_[expr {$first + $index}]"]
      $scan_in connect $net
    }
    foreach term [$net getITerms] {
      if {[port_buffer [$term getInst]]} {
        set net [[[$term getInst] findITerm Y] getNet]
        break
      }
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_qn_[$inst getName]"]
      }
      set net [$output getNet]
    }
    lappend chain_nets [list [expr {$first + $index}] $port $chain $net]
  }
}

# Each chain's new last register drives its scan_out. At the top that is the
# chain's scan_out gate, which moves beside the register. At the slice it is
# the port's output buffer, which stays beside the port, or the port itself.
foreach item $chain_nets {
  lassign $item index port chain net
  set gate [$block findInst scan_out_gate_$index]
  if {$gate ne "NULL"} {
    set input [$gate findITerm A]
    $input disconnect
    $input connect $net
    set location [[lindex $chain end] getLocation]
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    continue
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL"} {
    error "scan_restitch: chain $index has neither scan_out_gate_$index nor a scan_out\[$index\] port"
  }
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
}
detailed_placement
estimate_parasitics -placement

# Scan-input hold slack by bins, at each corner
proc scan_histogram {when} {
  set bins {-1000 -30 -20 -10 0 8 20 1000}
  foreach corner {SS FF} {
    set counts [lrepeat [llength $bins] 0]
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 1000 -to [get_pins -hierarchical */SI]] {
      set slack [get_property $path slack]
      for {set bin 1} {$bin < [llength $bins]} {incr bin} {
        if {$slack < [lindex $bins $bin]} {
          lset counts $bin [expr {[lindex $counts $bin] + 1}]
          break
        }
      }
    }
    set line "scan_restitch: $corner hold slack at scan inputs $when"
    for {set bin 1} {$bin < [llength $bins]} {incr bin} {
      append line [format "  %s..%s: %d" [lindex $bins [expr {$bin - 1}]] [lindex $bins $bin] [lindex $counts $bin]]
    }
    puts $line
  }
}

# Lockups
# A hop whose hold slack at SS or FF is still below -LOCKUP_SHORTFALL ps, with
# the shared clock path credited, takes a lockup latch clocked by its launch
# register. The latch opens while the clock is low, so it adds no shift edge,
# and the capture register sees the new bit half a cycle after the launch.
scan_histogram "before lockups"
set shortfall $::env(LOCKUP_SHORTFALL)
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockup_count 0
set hop_slack [dict create]
foreach corner {SS FF} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 1000 -to [get_pins -hierarchical */SI]] {
    set name [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName]
    set slack [get_property $path slack]
    if {![dict exists $hop_slack $name] || $slack < [lindex [dict get $hop_slack $name] 0]} {
      dict set hop_slack $name [list $slack $corner]
    }
  }
}
set lockups [dict create]
foreach item $chain_nets {
  lassign $item index port chain net
  foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
    set name [$capture getName]
    if {![dict exists $hop_slack $name]} {
      continue
    }
    lassign [dict get $hop_slack $name] slack corner
    if {$slack >= -$shortfall} {
      continue
    }
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockup_count]
    $latch setLocation {*}[$capture getLocation]
    $latch setPlacementStatus PLACED
    set hop [[$capture findITerm SI] getNet]
    [$capture findITerm SI] disconnect
    [$latch findITerm D] connect $hop
    set latched [odb::dbNet_create $block scan_lockup_net_$lockup_count]
    [$latch findITerm Q] connect $latched
    [$capture findITerm SI] connect $latched
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    dict set lockups [$capture getName] scan_lockup_$lockup_count
    puts [format "scan_restitch: lockup scan_lockup_%d from %s to %s, hold slack %.1f ps at %s" $lockup_count \
      [$launch getName] [$capture getName] $slack $corner]
    incr lockup_count
  }
}
global_connect
detailed_placement
check_placement -verbose

# Chain report: the register count of a chain is its shift depth, and a
# lockup line sits between the two registers of its hop
set report [open $::env(CHAIN_REPORT) w]
foreach item $chain_nets {
  lassign $item index port chain net
  set latches [llength [lmap inst $chain {expr {[dict exists $lockups [$inst getName]] ? 1 : [continue]}}]]
  puts $report "chain $index $port [llength $chain] lockups $latches"
  set length 0
  set previous ""
  foreach inst $chain {
    if {[dict exists $lockups [$inst getName]]} {
      puts $report "  lockup [dict get $lockups [$inst getName]]"
    }
    puts $report "  [$inst getName]"
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  puts [format "scan_restitch: chain %d %s, %d registers, %d lockups, %.0f um between registers, ends on %s" \
    $index $port [llength $chain] $latches [expr {double($length) / $dbu}] [[lindex $chain end] getName]]
}
close $report

estimate_parasitics -placement
scan_histogram "after lockups"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(STAGE_OUT)
