# Netlist of one level, linked, with the synthesis buffers removed
set platform $::env(FLOW_HOME)/platforms/asap7
set level_dir $::env(LEVEL_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach ram $::env(SRAMS) {
  read_lef $platform/lef/$ram.lef
}
foreach view $::env(BLOCK_LEFS) {
  read_lef $view
}
source $::env(FLOW_DIR)/libs.tcl

read_verilog $level_dir/synth.v
link_design $::env(DESIGN)
source $::env(FLOW_DIR)/design_setup.tcl

# Synthesis buffers go, placement-aware repair puts back what is needed
remove_buffers
report_design_area

write_db $::env(STAGE_OUT)
