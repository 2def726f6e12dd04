module scan_case (core_clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire gated_clk;
 wire chain0_in;
 wire f0a_qn;
 wire f0b_qn;
 wire f1a_qn;
 wire f1b_qn;
 wire f2a_qn;
 wire f2b_qn;
 wire f2c_qn;

 ICGx2_ASAP7_75t_L u_gate (.CLK(core_clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_L f0a (.CLK(gated_clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain0_in),
    .QN(f0a_qn));
 SDFHx1_ASAP7_75t_L f0b (.CLK(gated_clk),
    .D(f0a_qn),
    .SE(scan_en),
    .SI(f0a_qn),
    .QN(f0b_qn));
 SDFHx1_ASAP7_75t_L f0c (.CLK(core_clk),
    .D(f0b_qn),
    .SE(scan_en),
    .SI(f0b_qn),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L f1a (.CLK(core_clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(f1a_qn));
 SDFHx1_ASAP7_75t_L f1b (.CLK(core_clk),
    .D(f1a_qn),
    .SE(scan_en),
    .SI(f1a_qn),
    .QN(f1b_qn));
 INVx1_ASAP7_75t_L output1 (.A(f1b_qn),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L f2a (.CLK(core_clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(f2a_qn));
 SDFHx1_ASAP7_75t_L f2b (.CLK(core_clk),
    .D(f2a_qn),
    .SE(scan_en),
    .SI(f2a_qn),
    .QN(f2b_qn));
 SDFHx1_ASAP7_75t_L f2c (.CLK(core_clk),
    .D(f2b_qn),
    .SE(scan_en),
    .SI(f2a_qn),
    .QN(f2c_qn));
 BUFx2_ASAP7_75t_L output2 (.A(f2c_qn),
    .Y(scan_out[2]));
endmodule
