// Reciprocal of a row sum and the output gain, two quotient bits per cycle.
module attn_divider (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] divisor,            // row sum S, 257 to 65536
  input  logic [15:0] scale,              // OUT_SCALE
  output logic        done,               // gain loaded, one-cycle pulse
  output logic [23:0] gain                // floor(floor(2^32 / S) * scale / 2^16)
);

  localparam int STEPS = 12;

  // DIVISION
  // The quotient bits above bit 23 are zero for S > 256, so the division
  // starts from the remainder 2^8 that the leading dividend bits leave.
  logic        busy;
  logic [3:0]  step;
  logic [16:0] divisor_q;
  logic [16:0] remainder;
  logic [17:0] shifted_high;
  logic [17:0] difference_high;
  logic        bit_high;
  logic [16:0] remainder_high;
  logic [17:0] shifted_low;
  logic [17:0] difference_low;
  logic        bit_low;
  logic [16:0] remainder_low;

  assign shifted_high = {remainder, 1'b0};
  assign difference_high = shifted_high - {1'b0, divisor_q};
  assign bit_high = !difference_high[17];
  assign remainder_high = bit_high ? difference_high[16:0] : shifted_high[16:0];

  assign shifted_low = {remainder_high, 1'b0};
  assign difference_low = shifted_low - {1'b0, divisor_q};
  assign bit_low = !difference_low[17];
  assign remainder_low = bit_low ? difference_low[16:0] : shifted_low[16:0];

  // GAIN
  // The quotient bits come out most significant first, so the product with
  // the scale is accumulated as they appear (Horner's rule), one cycle behind
  // the division.
  logic        pair_valid;
  logic        pair_last;
  logic [1:0]  pair;
  logic [15:0] scale_q;
  logic [39:0] product;
  logic [39:0] product_next;

  assign product_next = (product << 2) + (pair[1] ? {23'd0, scale_q, 1'b0} : 40'd0) +
                        (pair[0] ? {24'd0, scale_q} : 40'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      divisor_q <= 17'd0;
      remainder <= 17'd0;
      scale_q <= 16'd0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      pair <= 2'd0;
      product <= 40'd0;
      done <= 1'b0;
      gain <= 24'd0;
    end else begin
      pair_valid <= busy;
      pair_last <= busy && (step == 4'(STEPS - 1));
      pair <= {bit_high, bit_low};
      done <= pair_last;
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
        divisor_q <= divisor;
        remainder <= 17'd256;
        scale_q <= scale;
        product <= 40'd0;
      end else begin
        if (busy) begin
          remainder <= remainder_low;
          step <= step + 4'd1;
          if (step == 4'(STEPS - 1)) begin
            busy <= 1'b0;
          end
        end
        if (pair_valid) begin
          product <= product_next;
        end
      end
      if (pair_last) begin
        gain <= product_next[39:16];
      end
    end
  end

endmodule
