// Core-domain registers and the core half of the register handshake.
module attn_core_regs (
  input  logic        core_clk,
  input  logic        rst_n,              // synchronized core reset
  input  logic        fabric_rst_n,       // ahb_hresetn, not yet synchronized
  input  logic        test_mode,

  // handshake from the fabric side
  input  logic        req_toggle,         // asynchronous
  input  logic [9:0]  req_word,           // held, haddr[11:2]
  input  logic        req_write,          // held
  input  logic [31:0] req_wdata,          // held
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,          // held until the next acknowledge
  output logic        ack_error,          // held until the next acknowledge

  // configuration
  output logic [15:0] score_scale,
  output logic [15:0] out_scale,

  // events and status from the datapath
  input  logic        chunk_accepted,     // one-cycle pulse
  input  logic        chunk_dropped,      // one-cycle pulse
  input  logic        init_busy,
  input  logic        chunk_active,

  // bias table port, granted at once when neither busy flag is set
  output logic        bias_req,           // one-cycle pulse
  output logic        bias_write,
  output logic [7:0]  bias_addr,
  output logic [31:0] bias_wdata,
  input  logic [31:0] bias_rdata          // valid in the cycle after bias_req
);


  // CROSSINGS
  logic fabric_ready;                     // fabric reset released, as seen on core_clk
  logic handshake_rst_n;
  logic req_now;

  attn_reset_sync u_fabric_reset_sync (
    .clk        (core_clk),
    .async_rst_n(fabric_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (fabric_ready)
  );

  assign handshake_rst_n = rst_n & fabric_ready;

  attn_sync u_req_sync (
    .clk     (core_clk),
    .rst_n   (handshake_rst_n),
    .async_in(req_toggle),
    .sync_out(req_now)
  );

  // REQUEST DECODE
  // verilator lint_off UNUSEDSIGNAL
  logic        word_high_unused;
  // verilator lint_on UNUSEDSIGNAL
  logic        req_seen;
  logic        start;
  logic        busy;
  logic        bias_select;
  logic        bias_start;
  logic        bias_refused;
  logic        register_start;
  logic        register_write;
  logic [2:0]  register;
  logic [31:0] register_rdata;
  logic [15:0] drop_count;
  logic [31:0] chunk_count;

  assign word_high_unused = req_word[9];

  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_now;
    end
  end

  assign start = handshake_rst_n && req_now != req_seen;
  assign busy = init_busy | chunk_active;
  assign bias_select = req_word[8];
  assign bias_start = start && bias_select && !busy;
  assign bias_refused = start && bias_select && busy;
  assign register_start = start && !bias_select;
  assign register_write = register_start && req_write;
  assign register = req_word[2:0];

  // The fabric side forwards only words 2 to 5, so CHUNK_COUNT takes the rest.
  always_comb begin
    case (register)
      3'd2:    register_rdata = {16'd0, score_scale};
      3'd3:    register_rdata = {16'd0, out_scale};
      3'd4:    register_rdata = {16'd0, drop_count};
      default: register_rdata = chunk_count;
    endcase
  end

  // CONFIGURATION
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      score_scale <= 16'h1000;
    end else if (register_write && register == 3'd2) begin
      score_scale <= req_wdata[15:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_scale <= 16'h0100;
    end else if (register_write && register == 3'd3) begin
      out_scale <= req_wdata[15:0];
    end
  end

  // COUNTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (register_write && register == 3'd4) begin
      drop_count <= 16'd0;
    end else if (chunk_dropped && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chunk_count <= 32'd0;
    end else if (chunk_accepted) begin
      chunk_count <= chunk_count + 32'd1;
    end
  end

  // BIAS ACCESS
  logic bias_read_wait;

  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      bias_req <= 1'b0;
      bias_read_wait <= 1'b0;
    end else begin
      bias_req <= bias_start;
      bias_read_wait <= bias_req && !bias_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      bias_write <= 1'b0;
      bias_addr <= 8'd0;
      bias_wdata <= 32'd0;
    end else if (bias_start) begin
      bias_write <= req_write;
      bias_addr <= req_word[7:0];
      bias_wdata <= req_wdata;
    end
  end

  // ACKNOWLEDGE
  logic        acknowledge;
  logic [31:0] ack_rdata_next;
  logic        toggle_rst_n;

  assign acknowledge = handshake_rst_n
                    && (register_start || bias_refused || (bias_req && bias_write) || bias_read_wait);

  always_comb begin
    ack_rdata_next = 32'd0;
    if (register_start && !req_write) begin
      ack_rdata_next = register_rdata;
    end
    if (bias_read_wait) begin
      ack_rdata_next = bias_rdata;
    end
  end

  // The held response is cleared only while the fabric side is in reset. A
  // core reset leaves it alone, because the fabric side may be sampling it for
  // an acknowledge sent just before.
  always_ff @(posedge core_clk) begin
    if (!fabric_ready) begin
      ack_rdata <= 32'd0;
      ack_error <= 1'b0;
    end else if (acknowledge) begin
      ack_rdata <= ack_rdata_next;
      ack_error <= bias_refused;
    end
  end

  // The toggle is reset one cycle after the rest of the handshake, so that the
  // fabric side sees the core reset no later than the toggle's return to 0 and
  // answers ERROR instead of taking it as an acknowledge.
  always_ff @(posedge core_clk) begin
    toggle_rst_n <= handshake_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!toggle_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (acknowledge) begin
      ack_toggle <= !ack_toggle;
    end
  end

endmodule
