# Threshold-voltage swaps of the timing ECO, made on the routed database
read_db $::env(STAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

set swapped 0
set swaps [open $::env(SWAP_FILE)]
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "apply_swaps: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "apply_swaps: $name would change outline from [$old getName] to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $swaps
puts "apply_swaps: $swapped cells swapped in place"

write_db $::env(STAGE_OUT)
