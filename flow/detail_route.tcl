# Detailed route of a globally routed level
read_db $::env(STAGE_IN)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
# The router clears almost every violation in its first passes and then
# circles on the last few; those are left to the ECO stage that follows.
detailed_route \
  -output_drc $level_dir/route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1
check_antennas -report_file $level_dir/antenna.rpt

write_db $::env(STAGE_OUT)
