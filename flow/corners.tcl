# Liberty of the repair corners, SS for setup and both SS and FF for hold
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

define_corners SS FF
foreach corner {SS FF} {
  foreach vt $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # Port drivers of the constraints
  read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]

  # The SRAMs ship one view for every corner
  foreach ram $::env(SRAMS) {
    read_liberty -corner $corner $lib_dir/$ram.lib
  }
}

# Timing views of hardened blocks, one file a corner
foreach corner {SS FF} {
  if {[info exists ::env(BLOCK_LIBS_$corner)]} {
    foreach view $::env(BLOCK_LIBS_$corner) {
      read_liberty -corner $corner $view
    }
  }
}

set_thread_count $::env(THREADS)
