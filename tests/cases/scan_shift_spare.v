module spare_case (core_clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire f0a_qn;
 wire stray_qn;
 wire spare_0_low;

 SDFHx1_ASAP7_75t_L f0a (.CLK(core_clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(f0a_qn));
 SDFHx1_ASAP7_75t_L f0b (.CLK(core_clk),
    .D(f0a_qn),
    .SE(scan_en),
    .SI(f0a_qn),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L stray_reg (.CLK(core_clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(rst_n),
    .QN(stray_qn));
 TIELOx1_ASAP7_75t_L spare_0_tie_low (.L(spare_0_low));
 SDFHx1_ASAP7_75t_L spare_0_flop (.CLK(spare_0_low),
    .D(spare_0_low),
    .SE(spare_0_low),
    .SI(spare_0_low));
endmodule
