# Top clock tree: a trunk of placed buffers to the slice clock pins, taps for
# the top's own registers on the branch of the slice they serve, the tree
# builder below the taps, and delay cells that balance it all at SS and FF
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/design_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# A copy of a clock gate at (x, y) on the given clock, with the gate's
# enables, driving a new clock net
proc gate_copy {gate name x y clock net_name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  [$copy findITerm CLK] connect $clock
  foreach pin {ENA SE} {
    set enable [[$gate findITerm $pin] getNet]
    if {$enable ne "NULL"} {
      [$copy findITerm $pin] connect $enable
    }
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  return $net
}

# A delay cell beside the cell of one clock pin, between the pin and its net
proc delay_before {term master} {
  set inst [$term getInst]
  set location [$inst getLocation]
  set name clkdelay_$::delay_count
  incr ::delay_count
  set net [clock_buffer $name $master [lindex $location 0] [lindex $location 1] [$term getNet]]
  $term disconnect
  $term connect $net
}
set delay_count 0

# Slices and their clock pins
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set near_y [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMin}]]
set near {}
set far {}
foreach slice $slices {
  set box [[$slice findITerm core_clk] getBBox]
  set pin_x([$slice getName]) [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y([$slice getName]) [$box yMin]
  if {[[$slice getBBox] yMin] == $near_y} {
    lappend near $slice
  } else {
    lappend far $slice
  }
}
set near_top [[lindex $near 0] getBBox]
set far_top [[lindex $far 0] getBBox]
set row_y [expr {([$near_top yMin] + [$far_top yMax]) / 2}]
set strip_y [expr {[$near_top yMax] + 14 * $dbu}]

# Clock sinks leave the root nets while the trunk is built
set root_net [[$block findBTerm core_clk] getNet]
set root_box [[$block findBTerm core_clk] getBBox]
set sinks [$root_net getITerms]
foreach term $sinks {
  $term disconnect
}
set register_net [[$block findBTerm reg_clk] getNet]
set register_sinks [$register_net getITerms]
foreach term $register_sinks {
  $term disconnect
}

# Trunk
# The root drives a hub in the strip above the channel of each pair of
# columns. A hub drives the near row's branches along the strip and the far
# row's down that channel to the channel between the rows. Both have five
# stages to the slice pin. The near branches' two middle stages stand in for
# the far row's two channel stages, and delay cells ahead of them make up the
# rest of the far row's longer wire.
set root_out [clock_buffer clkbuf_trunk_root BUFx16f_ASAP7_75t_L \
  [$root_box xMin] [expr {[$root_box yMin] - 5 * $dbu}] $root_net]
foreach half {west east} pair {{0 1} {2 3}} {
  set left [lindex $near [lindex $pair 0]]
  set right [lindex $near [lindex $pair 1]]
  set channel_x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
  set hub_out [clock_buffer clkbuf_trunk_$half BUFx16f_ASAP7_75t_L $channel_x $strip_y $root_out]
  set channel_out [clock_buffer clkbuf_trunk_${half}_channel BUFx12f_ASAP7_75t_L \
    $channel_x [expr {($strip_y + $row_y) / 2}] $hub_out]
  set row_out [clock_buffer clkbuf_trunk_${half}_row BUFx12f_ASAP7_75t_L $channel_x $row_y $channel_out]
  foreach column $pair {
    set slice [lindex $near $column]
    set name [$slice getName]
    set x $pin_x($name)
    set y [expr {$pin_y($name) + 8 * $dbu}]
    set first [clock_buffer clkbuf_branch_${name}_0 BUFx12f_ASAP7_75t_L \
      [expr {$x + ($channel_x - $x) * 2 / 3}] $y $hub_out]
    set node($name) [clock_buffer clkbuf_branch_${name}_1 BUFx12f_ASAP7_75t_L \
      [expr {$x + ($channel_x - $x) / 3}] $y $first]
    set branch_in($name) [[$block findInst clkbuf_branch_${name}_0] findITerm A]

    set slice [lindex $far $column]
    set name [$slice getName]
    set node($name) $row_out
    set branch_in($name) {}
  }
}
foreach slice $slices {
  set name [$slice getName]
  set pin_net [clock_buffer clkbuf_slice_$name BUFx12f_ASAP7_75t_L \
    $pin_x($name) [expr {$pin_y($name) + 3 * $dbu}] $node($name)]
  [$slice findITerm core_clk] connect $pin_net
  if {$branch_in($name) eq ""} {
    set branch_in($name) [[$block findInst clkbuf_slice_$name] findITerm A]
  }
}

# Taps of the top's registers
# Stations take the branch of their slice, by the index in their name. Other
# registers take the near-row branch of their column, or the far-row one when
# they sit in the channel between the rows. Clock gates and plain registers
# get separate taps, because the tree builder does not balance a gate's
# branch against the registers beside it.
set columns [lmap slice $near {set pin_x([$slice getName])}]
foreach term $sinks {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column 0
  foreach index {1 2 3} {
    if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $column])} {
      set column $index
    }
  }
  if {[regexp {g_(station|return)\\?\[([0-7])\\?\]} [$inst getName] -> kind index]} {
    set region [[lindex $slices $index] getName]
  } elseif {$y < $near_y} {
    set region [[lindex $far $column] getName]
  } else {
    set region [[lindex $near $column] getName]
  }
  set gated [string match ICG* [[$inst getMaster] getName]]
  lappend tap_terms($region,$gated) $term
}
# The reg_clk registers are balanced to the core_clk registers too. The
# scan enable's input delay is given against both clocks, so with a short
# reg_clk tree its reg_clk copy would break hold at every core_clk register.
set node(reg_clk) $register_net
foreach term $register_sinks {
  lappend tap_terms(reg_clk,[string match ICG* [[[$term getInst] getMaster] getName]]) $term
}
set taps {}
foreach key [lsort [array names tap_terms]] {
  lassign [split $key ,] region gated
  set x 0
  set y 0
  foreach term $tap_terms($key) {
    set location [[$term getInst] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set count [llength $tap_terms($key)]
  set name clkbuf_tap_${region}_[expr {$gated ? "gated" : "plain"}]
  set tap_net($key) [clock_buffer $name BUFx12f_ASAP7_75t_L [expr {$x / $count}] [expr {$y / $count}] $node($region)]
  set tap_in($key) [[$block findInst $name] findITerm A]
  foreach term $tap_terms($key) {
    $term connect $tap_net($key)
  }
  lappend taps $key
}

# Trees below the taps and the clock gates
set clock_nets [lmap key $taps {$tap_net($key) getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend clock_nets [$gated_net getName]
    set gate_registers($inst) {}
    foreach load [$gated_net getITerms] {
      if {[$load getInst] ne $inst} {
        lappend gate_registers($inst) $load
      }
    }
  }
}
# One call for every net: a second call in the same session stops at CTS-0065
clock_tree_synthesis \
  -clk_nets [join $clock_nets " "] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load
set ::clock_tree_built 1

# The tree builder may clone a clock gate whose registers lie far apart, and
# this build leaves the clone's clock pin unconnected, so its registers get no
# clock. Each clone takes the clock net of the gate that it copies.
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
    error "clock gate clone [$inst getName] has no clock and no original with one"
  }
  $clock_pin connect [[$original findITerm CLK] getNet]
  puts "clock gate clone [$inst getName] clocked from [[[$original findITerm CLK] getNet] getName]"
}

