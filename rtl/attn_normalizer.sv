// Row normalizer: reciprocal of the row sum, output gain, rounding and saturation to INT8.
module attn_normalizer
  import attn_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // sequencer
  input  logic             rows_ready,     // the four rows of a pass can be requested
  input  logic [15:0]      rows_scale,     // OUT_SCALE of their chunk

  // partition drain
  output logic [3:0]       drn_req,
  input  logic [3:0]       drn_valid,
  input  logic [3:0][47:0] drn_data,

  // output buffer
  output logic             row_write,
  output logic [5:0]       row_addr,
  output logic [255:0]     row_data,
  output logic [6:0]       rows_written    // output rows written, modulo 128
);

  // The gain of a row is ready 17 cycles after its request. Its accumulators
  // are then selected one per cycle and multiplied a cycle later, so the gain
  // is in use until 50 cycles after the request. Requests 34 cycles apart
  // keep it until then, and every beat is read before the next row's beat
  // overwrites it.
  localparam int ROW_GAP = 34;
  localparam int BEATS = DIMS / 2;

  // ROW REQUESTS
  logic [2:0]  pending;                   // rows of the pass not yet requested
  logic [1:0]  request_head;
  logic [1:0]  receive_head;
  logic [5:0]  request_gap;
  logic        request;
  logic [15:0] row_scale;

  assign request = ((pending != 3'd0) || rows_ready) && (request_gap == 6'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 3'd0;
      request_head <= 2'd0;
      receive_head <= 2'd0;
      request_gap <= 6'd0;
      drn_req <= 4'd0;
      row_scale <= 16'd0;
    end else begin
      drn_req <= request ? (4'd1 << request_head) : 4'd0;
      if (rows_ready) begin
        pending <= 3'(HEADS) - {2'd0, request};
        row_scale <= rows_scale;
      end else if (request) begin
        pending <= pending - 3'd1;
      end
      if (request) begin
        request_head <= request_head + 2'd1;
        receive_head <= request_head;
        request_gap <= 6'(ROW_GAP - 1);
      end else if (request_gap != 6'd0) begin
        request_gap <= request_gap - 6'd1;
      end
    end
  end

  // BEAT CAPTURE
  logic        beat_valid;
  logic [47:0] beat_data;
  logic [4:0]  beat_count;                // 0 is the sum, 1 to 16 the accumulators
  logic        sum_arrived;
  logic        acc_arrived;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_count <= 5'd0;
    end else begin
      beat_valid <= drn_valid[receive_head];
      if (request) begin
        beat_count <= 5'd0;
      end else if (beat_valid) begin
        beat_count <= beat_count + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data <= drn_data[receive_head];
  end

  assign sum_arrived = beat_valid && (beat_count == 5'd0);
  assign acc_arrived = beat_valid && (beat_count != 5'd0);

  // RECIPROCAL AND GAIN
  logic        gain_done;
  logic [23:0] gain;

  attn_divider u_divider (
    .core_clk(core_clk),
    .rst_n   (rst_n),
    .start   (sum_arrived),
    .divisor (beat_data[16:0]),
    .scale   (row_scale),
    .done    (gain_done),
    .gain    (gain)
  );

  // HELD ACCUMULATORS
  // Beat k of a row goes to entry k-1, each entry on its own gated clock.
  logic [BEATS-1:0][47:0] hold;

  for (genvar entry = 0; entry < BEATS; entry++) begin : g_hold
    logic        hold_enable;
    logic        hold_clk;
    logic [47:0] word;

    assign hold_enable = (acc_arrived && (beat_count == 5'(entry + 1))) || !rst_n;

    attn_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (hold_enable),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      word <= beat_data;
    end

    assign hold[entry] = word;
  end

  // SCALE
  // One accumulator per cycle: it is selected and registered, multiplied by
  // the three bytes of the gain (which splits the 24x25 product over two
  // cycles), then summed, rounded and saturated into the row register.
  logic               reading;
  logic [4:0]         read_index;
  logic               acc_valid;
  logic signed [23:0] acc;
  logic               part_valid;
  logic               acc_enable;
  logic               acc_clk;
  logic               part_enable;
  logic               part_clk;
  logic               row_enable;
  logic               row_clk;
  logic [4:0]         out_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 5'd0;
      acc_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      acc_valid <= reading;
      part_valid <= acc_valid;
      if (gain_done) begin
        reading <= 1'b1;
        read_index <= 5'd0;
      end else if (reading) begin
        read_index <= read_index + 5'd1;
        if (read_index == 5'(DIMS - 1)) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign acc_enable = reading || !rst_n;
  assign part_enable = acc_valid || !rst_n;
  assign row_enable = part_valid || !rst_n;

  attn_clock_gate u_acc_gate (
    .clk        (core_clk),
    .enable     (acc_enable),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  attn_clock_gate u_part_gate (
    .clk        (core_clk),
    .enable     (part_enable),
    .test_enable(scan_en),
    .gated_clk  (part_clk)
  );

  attn_clock_gate u_row_gate (
    .clk        (core_clk),
    .enable     (row_enable),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  logic [47:0] read_word;

  assign read_word = hold[read_index[4:1]];

  always_ff @(posedge acc_clk) begin
    acc <= read_index[0] ? read_word[47:24] : read_word[23:0];
  end

  logic signed [2:0][32:0] product;
  logic signed [2:0][32:0] part;
  logic signed [49:0]      total;
  logic signed [25:0]      scaled;
  logic                    overflow;
  logic [7:0]              out_value;

  for (genvar piece = 0; piece < 3; piece++) begin : g_piece
    assign product[piece] = acc * $signed({1'b0, gain[8 * piece +: 8]});
  end

  always_ff @(posedge part_clk) begin
    part <= product;
  end

  assign total = (50'($signed(part[2])) <<< 16) + (50'($signed(part[1])) <<< 8) +
                 50'($signed(part[0])) + 50'sd8388608;
  assign scaled = 26'(total >>> 24);
  assign overflow = scaled[25:7] != {19{scaled[25]}};
  assign out_value = overflow ? {scaled[25], {7{!scaled[25]}}} : scaled[7:0];

  always_ff @(posedge row_clk) begin
    row_data <= {out_value, row_data[255:8]};
  end

  // ROW WRITE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_count <= 5'd0;
      row_write <= 1'b0;
      rows_written <= 7'd0;
    end else begin
      row_write <= part_valid && (out_count == 5'(DIMS - 1));
      if (part_valid) begin
        out_count <= out_count + 5'd1;
      end
      if (row_write) begin
        rows_written <= rows_written + 7'd1;
      end
    end
  end

  assign row_addr = rows_written[5:0];

endmodule
