`timescale 1ns/1ps

module attn_tb_axis_monitor #(
  parameter string NAME = "axis"
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         tvalid,
  input logic         tready,
  input logic [255:0] tdata,
  input logic         tlast
);
  import attn_tb_pkg::*;

  bit armed = 0;
  bit stalled = 0;
  bit reset_seen = 1;
  beat_t held;

  // A core reset may drop tvalid without a transfer, so the rules pause from the
  // moment core_rst_n falls until the edge after it rises.
  always @(negedge core_rst_n) begin
    reset_seen = 1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      armed = 1;
    if (armed && core_rst_n && !reset_seen) begin
      if ($isunknown({tvalid, tready}))
        report_error($sformatf("%s: tvalid or tready unknown", NAME));
      if (tvalid && $isunknown({tlast, tdata}))
        report_error($sformatf("%s: tdata or tlast unknown while tvalid", NAME));
      if (stalled && !tvalid)
        report_error($sformatf("%s: tvalid withdrawn before its beat was taken", NAME));
      if (stalled && tvalid && {tlast, tdata} !== held)
        report_error($sformatf("%s: tdata or tlast changed while stalled", NAME));
    end
    stalled = tvalid && !tready;
    held = {tlast, tdata};
    reset_seen = !core_rst_n;
  end

endmodule
