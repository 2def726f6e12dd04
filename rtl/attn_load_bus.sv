// Load bus to the partitions, driven from one register per side of the spine.
module attn_load_bus
  import attn_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // K and V beats from the stream input
  input  logic               kv_valid,
  input  logic [1:0]         kv_head,
  input  logic [1:0]         kv_kind,
  input  logic [6:0]         kv_entry,
  input  logic [255:0]       kv_data,

  // next queries from the query buffer
  input  logic               query_load,
  input  logic [1:0]         query_head,
  input  logic [255:0]       query_data,

  // partitions, side 0 (west) drives heads 0 and 2, side 1 (east) heads 1 and 3
  output logic [3:0]         ld_valid,
  output logic [1:0][1:0]    ld_kind,
  output logic [1:0][6:0]    ld_entry,
  output logic [1:0][255:0]  ld_data
);

  // BEAT VALID PER HEAD
  logic [3:0] head_select;

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      head_select[h] = (kv_valid && (kv_head == 2'(h))) || (query_load && (query_head == 2'(h)));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ld_valid <= 4'd0;
    end else begin
      ld_valid <= head_select;
    end
  end

  // DRIVING REGISTERS
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic         side_enable;
    logic         side_clk;
    logic [1:0]   kind;
    logic [6:0]   entry;
    logic [255:0] data;

    assign side_enable = head_select[side] || head_select[side + 2] || !rst_n;

    attn_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (side_enable),
      .test_enable(scan_en),
      .gated_clk  (side_clk)
    );

    // A query never meets a K or V beat here, because the stream input holds
    // K and V back while a query is loaded.
    always_ff @(posedge side_clk) begin
      kind <= query_load ? LD_Q : kv_kind;
      entry <= kv_entry;
      data <= query_load ? query_data : kv_data;
    end

    assign ld_kind[side] = kind;
    assign ld_entry[side] = entry;
    assign ld_data[side] = data;
  end

endmodule
