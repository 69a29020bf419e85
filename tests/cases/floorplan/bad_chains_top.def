VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nsrm_top ;
UNITS DISTANCE MICRONS 100 ;
DIEAREA ( 0 0 ) ( 48400 30250 ) ;
COMPONENTS 175 ;
    - alloc_nlb\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14266 30024 ) N ;
    - alloc_nlb\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14277 30051 ) FS ;
    - clkbuf_0_clknet_tap_reg_clk_plain BUFx12f_ASAP7_75t_L + PLACED ( 35488 28242 ) N ;
    - clkbuf_0_clknet_tap_u_slice1_gated BUFx12f_ASAP7_75t_L + PLACED ( 18198 28323 ) FS ;
    - clkbuf_0_clknet_tap_u_slice2_gated BUFx12f_ASAP7_75t_L + PLACED ( 29759 27891 ) FS ;
    - clkbuf_0_u_command_skid.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 9115 29700 ) N ;
    - clkbuf_0_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 8812 29781 ) FS ;
    - clkbuf_0_u_completion_buffer.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 16885 29538 ) N ;
    - clkbuf_0_u_queue_sequencer.request_clk BUFx12f_ASAP7_75t_L + PLACED ( 30947 29322 ) N ;
    - clkbuf_0_u_reg_bridge.field_clk BUFx12f_ASAP7_75t_L + PLACED ( 35996 28080 ) N ;
    - clkbuf_1_0_0_u_command_skid.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 5880 29970 ) N ;
    - clkbuf_1_0_0_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 5524 30024 ) N ;
    - clkbuf_1_1_0_u_command_skid.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 12452 29916 ) N ;
    - clkbuf_1_1_0_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 12106 30024 ) N ;
    - clkbuf_1_1__f_clknet_tap_u_slice2_gated BUFx12f_ASAP7_75t_L + PLACED ( 31730 28080 ) N ;
    - clkbuf_2_0_0_u_completion_buffer.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 14077 29619 ) FS ;
    - clkbuf_2_1__f_clknet_tap_reg_clk_plain BUFx12f_ASAP7_75t_L + PLACED ( 34878 28431 ) FS ;
    - clkbuf_2_1__f_u_queue_sequencer.request_clk BUFx12f_ASAP7_75t_L + PLACED ( 29813 29835 ) FS ;
    - clkbuf_2_1__f_u_reg_bridge.field_clk BUFx12f_ASAP7_75t_L + PLACED ( 35348 28269 ) FS ;
    - clkbuf_2_2_0_u_completion_buffer.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 20233 29322 ) N ;
    - clkbuf_2_3_0_u_completion_buffer.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 19774 29403 ) FS ;
    - clkbuf_2_3__f_clknet_tap_u_slice1_gated BUFx12f_ASAP7_75t_L + PLACED ( 19623 28512 ) N ;
    - clkbuf_3_0_0_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 3731 29970 ) N ;
    - clkbuf_3_2_0_u_command_skid.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 4082 29997 ) FS ;
    - clkbuf_3_2_0_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 3715 30051 ) FS ;
    - clkbuf_3_6_0_u_command_skid.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 14261 29889 ) FS ;
    - clkbuf_3_6_0_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 13969 29997 ) FS ;
    - clkbuf_3_7_0_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 13937 30051 ) FS ;
    - clkbuf_4_0__f_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 3558 29997 ) FS ;
    - clkbuf_4_12__f_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 13813 30024 ) N ;
    - clkbuf_4_13__f_u_command_skid.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 14358 29889 ) FS ;
    - clkbuf_4_15__f_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 14083 30105 ) FS ;
    - clkbuf_4_15__f_u_completion_buffer.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 18630 29106 ) N ;
    - clkbuf_4_2__f_u_completion_buffer.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 15222 29943 ) FS ;
    - clkbuf_4_4__f_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 3531 30051 ) FS ;
    - clkbuf_4_5__f_u_command_skid.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 3893 29970 ) N ;
    - clkbuf_4_5__f_u_command_skid.skid_clk BUFx12f_ASAP7_75t_L + PLACED ( 3558 30078 ) N ;
    - clkbuf_4_8__f_u_completion_buffer.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 21232 28863 ) FS ;
    - clkbuf_4_9__f_u_completion_buffer.out_clk BUFx12f_ASAP7_75t_L + PLACED ( 21249 28890 ) N ;
    - clkbuf_branch_u_slice1_0 BUFx12f_ASAP7_75t_L + PLACED ( 14364 27783 ) FS ;
    - clkbuf_branch_u_slice1_1 BUFx12f_ASAP7_75t_L + PLACED ( 16329 27783 ) FS ;
    - clkbuf_branch_u_slice2_0 BUFx12f_ASAP7_75t_L + PLACED ( 34030 27783 ) FS ;
    - clkbuf_branch_u_slice2_1 BUFx12f_ASAP7_75t_L + PLACED ( 32065 27783 ) FS ;
    - clkbuf_feed_10 BUFx6f_ASAP7_75t_L + PLACED ( 10114 27783 ) FS ;
    - clkbuf_feed_9 BUFx6f_ASAP7_75t_L + PLACED ( 13224 27783 ) FS ;
    - clkbuf_near_26 BUFx4f_ASAP7_75t_L + PLACED ( 8969 29754 ) N ;
    - clkbuf_near_29 BUFx4f_ASAP7_75t_L + PLACED ( 16875 29484 ) N ;
    - clkbuf_tap_reg_clk_gated BUFx12f_ASAP7_75t_L + PLACED ( 34921 28161 ) FS ;
    - clkbuf_tap_reg_clk_plain BUFx12f_ASAP7_75t_L + PLACED ( 35488 28215 ) FS ;
    - clkbuf_tap_u_slice1_gated BUFx12f_ASAP7_75t_L + PLACED ( 18198 28296 ) N ;
    - clkbuf_tap_u_slice2_gated BUFx12f_ASAP7_75t_L + PLACED ( 29759 27864 ) N ;
    - clkbuf_trunk_east BUFx16f_ASAP7_75t_L + PLACED ( 35996 28404 ) N ;
    - clkbuf_trunk_root BUFx16f_ASAP7_75t_L + PLACED ( 24197 29754 ) N ;
    - clkbuf_trunk_west BUFx16f_ASAP7_75t_L + PLACED ( 12398 28404 ) N ;
    - clkdelay_150 BUFx2_ASAP7_75t_L + PLACED ( 35488 28269 ) FS ;
    - clkdelay_151 BUFx2_ASAP7_75t_L + PLACED ( 35461 28242 ) N ;
    - clkdelay_152 BUFx2_ASAP7_75t_L + PLACED ( 35515 28188 ) N ;
    - clkdelay_16 BUFx2_ASAP7_75t_L + PLACED ( 35488 28188 ) N ;
    - clkdelay_17 BUFx2_ASAP7_75t_L + PLACED ( 35461 28215 ) FS ;
    - clkdelay_18 BUFx2_ASAP7_75t_L + PLACED ( 35488 28161 ) FS ;
    - clkdelay_19 BUFx2_ASAP7_75t_L + PLACED ( 35488 28296 ) N ;
    - clkdelay_20 BUFx2_ASAP7_75t_L + PLACED ( 35461 28188 ) N ;
    - clkdelay_21 BUFx2_ASAP7_75t_L + PLACED ( 35461 28269 ) FS ;
    - clkdelay_22 BUFx2_ASAP7_75t_L + PLACED ( 35515 28161 ) FS ;
    - clkdelay_23 BUFx2_ASAP7_75t_L + PLACED ( 35434 28215 ) FS ;
    - clkdelay_238 BUFx2_ASAP7_75t_L + PLACED ( 14391 29862 ) N ;
    - clkdelay_239 BUFx2_ASAP7_75t_L + PLACED ( 14310 29997 ) FS ;
    - clkdelay_24 BUFx2_ASAP7_75t_L + PLACED ( 35488 28134 ) N ;
    - clkdelay_240 BUFx2_ASAP7_75t_L + PLACED ( 14401 29970 ) N ;
    - clkdelay_241 BUFx2_ASAP7_75t_L + PLACED ( 14283 29781 ) FS ;
    - clkdelay_25 BUFx2_ASAP7_75t_L + PLACED ( 35488 28323 ) FS ;
    - clkdelay_258 BUFx2_ASAP7_75t_L + PLACED ( 13807 29997 ) FS ;
    - clkdelay_259 BUFx2_ASAP7_75t_L + PLACED ( 13780 29997 ) FS ;
    - clkdelay_26 BUFx2_ASAP7_75t_L + PLACED ( 35461 28161 ) FS ;
    - clkdelay_260 BUFx2_ASAP7_75t_L + PLACED ( 13748 30024 ) N ;
    - clkdelay_261 BUFx2_ASAP7_75t_L + PLACED ( 13780 30105 ) FS ;
    - clkdelay_266 BUFx2_ASAP7_75t_L + PLACED ( 3558 30105 ) FS ;
    - clkdelay_267 BUFx2_ASAP7_75t_L + PLACED ( 3488 30105 ) FS ;
    - clkdelay_268 BUFx2_ASAP7_75t_L + PLACED ( 3585 30105 ) FS ;
    - clkdelay_269 BUFx2_ASAP7_75t_L + PLACED ( 3531 30024 ) N ;
    - clkdelay_27 BUFx2_ASAP7_75t_L + PLACED ( 35461 28296 ) N ;
    - clkdelay_274 BUFx2_ASAP7_75t_L + PLACED ( 3504 30024 ) N ;
    - clkdelay_275 BUFx2_ASAP7_75t_L + PLACED ( 3445 30024 ) N ;
    - clkdelay_276 BUFx2_ASAP7_75t_L + PLACED ( 3396 30078 ) N ;
    - clkdelay_277 BUFx2_ASAP7_75t_L + PLACED ( 3585 30024 ) N ;
    - clkdelay_28 BUFx2_ASAP7_75t_L + PLACED ( 34921 28188 ) N ;
    - clkdelay_286 BUFx2_ASAP7_75t_L + PLACED ( 3558 29970 ) N ;
    - clkdelay_287 BUFx2_ASAP7_75t_L + PLACED ( 3558 30024 ) N ;
    - clkdelay_288 BUFx2_ASAP7_75t_L + PLACED ( 3558 29943 ) FS ;
    - clkdelay_289 BUFx2_ASAP7_75t_L + PLACED ( 3531 29970 ) N ;
    - clkdelay_29 BUFx2_ASAP7_75t_L + PLACED ( 34921 28215 ) FS ;
    - clkdelay_3 BUFx2_ASAP7_75t_L + PLACED ( 14364 27756 ) N ;
    - clkdelay_30 BUFx2_ASAP7_75t_L + PLACED ( 34894 28188 ) N ;
    - clkdelay_31 BUFx2_ASAP7_75t_L + PLACED ( 34948 28188 ) N ;
    - clkdelay_314 BUFx2_ASAP7_75t_L + PLACED ( 3839 29970 ) N ;
    - clkdelay_315 BUFx2_ASAP7_75t_L + PLACED ( 3893 30051 ) FS ;
    - clkdelay_316 BUFx2_ASAP7_75t_L + PLACED ( 3866 30024 ) N ;
    - clkdelay_317 BUFx2_ASAP7_75t_L + PLACED ( 3920 30024 ) N ;
    - clkdelay_32 BUFx2_ASAP7_75t_L + PLACED ( 34862 28161 ) FS ;
    - clkdelay_322 BUFx2_ASAP7_75t_L + PLACED ( 14056 30105 ) FS ;
    - clkdelay_323 BUFx2_ASAP7_75t_L + PLACED ( 14029 30105 ) FS ;
    - clkdelay_324 BUFx2_ASAP7_75t_L + PLACED ( 14002 30105 ) FS ;
    - clkdelay_325 BUFx2_ASAP7_75t_L + PLACED ( 13942 30105 ) FS ;
    - clkdelay_33 BUFx2_ASAP7_75t_L + PLACED ( 34965 28134 ) N ;
    - clkdelay_34 BUFx2_ASAP7_75t_L + PLACED ( 34894 28215 ) FS ;
    - clkdelay_35 BUFx2_ASAP7_75t_L + PLACED ( 34948 28215 ) FS ;
    - clkdelay_36 BUFx2_ASAP7_75t_L + PLACED ( 34867 28188 ) N ;
    - clkdelay_37 BUFx2_ASAP7_75t_L + PLACED ( 34975 28188 ) N ;
    - clkdelay_38 BUFx2_ASAP7_75t_L + PLACED ( 34959 28107 ) FS ;
    - clkdelay_39 BUFx2_ASAP7_75t_L + PLACED ( 34905 28080 ) N ;
    - clkdelay_4 BUFx2_ASAP7_75t_L + PLACED ( 14364 27810 ) N ;
    - clkdelay_40 BUFx2_ASAP7_75t_L + PLACED ( 34992 28134 ) N ;
    - clkdelay_41 BUFx2_ASAP7_75t_L + PLACED ( 34921 28269 ) FS ;
    - clkdelay_42 BUFx2_ASAP7_75t_L + PLACED ( 34867 28215 ) FS ;
    - clkdelay_43 BUFx2_ASAP7_75t_L + PLACED ( 34975 28215 ) FS ;
    - clkdelay_44 BUFx2_ASAP7_75t_L + PLACED ( 34840 28134 ) N ;
    - clkdelay_5 BUFx2_ASAP7_75t_L + PLACED ( 14337 27783 ) FS ;
    - clkdelay_6 BUFx2_ASAP7_75t_L + PLACED ( 34003 27783 ) FS ;
    - clkdelay_65 BUFx2_ASAP7_75t_L + PLACED ( 18198 28269 ) FS ;
    - clkdelay_66 BUFx2_ASAP7_75t_L + PLACED ( 18171 28296 ) N ;
    - clkdelay_67 BUFx2_ASAP7_75t_L + PLACED ( 18198 28242 ) N ;
    - clkdelay_7 BUFx2_ASAP7_75t_L + PLACED ( 34128 27783 ) FS ;
    - clkdelay_73 BUFx2_ASAP7_75t_L + PLACED ( 29683 27864 ) N ;
    - clkdelay_74 BUFx2_ASAP7_75t_L + PLACED ( 29759 27945 ) FS ;
    - clkdelay_75 BUFx2_ASAP7_75t_L + PLACED ( 29797 27810 ) N ;
    - clkdelay_76 BUFx2_ASAP7_75t_L + PLACED ( 29856 27864 ) N ;
    - clkdelay_8 BUFx2_ASAP7_75t_L + PLACED ( 34052 27702 ) N ;
    - clkdelay_835 BUFx2_ASAP7_75t_L + PLACED ( 29813 29808 ) N ;
    - clkdelay_836 BUFx2_ASAP7_75t_L + PLACED ( 29813 29862 ) N ;
    - clkdelay_9 BUFx2_ASAP7_75t_L + PLACED ( 34079 27729 ) FS ;
    - cmd_out_data\[101\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 20676 29052 ) N ;
    - cmd_out_data\[140\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 20066 29106 ) N ;
    - cmd_out_data\[29\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 14639 30024 ) N ;
    - cmd_out_data\[30\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 14466 30024 ) N ;
    - cmd_out_data\[32\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 14461 29997 ) FS ;
    - cmd_out_data\[91\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 20520 29079 ) FS ;
    - cmd_out_data\[93\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 20158 29079 ) FS ;
    - cmd_out_data\[94\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 20185 29025 ) FS ;
    - cmd_out_data\[95\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 20185 29052 ) N ;
    - cmd_out_data\[97\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 20541 29052 ) N ;
    - cmd_out_data\[99\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 20671 29079 ) FS ;
    - command\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1922 29997 ) FS ;
    - command\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1965 30024 ) N ;
    - request_address\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 34830 28647 ) FS ;
    - scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 1717 30078 ) N ;
    - scan_lockup_1 DLLx1_ASAP7_75t_L + PLACED ( 20185 29025 ) FS ;
    - scan_lockup_2 DLLx1_ASAP7_75t_L + PLACED ( 34614 28755 ) FS ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 11518 30105 ) FS ;
    - scan_out_gate_1 AND2x2_ASAP7_75t_L + PLACED ( 16950 30051 ) FS ;
    - scan_out_gate_2 AND2x2_ASAP7_75t_L + PLACED ( 23230 29052 ) N ;
    - scan_out_gate_3 AND2x2_ASAP7_75t_L + PLACED ( 47163 29538 ) N ;
    - scan_out_gate_4 AND2x2_ASAP7_75t_L + PLACED ( 35294 27891 ) FS ;
    - u_command_skid.skid_data\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1587 30024 ) N ;
    - u_command_skid.skid_data\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1717 30078 ) N ;
    - u_command_skid.skid_data\[17\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1695 30051 ) FS ;
    - u_command_skid.skid_data\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1744 29997 ) FS ;
    - u_command_skid.skid_data\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1895 30078 ) N ;
    - u_command_skid.skid_data\[26\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2046 30051 ) FS ;
    - u_command_skid.skid_data\[52\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14002 30024 ) N ;
    - u_command_skid.skid_data\[56\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14040 30051 ) FS ;
    - u_command_skid.skid_data\[57\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14050 30078 ) N ;
    - u_command_skid.u_out_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 9115 29673 ) FS ;
    - u_command_skid.u_skid_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 8818 29808 ) N ;
    - u_completion_buffer.u_out_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 16896 29511 ) FS ;
    - u_core_alive_sync.timed_first$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 34538 28863 ) FS ;
    - u_core_alive_sync.timed_second$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 34614 28755 ) FS ;
    - u_queue_sequencer.request\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28474 30051 ) FS ;
    - u_queue_sequencer.request\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28468 30078 ) N ;
    - u_queue_sequencer.request\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28495 30105 ) FS ;
    - u_queue_sequencer.request\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28614 30078 ) N ;
    - u_queue_sequencer.request\[23\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 29138 30078 ) N ;
    - u_queue_sequencer.u_request_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 30947 29349 ) FS ;
    - u_reg_bridge.u_field_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 35996 28107 ) FS ;
    - u_reg_reset_sync.timed_first$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 34527 28647 ) FS ;
    - u_reg_reset_sync.timed_second$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 34576 28620 ) N ;
