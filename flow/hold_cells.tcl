# Hold repair with the kit's delay cells
# repair_timing -hold inserts a single cell type per call, the one with the
# most delay per um2 that it may use. So each call allows one RVT delay cell,
# largest first, and repairs to the margin less the delay that the next
# smaller cell gives at FF. Every endpoint then ends with at most one cell
# smaller than the last large one. The cells are allowed only for the call:
# every other repair keeps them out. Buffer pruning is off meanwhile, because
# it offers hold repair the buffers of one threshold voltage only, and that
# need not be the one of the allowed cell.
set hold_cells {
  HB4xp67_ASAP7_75t_R 28
  HB3xp67_ASAP7_75t_R 19
  HB2xp67_ASAP7_75t_R 11
  HB1xp67_ASAP7_75t_R 0
}

proc repair_hold_cells {margin args} {
  if {[[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
  foreach {cell reach} $::hold_cells {
    set lib_cells [get_lib_cells */$cell]
    unset_dont_use $lib_cells
    set_opt_config -disable_buffer_pruning true
    puts "hold_cells: $cell to [expr {$margin - $reach}] ps"
    repair_timing -hold -hold_margin [expr {$margin - $reach}] {*}$args
    set_opt_config -disable_buffer_pruning false
    set_dont_use $lib_cells
  }
}
