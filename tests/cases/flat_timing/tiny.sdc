# Constraints of the two-level case
create_clock -name core_clk -period 500 [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay -clock core_clk 100 [get_ports d_in]
set_output_delay -clock core_clk 100 [get_ports q_out]
set_load 2 [get_ports q_out]
