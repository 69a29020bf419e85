# nsrm_top constraints (ps, fF). SDC_MODE selects func, shift or flow.

set sdc_mode flow
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {flow func shift}} {
  error "SDC_MODE is $sdc_mode, expected flow, func or shift"
}

# Clocks
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
} else {
  set core_period 1000
  set reg_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$sdc_mode eq "func"} {
  # Functional mode holds both test controls low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "flow"} {
  # The flow leaves scan_en free, so that shift paths get hold repair, and
  # holds scan_mode low. scan_mode only selects the raw resets past the two
  # reset synchronizers, and the tree behind that mux is timed from them.
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift and capture run with the reset synchronizers bypassed.
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set reg_arrival [at_mean_arrival reg_clk]
if {$sdc_mode eq "shift"} {
  set command_budget [expr {0.4 * $core_period}]
  set queue_budget [expr {0.4 * $core_period}]
  set other_budget [expr {0.4 * $core_period}]
} else {
  set command_budget 450
  set queue_budget 550
  set other_budget 450
}
# The flow times both corners in one session, so its reference register for
# these delays is the one nearest the mean at both corners, not the one
# nearest the mean at SS that a session of SS alone takes, as sign-off's does.
# With the 1.2 tree at global route the two were 13.8 ps apart, and a port
# path that the flow's repair had closed read -11.4 ps at SS alone. The flow
# mode therefore gives each core_clk port budget 15 ps more.
if {$sdc_mode eq "flow"} {
  set command_budget [expr {$command_budget + 15}]
  set queue_budget [expr {$queue_budget + 15}]
  set other_budget [expr {$other_budget + 15}]
}
set register_budget [expr {0.4 * $reg_period}]

# Command in and translated command out
set command_inputs [get_ports {cmd_in_valid cmd_in_data* cmd_out_ready}]
set command_outputs [get_ports {cmd_in_ready cmd_out_valid cmd_out_data*}]
set_input_delay {*}$core_arrival -max $command_budget $command_inputs
set_input_delay {*}$core_arrival -min 0 $command_inputs
set_output_delay {*}$core_arrival -max $command_budget $command_outputs
set_output_delay {*}$core_arrival -min 0 $command_outputs

# Queue requests, events and vector requests
set queue_inputs [get_ports {q_req_valid q_req_data* q_resp_ready evt_valid evt_data* vec_ready}]
set queue_outputs [get_ports {q_req_ready q_resp_valid q_resp_data* evt_ready vec_valid vec_data*}]
set_input_delay {*}$core_arrival -max $queue_budget $queue_inputs
set_input_delay {*}$core_arrival -min 0 $queue_inputs
set_output_delay {*}$core_arrival -max $queue_budget $queue_outputs
set_output_delay {*}$core_arrival -min 0 $queue_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_arrival -max $register_budget $register_inputs
set_input_delay {*}$reg_arrival -min 0 $register_inputs
set_output_delay {*}$reg_arrival -max $register_budget $register_outputs
set_output_delay {*}$reg_arrival -min 0 $register_outputs

# Scan chains
# Chain 4 is the reg_clk chain, after the top's four core_clk chains. The
# slices' chains follow it.
set reg_chain 4
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set arrival $core_arrival
  if {$chain == $reg_chain} {
    set arrival $reg_arrival
  }
  set_input_delay {*}$arrival -max $other_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max $other_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}
if {$sdc_mode eq "flow"} {
  # The top passes the slices' chains between their pins and these ports only
  # while scan_en is high, and the flow gates the ends of its own chains with
  # scan_en as well (bench assertions SCAN_OUT_QUIET and LINK_SCAN_IN_QUIET).
  # So func, which holds scan_en at 0, times no path through them and shift
  # times them at its 10 ns period. The flow, which leaves scan_en free, gives
  # them the same ten cycles.
  # The reg_clk chain keeps its single cycle of 4 ns, which it meets.
  set slice_scan_ins {}
  set core_scan_outs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain > $reg_chain} {
      lappend slice_scan_ins [get_ports "scan_in\[$chain\]"]
    }
    if {$chain != $reg_chain} {
      lappend core_scan_outs [get_ports "scan_out\[$chain\]"]
    }
  }
  set_multicycle_path 10 -setup -end -from $slice_scan_ins
  # The hold half of the same multicycle path.
  set_multicycle_path 9 -hold -end -from $slice_scan_ins
  set_multicycle_path 10 -setup -end -to $core_scan_outs
  # The hold half of the same multicycle path.
  set_multicycle_path 9 -hold -end -to $core_scan_outs
}

# Scan enable, which reaches registers of both clocks
set_input_delay {*}$core_arrival -max $other_budget [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$reg_arrival -max $other_budget -add_delay [get_ports scan_en]
set_input_delay {*}$reg_arrival -min 0 -add_delay [get_ports scan_en]
if {$sdc_mode eq "flow"} {
  # scan_en only switches at the 10 ns shift clock, so the flow gives it ten
  # cycles of the capturing clock. Both counts are taken at the capturing
  # clock, so that the hold check stays at the launch edge also where the
  # reg_clk copy of the delay meets core_clk registers.
  set_multicycle_path 10 -setup -end -from [get_ports scan_en]
  # The hold half of the same multicycle path.
  set_multicycle_path 9 -hold -end -from [get_ports scan_en]
}

# Resets and scan_mode
set_input_delay {*}$core_arrival -max $other_budget [get_ports scan_mode]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_mode]
if {$sdc_mode eq "shift"} {
  # The tester drives the resets on the shift clock, into every register
  # past the scan_mode bypass.
  set_input_delay {*}$core_arrival -max $other_budget [get_ports rst_n]
  set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]
  set_input_delay {*}$reg_arrival -max $other_budget [get_ports reg_rst_n]
  set_input_delay {*}$reg_arrival -min 0 [get_ports reg_rst_n]
} else {
  # Asserted asynchronously, each reset reaches only the asynchronous pins of
  # its synchronizer, under the bound below, which leaves it no budget to hold
  # to. Its delay counts from the mean clock arrival like every port's, with
  # nothing spent outside, so the die gets the rest of the bound.
  set_input_delay {*}$core_arrival 0 [get_ports rst_n]
  set_input_delay {*}$reg_arrival 0 [get_ports reg_rst_n]
}
if {$sdc_mode eq "shift"} {
  # scan_mode deselects both reset synchronizers, so their flops feed nothing
  # and the removal check at their asynchronous pins is not needed.
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to [all_registers -async_pins]
} else {
  # Both resets are asserted asynchronously and reach only the asynchronous
  # pins of their synchronizers, so their recovery path gets a bound in place
  # of a cycle.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  # The release is asynchronous, so removal is not checked.
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# Crossings between reg_clk and core_clk
set reg_registers [all_registers -clock reg_clk]
set core_registers [all_registers -clock core_clk]
# The clocks are asynchronous. The register port passes its request and
# acknowledge levels through two-stage synchronizers and holds address and data
# stable meanwhile, so each crossing gets a one-cycle bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from $reg_registers -to [get_clocks core_clk]
# The same bound for the acknowledge and read data on their way back.
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from $reg_registers -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from $core_registers -to [get_clocks reg_clk]
