# nsrm_slice constraints (ps, fF). SDC_MODE selects func, shift, views or flow.

set sdc_mode flow
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {flow func shift views}} {
  error "SDC_MODE is $sdc_mode, expected flow, func, shift or views"
}

# core_clk
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Scan enable
if {$sdc_mode eq "func"} {
  # Functional mode holds scan_en low. The flow and the timing views leave it
  # free at the functional budget, so shift paths get hold repair and the
  # views keep the arcs of the scan_en pin.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs ship one Liberty view for every corner, so their delays get 10%.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Port budgets
# Every boundary path gets 350 ps inside the slice, setup included, and the
# top gets the rest of the period. Shift gives every port 40% of its period.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
if {$sdc_mode eq "shift"} {
  set port_budget [expr {0.4 * $core_period}]
} else {
  set port_budget [expr {$core_period - 350}]
}

set slice_inputs [get_ports {rst_n scan_en scan_in* dsp_* qm_valid qm_data ev_valid ev_data irq_credit irq_cancel_*}]
set_input_delay {*}$core_arrival -max $port_budget $slice_inputs
set_input_delay {*}$core_arrival -min 0 $slice_inputs

set slice_outputs [get_ports {scan_out* init_done res_* qm_done qm_rsp ev_rsp_* irq_valid irq_data irq_confirm}]
set_output_delay {*}$core_arrival -max $port_budget $slice_outputs
set_output_delay {*}$core_arrival -min 0 $slice_outputs
if {$sdc_mode eq "flow"} {
  # scan_en only switches at the 10 ns shift clock, so the flow gives it ten
  # cycles of core_clk, as the shift mode does, and repairs its hold at the
  # launch edge.
  set_multicycle_path 10 -setup -end -from [get_ports scan_en]
  # The hold half of the same multicycle path.
  set_multicycle_path 9 -hold -end -from [get_ports scan_en]
}
