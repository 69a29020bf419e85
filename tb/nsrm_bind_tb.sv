// Second bench of nsrm_top: the sign-off bench with the link checker bound to every slice
module nsrm_bind_tb;
  import nsrm_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  nsrm_tb u_bench ();

  bind nsrm_slice nsrm_link_checker #(
    .SLICE_LATENCY(SLICE_LATENCY),
    .EVENT_RESPONSE_LATENCY(EVENT_RESPONSE_LATENCY),
    .SLICE_IRQ_CREDITS(SLICE_IRQ_CREDITS),
    .MASK_TRACK(4),
    .INIT_CYCLES(INIT_CYCLES),
    .INIT_LIMIT(300),
    .VECTORS(NSRM_VECTORS),
    .DSP_W(DSP_W),
    .RES_W(RES_W),
    .QM_W(QM_W),
    .QM_RSP_W(QM_RSP_W),
    .SEV_W(SEV_W),
    .IRQ_W(IRQ_W),
    .LOCAL_FUNCTION_W(4)
  ) u_link_checker (
    .clk(core_clk),
    .rst_n(rst_n),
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