read_sdc $::env(SDC_FILE)
# The tree builder leaves its buffers where the tree wants them, which can be
# over a slice or in a full channel. Balance on legal positions only.
set_placement_padding -global -left 0 -right 0
detailed_placement

# Leaf drivers beside their registers. The tree builder can leave a leaf net's
# driver at a branch point, away from the registers that it clocks, or give
# one leaf registers that lie far apart: in the east margin, four reg_clk
# registers shared a leaf with eight in the strip 90 um away, and the net's
# centre sat close enough to its driver to pass a test on the centre, with
# 76 ps of clock-pin slew at TT where sign-off allows 60. So the registers of
# each clock net are grouped by distance (a register joins a group when it is
# within leaf_link of one of its members), and every group whose centre lies
# more than leaf_reach from the driver moves to a buffer of its own at that
# centre, ahead of the balancing below.
set leaf_reach [expr {25 * $dbu}]
set leaf_link [expr {20 * $dbu}]
# A clock gate's CLK pin loads its net four times as much as a register's
# (2.07 against 0.46 fF), so reach alone does not bound the slew of a group of
# gates. On release 1.1 nine g_entry result gates 23.5 um from their driver
# (18.6 fF, 437 um fF) read 75.9 ps at TT, where no register group went over
# 105 um fF. A group therefore also moves when its reach times its load
# passes leaf_reach_load.
set leaf_reach_load 200.0
# The buffer of a moved group follows its load: twelve gates (24.8 fF) on a
# BUFx4f read 61.5 ps at TT on release 1.1.
proc leaf_master {load} {
  if {$load <= 16.0} {
    return BUFx4f_ASAP7_75t_L
  } elseif {$load <= 32.0} {
    return BUFx8_ASAP7_75t_L
  }
  return BUFx12f_ASAP7_75t_L
}
set leaf_count 0
# A group far from its driver is not fed by one wire: on the return stations
# of the merge such a wire ran 200 um from the strip down a channel to the
# channel between the rows, which extraction read at 190 ps, with 572 ps of
# slew at the buffer that it fed. The feed goes instead along a path that
# keeps out of the slices (along the band of the driver to the nearest
# vertical channel or side margin, along that channel to the band of the
# group, then to the group), with a repeater every leaf_feed of it.
set leaf_feed [expr {40 * $dbu}]
set repeater_count 0
set die [$block getDieArea]
set corridors [list [expr {([$die xMin] + [[[lindex $near 0] getBBox] xMin]) / 2}]]
foreach left [lrange $near 0 end-1] right [lrange $near 1 end] {
  lappend corridors [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
}
lappend corridors [expr {([[[lindex $near end] getBBox] xMax] + [$die xMax]) / 2}]
# Points at the given spacing along a path of straight segments, its ends left out
proc points_along {path spacing} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {int(ceil(double($length) / $spacing)) - 1}]
  if {$count < 1} {
    return {}
  }
  set step [expr {double($length) / ($count + 1)}]
  set points {}
  set walked 0.0
  set next $step
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set segment [expr {abs($bx - $ax) + abs($by - $ay)}]
    while {[llength $points] < $count && $next <= $walked + $segment + 1e-6} {
      set fraction [expr {$segment > 0 ? ($next - $walked) / $segment : 0.0}]
      lappend points [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
      set next [expr {$next + $step}]
    }
    set walked [expr {$walked + $segment}]
  }
  return $points
}
# The free bands across the die: the strip above the near row, the channel
# between the rows and the margin below the far row. A point outside them
# lies in a vertical channel or a side margin, beside a slice.
set near_box [[lindex $near 0] getBBox]
set far_box [[lindex $far 0] getBBox]
set band_y [list [expr {([$near_box yMax] + [$die yMax]) / 2}] $row_y [expr {([$die yMin] + [$far_box yMin]) / 2}]]
proc band_of {y} {
  if {$y >= [$::near_box yMax]} {
    return 0
  }
  if {$y <= [$::near_box yMin] && $y >= [$::far_box yMax]} {
    return 1
  }
  if {$y <= [$::far_box yMin]} {
    return 2
  }
  return ""
}
# Bands that a point beside a slice reaches along its vertical channel
proc bands_beside {y} {
  return [expr {$y > [$::near_box yMin] ? {0 1} : {1 2}}]
}
proc nearest_corridor {x0 x1} {
  set best {}
  foreach corridor $::corridors {
    set detour [expr {abs($x0 - $corridor) + abs($x1 - $corridor)}]
    if {$best eq "" || $detour < [lindex $best 1]} {
      set best [list $corridor $detour]
    }
  }
  return [lindex $best 0]
}
# A path of straight segments between two legal points that crosses no slice
proc feed_path {x0 y0 x1 y1} {
  set b0 [band_of $y0]
  set b1 [band_of $y1]
  if {$b0 ne "" && $b1 ne ""} {
    if {$b0 == $b1} {
      return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
    }
    set cx [nearest_corridor $x0 $x1]
    return [list [list $x0 $y0] [list $cx $y0] [list $cx $y1] [list $x1 $y1]]
  }
  if {$b0 eq "" && $b1 eq "" && abs($x1 - $x0) <= 6 * $::dbu} {
    return [list [list $x0 $y0] [list $x1 $y1]]
  }
  # Through the band that both ends reach, or, where the ends reach none in
  # common, through the channel between the rows by the nearest corridor
  set reach0 [expr {$b0 eq "" ? [bands_beside $y0] : [list $b0]}]
  set reach1 [expr {$b1 eq "" ? [bands_beside $y1] : [list $b1]}]
  set best {}
  foreach band $reach0 {
    if {$band ni $reach1} {
      continue
    }
    set y [lindex $::band_y $band]
    set cost [expr {abs($y0 - $y) + abs($y1 - $y)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $y $cost]
    }
  }
  if {$best ne ""} {
    # Along the band: at the height of the end that lies in it, if one does
    set y [expr {$b0 ne "" ? $y0 : ($b1 ne "" ? $y1 : [lindex $best 0])}]
    return [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
  }
  set y [lindex $::band_y 1]
  set cx [nearest_corridor $x0 $x1]
  set path [list [list $x0 $y0]]
  if {$b0 eq ""} {
    lappend path [list $x0 $y]
  } else {
    lappend path [list $cx $y0] [list $cx $y]
  }
  if {$b1 eq ""} {
    lappend path [list $x1 $y]
  } else {
    lappend path [list $cx $y] [list $cx $y1]
  }
  lappend path [list $x1 $y1]
  return $path
}
# Groups further than leaf_far from their driver, such as the return
# stations of the far row, whose registers lie between the slice and the
# merge, don't hang from the tree that the tree builder made for them.
set leaf_far [expr {50 * $dbu}]
set copy_count 0
# The tap and clock gate above a net of the tree: {plain REGION {}} or
# {gate REGION GATE}, or empty where the net has neither
proc tree_source {net} {
  set gate ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[info exists ::region_of_net([$net getName])]} {
      set region $::region_of_net([$net getName])
      return [list [expr {$gate eq "" ? "plain" : "gate"}] $region $gate]
    }
    if {[regexp {^clkbuf_tap_(.+)_(plain|gated)$} [$inst getName] -> region]} {
      return [list [expr {$gate eq "" ? "plain" : "gate"}] $region $gate]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate ne ""} {
        return {}
      }
      set gate $inst
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}
# The net that a group at (x, y) hangs from: the driver's net, or the last of
# a chain of repeaters towards the group
proc feed_net {net origin x y} {
  lassign $origin x0 y0
  set feed $net
  foreach point [points_along [feed_path $x0 $y0 $x $y] $::leaf_feed] {
    set feed [clock_buffer clkbuf_feed_$::repeater_count BUFx6f_ASAP7_75t_L {*}$point $feed]
    incr ::repeater_count
  }
  return $feed
}
# Clock-pin load of a group, from the Liberty of the repair corner
proc clock_load {terms} {
  set load 0.0
  foreach term $terms {
    set master [[$term getInst] getMaster]
    set key [$master getName]/[[$term getMTerm] getName]
    if {![info exists ::pin_load($key)]} {
      set ::pin_load($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    set load [expr {$load + $::pin_load($key)}]
  }
  return $load
}
proc register_groups {registers link} {
  set groups {}
  set left $registers
  while {$left ne ""} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [[[lindex $group $index] getInst] getLocation] x y
      set rest {}
      foreach term $left {
        lassign [[$term getInst] getLocation] other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $link} {
          lappend group $term
        } else {
          lappend rest $term
        }
      }
      set left $rest
    }
    lappend groups $group
  }
  return $groups
}
# Gates that drive their registers directly
# A gate's enable is timed at its clock pin, which leads its registers by the
# gate's own delay and by every buffer that the tree builder puts below it.
# The event router's station gates sit beside their slices, and their enables
# come from the strip: on release 1.0 the gate of g_station[4] led its 21
# registers by 62 ps at SS (its own 21.6 ps and two buffer levels), and its
# enable had the worst flat setup slack (+1.0 ps). The dispatch and return
# stations' gates are built alike, and a return gate could stand 60 um from
# its registers, its clock fed to it from its slice's branch and back. Each
# gate that DIRECT_GATES names loses the buffers below it, and its registers
# go in groups by distance, as for the leaf drivers below, of at most
# direct_group each, the first on the gate and every other on a copy of it,
# each gate beside its group. The gate and its copies take direct_master: the
# ICGx2 of synthesis, with up to 16 registers on its net, had a clock-pin slew
# of up to 69.0 ps at TT on the routed 1.1 candidate (the limit is 60). On the
# same wires ICGx3 read 49.9 ps and ICGx4 41.0; all three present the same
# 2.27 fF at CLK, so the feed's load does not change.
set direct_group 16
set direct_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set split_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set matched 0
  foreach pattern $::env(DIRECT_GATES) {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  set registers {}
  set buffers {}
  set pending [list $gate_net]
  while {$pending ne ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {$load eq $inst || [$term isOutputSignal]} {
        continue
      }
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend buffers $load
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend registers $term
      }
    }
  }
  foreach term $registers {
    $term disconnect
  }
  $inst swapMaster $direct_master
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set chunks {}
  foreach near_group [register_groups $registers $leaf_link] {
    set near_group [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $near_group]
    set count [expr {([llength $near_group] + $direct_group - 1) / $direct_group}]
    set size [expr {([llength $near_group] + $count - 1) / $count}]
    for {set chunk 0} {$chunk < $count} {incr chunk} {
      lappend chunks [lrange $near_group [expr {$chunk * $size}] [expr {($chunk + 1) * $size - 1}]]
    }
  }
  set groups [llength $chunks]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lindex $chunks $group]
    set x 0
    set y 0
    foreach term $members {
      lassign [[$term getInst] getLocation] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    if {$group == 0} {
      $inst setLocation $x $y
      set net $gate_net
    } else {
      set net [gate_copy $inst clkgate_direct_$split_gates $x $y [[$inst findITerm CLK] getNet] \
        clknet_gate_direct_$split_gates]
      incr split_gates
    }
    foreach term $members {
      $term connect $net
    }
  }
  puts "[$inst getName]: [llength $registers] registers on the gate and [expr {$groups - 1}] copies,\
    [llength $buffers] tree buffers removed"
}
puts "clock gate copies for direct drive: $split_gates"

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set registers {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ICG)} [[[$term getInst] getMaster] getName]]} {
      lappend registers $term
    }
  }
  if {$registers eq ""} {
    continue
  }
  set origin [[$driver getInst] getLocation]
  foreach group [register_groups $registers $leaf_link] {
    set x 0
    set y 0
    foreach term $group {
      set location [[$term getInst] getLocation]
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
    }
    set count [llength $group]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set reach [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
    set load [clock_load $group]
    if {$reach <= $leaf_reach && $reach * $load / $dbu <= $leaf_reach_load} {
      continue
    }
    foreach term $group {
      $term disconnect
    }
    set source [tree_source $net]
    if {$reach > $leaf_far && $source ne "" && [lindex $source 1] ne "reg_clk"} {
      # A far group takes its clock from the trunk node of its tap's branch,
      # by a repeated feed, and a copy of its clock gate beside it when it is
      # gated. It then arrives early, and the balancing below delays it.
      lassign $source kind region gate
      set node_net $node($region)
      set feed [feed_net $node_net [[[$node_net getFirstOutput] getInst] getLocation] $x $y]
      if {$kind eq "gate"} {
        set leaf_net [gate_copy $gate clkgate_copy_$copy_count $x $y $feed clknet_gate_copy_$copy_count]
        set driver_name clkgate_copy_$copy_count
        incr copy_count
      } else {
        set leaf_net [clock_buffer clkbuf_near_$leaf_count [leaf_master $load] $x $y $feed]
        set driver_name clkbuf_near_$leaf_count
        incr leaf_count
      }
      set fed "from [$node_net getName]"
      set region_of_net([$leaf_net getName]) $region
    } else {
      set leaf_net [clock_buffer clkbuf_near_$leaf_count [leaf_master $load] $x $y [feed_net $net $origin $x $y]]
      set driver_name clkbuf_near_$leaf_count
      set fed "from its driver"
      incr leaf_count
    }
    foreach term $group {
      $term connect $leaf_net
    }
    puts [format "  %s: %d of the %d clock pins of %s, %.1f um from its driver, %.1f fF, fed %s" $driver_name \
      $count [llength $registers] [$net getName] [expr {double($reach) / $dbu}] $load $fed]
  }
}
puts "leaf nets moved to a driver beside their registers: $leaf_count buffers, $copy_count clock gate copies,\
  repeaters on their feeds: $repeater_count"
