# The common global-route stage, with the top's hold repair
# global_route.tcl repairs hold with a plain repair_timing -hold. At the top
# that call goes to repair_hold_cells instead, so that it takes the delay
# cells, and every other call runs unchanged.
source $::env(FLOW_DIR)/nsrm_top/hold_cells.tcl
rename repair_timing repair_timing_common
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [repair_timing_common {*}$args]
  }
  set margin ""
  set rest {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-hold_margin"} {
      incr index
      set margin [lindex $args $index]
    } elseif {$word ne "-hold"} {
      lappend rest $word
    }
  }
  if {$margin eq ""} {
    error "repair_timing -hold without -hold_margin"
  }
  return [repair_hold_cells $margin {*}$rest]
}
source $::env(FLOW_DIR)/global_route.tcl
