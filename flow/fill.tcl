# Fill, supply connections, and the final database, DEF and netlist
read_db $::env(STAGE_IN)
set level_dir $::env(LEVEL_DIR)

# Each Vt has its own fillers, for the implant of the row beside them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