END COMPONENTS
PINS 13 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -1 -4 ) ( 2 5 )
        + PLACED ( 24197 30245 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 5 1 )
        + PLACED ( 48395 30001 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 2 )
        + PLACED ( 4 28709 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 2 )
        + PLACED ( 4 28325 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 2 )
        + PLACED ( 4 27562 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 2 )
        + PLACED ( 4 26794 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 1 )
        + PLACED ( 4 26031 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 1 )
        + PLACED ( 4 25268 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 2 )
        + PLACED ( 4 27946 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 2 )
        + PLACED ( 4 27178 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 1 )
        + PLACED ( 4 26415 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 1 )
        + PLACED ( 4 25647 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -4 -1 ) ( 4 1 )
        + PLACED ( 4 24884 ) N ;
END PINS
NETS 183 ;
    - _00255_ ( command\[20\]$_DFF_P_ SI ) ( command\[15\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _00260_ ( u_command_skid.skid_data\[26\]$_DFF_P_ SI ) ( command\[20\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _01051_ ( cmd_out_data\[97\]$_SDFF_PN0_ SI ) ( cmd_out_data\[91\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01053_ ( cmd_out_data\[95\]$_SDFF_PN0_ SI ) ( cmd_out_data\[93\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01054_ ( scan_lockup_1 D ) ( cmd_out_data\[94\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01055_ ( cmd_out_data\[94\]$_SDFF_PN0_ SI ) ( cmd_out_data\[95\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01057_ ( cmd_out_data\[99\]$_SDFF_PN0_ SI ) ( cmd_out_data\[97\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01059_ ( cmd_out_data\[101\]$_SDFF_PN0_ SI ) ( cmd_out_data\[99\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01061_ ( scan_out_gate_2 A ) ( cmd_out_data\[101\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01102_ ( scan_out_gate_1 A ) ( cmd_out_data\[29\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01103_ ( cmd_out_data\[29\]$_SDFF_PN0_ SI ) ( cmd_out_data\[30\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01105_ ( cmd_out_data\[30\]$_SDFF_PN0_ SI ) ( cmd_out_data\[32\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01141_ ( cmd_out_data\[93\]$_SDFF_PN0_ SI ) ( cmd_out_data\[140\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - _01377_ ( alloc_nlb\[7\]$_DFF_P_ SI ) ( request_address\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _01587_ ( scan_out_gate_3 A ) ( u_queue_sequencer.request\[23\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _01589_ ( u_queue_sequencer.request\[23\]$_DFF_P_ SI ) ( u_queue_sequencer.request\[21\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _01590_ ( u_queue_sequencer.request\[21\]$_DFF_P_ SI ) ( u_queue_sequencer.request\[20\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _01591_ ( u_queue_sequencer.request\[18\]$_DFF_P_ SI ) ( u_queue_sequencer.request\[19\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _01592_ ( u_queue_sequencer.request\[20\]$_DFF_P_ SI ) ( u_queue_sequencer.request\[18\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04568_ ( alloc_nlb\[5\]$_DFF_P_ SI ) ( u_command_skid.skid_data\[57\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04569_ ( u_command_skid.skid_data\[57\]$_DFF_P_ SI ) ( u_command_skid.skid_data\[56\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04573_ ( u_command_skid.skid_data\[56\]$_DFF_P_ SI ) ( u_command_skid.skid_data\[52\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04599_ ( scan_out_gate_0 A ) ( u_command_skid.skid_data\[26\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04605_ ( command\[15\]$_DFF_P_ SI ) ( u_command_skid.skid_data\[20\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04607_ ( u_command_skid.skid_data\[20\]$_DFF_P_ SI ) ( u_command_skid.skid_data\[18\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04608_ ( u_command_skid.skid_data\[16\]$_DFF_P_ SI ) ( u_command_skid.skid_data\[17\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04609_ ( scan_lockup_0 D ) ( u_command_skid.skid_data\[16\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04610_ ( u_command_skid.skid_data\[17\]$_DFF_P_ SI ) ( u_command_skid.skid_data\[15\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04665_ ( cmd_out_data\[32\]$_SDFF_PN0_ SI ) ( alloc_nlb\[7\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _04667_ ( request_address\[1\]$_DFF_P_ SI ) ( alloc_nlb\[5\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _05087_ ( scan_lockup_2 D ) ( u_core_alive_sync.timed_second$_DFF_P_ QN ) + USE SIGNAL ;
    - _05088_ ( u_reg_reset_sync.timed_second$_DFF_P_ SI ) ( u_core_alive_sync.timed_first$_DFF_P_ QN ) + USE SIGNAL ;
    - _05091_ ( u_core_alive_sync.timed_second$_DFF_P_ SI ) ( u_reg_reset_sync.timed_second$_DFF_P_ QN ) + USE SIGNAL ;
    - _05092_ ( u_core_alive_sync.timed_first$_DFF_P_ SI ) ( u_reg_reset_sync.timed_first$_DFF_P_ QN ) + USE SIGNAL ;
    - clknet_0_clknet_tap_reg_clk_plain ( clkbuf_2_1__f_clknet_tap_reg_clk_plain A ) ( clkbuf_0_clknet_tap_reg_clk_plain Y ) + USE CLOCK ;
    - clknet_0_clknet_tap_u_slice1_gated ( clkbuf_2_3__f_clknet_tap_u_slice1_gated A ) ( clkbuf_0_clknet_tap_u_slice1_gated Y ) + USE CLOCK ;
    - clknet_0_clknet_tap_u_slice2_gated ( clkbuf_1_1__f_clknet_tap_u_slice2_gated A ) ( clkbuf_0_clknet_tap_u_slice2_gated Y ) + USE CLOCK ;
    - clknet_0_u_command_skid.out_clk ( clkbuf_1_1_0_u_command_skid.out_clk A ) ( clkbuf_1_0_0_u_command_skid.out_clk A ) ( clkbuf_0_u_command_skid.out_clk Y ) + USE CLOCK ;
    - clknet_0_u_command_skid.skid_clk ( clkbuf_1_1_0_u_command_skid.skid_clk A ) ( clkbuf_1_0_0_u_command_skid.skid_clk A ) ( clkbuf_0_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_0_u_completion_buffer.out_clk ( clkbuf_2_2_0_u_completion_buffer.out_clk A ) ( clkbuf_2_3_0_u_completion_buffer.out_clk A ) ( clkbuf_2_0_0_u_completion_buffer.out_clk A ) ( clkbuf_0_u_completion_buffer.out_clk Y ) + USE CLOCK ;
    - clknet_0_u_queue_sequencer.request_clk ( clkdelay_835 A ) ( clkbuf_0_u_queue_sequencer.request_clk Y ) + USE CLOCK ;
    - clknet_0_u_reg_bridge.field_clk ( clkbuf_2_1__f_u_reg_bridge.field_clk A ) ( clkbuf_0_u_reg_bridge.field_clk Y ) + USE CLOCK ;
    - clknet_1_0_0_u_command_skid.out_clk ( clkbuf_3_2_0_u_command_skid.out_clk A ) ( clkbuf_1_0_0_u_command_skid.out_clk Y ) + USE CLOCK ;
    - clknet_1_0_0_u_command_skid.skid_clk ( clkbuf_3_0_0_u_command_skid.skid_clk A ) ( clkbuf_3_2_0_u_command_skid.skid_clk A ) ( clkbuf_1_0_0_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_1_1_0_u_command_skid.out_clk ( clkbuf_3_6_0_u_command_skid.out_clk A ) ( clkbuf_1_1_0_u_command_skid.out_clk Y ) + USE CLOCK ;
    - clknet_1_1_0_u_command_skid.skid_clk ( clkbuf_3_7_0_u_command_skid.skid_clk A ) ( clkbuf_3_6_0_u_command_skid.skid_clk A ) ( clkbuf_1_1_0_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_1_1__leaf_clknet_tap_u_slice2_gated ( u_queue_sequencer.u_request_gate.u_icg CLK ) ( clkbuf_1_1__f_clknet_tap_u_slice2_gated Y ) + USE CLOCK ;
    - clknet_2_0_0_u_completion_buffer.out_clk ( clkbuf_4_2__f_u_completion_buffer.out_clk A ) ( clkbuf_2_0_0_u_completion_buffer.out_clk Y ) + USE CLOCK ;
    - clknet_2_1__leaf_clknet_tap_reg_clk_plain ( scan_lockup_2 CLK ) ( u_core_alive_sync.timed_second$_DFF_P_ CLK ) ( u_reg_reset_sync.timed_second$_DFF_P_ CLK ) ( u_core_alive_sync.timed_first$_DFF_P_ CLK ) ( u_reg_reset_sync.timed_first$_DFF_P_ CLK ) ( clkbuf_2_1__f_clknet_tap_reg_clk_plain Y ) + USE CLOCK ;
    - clknet_2_1__leaf_u_queue_sequencer.request_clk ( u_queue_sequencer.request\[23\]$_DFF_P_ CLK ) ( u_queue_sequencer.request\[21\]$_DFF_P_ CLK ) ( u_queue_sequencer.request\[20\]$_DFF_P_ CLK ) ( u_queue_sequencer.request\[18\]$_DFF_P_ CLK ) ( u_queue_sequencer.request\[19\]$_DFF_P_ CLK ) ( clkbuf_2_1__f_u_queue_sequencer.request_clk Y ) + USE CLOCK ;
    - clknet_2_1__leaf_u_reg_bridge.field_clk ( request_address\[1\]$_DFF_P_ CLK ) ( clkbuf_2_1__f_u_reg_bridge.field_clk Y ) + USE CLOCK ;
    - clknet_2_2_0_u_completion_buffer.out_clk ( clkbuf_4_8__f_u_completion_buffer.out_clk A ) ( clkbuf_4_9__f_u_completion_buffer.out_clk A ) ( clkbuf_2_2_0_u_completion_buffer.out_clk Y ) + USE CLOCK ;
    - clknet_2_3_0_u_completion_buffer.out_clk ( clkbuf_4_15__f_u_completion_buffer.out_clk A ) ( clkbuf_2_3_0_u_completion_buffer.out_clk Y ) + USE CLOCK ;
    - clknet_2_3__leaf_clknet_tap_u_slice1_gated ( clkbuf_near_29 A ) ( clkbuf_2_3__f_clknet_tap_u_slice1_gated Y ) + USE CLOCK ;
    - clknet_3_0_0_u_command_skid.skid_clk ( clkdelay_286 A ) ( clkbuf_3_0_0_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_3_2_0_u_command_skid.out_clk ( clkdelay_314 A ) ( clkbuf_3_2_0_u_command_skid.out_clk Y ) + USE CLOCK ;
    - clknet_3_2_0_u_command_skid.skid_clk ( clkdelay_266 A ) ( clkdelay_274 A ) ( clkbuf_3_2_0_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_3_6_0_u_command_skid.out_clk ( clkdelay_238 A ) ( clkbuf_3_6_0_u_command_skid.out_clk Y ) + USE CLOCK ;
    - clknet_3_6_0_u_command_skid.skid_clk ( clkdelay_258 A ) ( clkbuf_3_6_0_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_3_7_0_u_command_skid.skid_clk ( clkdelay_322 A ) ( clkbuf_3_7_0_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_4_0__leaf_u_command_skid.skid_clk ( u_command_skid.skid_data\[18\]$_DFF_P_ CLK ) ( clkbuf_4_0__f_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_4_12__leaf_u_command_skid.skid_clk ( u_command_skid.skid_data\[56\]$_DFF_P_ CLK ) ( u_command_skid.skid_data\[52\]$_DFF_P_ CLK ) ( clkbuf_4_12__f_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_4_13__leaf_u_command_skid.out_clk ( alloc_nlb\[7\]$_DFF_P_ CLK ) ( alloc_nlb\[5\]$_DFF_P_ CLK ) ( clkbuf_4_13__f_u_command_skid.out_clk Y ) + USE CLOCK ;
    - clknet_4_15__leaf_u_command_skid.skid_clk ( u_command_skid.skid_data\[57\]$_DFF_P_ CLK ) ( clkbuf_4_15__f_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_4_15__leaf_u_completion_buffer.out_clk ( cmd_out_data\[140\]$_SDFF_PN0_ CLK ) ( clkbuf_4_15__f_u_completion_buffer.out_clk Y ) + USE CLOCK ;
    - clknet_4_2__leaf_u_completion_buffer.out_clk ( cmd_out_data\[29\]$_SDFF_PN0_ CLK ) ( cmd_out_data\[30\]$_SDFF_PN0_ CLK ) ( cmd_out_data\[32\]$_SDFF_PN0_ CLK ) ( clkbuf_4_2__f_u_completion_buffer.out_clk Y ) + USE CLOCK ;
    - clknet_4_4__leaf_u_command_skid.skid_clk ( u_command_skid.skid_data\[26\]$_DFF_P_ CLK ) ( u_command_skid.skid_data\[17\]$_DFF_P_ CLK ) ( u_command_skid.skid_data\[15\]$_DFF_P_ CLK ) ( clkbuf_4_4__f_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_4_5__leaf_u_command_skid.out_clk ( command\[20\]$_DFF_P_ CLK ) ( command\[15\]$_DFF_P_ CLK ) ( clkbuf_4_5__f_u_command_skid.out_clk Y ) + USE CLOCK ;
    - clknet_4_5__leaf_u_command_skid.skid_clk ( u_command_skid.skid_data\[20\]$_DFF_P_ CLK ) ( scan_lockup_0 CLK ) ( u_command_skid.skid_data\[16\]$_DFF_P_ CLK ) ( clkbuf_4_5__f_u_command_skid.skid_clk Y ) + USE CLOCK ;
    - clknet_4_8__leaf_u_completion_buffer.out_clk ( cmd_out_data\[101\]$_SDFF_PN0_ CLK ) ( cmd_out_data\[99\]$_SDFF_PN0_ CLK ) ( cmd_out_data\[91\]$_SDFF_PN0_ CLK ) ( clkbuf_4_8__f_u_completion_buffer.out_clk Y ) + USE CLOCK ;
    - clknet_4_9__leaf_u_completion_buffer.out_clk ( cmd_out_data\[97\]$_SDFF_PN0_ CLK ) ( cmd_out_data\[94\]$_SDFF_PN0_ CLK ) ( cmd_out_data\[95\]$_SDFF_PN0_ CLK ) ( cmd_out_data\[93\]$_SDFF_PN0_ CLK ) ( clkbuf_4_9__f_u_completion_buffer.out_clk Y ) + USE CLOCK ;
    - clknet_branch_u_slice1_0 ( clkbuf_branch_u_slice1_1 A ) ( clkbuf_branch_u_slice1_0 Y ) + USE CLOCK ;
    - clknet_branch_u_slice1_1 ( clkdelay_65 A ) ( clkbuf_feed_9 A ) ( clkbuf_branch_u_slice1_1 Y ) + USE CLOCK ;
    - clknet_branch_u_slice2_0 ( clkbuf_branch_u_slice2_1 A ) ( clkbuf_branch_u_slice2_0 Y ) + USE CLOCK ;
    - clknet_branch_u_slice2_1 ( clkdelay_73 A ) ( clkbuf_branch_u_slice2_1 Y ) + USE CLOCK ;
    - clknet_feed_10 ( clkbuf_near_26 A ) ( clkbuf_feed_10 Y ) + USE CLOCK ;
    - clknet_feed_9 ( clkbuf_feed_10 A ) ( clkbuf_feed_9 Y ) + USE CLOCK ;
    - clknet_near_26 ( u_command_skid.u_out_gate.u_icg CLK ) ( u_command_skid.u_skid_gate.u_icg CLK ) ( clkbuf_near_26 Y ) + USE CLOCK ;
    - clknet_near_29 ( u_completion_buffer.u_out_gate.u_icg CLK ) ( clkbuf_near_29 Y ) + USE CLOCK ;
    - clknet_tap_reg_clk_gated ( u_reg_bridge.u_field_gate.u_icg CLK ) ( clkbuf_tap_reg_clk_gated Y ) + USE CLOCK ;
    - clknet_tap_reg_clk_plain ( clkbuf_0_clknet_tap_reg_clk_plain A ) ( clkbuf_tap_reg_clk_plain Y ) + USE CLOCK ;
    - clknet_tap_u_slice1_gated ( clkbuf_0_clknet_tap_u_slice1_gated A ) ( clkbuf_tap_u_slice1_gated Y ) + USE CLOCK ;
    - clknet_tap_u_slice2_gated ( clkbuf_0_clknet_tap_u_slice2_gated A ) ( clkbuf_tap_u_slice2_gated Y ) + USE CLOCK ;
    - clknet_trunk_east ( clkdelay_6 A ) ( clkbuf_trunk_east Y ) + USE CLOCK ;
    - clknet_trunk_root ( clkbuf_trunk_east A ) ( clkbuf_trunk_west A ) ( clkbuf_trunk_root Y ) + USE CLOCK ;
    - clknet_trunk_west ( clkdelay_3 A ) ( clkbuf_trunk_west Y ) + USE CLOCK ;
    - clknet_y_150 ( clkdelay_151 A ) ( clkdelay_150 Y ) + USE CLOCK ;
    - clknet_y_151 ( clkdelay_152 A ) ( clkdelay_151 Y ) + USE CLOCK ;
    - clknet_y_152 ( clkbuf_tap_reg_clk_plain A ) ( clkdelay_152 Y ) + USE CLOCK ;
    - clknet_y_16 ( clkdelay_17 A ) ( clkdelay_16 Y ) + USE CLOCK ;
    - clknet_y_17 ( clkdelay_18 A ) ( clkdelay_17 Y ) + USE CLOCK ;
    - clknet_y_18 ( clkdelay_19 A ) ( clkdelay_18 Y ) + USE CLOCK ;
    - clknet_y_19 ( clkdelay_20 A ) ( clkdelay_19 Y ) + USE CLOCK ;
    - clknet_y_20 ( clkdelay_21 A ) ( clkdelay_20 Y ) + USE CLOCK ;
    - clknet_y_21 ( clkdelay_22 A ) ( clkdelay_21 Y ) + USE CLOCK ;
    - clknet_y_22 ( clkdelay_23 A ) ( clkdelay_22 Y ) + USE CLOCK ;
    - clknet_y_23 ( clkdelay_24 A ) ( clkdelay_23 Y ) + USE CLOCK ;
    - clknet_y_238 ( clkdelay_239 A ) ( clkdelay_238 Y ) + USE CLOCK ;
    - clknet_y_239 ( clkdelay_240 A ) ( clkdelay_239 Y ) + USE CLOCK ;
    - clknet_y_24 ( clkdelay_25 A ) ( clkdelay_24 Y ) + USE CLOCK ;
    - clknet_y_240 ( clkdelay_241 A ) ( clkdelay_240 Y ) + USE CLOCK ;
    - clknet_y_241 ( clkbuf_4_13__f_u_command_skid.out_clk A ) ( clkdelay_241 Y ) + USE CLOCK ;
    - clknet_y_25 ( clkdelay_26 A ) ( clkdelay_25 Y ) + USE CLOCK ;
    - clknet_y_258 ( clkdelay_259 A ) ( clkdelay_258 Y ) + USE CLOCK ;
    - clknet_y_259 ( clkdelay_260 A ) ( clkdelay_259 Y ) + USE CLOCK ;
    - clknet_y_26 ( clkdelay_27 A ) ( clkdelay_26 Y ) + USE CLOCK ;
    - clknet_y_260 ( clkdelay_261 A ) ( clkdelay_260 Y ) + USE CLOCK ;
    - clknet_y_261 ( clkbuf_4_12__f_u_command_skid.skid_clk A ) ( clkdelay_261 Y ) + USE CLOCK ;
    - clknet_y_266 ( clkdelay_267 A ) ( clkdelay_266 Y ) + USE CLOCK ;
    - clknet_y_267 ( clkdelay_268 A ) ( clkdelay_267 Y ) + USE CLOCK ;
    - clknet_y_268 ( clkdelay_269 A ) ( clkdelay_268 Y ) + USE CLOCK ;
    - clknet_y_269 ( clkbuf_4_5__f_u_command_skid.skid_clk A ) ( clkdelay_269 Y ) + USE CLOCK ;
    - clknet_y_27 ( clkdelay_150 A ) ( clkdelay_27 Y ) + USE CLOCK ;
    - clknet_y_274 ( clkdelay_275 A ) ( clkdelay_274 Y ) + USE CLOCK ;
    - clknet_y_275 ( clkdelay_276 A ) ( clkdelay_275 Y ) + USE CLOCK ;
    - clknet_y_276 ( clkdelay_277 A ) ( clkdelay_276 Y ) + USE CLOCK ;
    - clknet_y_277 ( clkbuf_4_4__f_u_command_skid.skid_clk A ) ( clkdelay_277 Y ) + USE CLOCK ;
    - clknet_y_28 ( clkdelay_29 A ) ( clkdelay_28 Y ) + USE CLOCK ;
    - clknet_y_286 ( clkdelay_287 A ) ( clkdelay_286 Y ) + USE CLOCK ;
    - clknet_y_287 ( clkdelay_288 A ) ( clkdelay_287 Y ) + USE CLOCK ;
    - clknet_y_288 ( clkdelay_289 A ) ( clkdelay_288 Y ) + USE CLOCK ;
    - clknet_y_289 ( clkbuf_4_0__f_u_command_skid.skid_clk A ) ( clkdelay_289 Y ) + USE CLOCK ;
    - clknet_y_29 ( clkdelay_30 A ) ( clkdelay_29 Y ) + USE CLOCK ;
    - clknet_y_3 ( clkdelay_4 A ) ( clkdelay_3 Y ) + USE CLOCK ;
    - clknet_y_30 ( clkdelay_31 A ) ( clkdelay_30 Y ) + USE CLOCK ;
    - clknet_y_31 ( clkdelay_32 A ) ( clkdelay_31 Y ) + USE CLOCK ;
    - clknet_y_314 ( clkdelay_315 A ) ( clkdelay_314 Y ) + USE CLOCK ;
    - clknet_y_315 ( clkdelay_316 A ) ( clkdelay_315 Y ) + USE CLOCK ;
    - clknet_y_316 ( clkdelay_317 A ) ( clkdelay_316 Y ) + USE CLOCK ;
    - clknet_y_317 ( clkbuf_4_5__f_u_command_skid.out_clk A ) ( clkdelay_317 Y ) + USE CLOCK ;
    - clknet_y_32 ( clkdelay_33 A ) ( clkdelay_32 Y ) + USE CLOCK ;
    - clknet_y_322 ( clkdelay_323 A ) ( clkdelay_322 Y ) + USE CLOCK ;
    - clknet_y_323 ( clkdelay_324 A ) ( clkdelay_323 Y ) + USE CLOCK ;
    - clknet_y_324 ( clkdelay_325 A ) ( clkdelay_324 Y ) + USE CLOCK ;
    - clknet_y_325 ( clkbuf_4_15__f_u_command_skid.skid_clk A ) ( clkdelay_325 Y ) + USE CLOCK ;
    - clknet_y_33 ( clkdelay_34 A ) ( clkdelay_33 Y ) + USE CLOCK ;
    - clknet_y_34 ( clkdelay_35 A ) ( clkdelay_34 Y ) + USE CLOCK ;
    - clknet_y_35 ( clkdelay_36 A ) ( clkdelay_35 Y ) + USE CLOCK ;
    - clknet_y_36 ( clkdelay_37 A ) ( clkdelay_36 Y ) + USE CLOCK ;
    - clknet_y_37 ( clkdelay_38 A ) ( clkdelay_37 Y ) + USE CLOCK ;
    - clknet_y_38 ( clkdelay_39 A ) ( clkdelay_38 Y ) + USE CLOCK ;
    - clknet_y_39 ( clkdelay_40 A ) ( clkdelay_39 Y ) + USE CLOCK ;
    - clknet_y_4 ( clkdelay_5 A ) ( clkdelay_4 Y ) + USE CLOCK ;
    - clknet_y_40 ( clkdelay_41 A ) ( clkdelay_40 Y ) + USE CLOCK ;
    - clknet_y_41 ( clkdelay_42 A ) ( clkdelay_41 Y ) + USE CLOCK ;
    - clknet_y_42 ( clkdelay_43 A ) ( clkdelay_42 Y ) + USE CLOCK ;
    - clknet_y_43 ( clkdelay_44 A ) ( clkdelay_43 Y ) + USE CLOCK ;
    - clknet_y_44 ( clkbuf_tap_reg_clk_gated A ) ( clkdelay_44 Y ) + USE CLOCK ;
    - clknet_y_5 ( clkbuf_branch_u_slice1_0 A ) ( clkdelay_5 Y ) + USE CLOCK ;
    - clknet_y_6 ( clkdelay_7 A ) ( clkdelay_6 Y ) + USE CLOCK ;
    - clknet_y_65 ( clkdelay_66 A ) ( clkdelay_65 Y ) + USE CLOCK ;
    - clknet_y_66 ( clkdelay_67 A ) ( clkdelay_66 Y ) + USE CLOCK ;
    - clknet_y_67 ( clkbuf_tap_u_slice1_gated A ) ( clkdelay_67 Y ) + USE CLOCK ;
    - clknet_y_7 ( clkdelay_8 A ) ( clkdelay_7 Y ) + USE CLOCK ;
    - clknet_y_73 ( clkdelay_74 A ) ( clkdelay_73 Y ) + USE CLOCK ;
    - clknet_y_74 ( clkdelay_75 A ) ( clkdelay_74 Y ) + USE CLOCK ;
    - clknet_y_75 ( clkdelay_76 A ) ( clkdelay_75 Y ) + USE CLOCK ;
    - clknet_y_76 ( clkbuf_tap_u_slice2_gated A ) ( clkdelay_76 Y ) + USE CLOCK ;
    - clknet_y_8 ( clkdelay_9 A ) ( clkdelay_8 Y ) + USE CLOCK ;
    - clknet_y_835 ( clkdelay_836 A ) ( clkdelay_835 Y ) + USE CLOCK ;
    - clknet_y_836 ( clkbuf_2_1__f_u_queue_sequencer.request_clk A ) ( clkdelay_836 Y ) + USE CLOCK ;
    - clknet_y_9 ( clkbuf_branch_u_slice2_0 A ) ( clkdelay_9 Y ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( scan_lockup_1 CLK ) ( clkbuf_trunk_root A ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( clkdelay_16 A ) ( clkdelay_28 A ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_out_gate_4 B ) ( scan_out_gate_3 B ) ( scan_out_gate_2 B ) ( scan_out_gate_1 B ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_command_skid.skid_data\[15\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_command_skid.skid_data\[52\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( cmd_out_data\[140\]$_SDFF_PN0_ SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_queue_sequencer.request\[19\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_reg_reset_sync.timed_first$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_lockup_0_q ( u_command_skid.skid_data\[18\]$_DFF_P_ SI ) ( scan_lockup_0 Q ) + USE SIGNAL ;
    - scan_lockup_1_q ( cmd_out_data\[91\]$_SDFF_PN0_ SI ) ( scan_lockup_1 Q ) + USE SIGNAL ;
    - scan_lockup_2_q ( scan_out_gate_4 A ) ( scan_lockup_2 Q ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_gate_1 Y ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_gate_2 Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_gate_3 Y ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_out_gate_4 Y ) + USE SIGNAL ;
    - u_command_skid.out_clk ( clkbuf_0_u_command_skid.out_clk A ) ( u_command_skid.u_out_gate.u_icg GCLK ) + USE CLOCK ;
    - u_command_skid.skid_clk ( clkbuf_0_u_command_skid.skid_clk A ) ( u_command_skid.u_skid_gate.u_icg GCLK ) + USE CLOCK ;
    - u_completion_buffer.out_clk ( clkbuf_0_u_completion_buffer.out_clk A ) ( u_completion_buffer.u_out_gate.u_icg GCLK ) + USE CLOCK ;
    - u_queue_sequencer.request_clk ( clkbuf_0_u_queue_sequencer.request_clk A ) ( u_queue_sequencer.u_request_gate.u_icg GCLK ) + USE CLOCK ;
    - u_reg_bridge.field_clk ( clkbuf_0_u_reg_bridge.field_clk A ) ( u_reg_bridge.u_field_gate.u_icg GCLK ) + USE CLOCK ;
END NETS
END DESIGN
