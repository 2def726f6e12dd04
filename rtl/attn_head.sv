// One attention head: K and V rings, score array, softmax state, value array and drain.
module attn_head
  import attn_pkg::*;
#(
  parameter int LANES = attn_pkg::LANES
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // load bus
  input  logic         ld_valid,
  input  logic [1:0]   ld_kind,
  input  logic [6:0]   ld_entry,
  input  logic [255:0] ld_data,

  // sequencer
  input  logic         seq_start,
  input  logic [6:0]   seq_base,
  input  logic [7:0]   seq_valid,
  input  logic [15:0]  seq_scale,
  input  logic [7:0]   seq_bias,

  // drain
  input  logic         drn_req,
  output logic         drn_valid,
  output logic [47:0]  drn_data,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SLOT = DIMS / LANES;
  localparam int PART_BITS = $clog2(SLOT);

  // PIPELINE ALIGNMENT
  // Cycles count from seq_start at the ports. Part 0 of slot 0 is accumulated
  // in cycle ACCUMULATE_START, so a finished row is in the drain register from
  // PASS + DRAIN_READY - 1, the cycle after the latest read of the previous
  // row. The V ring starts at VALUE_START and ends its reads RING_FREE cycles
  // after the pass, one cycle before the first ring write can arrive. The
  // weight of slot j is in the table register SLOT + 10 cycles after the slot
  // begins at the ports, and its bias is needed BIAS_DELAY cycles after it
  // leaves the port register.
  localparam int ACCUMULATE_START = DRAIN_READY - 2;
  localparam int VALUE_START = RING_FREE + 1;
  localparam int WAIT_BITS = $clog2(VALUE_START);
  localparam int OPERAND_DELAY = ACCUMULATE_START - VALUE_START - 3;
  localparam int WEIGHT_DELAY = ACCUMULATE_START - SLOT - 11;
  localparam int BIAS_DELAY = 5;
  localparam int WEIGHT_COPIES = LANES / 4;

  // PORT REGISTERS
  logic         rst_n_q;
  logic         ld_valid_q;
  logic [1:0]   ld_kind_q;
  logic [6:0]   ld_entry_q;
  logic [255:0] ld_data_q;
  logic         seq_start_q;
  logic [6:0]   seq_base_q;
  logic [7:0]   seq_valid_q;
  logic [15:0]  seq_scale_q;
  logic [7:0]   seq_bias_q;
  logic         drn_req_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
    ld_kind_q <= ld_kind;
    ld_entry_q <= ld_entry;
    ld_data_q <= ld_data;
    seq_base_q <= seq_base;
    seq_valid_q <= seq_valid;
    seq_scale_q <= seq_scale;
    seq_bias_q <= seq_bias;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      ld_valid_q <= 1'b0;
      seq_start_q <= 1'b0;
      drn_req_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      seq_start_q <= seq_start;
      drn_req_q <= drn_req;
    end
  end

  // LOAD DECODE
  // The port flops see the reset one cycle after rst_n_q, so a K or V beat
  // sampled in that cycle is blocked here to keep it out of the macros.
  logic load_k;
  logic load_v;
  logic load_query;

  assign load_k = rst_n_q && ld_valid_q && ld_kind_q == LD_K;
  assign load_v = rst_n_q && ld_valid_q && ld_kind_q == LD_V;
  assign load_query = ld_valid_q && ld_kind_q == LD_Q;

  // QUERY REGISTERS
  // The next query moves to the current register two cycles after seq_start,
  // after the last key product of the previous pass and before the first of
  // the new one.
  logic         query_swap;
  logic         next_clk;
  logic         current_clk;
  logic [255:0] query_next;
  logic [255:0] query_current;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      query_swap <= 1'b0;
    end else begin
      query_swap <= seq_start_q;
    end
  end

  attn_clock_gate u_next_gate (
    .clk        (core_clk),
    .enable     (load_query | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (next_clk)
  );

  attn_clock_gate u_current_gate (
    .clk        (core_clk),
    .enable     (query_swap | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!rst_n_q) begin
      query_next <= '0;
    end else begin
      query_next <= ld_data_q;
    end
  end

  always_ff @(posedge current_clk) begin
    if (!rst_n_q) begin
      query_current <= '0;
    end else begin
      query_current <= query_next;
    end
  end

  // PASS SETTINGS
  // Held for the V ring, which starts its reads VALUE_START cycles after
  // seq_start.
  logic [7:0]  masked_slots;
  logic [6:0]  pass_base;
  logic [7:0]  pass_masked;
  logic [15:0] pass_scale;

  assign masked_slots = 8'd128 - seq_valid_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      pass_base <= '0;
      pass_masked <= '0;
      pass_scale <= '0;
    end else if (seq_start_q) begin
      pass_base <= seq_base_q;
      pass_masked <= masked_slots;
      pass_scale <= seq_scale_q;
    end
  end

  logic [WAIT_BITS-1:0] value_wait;
  logic                 value_start;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      value_wait <= '0;
    end else if (seq_start_q) begin
      value_wait <= WAIT_BITS'(VALUE_START - 1);
    end else if (value_wait != '0) begin
      value_wait <= value_wait - 1'b1;
    end
  end

  assign value_start = value_wait == WAIT_BITS'(1);

  // BIAS ALIGNMENT
  logic [7:0] bias_line [BIAS_DELAY];

  always_ff @(posedge core_clk) begin
    bias_line[0] <= seq_bias_q;
    for (int stage = 1; stage < BIAS_DELAY; stage++) begin
      bias_line[stage] <= bias_line[stage-1];
    end
  end

  // K RING AND SCORE ARRAY
  logic [LANES*8-1:0]   key;
  logic                 key_valid;
  logic [PART_BITS-1:0] key_part;
  logic [LANES/2*PART_BITS-1:0] key_part_copy;
  logic                 key_begin;
  logic                 key_masked;
  logic                 key_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 key_final;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0]   score;
  logic                 score_valid;
  logic                 score_masked;
  logic                 score_first;

  attn_ring #(
    .LANES      (LANES),
    .ZERO_MASKED(1'b0)
  ) u_k_ring (
    .clk             (core_clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .write_valid     (load_k),
    .write_entry     (ld_entry_q),
    .write_data      (ld_data_q),
    .read_start      (seq_start_q),
    .read_base       (seq_base_q),
    .masked_slots    (masked_slots),
    .read_data       (key),
    .read_valid      (key_valid),
    .read_part       (key_part),
    .read_part_copy  (key_part_copy),
    .read_begin      (key_begin),
    .read_masked     (key_masked),
    .read_first      (key_first),
    .read_final      (key_final)
  );

  attn_score #(
    .LANES(LANES)
  ) u_score (
    .clk         (core_clk),
    .rst_n       (rst_n_q),
    .query       (query_current),
    .scale       (pass_scale),
    .bias        (bias_line[BIAS_DELAY-1]),
    .key         (key),
    .key_valid   (key_valid),
    .key_part    (key_part),
    .key_part_copy (key_part_copy),
    .key_begin   (key_begin),
    .key_masked  (key_masked),
    .key_first   (key_first),
    .score       (score),
    .score_valid (score_valid),
    .score_masked(score_masked),
    .score_first (score_first)
  );

  // SOFTMAX STATE
  logic [WEIGHT_COPIES*10-1:0] weight;
  logic [4:0]                  shift;
  logic                        keep;
  logic [16:0]                 sum;

  attn_softmax #(
    .WEIGHT_DELAY (WEIGHT_DELAY),
    .WEIGHT_COPIES(WEIGHT_COPIES)
  ) u_softmax (
    .clk         (core_clk),
    .rst_n       (rst_n_q),
    .score       (score),
    .score_valid (score_valid),
    .score_masked(score_masked),
    .score_first (score_first),
    .weight      (weight),
    .shift       (shift),
    .keep        (keep),
    .sum         (sum)
  );

  // V RING AND VALUE ARRAY
  logic [LANES*8-1:0]   value;
  logic                 value_valid;
  logic                 value_masked;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PART_BITS-1:0] value_part;
  logic                 value_begin;
  logic                 value_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 value_final;
  logic [DIMS*24-1:0]   acc;
  logic                 row_done;

  attn_ring #(
    .LANES      (LANES),
    .ZERO_MASKED(1'b1)
  ) u_v_ring (
    .clk             (core_clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .write_valid     (load_v),
    .write_entry     (ld_entry_q),
    .write_data      (ld_data_q),
    .read_start      (value_start),
    .read_base       (pass_base),
    .masked_slots    (pass_masked),
    .read_data       (value),
    .read_valid      (value_valid),
    .read_part       (value_part),
    .read_part_copy  (),
    .read_begin      (value_begin),
    .read_masked     (value_masked),
    .read_first      (value_first),
    .read_final      (value_final)
  );

  attn_value #(
    .LANES        (LANES),
    .OPERAND_DELAY(OPERAND_DELAY),
    .WEIGHT_COPIES(WEIGHT_COPIES)
  ) u_value (
    .clk         (core_clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .value       (value),
    .value_valid (value_valid),
    .value_masked(value_masked),
    .value_final (value_final),
    .weight      (weight),
    .shift       (shift),
    .keep        (keep),
    .acc         (acc),
    .row_done    (row_done)
  );

  // DRAIN
  attn_drain u_drain (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .load      (row_done),
    .sum       (sum),
    .acc       (acc),
    .request   (drn_req_q),
    .beat_valid(drn_valid),
    .beat_data (drn_data)
  );

  // SCAN
  // Chains are stitched in the flow.
  assign scan_out = '0;

endmodule