detailed_placement

# Feed lengths: the longest reach from a clock driver to a load, below the
# trunk, after legalization. The trunk's own nets are long by design.
set long_feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [regexp {^clknet_(trunk|branch|slice)_} [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  set reach 0
  foreach term [$net getITerms] {
    if {$term eq $driver || [[[$term getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$term getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  lappend long_feeds [list [$net getName] [expr {double($reach) / $dbu}]]
}
set long_feeds [lsort -real -decreasing -index 1 $long_feeds]
puts "longest clock feeds below the trunk:"
foreach feed [lrange $long_feeds 0 9] {
  puts [format "  %-60s %6.1f um" {*}$feed]
}

# Balance
# The top's registers are balanced to the slices' registers at SS and at FF,
# late rise, as flat timing reads them. A slice's insertion comes from its own
# clock report at each corner, as the mean over its registers, less the lead
# that its report had over flat timing of release 1.0 (SLICE_CLOCK_LEAD). That
# report drives the slice's clock pin from the BUFx2_R of the slice's
# constraints and reads each pin midway between early and late.
set corners {SS FF}
foreach corner $corners {
  set report [open $::env(BLOCK_CLOCK_REPORT_$corner)]
  if {![regexp "insertion flops $corner +\\d+ pins +min +\[0-9.\]+ +mean +(\[0-9.\]+)" [read $report] -> mean]} {
    error "no insertion at $corner in $::env(BLOCK_CLOCK_REPORT_$corner)"
  }
  close $report
  set slice_mean($corner) [expr {$mean - [dict get $::env(SLICE_CLOCK_LEAD) $corner]}]
  puts [format "slice insertion at %s, mean late arrival inside the slice: %.1f ps" $corner $slice_mean($corner)]
}

# Late rise at one corner, from the arrival report of that scene
proc late {term corner} {
  set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising arrival at [get_full_name $pin] at $corner"
  }
  return $arrival
}
proc mean_late {terms corner} {
  set sum 0.0
  foreach term $terms {
    set sum [expr {$sum + [late $term $corner]}]
  }
  return [expr {$sum / [llength $terms]}]
}
proc arrivals {term} {
  return [lmap corner $::corners {late $term $corner}]
}
proc mean_arrivals {terms} {
  return [lmap corner $::corners {mean_late $terms $corner}]
}

# Delay cells for a deficit at each corner: the count that leaves the larger
# of the two errors smallest, with the error at FF weighted by weight_ff. A
# BUFx2 and its wire give about step_ss at SS and step_ff at FF, so where a
# branch is short by more at FF than that ratio allows, it ends between the
# two targets.
set delay_master BUFx2_ASAP7_75t_L
set step_ss 20.0
set step_ff 11.0
proc delay_count {deficit_ss deficit_ff {weight_ff 1.0}} {
  set best 0
  set best_error [expr {max(abs($deficit_ss), $weight_ff * abs($deficit_ff))}]
  for {set cells 1} {$cells <= 8} {incr cells} {
    set error [expr {max(abs($deficit_ss - $cells * $::step_ss), $weight_ff * abs($deficit_ff - $cells * $::step_ff))}]
    if {$error < $best_error - 0.5} {
      set best $cells
      set best_error $error
    }
  }
  return $best
}
proc add_delay {term cells} {
  for {set cell 0} {$cell < $cells} {incr cell} {
    delay_before $term $::delay_master
  }
  return $cells
}

# Register clusters: the registers of each tap, grouped by the net that
# clocks them. Delay cells go in front of the net's driver, and where that
# driver also feeds other branches of the tree, a buffer of their own takes
# the cluster first.
set split_count 0
foreach key $taps {
  set registers $tap_terms($key)
  if {[lindex [split $key ,] 1]} {
    set registers [concat {*}[lmap gate $tap_terms($key) {set gate_registers([$gate getInst])}]]
  }
  set groups [dict create]
  foreach term $registers {
    dict lappend groups [$term getNet] $term
    set register_tap([[$term getInst] getName]) $key
  }
  set clusters($key) {}
  dict for {net terms} $groups {
    set driver [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] > [llength $terms] + 1} {
      set x 0
      set y 0
      foreach term $terms {
        $term disconnect
        set location [[$term getInst] getLocation]
        set x [expr {$x + [lindex $location 0]}]
        set y [expr {$y + [lindex $location 1]}]
      }
      set count [llength $terms]
      set split [clock_buffer clkbuf_split_$split_count BUFx4f_ASAP7_75t_L [expr {$x / $count}] [expr {$y / $count}] $net]
      foreach term $terms {
        $term connect $split
      }
      set driver [$block findInst clkbuf_split_$split_count]
      incr split_count
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    lappend clusters($key) $input $terms
  }
}
puts "clusters split from shared nets: $split_count"

# Scan hops across branches
# The chains stitched by location before the tree join registers on the
# branches of two slices. They are stitched again on this tree by the next
# stage, and the count here is the figure that the second stitch answers.
set hop_count 0
set cross_count 0
foreach name [lsort [array names register_tap]] {
  set scan_in [[$block findInst $name] findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set source [[$scan_in getNet] getFirstOutput]
  while {$source ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
    set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$source eq "NULL" || ![info exists register_tap([[$source getInst] getName])]} {
    continue
  }
  incr hop_count
  set from [lindex [split $register_tap([[$source getInst] getName]) ,] 0]
  set to [lindex [split $register_tap($name) ,] 0]
  if {$from ne $to} {
    incr cross_count
    puts "  scan hop across branches: [[$source getInst] getName] ($from) to $name ($to)"
  }
}
puts "scan hops between top registers: $hop_count, across branches: $cross_count"

proc slice_pins {} {
  detailed_placement
  estimate_parasitics -placement
  return [lmap slice $::slices {arrivals [$slice findITerm core_clk]}]
}

# The last few picoseconds at each slice pin come from the size of its driver
proc size_slice_drivers {} {
  detailed_placement
  set sizes {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  foreach slice $::slices {
    set driver [[ord::get_db_block] findInst clkbuf_slice_[$slice getName]]
    set best {}
    foreach size $sizes {
      $driver swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      lassign [arrivals [$slice findITerm core_clk]] ss ff
      set error [expr {max(abs($ss - $::trunk_target(SS)), $::trunk_weight_ff * abs($ff - $::trunk_target(FF)))}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $size $error]
      }
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "  %s driven by %s, weighted error %.1f ps" [$slice getName] {*}$best]
  }
}
proc format_pins {pins} {
  return [join [lmap pin $pins {format "%.1f/%.1f" {*}$pin}] " "]
}

# Trunk wire model
# Extraction read the trunk quite differently from the M5 estimate, and
# differently per branch: the west channel wire ran alone (0.09 fF/um), the
# east one beside signal wires (0.24 fF/um), so the far slices spread from
# 253.5 to 282.6 ps where the estimate had them within 10 ps. The trunk nets
# get twice the minimum spacing below, and are balanced with the resistance
# that extraction gave (M4 along the rows, M5 down the channels) and the
# capacitance of a wire with no neighbour closer than that spacing. On the
# previous routed tree this model put six slice pins within 5 ps of their
# extracted order (17 ps early overall), and only the two east far pins, with
# neighbours, 22 to 31 ps further off.
set_wire_rc -clock -h_resistance 0.0226 -h_capacitance 0.11 -v_resistance 0.0208 -v_capacitance 0.11

# Slice pins to the latest one at each corner, since the size of each pin's
# driver takes up what is left. The trunk's far branches carry more wire than
# its near ones, so pins that meet at SS part at FF, and no count of delay
# cells closes both. An error at FF weighs less here: the flat skew of
# release 1.0 left 11.5 ps to its limit at SS and 37.0 ps at FF.
set trunk_weight_ff $::env(TRUNK_FF_WEIGHT)
for {set pass 0} {$pass < 4} {incr pass} {
  set pins [slice_pins]
  puts "trunk pass $pass: slice pins SS/FF [format_pins $pins]"
  if {$pass == 0} {
    foreach corner $corners index {0 1} {
      set trunk_target($corner) [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin $index}]]
    }
  }
  set added 0
  foreach slice $slices pin $pins {
    lassign $pin ss ff
    incr added [add_delay $branch_in([$slice getName]) [delay_count [expr {$trunk_target(SS) - $ss}] \
      [expr {$trunk_target(FF) - $ff}] $trunk_weight_ff]]
  }
  if {$added == 0} {
    break
  }
}
size_slice_drivers

# The clock ECO of release 1.0 put one BUFx2 in front of every slice pin's
# driver after routing. The tree now builds that stage, so the slice pins land
# where the ECO put them.
foreach slice $slices {
  delay_before [[$block findInst clkbuf_slice_[$slice getName]] findITerm A] $delay_master
}
set pins [slice_pins]
puts "slice pins SS/FF with the pin stage: [format_pins $pins]"
foreach corner $corners index {0 1} {
  set trunk_target($corner) [expr {[::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin $index}]] / [llength $pins]}]
}

# The registers below the taps are read on global routes. The M5 estimate
# takes each wire at its Steiner length, and on release 1.1 the router took
# the feeds in the strip up to twice as far (a 37 um feed went 21 um north
# and back for 80 um of wire), so the merge's g_return[3] groups were
# extracted 33 ps later than the estimate had them and the rest up to 54 ps
# earlier. On the same database the global routes put every register within
# 35 to 66 ps of extraction, late. Those parasitics also read the trunk above
# the registers, so each tap's target carries the difference between the two
# models at the slice pin of its branch.
set global_routed 0
proc register_parasitics {} {
  detailed_placement
  if {$::global_routed} {
    global_route -end_incremental
  } else {
    set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
    global_route -allow_congestion
    set ::global_routed 1
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set trunk_pins $pins
set_wire_rc -clock -layer M5
register_parasitics
set leaf_pins [lmap slice $slices {arrivals [$slice findITerm core_clk]}]
foreach corner $corners {
  set model_offset(reg_clk,$corner) 0.0
}
foreach slice $slices trunk_pin $trunk_pins leaf_pin $leaf_pins {
  foreach corner $corners trunk $trunk_pin leaf $leaf_pin {
    set model_offset([$slice getName],$corner) [expr {$leaf - $trunk}]
    set station_target([$slice getName],$corner) [expr {$leaf + $slice_mean($corner)}]
  }
  puts [format "  %s pin SS/FF %.1f/%.1f ps, %.1f/%.1f ps on global routes" [$slice getName] {*}$trunk_pin {*}$leaf_pin]
}

# Each tap's latest cluster, then every other cluster, to the mean of the
# slices' registers at both corners. A cluster of stations alone goes to the
# registers of the slice that it serves instead, so that the paths between
# them see no skew at either corner and the merge needs few delay cells.
proc cluster_target {region registers corner} {
  if {$region ne "reg_clk"} {
    set stations 1
    foreach term $registers {
      if {![regexp {g_(station|return)\\?\[} [[$term getInst] getName]]} {
        set stations 0
        break
      }
    }
    if {$stations} {
      return $::station_target($region,$corner)
    }
  }
  return [expr {$::target($corner) + $::model_offset($region,$corner)}]
}
foreach corner $corners {
  set target($corner) [expr {$trunk_target($corner) + $slice_mean($corner)}]
}
puts [format "register target SS %.1f ps, FF %.1f ps" $target(SS) $target(FF)]
foreach phase {taps clusters} {
  for {set pass 0} {$pass < 4} {incr pass} {
    register_parasitics
    set added 0
    foreach key $taps {
      set region [lindex [split $key ,] 0]
      set counts {}
      set means {}
      foreach {input registers} $clusters($key) {
        lassign [mean_arrivals $registers] ss ff
        lappend means [list $ss $ff]
        lappend counts [delay_count [expr {[cluster_target $region $registers SS] - $ss}] \
          [expr {[cluster_target $region $registers FF] - $ff}]]
      }
      set earliest_ss [tcl::mathfunc::min {*}[lmap mean $means {lindex $mean 0}]]
      set latest_ss [tcl::mathfunc::max {*}[lmap mean $means {lindex $mean 0}]]
      set latest_ff [tcl::mathfunc::max {*}[lmap mean $means {lindex $mean 1}]]
      puts [format "  %s pass %d %-16s clusters %3d  SS %6.1f to %6.1f  FF latest %6.1f" $phase $pass $key \
        [llength $means] $earliest_ss $latest_ss $latest_ff]
      if {$phase eq "taps"} {
        incr added [add_delay $tap_in($key) [tcl::mathfunc::min {*}$counts]]
      } else {
        foreach {input registers} $clusters($key) cells $counts {
          incr added [add_delay $input $cells]
        }
      }
    }
    puts "  $added delay cells"
    if {$added == 0} {
      break
    }
  }
}
global_route -end_incremental
puts "trimming slice drivers again after the register taps"
set_wire_rc -clock -h_resistance 0.0226 -h_capacitance 0.11 -v_resistance 0.0208 -v_capacitance 0.11
size_slice_drivers
puts "delay cells in the tree: $delay_count"
puts "slice pins SS/FF with the trunk model: [format_pins [slice_pins]]"
set_wire_rc -clock -layer M5

# Trunk nets at twice the minimum spacing, so that no signal wire runs beside
# them at the pitch that made the east channel slow
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M1:M9 *1}
set trunk_count 0
foreach net [$block getNets] {
  if {[regexp {^clknet_(trunk|branch|slice)_} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "trunk nets on the clock_trunk rule: $trunk_count"

detailed_placement
check_placement -verbose
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(STAGE_OUT)
