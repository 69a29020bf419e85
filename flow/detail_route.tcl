# Detailed route of a globally routed level
read_db $::env(STAGE_IN)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
detailed_route \
  -output_drc $level_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $level_dir/antenna.rpt

write_db $::env(STAGE_OUT)
