// Second bench of nsrm_top: the sign-off bench with the link checker bound to every slice
module nsrm_bind_tb;
  import nsrm_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  nsrm_tb u_bench ();

  // Parameters are named with their package, because a bind resolves names in
  // the scope of nsrm_slice, which a netlist of the slice no longer imports.
  bind nsrm_slice nsrm_link_checker #(
    .SLICE_LATENCY(nsrm_pkg::SLICE_LATENCY),
    .EVENT_RESPONSE_LATENCY(nsrm_pkg::EVENT_RESPONSE_LATENCY),
    .SLICE_IRQ_CREDITS(nsrm_pkg::SLICE_IRQ_CREDITS),
    .MASK_TRACK(4),
    .INIT_CYCLES(nsrm_pkg::INIT_CYCLES),
    .INIT_LIMIT(300),
    .VECTORS(nsrm_pkg::NSRM_VECTORS),
    .DSP_W(nsrm_pkg::DSP_W),
    .RES_W(nsrm_pkg::RES_W),
    .QM_W(nsrm_pkg::QM_W),
    .QM_RSP_W(nsrm_pkg::QM_RSP_W),
    .SEV_W(nsrm_pkg::SEV_W),
    .IRQ_W(nsrm_pkg::IRQ_W),
    .LOCAL_FUNCTION_W(4),
    .SCAN_W(nsrm_pkg::SLICE_CHAINS)
  ) u_link_checker (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .init_done(init_done),
    .dsp_valid(dsp_valid),
    .dsp_data(dsp_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .qm_valid(qm_valid),
    .qm_data(qm_data),
    .qm_done(qm_done),
    .qm_rsp(qm_rsp),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_rsp_valid(ev_rsp_valid),
    .ev_rsp_data(ev_rsp_data),
    .irq_valid(irq_valid),
    .irq_data(irq_data),
    .irq_confirm(irq_confirm),
    .irq_credit(irq_credit),
    .irq_cancel_valid(irq_cancel_valid),
    .irq_cancel_data(irq_cancel_data)
  );

endmodule
