// Output stream master, reading the output buffer in row order through a read-ahead buffer.
module attn_stream_out (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // normalizer
  input  logic         row_write,
  input  logic [5:0]   row_addr,
  input  logic [255:0] row_data,
  input  logic [6:0]   rows_written,       // output rows written, modulo 128
  output logic [6:0]   rows_read,          // output rows read, modulo 128

  // output buffer port
  output logic         out_ce,
  output logic         out_we,
  output logic [5:0]   out_addr,
  output logic [255:0] out_wdata,
  input  logic [255:0] out_rdata,

  // output stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast
);

  // BUFFER READS
  // A read is issued only when the port register, the two buffer entries and
  // the read in flight leave room for it. The decision does not wait on
  // m_axis_tready, and the normalizer's write goes first.
  logic       fetch;
  logic       fetch_valid;                // read data on out_rdata in this cycle
  logic       fetch_last;
  logic       port_valid;
  logic [1:0] buffer_count;
  logic [1:0] occupied;

  assign occupied = {1'b0, port_valid} + buffer_count + {1'b0, fetch_valid};
  assign fetch = (rows_written != rows_read) && (occupied < 2'd3) && !row_write;

  assign out_ce = row_write || fetch;
  assign out_we = row_write;
  assign out_addr = row_write ? row_addr : rows_read[5:0];
  assign out_wdata = row_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rows_read <= 7'd0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= fetch;
      fetch_last <= rows_read[5:0] == 6'h3f;
      if (fetch) begin
        rows_read <= rows_read + 7'd1;
      end
    end
  end

  // READ-AHEAD BUFFER
  // Read data is written into the entry at write_ptr even when it also goes
  // straight to the port register. Only the pointers depend on m_axis_tready,
  // not the entries.
  logic         port_load;
  logic         bypass;
  logic         push;
  logic         pop;
  logic         write_ptr;
  logic         read_ptr;
  logic [256:0] entry_word [2];           // {tlast, tdata}

  assign port_load = !port_valid || m_axis_tready;
  assign bypass = port_load && (buffer_count == 2'd0);
  assign push = fetch_valid && !bypass;
  assign pop = port_load && (buffer_count != 2'd0);

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    logic [256:0] word;

    assign entry_enable = (fetch_valid && (write_ptr == 1'(k))) || !rst_n;

    attn_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {fetch_last, out_rdata};
    end

    assign entry_word[k] = word;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // PORT REGISTER
  logic [256:0] port_next;
  logic [255:0] port_data;
  logic         port_last;

  assign port_next = (buffer_count != 2'd0) ? entry_word[read_ptr] : {fetch_last, out_rdata};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
    end else if (port_load) begin
      port_valid <= (buffer_count != 2'd0) || fetch_valid;
      port_last <= port_next[256];
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_load) begin
      port_data <= port_next[255:0];
    end
  end

  assign m_axis_tvalid = port_valid && rst_n;
  assign m_axis_tlast = port_last;
  assign m_axis_tdata = port_data;

endmodule
