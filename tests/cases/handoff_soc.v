// One partition placed by an SoC, for the hand-off view's port limits.
module handoff_soc (core_clk, ld_valid, ld_data, drn_valid, drn_data);
  input core_clk;
  input ld_valid;
  input [255:0] ld_data;
  output drn_valid;
  output [47:0] drn_data;

  attn_head u_head (
    .core_clk(core_clk),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .drn_valid(drn_valid),
    .drn_data(drn_data)
  );
endmodule
