// Hold chains of every launch and delayed pin class
module hold_case (core_clk,
    scan_en,
    d,
    q);
 input core_clk;
 input scan_en;
 input [1:0] d;
 output q;

 wire \u_a.q ;
 wire \u_c.q ;
 wire \u_e.q ;
 wire \u_e.q_n ;
 wire \u_c.q_n ;
 wire \u_b.q ;
 wire \u_d.q ;
 wire d0_buffered;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire llr0;
 wire read0;

 SDFHx1_ASAP7_75t_L \u_a.word[3]$_DFF_P_  (.CLK(core_clk),
    .D(d[1]),
    .SE(scan_en),
    .SI(\u_d.q ),
    .QN(\u_a.q ));
 BUFx2_ASAP7_75t_R hold1 (.A(\u_a.q ),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(net1),
    .Y(net2));
 SDFHx1_ASAP7_75t_L \u_b.word[4]$_DFF_P_  (.CLK(core_clk),
    .D(d[1]),
    .SE(scan_en),
    .SI(net2),
    .QN(\u_b.q ));

 SDFHx1_ASAP7_75t_L \u_c.write_word[7]$_DFF_P_  (.CLK(core_clk),
    .D(\u_b.q ),
    .SE(scan_en),
    .SI(\u_b.q ),
    .QN(\u_c.q ));
 BUFx2_ASAP7_75t_R hold3 (.A(\u_c.q ),
    .Y(net3));
 INVx1_ASAP7_75t_R \u_c._01_  (.A(net3),
    .Y(\u_c.q_n ));
 BUFx2_ASAP7_75t_R hold4 (.A(net3),
    .Y(net4));
 SDFHx1_ASAP7_75t_L \u_d.word[0]$_DFF_P_  (.CLK(core_clk),
    .D(net5),
    .SE(scan_en),
    .SI(net4),
    .QN(\u_d.q ));

 BUFx2_ASAP7_75t_R input1 (.A(d[0]),
    .Y(d0_buffered));
 BUFx2_ASAP7_75t_R hold5 (.A(d0_buffered),
    .Y(net5));

 fde_chan u_chan0 (.core_clk(core_clk),
    .phase({net7}),
    .llr_data({llr0}));
 BUFx2_ASAP7_75t_R hold6 (.A(llr0),
    .Y(net6));
 fakeregfile_128x64 \u_deskew_ram0.u_ram  (.wclk(core_clk),
    .wen_in(scan_en),
    .wdata_in({net6,
    \u_c.q_n }),
    .rdata_out({read0}));

 SDFHx1_ASAP7_75t_L \u_e.phase[2]$_DFF_P_  (.CLK(core_clk),
    .D(read0),
    .SE(scan_en),
    .SI(\u_a.q ),
    .QN(\u_e.q ));
 INVx1_ASAP7_75t_R \u_e._02_  (.A(\u_e.q ),
    .Y(\u_e.q_n ));
 BUFx2_ASAP7_75t_R hold7 (.A(\u_e.q_n ),
    .Y(net7));
 BUFx2_ASAP7_75t_R output1 (.A(\u_d.q ),
    .Y(q));
endmodule
