// Input stream slave with a skid buffer, chunk position decode and TLAST checks.
module attn_stream_in
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // input stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // sequencer
  input  logic         clearing,           // bias table clear after reset
  input  logic         ring_free,
  input  logic [2:0]   ring_chunk,         // accepted chunks modulo 8
  input  logic         query_read,         // query buffer read in this cycle
  input  logic         query_load,         // load bus taken by a query at this edge
  input  logic [6:0]   query_loaded,       // query rows loaded, modulo 128
  output logic         chunk_accepted,
  output logic         chunk_dropped,

  // query buffer port
  output logic         query_ce,
  output logic         query_we,
  output logic [5:0]   query_addr,

  // load bus
  output logic         kv_valid,
  output logic [1:0]   kv_head,
  output logic [1:0]   kv_kind,
  output logic [6:0]   kv_entry,

  // head beat, written to the query buffer or the load bus
  output logic [255:0] beat_data
);

  localparam int LAST_BEAT = 3 * HEADS * FRAMES - 1;

  // SKID BUFFER
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         write_ptr;
  logic         read_ptr;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [1:0]   entry_enable;
  logic [1:0]   entry_clk;
  logic [256:0] entry_word [2];           // {tlast, tdata}

  assign s_axis_tready = ready_q & rst_n;
  assign push = s_axis_tvalid & s_axis_tready;

  // The entries take the port bits on gated clocks, with no load mux in
  // front of the flops.
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [256:0] word;

    assign entry_enable[k] = (push & (write_ptr == 1'(k))) | !rst_n;

    attn_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      word <= {s_axis_tlast, s_axis_tdata};
    end

    assign entry_word[k] = word;
  end

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
    end else begin
      ready_q <= !clearing && (count_next < 2'd2);
      count <= count_next;
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // HEAD DECODE
  logic [7:0] position;                   // beat of the chunk
  logic       discard;                    // skipping to the TLAST after a missing one
  logic       chunk_parity;               // accepted chunks modulo 2
  logic       head_valid;
  logic       head_last;
  logic       is_query;
  logic       is_kv;
  logic       last_position;
  logic [6:0] row_distance;
  logic       row_free;

  assign head_valid = count != 2'd0;
  assign head_last = entry_word[read_ptr][256];
  assign beat_data = entry_word[read_ptr][255:0];

  assign is_query = !discard && (position[7:6] == 2'd0);
  assign is_kv = !discard && (position[7:6] != 2'd0);
  assign last_position = position == 8'(LAST_BEAT);

  // Row i of the query buffer is free once the chunk before has loaded it.
  assign row_distance = {chunk_parity, position[5:0]} - query_loaded;
  assign row_free = row_distance < 7'd64;

  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      if (discard) begin
        pop = 1'b1;
      end else if (is_query) begin
        pop = row_free && !query_read;
      end else begin
        pop = ring_free && !query_load;
      end
    end
  end

  // QUERY BUFFER AND LOAD BUS
  logic query_write;

  assign query_write = pop && is_query;
  assign query_ce = query_read || query_write;
  assign query_we = !query_read;
  assign query_addr = query_read ? query_loaded[5:0] : position[5:0];

  assign kv_valid = pop && is_kv;
  assign kv_head = position[1:0];
  assign kv_kind = (position[7:6] == 2'd1) ? LD_K : LD_V;
  assign kv_entry = {ring_chunk, position[5:2]};

  // CHUNK POSITION AND CHECKS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      position <= 8'd0;
      discard <= 1'b0;
      chunk_parity <= 1'b0;
      chunk_accepted <= 1'b0;
      chunk_dropped <= 1'b0;
    end else begin
      chunk_accepted <= 1'b0;
      chunk_dropped <= 1'b0;
      if (pop) begin
        if (discard) begin
          if (head_last) begin
            discard <= 1'b0;
          end
        end else if (head_last) begin
          position <= 8'd0;
          if (last_position) begin
            chunk_accepted <= 1'b1;
            chunk_parity <= !chunk_parity;
          end else begin
            chunk_dropped <= 1'b1;
          end
        end else if (last_position) begin
          position <= 8'd0;
          discard <= 1'b1;
          chunk_dropped <= 1'b1;
        end else begin
          position <= position + 8'd1;
        end
      end
    end
  end

endmodule
