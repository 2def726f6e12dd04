// Value array: weighted values and the 32 accumulators, rescaled when the maximum rises.
module attn_value #(
  parameter int LANES = attn_pkg::LANES,
  parameter int OPERAND_DELAY = 2,         // cycles from the V ring to the products, at least 1
  parameter int WEIGHT_COPIES = 4,
  localparam int SLOT = attn_pkg::DIMS / LANES,
  localparam int COPY_LANES = LANES / WEIGHT_COPIES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [LANES*8-1:0]           value,
  input  logic                         value_valid,
  input  logic                         value_masked,
  input  logic                         value_final,

  input  logic [WEIGHT_COPIES*10-1:0]  weight,    // one copy for every COPY_LANES lanes
  input  logic [4:0]                   shift,
  input  logic                         keep,

  output logic [attn_pkg::DIMS*24-1:0] acc,       // dimension d in bits 24d+23:24d
  output logic                         row_done   // the cycle after the last accumulate of a pass
);

  // OPERAND DELAY
  // The V operands wait here, so that the ring is released for writes early
  // while the accumulators still finish at the time the drain expects.
  logic [LANES*8-1:0] operand [OPERAND_DELAY];
  logic               operand_run [OPERAND_DELAY];
  logic               operand_final [OPERAND_DELAY];

  always_ff @(posedge clk) begin
    operand[0] <= value;
    for (int stage = 1; stage < OPERAND_DELAY; stage++) begin
      operand[stage] <= operand[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < OPERAND_DELAY; stage++) begin
        operand_run[stage] <= 1'b0;
        operand_final[stage] <= 1'b0;
      end
    end else begin
      operand_run[0] <= value_valid && !value_masked;
      operand_final[0] <= value_valid && value_final;
      for (int stage = 1; stage < OPERAND_DELAY; stage++) begin
        operand_run[stage] <= operand_run[stage-1];
        operand_final[stage] <= operand_final[stage-1];
      end
    end
  end

  // PRODUCTS
  logic [LANES*8-1:0] operand_last;
  logic signed [17:0] product [LANES];
  logic               accumulate;
  logic               accumulate_final;

  assign operand_last = operand[OPERAND_DELAY-1];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product[lane] <= 18'($signed({1'b0, weight[10*(lane/COPY_LANES) +: 10]})) * 18'($signed(operand_last[8*lane +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      accumulate_final <= 1'b0;
      row_done <= 1'b0;
    end else begin
      accumulate <= operand_run[OPERAND_DELAY-1];
      accumulate_final <= operand_final[OPERAND_DELAY-1];
      row_done <= accumulate_final;
    end
  end

  // ACCUMULATORS
  // Each lane keeps its SLOT accumulators in a rotating chain. The head of the
  // chain is shifted, added to the product and written to the tail, so every
  // part is updated once per slot with no select inside the loop. The shift
  // amount has its own register in every lane to keep its fan-out short, and
  // the keep attribute stops synthesis from merging the copies. The
  // accumulators have no reset: the first valid slot of every pass loads
  // them, and only the drain register, which is reset, takes them.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]  lane_shift;
    logic        lane_keep;
    logic        lane_clk;
    logic [23:0] chain [SLOT];
    logic        fill;
    logic [47:0] extended;
    logic [23:0] shifted;

    (* keep *) always_ff @(posedge clk) begin
      lane_shift <= shift;
      lane_keep <= keep;
    end

    attn_clock_gate u_gate (
      .clk        (clk),
      .enable     (accumulate),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    assign fill = chain[0][23] & lane_keep;
    assign extended = {{24{fill}}, chain[0]};
    assign shifted = 24'(extended >> lane_shift);

    always_ff @(posedge lane_clk) begin
      chain[SLOT-1] <= shifted + 24'(product[lane]);
      for (int part = 0; part < SLOT - 1; part++) begin
        chain[part] <= chain[part+1];
      end
    end

    for (genvar part = 0; part < SLOT; part++) begin : g_part
      assign acc[24*(part*LANES + lane) +: 24] = chain[part];
    end
  end

endmodule
