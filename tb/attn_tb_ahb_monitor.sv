`timescale 1ns/1ps

module attn_tb_ahb_monitor (
  input logic        fabric_clk,
  input logic        hresetn,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata
);
  import attn_tb_pkg::*;

  bit armed = 0;                               // a reset edge has been seen
  bit after_reset = 0;
  bit data_phase = 0;
  bit data_read = 0;
  bit error_first = 0;

  always @(posedge fabric_clk) begin
    if (!hresetn) begin
      if (after_reset && (hreadyout !== 1'b1 || hresp !== 1'b0))
        report_error($sformatf("AHB: hreadyout %b hresp %b in reset, expected 1 and 0", hreadyout, hresp));
      armed = 1;
      after_reset = 1;
      data_phase = 0;
      error_first = 0;
    end else if (armed) begin
      if ($isunknown({hreadyout, hresp}))
        report_error("AHB: hreadyout or hresp unknown");
      if (after_reset && (hreadyout !== 1'b1 || hresp !== 1'b0))
        report_error("AHB: first cycle after reset is not ready and OKAY");

      // RESPONSE SHAPE
      if (error_first && !(hreadyout && hresp))
        report_error("AHB: ERROR response not completed in its second cycle");
      if (!error_first && hreadyout && hresp)
        report_error("AHB: ERROR response without its first cycle");
      if (!data_phase && (!hreadyout || hresp))
        report_error("AHB: idle or unselected transfer not answered with a zero-wait OKAY");
      if (data_phase && data_read && hreadyout && !hresp && $isunknown(hrdata))
        report_error("AHB: read data unknown");
      error_first = hresp && !hreadyout;

      // NEXT DATA PHASE
      if (hready) begin
        data_phase = hsel && htrans[1];
        data_read = !hwrite;
      end
      after_reset = 0;
    end
  end

endmodule
