# Clock trim on the routed top, ahead of the last timing ECO
# The tree stage reads its long feeds with the M5 estimate, which reads them
# early. On the first routed top of release 1.1 the groups of the merge's
# g_return[3] in the strip over u_slice1, fed 176 um from u_slice3's branch
# through four repeaters and given five delay cells by the balancing, were
# extracted at 583.5 ps at SS, which put flat skew 12 ps over its 100 ps limit.
# A swap keeps each cell's outline and pins and so needs no new wire, so the
# clock cells of every register later than the limit go from LVT to SLVT,
# nearest the register first, a cell only where every register below it is
# within CLOCK_TRIM_BAND of the limit, so that no register on time moves.
# The limit is the slices' earliest register, from the earliest slice pin and
# the slice's own clock report less its lead over flat timing, plus 100 ps,
# less CLOCK_TRIM_MARGIN. Clock gates keep their flavour.
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/libs.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
set level_dir $::env(LEVEL_DIR)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/clock_trim.spef
read_spef $level_dir/clock_trim.spef

proc late {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

# Limit
set report [open $::env(BLOCK_CLOCK_REPORT)]
if {![regexp {insertion flops SS +\d+ pins +min +([0-9.]+)} [read $report] -> slice_min]} {
  error "clock_trim: no SS insertion in $::env(BLOCK_CLOCK_REPORT)"
}
close $report
set pins {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend pins [late $inst core_clk]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend registers $inst
  }
}
set earliest [expr {[tcl::mathfunc::min {*}$pins] + $slice_min - [dict get $::env(SLICE_CLOCK_LEAD) SS]}]
set limit [expr {$earliest + 100.0 - $::env(CLOCK_TRIM_MARGIN)}]
set band $::env(CLOCK_TRIM_BAND)
puts [format "clock_trim: slices' earliest register about %.1f ps, limit %.1f ps" $earliest $limit]

# Clock pins below a clock cell, a slice's among them
proc sinks {inst} {
  set found {}
  set pending [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {$pending ne ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {[$term isOutputSignal]} {
        continue
      }
      set name [[$load getMaster] getName]
      if {[[$load getMaster] isBlock]} {
        lappend found [list $load core_clk]
      } elseif {[regexp {^(BUF|HB)} $name]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $name]} {
        lappend pending [[$load findITerm GCLK] getNet]
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        lappend found [list $load CLK]
      }
    }
  }
  return $found
}

proc latest {} {
  return [tcl::mathfunc::max {*}[lmap inst $::registers {late $inst CLK}]]
}
puts [format "clock_trim: before, latest register %.1f ps" [latest]]
set swaps [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set chosen [dict create]
  foreach inst $registers {
    if {[late $inst CLK] <= $limit} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set cell [[$net getFirstOutput] getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|HB)} $master] && [string match *_ASAP7_75t_L $master] && ![dict exists $swaps [$cell getName]]} {
        set below [lmap sink [sinks $cell] {late {*}$sink}]
        if {[tcl::mathfunc::min {*}$below] > $limit - $band} {
          dict set chosen [$cell getName] [regsub {_L$} $master _SL]
          break
        }
      }
      set input [$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name master} $chosen {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    dict set swaps $name $master
  }
  read_spef $level_dir/clock_trim.spef
  puts [format "clock_trim: round %d swaps %d clock cells, latest register %.1f ps" $round [dict size $chosen] [latest]]
}

set out [open $::env(SWAP_FILE) w]
dict for {name master} $swaps {
  puts $out [list $name $master]
  puts "clock_trim: $name -> $master"
}
close $out
puts [format "clock_trim: %d clock cells to swap, latest register %.1f ps against %.1f ps" [dict size $swaps] [latest] $limit]
