# Liberty of one corner (SS unless CORNER says otherwise) and the thread count
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}

foreach vt $::env(FLOW_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The constraints drive every input from an RVT buffer
read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]

foreach ram $::env(SRAMS) {
  read_liberty $lib_dir/$ram.lib
}
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}

set_thread_count $::env(THREADS)
