// Chunk and pass schedule, bias table port, query loads and output row reservation.
module attn_sequencer
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // stream input
  input  logic         chunk_accepted,
  output logic         clearing,           // bias table clear after reset
  output logic         ring_free,
  output logic [2:0]   ring_chunk,         // accepted chunks modulo 8
  output logic         query_read,         // query buffer read in this cycle
  output logic         query_load,         // read data goes onto the load bus at this edge
  output logic [1:0]   query_head,
  output logic [6:0]   query_loaded,       // query rows loaded, modulo 128

  // registers
  input  logic [15:0]  score_scale,
  input  logic [15:0]  out_scale,
  output logic         init_busy,
  output logic         chunk_active,
  input  logic         bias_req,
  input  logic         bias_write,
  input  logic [7:0]   bias_addr,
  input  logic [31:0]  bias_wdata,

  // bias table port
  output logic         bias_ce,
  output logic         bias_we,
  output logic [7:0]   bias_sram_addr,
  output logic [31:0]  bias_sram_wdata,
  input  logic [31:0]  bias_rdata,

  // partitions
  output logic         seq_start,
  output logic [6:0]   seq_base,
  output logic [7:0]   seq_valid,
  output logic [15:0]  seq_scale,
  output logic [31:0]  seq_bias,

  // normalizer and stream output
  output logic         rows_ready,         // the four rows of a pass can be requested
  output logic [15:0]  rows_scale,
  input  logic [6:0]   out_rows_read       // output rows read, modulo 128
);

  localparam int PASSES = FRAMES;
  localparam int OUT_ROWS = HEADS * FRAMES;
  localparam int TIMER_BITS = $clog2(PASS);
  localparam int SLOT_BITS = $clog2(SLOT);
  localparam logic [TIMER_BITS-1:0] TIMER_LAST = TIMER_BITS'(PASS - 1);
  localparam logic [7:0] BIAS_OFFSET = 8'(KEYS - FRAMES);

  // BIAS CLEAR AFTER RESET
  // INIT_BUSY follows the clear a cycle late, so that it reads 0 while the
  // core is in reset. The register side's request is held in reset with the
  // core and cannot come in the first cycle, and the late fall only refuses
  // one more access.
  logic [7:0] clear_addr;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing && !bias_req) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_busy <= 1'b0;
    end else begin
      init_busy <= clearing;
    end
  end

  // ACCEPTED CHUNKS
  logic [3:0] history;                    // min(accepted chunks, 8)
  logic [4:0] load_passes;                // passes whose queries wait to be loaded
  logic [4:0] run_passes;                 // passes not yet started
  logic       load_start;
  logic       commit;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_chunk <= 3'd0;
      history <= 4'd0;
      load_passes <= 5'd0;
      run_passes <= 5'd0;
    end else begin
      if (chunk_accepted) begin
        ring_chunk <= ring_chunk + 3'd1;
        if (history != 4'd8) begin
          history <= history + 4'd1;
        end
      end
      load_passes <= (chunk_accepted ? 5'(PASSES) : load_passes) - {4'd0, load_start};
      run_passes <= (chunk_accepted ? 5'(PASSES) : run_passes) - {4'd0, commit};
    end
  end

  // QUERY LOADS
  // The next query of a pass is read in four cycles, one row per head, once
  // the partitions have moved the previous one into use at the pass commit.
  logic       next_free;
  logic       query_ready;
  logic [1:0] read_count;

  assign load_start = next_free && ((load_passes != 5'd0) || chunk_accepted);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_free <= 1'b1;
      query_ready <= 1'b0;
      query_read <= 1'b0;
      query_load <= 1'b0;
      query_head <= 2'd0;
      query_loaded <= 7'd0;
      read_count <= 2'd0;
    end else begin
      query_load <= query_read;
      query_head <= query_loaded[1:0];
      if (load_start) begin
        query_read <= 1'b1;
        next_free <= 1'b0;
      end
      if (query_read) begin
        query_loaded <= query_loaded + 7'd1;
        read_count <= read_count + 2'd1;
        if (read_count == 2'd3) begin
          query_read <= 1'b0;
          query_ready <= 1'b1;
        end
      end
      if (commit) begin
        query_ready <= 1'b0;
        next_free <= 1'b1;
      end
    end
  end

  // PASS COMMIT
  // A pass commits one cycle before its timer starts. The timer starts two
  // cycles ahead of seq_start, so that the bias read of slot 0 is registered
  // in time for the first key.
  logic       pass_running;
  logic [TIMER_BITS-1:0] pass_timer;
  logic [3:0] pass_index;
  logic       pass_last;
  logic [6:0] reserved;                   // output rows reserved, modulo 128
  logic [6:0] rows_in_use;
  logic       rows_free;
  logic [7:0] bias_slot_addr;
  logic       bias_read;
  logic [15:0] chunk_out_scale;

  assign rows_in_use = reserved - out_rows_read;
  assign rows_free = rows_in_use <= 7'(OUT_ROWS - HEADS);
  assign commit = (run_passes != 5'd0) && query_ready && rows_free &&
                  (!pass_running || (pass_timer == TIMER_LAST));
  assign bias_read = pass_running && (pass_timer[SLOT_BITS-1:0] == '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      pass_timer <= '0;
      pass_index <= 4'd0;
      pass_last <= 1'b0;
      reserved <= 7'd0;
      bias_slot_addr <= 8'd0;
      seq_start <= 1'b0;
      seq_base <= 7'd0;
      seq_valid <= 8'd0;
      seq_scale <= 16'd0;
      seq_bias <= 32'd0;
      chunk_out_scale <= 16'd0;
    end else begin
      seq_start <= pass_running && (pass_timer == TIMER_BITS'(1));
      if (commit) begin
        pass_running <= 1'b1;
        pass_timer <= '0;
        pass_index <= pass_index + 4'd1;
        pass_last <= pass_index == 4'(PASSES - 1);
        reserved <= reserved + 7'(HEADS);
        bias_slot_addr <= BIAS_OFFSET + {4'd0, pass_index};
        if (pass_index == 4'd0) begin
          seq_base <= {ring_chunk, 4'd0};
          seq_valid <= {history, 4'd0};
          seq_scale <= score_scale;
          chunk_out_scale <= out_scale;
        end
      end else if (pass_running) begin
        pass_timer <= pass_timer + TIMER_BITS'(1);
        if (pass_timer == TIMER_LAST) begin
          pass_running <= 1'b0;
        end
      end
      if (bias_read) begin
        bias_slot_addr <= bias_slot_addr - 8'd1;
      end
      if (pass_running && (pass_timer[SLOT_BITS-1:0] == SLOT_BITS'(1))) begin
        seq_bias <= bias_rdata;
      end
    end
  end

  // PASS TAIL
  // Counts from two cycles before the end of a pass, which is where the timer
  // of a back-to-back pass restarts, to the drain and ring release points.
  logic       tail_running;
  logic [4:0] tail_count;
  logic       tail_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tail_running <= 1'b0;
      tail_count <= 5'd0;
      tail_last <= 1'b0;
      rows_ready <= 1'b0;
      ring_free <= 1'b1;
      chunk_active <= 1'b0;
    end else begin
      rows_ready <= tail_running && (tail_count == 5'(DRAIN_READY));
      if (pass_running && (pass_timer == TIMER_LAST)) begin
        tail_running <= 1'b1;
        tail_count <= 5'd0;
        tail_last <= pass_last;
      end else if (tail_running) begin
        tail_count <= tail_count + 5'd1;
        if (tail_count == 5'(DRAIN_READY)) begin
          tail_running <= 1'b0;
        end
      end
      if (chunk_accepted) begin
        ring_free <= 1'b0;
        chunk_active <= 1'b1;
      end else if (tail_running && tail_last && (tail_count == 5'(RING_FREE))) begin
        ring_free <= 1'b1;
        chunk_active <= 1'b0;
      end
    end
  end

  assign rows_scale = chunk_out_scale;

  // BIAS TABLE PORT
  // The register side gets the port whenever it asks. It asks only while no
  // chunk is active and the clear has finished, which keeps it clear of pass
  // reads.
  assign bias_ce = bias_req || clearing || bias_read;
  assign bias_we = bias_req ? bias_write : clearing;
  assign bias_sram_addr = bias_req ? bias_addr : (clearing ? clear_addr : bias_slot_addr);
  assign bias_sram_wdata = bias_req ? bias_wdata : 32'd0;

endmodule
