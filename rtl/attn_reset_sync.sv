// Reset synchronizer that asserts and releases on the clock, bypassed in test mode.
module attn_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Scan shift and capture take the reset straight from the pin, so that the
  // tester controls it without the synchronizer's unknown start state.
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
