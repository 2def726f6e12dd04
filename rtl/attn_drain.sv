// Drain register and the 17-beat transfer of a finished row.
module attn_drain (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         load,
  input  logic [16:0]                  sum,
  input  logic [attn_pkg::DIMS*24-1:0] acc,

  input  logic                         request,
  output logic                         beat_valid,
  output logic [47:0]                  beat_data
);

  // DRAIN REGISTER
  logic                         row_clk;
  logic [16:0]                  row_sum;
  logic [attn_pkg::DIMS*24-1:0] row_acc;

  attn_clock_gate u_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row_sum <= '0;
      row_acc <= '0;
    end else begin
      row_sum <= sum;
      row_acc <= acc;
    end
  end

  // BEAT COUNTER
  logic       sending;
  logic [4:0] beat;
  logic [4:0] beat_now;

  assign beat_now = request ? 5'd0 : beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= '0;
    end else if (request) begin
      sending <= 1'b1;
      beat <= 5'd1;
    end else if (sending) begin
      sending <= beat != 5'd16;
      beat <= beat + 5'd1;
    end
  end

  // BEAT SELECT
  // Beat 0 carries the sum, beat k the accumulators 2k-2 and 2k-1.
  logic [47:0] words [17];
  logic [47:0] word;

  assign words[0] = {31'd0, row_sum};

  for (genvar pair = 0; pair < 16; pair++) begin : g_word
    assign words[pair+1] = row_acc[48*pair +: 48];
  end

  assign word = words[beat_now];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
    end else if (request || sending) begin
      beat_valid <= 1'b1;
      beat_data <= word;
    end else begin
      beat_valid <= 1'b0;
      beat_data <= '0;
    end
  end

endmodule
