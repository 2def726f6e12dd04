// Streaming self-attention engine: four heads, stream ports, buffers, sequencer, normalizer and registers.
module attn_engine (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         ahb_hresetn,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // CORE RESET
  // Every core flop resets synchronously from a registered copy of the
  // synchronizer output. Each partition and each stream port gets a copy of
  // its own, because the stream handshakes are gated by the reset and sit at
  // opposite ends of the spine.
  logic       core_sync_rst_n;
  logic       rst_n;
  logic [3:0] head_rst_n;
  logic       stream_in_rst_n;
  logic       stream_out_rst_n;

  attn_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    rst_n <= core_sync_rst_n;
    head_rst_n <= {4{core_sync_rst_n}};
    stream_in_rst_n <= core_sync_rst_n;
    stream_out_rst_n <= core_sync_rst_n;
  end

  // REGISTERS
  logic        req_toggle;
  logic [9:0]  req_word;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic [15:0] score_scale;
  logic [15:0] out_scale;
  logic        chunk_accepted;
  logic        chunk_dropped;
  logic        init_busy;
  logic        chunk_active;
  logic        bias_req;
  logic        bias_write;
  logic [7:0]  bias_addr;
  logic [31:0] bias_wdata;
  logic [31:0] bias_rdata;

  attn_ahb_regs u_ahb_regs (
    .fabric_clk   (fabric_clk),
    .ahb_hresetn  (ahb_hresetn),
    .test_mode    (test_mode),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .req_toggle   (req_toggle),
    .req_word     (req_word),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .core_rst_n   (rst_n),
    .init_busy    (init_busy),
    .chunk_active (chunk_active)
  );

  attn_core_regs u_core_regs (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .fabric_rst_n  (ahb_hresetn),
    .test_mode     (test_mode),
    .req_toggle    (req_toggle),
    .req_word      (req_word),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .score_scale   (score_scale),
    .out_scale     (out_scale),
    .chunk_accepted(chunk_accepted),
    .chunk_dropped (chunk_dropped),
    .init_busy     (init_busy),
    .chunk_active  (chunk_active),
    .bias_req      (bias_req),
    .bias_write    (bias_write),
    .bias_addr     (bias_addr),
    .bias_wdata    (bias_wdata),
    .bias_rdata    (bias_rdata)
  );

  // STREAM INPUT AND QUERY BUFFER
  logic         clearing;
  logic         ring_free;
  logic [2:0]   ring_chunk;
  logic         query_read;
  logic         query_load;
  logic [1:0]   query_head;
  logic [6:0]   query_loaded;
  logic         query_ce;
  logic         query_we;
  logic [5:0]   query_addr;
  logic [255:0] query_rdata;
  logic         kv_valid;
  logic [1:0]   kv_head;
  logic [1:0]   kv_kind;
  logic [6:0]   kv_entry;
  logic [255:0] beat_data;

  attn_stream_in u_stream_in (
    .core_clk      (core_clk),
    .rst_n         (stream_in_rst_n),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .clearing      (clearing),
    .ring_free     (ring_free),
    .ring_chunk    (ring_chunk),
    .query_read    (query_read),
    .query_load    (query_load),
    .query_loaded  (query_loaded),
    .chunk_accepted(chunk_accepted),
    .chunk_dropped (chunk_dropped),
    .query_ce      (query_ce),
    .query_we      (query_we),
    .query_addr    (query_addr),
    .kv_valid      (kv_valid),
    .kv_head       (kv_head),
    .kv_kind       (kv_kind),
    .kv_entry      (kv_entry),
    .beat_data     (beat_data)
  );

  attn_sram_64x256 u_query_buffer (
    .clk  (core_clk),
    .ce   (query_ce),
    .we   (query_we),
    .addr (query_addr),
    .wdata(beat_data),
    .rdata(query_rdata)
  );

  // LOAD BUS
  logic [3:0]         ld_valid;
  logic [1:0][1:0]    ld_kind;
  logic [1:0][6:0]    ld_entry;
  logic [1:0][255:0]  ld_data;

  attn_load_bus u_load_bus (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .kv_valid  (kv_valid),
    .kv_head   (kv_head),
    .kv_kind   (kv_kind),
    .kv_entry  (kv_entry),
    .kv_data   (beat_data),
    .query_load(query_load),
    .query_head(query_head),
    .query_data(query_rdata),
    .ld_valid  (ld_valid),
    .ld_kind   (ld_kind),
    .ld_entry  (ld_entry),
    .ld_data   (ld_data)
  );

  // SEQUENCER AND BIAS TABLE
  logic         bias_ce;
  logic         bias_we;
  logic [7:0]   bias_sram_addr;
  logic [31:0]  bias_sram_wdata;
  logic         seq_start;
  logic [6:0]   seq_base;
  logic [7:0]   seq_valid;
  logic [15:0]  seq_scale;
  logic [31:0]  seq_bias;
  logic         rows_ready;
  logic [15:0]  rows_scale;
  logic [6:0]   rows_read;

  attn_sequencer u_sequencer (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .chunk_accepted (chunk_accepted),
    .clearing       (clearing),
    .ring_free      (ring_free),
    .ring_chunk     (ring_chunk),
    .query_read     (query_read),
    .query_load     (query_load),
    .query_head     (query_head),
    .query_loaded   (query_loaded),
    .score_scale    (score_scale),
    .out_scale      (out_scale),
    .init_busy      (init_busy),
    .chunk_active   (chunk_active),
    .bias_req       (bias_req),
    .bias_write     (bias_write),
    .bias_addr      (bias_addr),
    .bias_wdata     (bias_wdata),
    .bias_ce        (bias_ce),
    .bias_we        (bias_we),
    .bias_sram_addr (bias_sram_addr),
    .bias_sram_wdata(bias_sram_wdata),
    .bias_rdata     (bias_rdata),
    .seq_start      (seq_start),
    .seq_base       (seq_base),
    .seq_valid      (seq_valid),
    .seq_scale      (seq_scale),
    .seq_bias       (seq_bias),
    .rows_ready     (rows_ready),
    .rows_scale     (rows_scale),
    .out_rows_read  (rows_read)
  );

  attn_sram_256x32 u_bias_table (
    .clk  (core_clk),
    .ce   (bias_ce),
    .we   (bias_we),
    .addr (bias_sram_addr),
    .wdata(bias_sram_wdata),
    .rdata(bias_rdata)
  );

  // PARTITIONS
  logic [3:0]       drn_req;
  logic [3:0]       drn_valid;
  logic [3:0][47:0] drn_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]      head_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  attn_head u_head0 (
    .core_clk (core_clk),
    .rst_n    (head_rst_n[0]),
    .ld_valid (ld_valid[0]),
    .ld_kind  (ld_kind[0]),
    .ld_entry (ld_entry[0]),
    .ld_data  (ld_data[0]),
    .seq_start(seq_start),
    .seq_base (seq_base),
    .seq_valid(seq_valid),
    .seq_scale(seq_scale),
    .seq_bias (seq_bias[7:0]),
    .drn_req  (drn_req[0]),
    .drn_valid(drn_valid[0]),
    .drn_data (drn_data[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:0]),
    .scan_out (head_scan_out[3:0])
  );

  attn_head u_head1 (
    .core_clk (core_clk),
    .rst_n    (head_rst_n[1]),
    .ld_valid (ld_valid[1]),
    .ld_kind  (ld_kind[1]),
    .ld_entry (ld_entry[1]),
    .ld_data  (ld_data[1]),
    .seq_start(seq_start),
    .seq_base (seq_base),
    .seq_valid(seq_valid),
    .seq_scale(seq_scale),
    .seq_bias (seq_bias[15:8]),
    .drn_req  (drn_req[1]),
    .drn_valid(drn_valid[1]),
    .drn_data (drn_data[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:4]),
    .scan_out (head_scan_out[7:4])
  );

  attn_head u_head2 (
    .core_clk (core_clk),
    .rst_n    (head_rst_n[2]),
    .ld_valid (ld_valid[2]),
    .ld_kind  (ld_kind[0]),
    .ld_entry (ld_entry[0]),
    .ld_data  (ld_data[0]),
    .seq_start(seq_start),
    .seq_base (seq_base),
    .seq_valid(seq_valid),
    .seq_scale(seq_scale),
    .seq_bias (seq_bias[23:16]),
    .drn_req  (drn_req[2]),
    .drn_valid(drn_valid[2]),
    .drn_data (drn_data[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[11:8]),
    .scan_out (head_scan_out[11:8])
  );

  attn_head u_head3 (
    .core_clk (core_clk),
    .rst_n    (head_rst_n[3]),
    .ld_valid (ld_valid[3]),
    .ld_kind  (ld_kind[1]),
    .ld_entry (ld_entry[1]),
    .ld_data  (ld_data[1]),
    .seq_start(seq_start),
    .seq_base (seq_base),
    .seq_valid(seq_valid),
    .seq_scale(seq_scale),
    .seq_bias (seq_bias[31:24]),
    .drn_req  (drn_req[3]),
    .drn_valid(drn_valid[3]),
    .drn_data (drn_data[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15:12]),
    .scan_out (head_scan_out[15:12])
  );

  // NORMALIZER, OUTPUT BUFFER AND STREAM OUTPUT
  logic         row_write;
  logic [5:0]   row_addr;
  logic [255:0] row_data;
  logic [6:0]   rows_written;
  logic         out_ce;
  logic         out_we;
  logic [5:0]   out_addr;
  logic [255:0] out_wdata;
  logic [255:0] out_rdata;

  attn_normalizer u_normalizer (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rows_ready  (rows_ready),
    .rows_scale  (rows_scale),
    .drn_req     (drn_req),
    .drn_valid   (drn_valid),
    .drn_data    (drn_data),
    .row_write   (row_write),
    .row_addr    (row_addr),
    .row_data    (row_data),
    .rows_written(rows_written)
  );

  attn_sram_64x256 u_output_buffer (
    .clk  (core_clk),
    .ce   (out_ce),
    .we   (out_we),
    .addr (out_addr),
    .wdata(out_wdata),
    .rdata(out_rdata)
  );

  attn_stream_out u_stream_out (
    .core_clk     (core_clk),
    .rst_n        (stream_out_rst_n),
    .scan_en      (scan_en),
    .row_write    (row_write),
    .row_addr     (row_addr),
    .row_data     (row_data),
    .rows_written (rows_written),
    .rows_read    (rows_read),
    .out_ce       (out_ce),
    .out_we       (out_we),
    .out_addr     (out_addr),
    .out_wdata    (out_wdata),
    .out_rdata    (out_rdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast)
  );

  // SCAN
  // Scan chains are stitched after synthesis, so the chain outputs are tied
  // off here and the inputs of the top's own chains are left open.
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[20:16];
  assign scan_out = {5'd0, head_scan_out};

endmodule
