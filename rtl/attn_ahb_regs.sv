// AHB-Lite front end on fabric_clk and the fabric half of the register handshake.
module attn_ahb_regs (
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,
  input  logic        test_mode,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // handshake to the core side
  output logic        req_toggle,
  output logic [9:0]  req_word,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,         // asynchronous
  input  logic [31:0] ack_rdata,          // held by the core side
  input  logic        ack_error,          // held by the core side

  // core state, asynchronous levels
  input  logic        core_rst_n,         // the core's synchronized reset
  input  logic        init_busy,
  input  logic        chunk_active
);


  localparam logic [31:0] BLOCK_ID = 32'h4154_0100;

  // CROSSINGS
  logic core_ready;                       // core reset released, as seen on fabric_clk
  logic handshake_rst_n;
  logic ack_now;
  logic init_busy_now;
  logic chunk_active_now;

  attn_reset_sync u_core_reset_sync (
    .clk        (fabric_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_ready)
  );

  assign handshake_rst_n = ahb_hresetn & core_ready;

  attn_sync u_ack_sync (
    .clk     (fabric_clk),
    .rst_n   (handshake_rst_n),
    .async_in(ack_toggle),
    .sync_out(ack_now)
  );

  attn_sync u_init_busy_sync (
    .clk     (fabric_clk),
    .rst_n   (ahb_hresetn),
    .async_in(init_busy),
    .sync_out(init_busy_now)
  );

  attn_sync u_chunk_active_sync (
    .clk     (fabric_clk),
    .rst_n   (ahb_hresetn),
    .async_in(chunk_active),
    .sync_out(chunk_active_now)
  );

  // ADDRESS DECODE
  // verilator lint_off UNUSEDSIGNAL
  logic       sequential_unused;
  logic [2:0] burst_unused;
  logic [3:0] protection_unused;
  // verilator lint_on UNUSEDSIGNAL
  logic       take;
  logic [9:0] word;
  logic       is_id;
  logic       is_status;
  logic       is_chunk_count;
  logic       is_core_register;
  logic       is_bias;
  logic       is_core;
  logic       bad_access;
  logic [31:0] fabric_rdata;

  assign sequential_unused = ahb_htrans[0];
  assign burst_unused = ahb_hburst;
  assign protection_unused = ahb_hprot;

  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[11:2];

  assign is_id = word == 10'h000;
  assign is_status = word == 10'h001;
  assign is_chunk_count = word == 10'h005;
  assign is_core_register = word >= 10'h002 && word <= 10'h005;
  assign is_bias = ahb_haddr[11:10] == 2'b01;
  assign is_core = is_core_register | is_bias;

  // Writes to CHUNK_COUNT are refused here and never reach the core side.
  assign bad_access = ahb_hsize != 3'd2
                    || ahb_haddr[1:0] != 2'b00
                    || !(is_id || is_status || is_core)
                    || (ahb_hwrite && (is_id || is_status || is_chunk_count));

  always_comb begin
    fabric_rdata = 32'd0;
    if (is_id) begin
      fabric_rdata = BLOCK_ID;
    end
    if (is_status) begin
      fabric_rdata = {29'd0, chunk_active_now, init_busy_now, !core_ready};
    end
  end

  // RESPONSE STATE
  typedef enum logic [2:0] {
    READY,
    CAPTURE,                              // first data-phase cycle of a core access
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic   start_core;
  logic   send_request;
  logic   complete;

  always_comb begin
    state_next = state;
    case (state)
      READY, ERROR_LAST: begin
        if (!take) begin
          state_next = READY;
        end else if (bad_access || (is_core && !core_ready)) begin
          state_next = ERROR_FIRST;
        end else if (is_core) begin
          state_next = CAPTURE;
        end else begin
          state_next = READY;
        end
      end
      CAPTURE: begin
        if (core_ready) begin
          state_next = WAIT_ACK;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
      WAIT_ACK: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (ack_now == req_toggle && ack_error) begin
          state_next = ERROR_FIRST;
        end else if (ack_now == req_toggle) begin
          state_next = READY;
        end
      end
      default: begin                      // ERROR_FIRST
        state_next = ERROR_LAST;
      end
    endcase
  end

  assign start_core = state_next == CAPTURE;
  assign send_request = state == CAPTURE && handshake_rst_n;
  assign complete = state == WAIT_ACK && core_ready && ack_now == req_toggle;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= state_next == READY || state_next == ERROR_LAST;
      ahb_hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (complete) begin
      ahb_hrdata <= ack_rdata;
    end else if (ahb_hreadyout && take) begin
      ahb_hrdata <= fabric_rdata;
    end
  end

  // REQUEST TOGGLE
  // The toggle is reset one cycle after the rest of the handshake, so that a
  // reset which returns it to 0 reaches the core side only after the core's
  // copy of that reset. The core then never takes the change as a request.
  logic toggle_rst_n;

  always_ff @(posedge fabric_clk) begin
    toggle_rst_n <= handshake_rst_n;
  end

  always_ff @(posedge fabric_clk) begin
    if (!toggle_rst_n) begin
      req_toggle <= 1'b0;
    end else if (send_request) begin
      req_toggle <= !req_toggle;
    end
  end

  // HELD REQUEST
  // These are cleared only while the core is seen in reset. A fabric reset
  // leaves them alone, because the core side may still be reading them for a
  // request sent just before it.
  always_ff @(posedge fabric_clk) begin
    if (!core_ready) begin
      req_word <= 10'd0;
      req_write <= 1'b0;
    end else if (start_core) begin
      req_word <= word;
      req_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!core_ready) begin
      req_wdata <= 32'd0;
    end else if (state == CAPTURE) begin
      req_wdata <= ahb_hwdata;
    end
  end

endmodule
