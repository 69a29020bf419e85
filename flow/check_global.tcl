# Stop the flow on a constraint that matches nothing, an unconstrained
# endpoint, a misplaced macro or an unconnected supply pin
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/libs.tcl

utl::redirectStringBegin
source $::env(FLOW_DIR)/design_setup.tcl
check_setup -verbose
set messages [utl::redirectStringEnd]
puts $messages
set failures {}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend failures $line
  }
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] leaves the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are unconnected"
}

puts "checked [llength $macros] macros"
if {[llength $failures] > 0} {
  puts [join $failures "\n"]
  error "[llength $failures] flow checks failed"
}
