// Softmax state: running maximum, base-2 weight and running sum.
module attn_softmax #(
  parameter int WEIGHT_DELAY = 9,         // cycles from the table to the value array, at least 2
  parameter int WEIGHT_COPIES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic signed [15:0]          score,
  input  logic                        score_valid,
  input  logic                        score_masked,
  input  logic                        score_first,

  // held for the cycles of a slot in the value array
  output logic [WEIGHT_COPIES*10-1:0] weight,
  output logic [4:0]                  shift,
  output logic                        keep,   // low on the first valid slot

  output logic [16:0]                 sum
);

  // CEILING
  logic signed [15:0] ceiling_score;
  logic signed [11:0] ceiling;
  logic [4:0]         ceiling_gap;           // 32 * ceiling - score
  logic               ceiling_valid;
  logic               ceiling_update;
  logic               ceiling_first;

  always_ff @(posedge clk) begin
    ceiling_score <= score;
    ceiling <= 12'((17'(score) + 17'sd31) >>> 5);
    ceiling_gap <= 5'd0 - score[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ceiling_valid <= 1'b0;
      ceiling_update <= 1'b0;
      ceiling_first <= 1'b0;
    end else begin
      ceiling_valid <= score_valid;
      ceiling_update <= score_valid && !score_masked;
      ceiling_first <= score_valid && !score_masked && score_first;
    end
  end

  // RUNNING MAXIMUM
  logic signed [11:0] maximum;
  logic signed [12:0] step;                  // ceiling - maximum
  logic signed [17:0] below_maximum;
  logic               rising;
  logic [4:0]         step_shift;
  logic [8:0]         exponent;              // 32 * new maximum - score, below 320
  logic               exponent_far;          // 320 or more, or a masked slot
  logic [4:0]         slot_shift;
  logic               slot_keep;
  logic               slot_update;

  assign step = 13'(ceiling) - 13'(maximum);
  assign below_maximum = 18'($signed({maximum, 5'd0})) - 18'(ceiling_score);
  assign rising = ceiling_first || step > 13'sd0;
  assign step_shift = step > 13'sd24 ? 5'd24 : step[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maximum <= '0;
    end else if (ceiling_update && rising) begin
      maximum <= ceiling;
    end
  end

  // The first valid slot shifts by 24 with keep low, which clears the
  // accumulators and the sum instead of adding to them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent <= '0;
      exponent_far <= 1'b1;
      slot_shift <= '0;
      slot_keep <= 1'b1;
    end else if (ceiling_valid) begin
      if (!ceiling_update) begin
        exponent <= '0;
        exponent_far <= 1'b1;
        slot_shift <= '0;
        slot_keep <= 1'b1;
      end else if (rising) begin
        exponent <= {4'd0, ceiling_gap};
        exponent_far <= 1'b0;
        slot_shift <= ceiling_first ? 5'd24 : step_shift;
        slot_keep <= !ceiling_first;
      end else begin
        exponent <= below_maximum[8:0];
        exponent_far <= below_maximum >= 18'sd320;
        slot_shift <= '0;
        slot_keep <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_update <= 1'b0;
    end else begin
      slot_update <= ceiling_update;
    end
  end

  // WEIGHT
  // Table entries are floor(512 * 2^(-f/32) + 0.5).
  logic [4:0] fraction;
  logic [9:0] table_entry;
  logic [9:0] table_weight;
  logic [4:0] table_shift;
  logic       table_keep;
  logic       table_update;

  assign fraction = exponent[4:0];

  // The shift rounds to nearest, which keeps the small weights of keys far
  // below the maximum from all losing a step.
  logic [9:0] table_round;

  assign table_round = 10'((10'd1 << exponent[8:5]) >> 1);

  always_comb begin
    case (fraction)
      5'd0: table_entry = 10'd512;
      5'd1: table_entry = 10'd501;
      5'd2: table_entry = 10'd490;
      5'd3: table_entry = 10'd480;
      5'd4: table_entry = 10'd470;
      5'd5: table_entry = 10'd459;
      5'd6: table_entry = 10'd450;
      5'd7: table_entry = 10'd440;
      5'd8: table_entry = 10'd431;
      5'd9: table_entry = 10'd421;
      5'd10: table_entry = 10'd412;
      5'd11: table_entry = 10'd403;
      5'd12: table_entry = 10'd395;
      5'd13: table_entry = 10'd386;
      5'd14: table_entry = 10'd378;
      5'd15: table_entry = 10'd370;
      5'd16: table_entry = 10'd362;
      5'd17: table_entry = 10'd354;
      5'd18: table_entry = 10'd347;
      5'd19: table_entry = 10'd339;
      5'd20: table_entry = 10'd332;
      5'd21: table_entry = 10'd325;
      5'd22: table_entry = 10'd318;
      5'd23: table_entry = 10'd311;
      5'd24: table_entry = 10'd304;
      5'd25: table_entry = 10'd298;
      5'd26: table_entry = 10'd292;
      5'd27: table_entry = 10'd285;
      5'd28: table_entry = 10'd279;
      5'd29: table_entry = 10'd273;
      5'd30: table_entry = 10'd267;
      5'd31: table_entry = 10'd262;
    endcase
  end

  always_ff @(posedge clk) begin
    if (exponent_far) begin
      table_weight <= '0;
    end else begin
      table_weight <= (table_entry + table_round) >> exponent[8:5];
    end
    table_shift <= slot_shift;
    table_keep <= slot_keep;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_update <= 1'b0;
    end else begin
      table_update <= slot_update;
    end
  end

  // ALIGNMENT TO THE VALUE ARRAY
  // The weight leaves in several copies, one for each group of value lanes,
  // because a single register would drive every multiplier of the array.
  logic [9:0] delay_weight [WEIGHT_DELAY - 1];
  logic [4:0] delay_shift [WEIGHT_DELAY];
  logic       delay_keep [WEIGHT_DELAY];
  logic       delay_update [WEIGHT_DELAY];

  always_ff @(posedge clk) begin
    delay_weight[0] <= table_weight;
    delay_shift[0] <= table_shift;
    delay_keep[0] <= table_keep;
    for (int stage = 1; stage < WEIGHT_DELAY - 1; stage++) begin
      delay_weight[stage] <= delay_weight[stage-1];
    end
    for (int stage = 1; stage < WEIGHT_DELAY; stage++) begin
      delay_shift[stage] <= delay_shift[stage-1];
      delay_keep[stage] <= delay_keep[stage-1];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int copy = 0; copy < WEIGHT_COPIES; copy++) begin
      weight[10*copy +: 10] <= delay_weight[WEIGHT_DELAY-2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < WEIGHT_DELAY; stage++) begin
        delay_update[stage] <= 1'b0;
      end
    end else begin
      delay_update[0] <= table_update;
      for (int stage = 1; stage < WEIGHT_DELAY; stage++) begin
        delay_update[stage] <= delay_update[stage-1];
      end
    end
  end

  assign shift = delay_shift[WEIGHT_DELAY-1];
  assign keep = delay_keep[WEIGHT_DELAY-1];

  // RUNNING SUM
  // Updated with the first part of each slot's accumulators, while the
  // weight and shift of the slot are still held.
  logic sum_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_update <= 1'b0;
    end else begin
      sum_update <= delay_update[WEIGHT_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_update) begin
      sum <= (sum >> shift) + 17'(weight[9:0]);
    end
  end

endmodule
