// Clock root, one gated bank and ungated flops of every listed kind
module gating_case (core_clk,
    scan_clk,
    test_mode,
    scan_en,
    enable,
    d,
    q);
 input core_clk;
 input scan_clk;
 input test_mode;
 input scan_en;
 input enable;
 input [1:0] d;
 output [1:0] q;

 wire root;
 wire mode_n;
 wire gclk;
 wire gclk_buffered;
 wire gclk_inverted;
 wire root_buffered;
 wire tie_low;
 wire \u_bank.q0 ;
 wire \u_bank.q1 ;
 wire \u_count.q ;
 wire \u_sync.q ;
 wire spare_q;
 wire lockup_q;
 wire capture_q;

 INVx1_ASAP7_75t_R \u_clock.u_mode_inv  (.A(test_mode),
    .Y(mode_n));
 AO22x2_ASAP7_75t_SL \u_clock.u_mux  (.A1(core_clk),
    .A2(mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(root));
 ICGx4DC_ASAP7_75t_L \u_bank.u_gate.u_icg  (.CLK(root),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R clkbuf_0_gclk (.A(gclk),
    .Y(gclk_buffered));
 INVx1_ASAP7_75t_R clkbuf_1_gclk (.A(gclk_buffered),
    .Y(gclk_inverted));
 BUFx2_ASAP7_75t_R clkbuf_0_root (.A(root),
    .Y(root_buffered));
 TIELOx1_ASAP7_75t_R spare_0_tielox1 (.L(tie_low));

 SDFHx1_ASAP7_75t_L \u_bank.data[0]$_DFFE_PP_  (.CLK(gclk_buffered),
    .D(d[0]),
    .SE(scan_en),
    .SI(capture_q),
    .QN(\u_bank.q0 ));
 SDFHx1_ASAP7_75t_L \u_bank.data[1]$_DFFE_PP_  (.CLK(gclk_inverted),
    .D(d[1]),
    .SE(scan_en),
    .SI(\u_bank.q0 ),
    .QN(\u_bank.q1 ));
 SDFHx1_ASAP7_75t_L \u_count.value[0]$_SDFF_PP0_  (.CLK(root_buffered),
    .D(\u_count.q ),
    .SE(scan_en),
    .SI(\u_bank.q1 ),
    .QN(\u_count.q ));
 SDFHx1_ASAP7_75t_L \u_sync.stage1  (.CLK(root),
    .D(enable),
    .SE(scan_en),
    .SI(\u_count.q ),
    .QN(\u_sync.q ));
 DFFHQNx1_ASAP7_75t_L spare_0_dffhqnx1 (.CLK(tie_low),
    .D(tie_low),
    .QN(spare_q));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(root),
    .D(\u_sync.q ),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_L \u_port.capture  (.CLK(core_clk),
    .D(d[1]),
    .SE(scan_en),
    .SI(lockup_q),
    .QN(capture_q));
 BUFx2_ASAP7_75t_R output1 (.A(\u_bank.q1 ),
    .Y(q[1]));
 BUFx2_ASAP7_75t_R output0 (.A(\u_count.q ),
    .Y(q[0]));
endmodule
