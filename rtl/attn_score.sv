// Score array: query-key products, adder tree, sum of the parts, scale, bias and saturation.
module attn_score #(
  parameter int LANES = attn_pkg::LANES,
  localparam int SLOT = attn_pkg::DIMS / LANES,
  localparam int PART_BITS = $clog2(SLOT)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [255:0]         query,
  input  logic [15:0]          scale,          // taken at the first slot of each pass
  input  logic [7:0]           bias,           // of the slot whose key sum is complete

  input  logic [LANES*8-1:0]   key,
  input  logic                 key_valid,
  input  logic [PART_BITS-1:0] key_part,
  input  logic [LANES/2*PART_BITS-1:0] key_part_copy, // one copy for every two lanes
  input  logic                 key_begin,
  input  logic                 key_masked,
  input  logic                 key_first,

  output logic signed [15:0]   score,
  output logic                 score_valid,    // one cycle per slot
  output logic                 score_masked,
  output logic                 score_first
);

  // PRODUCTS
  logic [LANES*8-1:0]   query_part;
  logic signed [15:0]   product [LANES];
  logic                 product_valid;
  logic [PART_BITS-1:0] product_part;
  logic                 product_begin;
  logic                 product_masked;
  logic                 product_first;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_query
    logic [PART_BITS-1:0] lane_part;

    assign lane_part = key_part_copy[(lane/2)*PART_BITS +: PART_BITS];
    assign query_part[8*lane +: 8] = query[lane_part*LANES*8 + 8*lane +: 8];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product[lane] <= 16'($signed(query_part[8*lane +: 8])) * 16'($signed(key[8*lane +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_part <= '0;
      product_begin <= 1'b0;
      product_masked <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= key_valid;
      product_part <= key_part;
      product_begin <= key_begin;
      product_masked <= key_masked;
      product_first <= key_first;
    end
  end

  // ADDER TREE
  logic signed [19:0]   tree_sum;
  logic signed [19:0]   partial;
  logic                 partial_valid;
  logic [PART_BITS-1:0] partial_part;
  logic                 partial_begin;
  logic                 partial_masked;
  logic                 partial_first;

  always_comb begin
    tree_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tree_sum = tree_sum + 20'(product[lane]);
    end
  end

  always_ff @(posedge clk) begin
    partial <= tree_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_part <= '0;
      partial_begin <= 1'b0;
      partial_masked <= 1'b0;
      partial_first <= 1'b0;
    end else begin
      partial_valid <= product_valid;
      partial_part <= product_part;
      partial_begin <= product_begin;
      partial_masked <= product_masked;
      partial_first <= product_first;
    end
  end

  // SUM OF PARTS
  logic signed [20:0] raw;
  logic               raw_done;
  logic               raw_masked;
  logic               raw_first;
  logic [15:0]        pass_scale;

  always_ff @(posedge clk) begin
    if (partial_part == '0) begin
      raw <= 21'(partial);
    end else begin
      raw <= raw + 21'(partial);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_done <= 1'b0;
      raw_masked <= 1'b0;
      raw_first <= 1'b0;
    end else begin
      raw_done <= partial_valid && partial_part == PART_BITS'(SLOT - 1);
      raw_masked <= partial_masked;
      raw_first <= partial_first;
    end
  end

  // The last slot of the previous pass is scaled in this same cycle, so the
  // new scale is taken at the edge that ends it.
  always_ff @(posedge clk) begin
    if (partial_valid && partial_begin) begin
      pass_scale <= scale;
    end
  end

  // SCALE
  logic signed [29:0] scaled_low;
  logic signed [29:0] scaled_high;
  logic signed [7:0]  scaled_bias;
  logic               scaled_valid;
  logic               scaled_masked;
  logic               scaled_first;

  always_ff @(posedge clk) begin
    scaled_low <= 30'(raw) * 30'($signed({1'b0, pass_scale[7:0]}));
    scaled_high <= 30'(raw) * 30'($signed({1'b0, pass_scale[15:8]}));
    scaled_bias <= bias;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_masked <= 1'b0;
      scaled_first <= 1'b0;
    end else begin
      scaled_valid <= raw_done;
      scaled_masked <= raw_masked;
      scaled_first <= raw_first;
    end
  end

  // BIAS AND SATURATION
  // floor(raw * scale / 4096) + 4 * bias is taken as one sum shifted right by
  // 12, with the bias placed at bit 14.
  logic signed [37:0] total;
  logic signed [25:0] biased;
  logic signed [15:0] biased_low;
  logic signed [15:0] saturated;

  assign total = (38'(scaled_high) <<< 8) + 38'(scaled_low) + (38'(scaled_bias) <<< 14);
  assign biased = 26'(total >>> 12);
  assign biased_low = biased[15:0];

  always_comb begin
    if (biased > 26'sd32767) begin
      saturated = 16'sh7fff;
    end else if (biased < -26'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = biased_low;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_masked) begin
      score <= '0;
    end else begin
      score <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_masked <= 1'b0;
      score_first <= 1'b0;
    end else begin
      score_valid <= scaled_valid;
      score_masked <= scaled_masked;
      score_first <= scaled_first;
    end
  end

endmodule
