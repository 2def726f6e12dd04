`timescale 1ns/1ps

module attn_tb_sink (
  input  logic         core_clk,
  input  logic         tvalid,
  output logic         tready,
  input  logic [255:0] tdata,
  input  logic         tlast
);
  import attn_tb_pkg::*;

  localparam real SKEW_NS = 0.1;

  beat_t  expected [$];
  bit     enabled = 0;                         // tready stays low until the first reset has acted
  int     ready_percent = 100;
  int     burst_permille = 0;                  // chance of a stall burst of up to burst_length cycles
  int     burst_length = 0;
  int     burst_left = 0;
  longint stall_from = -1;                     // core cycles with tready held low
  longint stall_to = -1;
  longint cycle = 0;
  longint received = 0;
  longint checked = 0;                         // beats compared since the last flush
  longint last_cycles [$];                     // cycle of every TLAST beat

  initial begin
    tready = 1'b0;
  end

  always @(posedge core_clk) begin
    bit ready;
    cycle++;
    if (tvalid && tready) begin
      received++;
      if (tlast)
        last_cycles.push_back(cycle);
      compare({tlast, tdata});
    end
    if (burst_left > 0)
      burst_left--;
    else if (burst_permille > 0 && random_permille(burst_permille))
      burst_left = random_range(1, burst_length);
    ready = enabled && burst_left == 0 && random_percent(ready_percent) && !(cycle >= stall_from && cycle < stall_to);
    #(SKEW_NS);
    tready = ready;
  end

  function automatic void compare(beat_t beat);
    beat_t want;
    if (expected.size() == 0) begin
      report_error($sformatf("output beat %0d (chunk %0d, row %0d) was not expected",
                             checked, checked / ROWS, checked % ROWS));
      checked++;
      return;
    end
    want = expected.pop_front();
    if (beat !== want) begin
      int first = 0;
      while (first < DIMS - 1 && beat[8*first +: 8] === want[8*first +: 8])
        first++;
      report_error($sformatf("output beat %0d (chunk %0d, row %0d) mismatch: tlast %b expected %b, byte %0d is %02x expected %02x",
                             checked, checked / ROWS, checked % ROWS, beat[256], want[256], first,
                             beat[8*first +: 8], want[8*first +: 8]));
    end
    checked++;
  endfunction

  // Drops what was not received, after a core reset lost it.
  function automatic int flush();
    int left = expected.size();
    expected.delete();
    checked = 0;
    return left;
  endfunction

endmodule
