`timescale 1ns/1ps

module attn_tb_source (
  input  logic         core_clk,
  output logic         tvalid,
  input  logic         tready,
  output logic [255:0] tdata,
  output logic         tlast
);
  import attn_tb_pkg::*;

  localparam real SKEW_NS = 0.1;

  beat_t  beats [$];
  int     valid_percent = 100;
  int     gap_permille = 0;                    // chance of a gap of up to gap_length cycles
  int     gap_length = 0;
  longint stop_at = 64'h7fff_ffff_ffff_ffff;   // no new beat is offered once this many have moved
  longint transfers = 0;
  int     position = 0;                        // beats of the current chunk moved
  int     gap_left = 0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
  end

  always @(posedge core_clk) begin
    bit moved;
    bit offer;
    moved = tvalid && tready;
    if (moved) begin
      transfers++;
      position = tlast ? 0 : position + 1;
      void'(beats.pop_front());
    end
    offer = tvalid && !moved;
    if (!offer && gap_left > 0) begin
      gap_left--;
    end else if (!offer && beats.size() > 0 && transfers < stop_at) begin
      if (gap_permille > 0 && random_permille(gap_permille))
        gap_left = random_range(1, gap_length);
      else
        offer = random_percent(valid_percent);
    end
    #(SKEW_NS);
    tvalid = offer;
    if (offer) begin
      tdata = beats[0][255:0];
      tlast = beats[0][256];
    end else begin
      tdata = {8{random32()}};
      tlast = random32() % 2;
    end
  end

  // Keeps the beat on offer and the rest of its chunk, and returns how many beats
  // are left; beats of later chunks are removed.
  function automatic int keep_current_chunk();
    int keep = 0;
    if (position == 0 && !tvalid) begin
      beats.delete();
      return 0;
    end
    while (keep < beats.size() && !beats[keep][256])
      keep++;
    if (keep < beats.size())
      keep++;
    while (beats.size() > keep)
      void'(beats.pop_back());
    return keep;
  endfunction

endmodule
