# Fill, supply connections, and the final database, DEF and netlist
read_db $::env(STAGE_IN)
set level_dir $::env(LEVEL_DIR)

# Each Vt has its own fillers, for the implant of the row beside them. RVT is
# in the database only where the timing ECO swapped cells to it.
set fillers {}
foreach vt {L SL R} {
  foreach name [list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt] {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend fillers $name
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
