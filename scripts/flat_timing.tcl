# Flat session of one mode and corner, driven by flat_timing.py
proc emit {args} {
  puts "FLAT [join $args { }]"
}

proc ps {value} {
  if {$value eq "" || ![string is double -strict $value]} {
    return nan
  }
  return [format %.1f $value]
}

# Liberty of the corner: every Vt, the memories
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(FLAT_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach ram {fakeram_256x64 fakeram7_256x34 fakeram7_128x64} {
  read_liberty $lib_dir/$ram.lib
}

# Both levels' netlists, linked from the top
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set instances [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLAT_BLOCK)"] { get_full_name $cell }]]
emit instances [llength $instances] {*}$instances

# Parasitics, each block instance from its own level's SPEF
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}
read_parasitics

# Constraints of the top, with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
# The SDC's set_load comes after the parasitics, and is only timed right once
# they have been read again. The top's SPEF alone is not enough, because it
# would drop what the block SPEFs added to the nets through the block pins.
read_parasitics

# Annotation and clocking
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver whose net has no load (an unused SRAM output) needs no parasitics
if {[regexp {Found (\d+) unannotated drivers} $annotation]} {
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  emit unannotated [llength $loaded] {*}[lrange $loaded 0 4]
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  emit partially_unannotated $partial
}
set unclocked {}
foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
  if {[get_property $pin clocks] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
emit unclocked [llength $unclocked] {*}[lrange $unclocked 0 2]

# Slack
proc worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "none none"
  }
  set end [lindex $ends 0]
  return "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
}
emit setup_wns [ps [worst_slack -max]]
emit setup_tns [ps [total_negative_slack -max]]
emit setup_path [worst max]
emit hold_wns [ps [worst_slack -min]]
emit hold_tns [ps [total_negative_slack -min]]
emit hold_path [worst min]

# Insertion delay of core_clk at every flop and memory clock pin, late rise
if {$::env(FLAT_LATENCY)} {
  set sinks [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]]
  foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend sinks [get_pins -of_objects $memory -filter "direction == input && name == clk"]
  }
  set groups [dict create]
  foreach pin $sinks {
    set name [get_full_name $pin]
    set group top
    foreach instance $instances {
      if {[string first "$instance/" $name] == 0} {
        set group $instance
        break
      }
    }
    dict lappend groups $group [list [get_property $pin arrival_max_rise] $name]
  }
  dict for {group arrivals} $groups {
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] least least_pin
    lassign [lindex $sorted end] most most_pin
    emit latency $group [llength $arrivals] [ps $least] [ps $most] $least_pin $most_pin
  }

  # Flops and SRAM clock pins apart, with the mean
  set memory_pins [dict create]
  foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $memory -filter "direction == input && name == clk"] {
      dict set memory_pins [get_full_name $pin] 1
    }
  }
  dict for {group arrivals} $groups {
    # A memory clock pin can be both a register clock pin and a memory's own, so
    # each pin counts once.
    set kinds [dict create flops {} srams {}]
    set seen [dict create]
    foreach arrival $arrivals {
      if {[dict exists $seen [lindex $arrival 1]]} {
        continue
      }
      dict set seen [lindex $arrival 1] 1
      set kind flops
      if {[dict exists $memory_pins [lindex $arrival 1]]} {
        set kind srams
      }
      dict lappend kinds $kind $arrival
    }
    dict for {kind found} $kinds {
      if {[llength $found] == 0} {
        emit insertion $group $kind 0 nan nan nan none none
        continue
      }
      set sorted [lsort -real -index 0 $found]
      set sum 0.0
      foreach arrival $found {
        set sum [expr {$sum + [lindex $arrival 0]}]
      }
      emit insertion $group $kind [llength $found] [ps [lindex $sorted 0 0]] [ps [expr {$sum / [llength $found]}]] \
        [ps [lindex $sorted end 0]] [lindex $sorted 0 1] [lindex $sorted end 1]
    }
  }
}

# Clock-pin slew of gates and memories
# Sign-off holds the registers' clock pins to their limit; the clock pins of
# the clock gates and the SRAMs are read here.
if {[info exists ::env(FLAT_CLOCK_SLEW)] && $::env(FLAT_CLOCK_SLEW)} {
  set sinks {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend sinks gate [get_pins -of_objects $cell -filter "name == CLK"]
  }
  foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $memory -filter "direction == input && name == clk"] {
      lappend sinks memory $pin
    }
  }
  set counts [dict create gate 0 memory 0]
  foreach {kind pin} $sinks {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set slew [format %.3f $slew]
    } else {
      set slew nan
    }
    set net [get_nets -quiet -of_objects $pin]
    emit slew $kind $slew [get_full_name $pin] [expr {$net eq "" ? "none" : [get_full_name $net]}]
    dict incr counts $kind
  }
  emit slew_pins {*}[dict values $counts]
}

emit done
