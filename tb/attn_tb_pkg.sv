`timescale 1ns/1ps

package attn_tb_pkg;

  // STREAM SHAPE
  localparam int HEADS = 4;
  localparam int DIMS = 32;
  localparam int FRAMES = 16;
  localparam int RING = 128;
  localparam int GROUP = HEADS * FRAMES;       // beats per Q, K or V group
  localparam int CHUNK_BEATS = 3 * GROUP;
  localparam int ROWS = GROUP;                 // output beats per chunk
  localparam int BIAS_ROWS = 256;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SCORE_SCALE = 12'h008;
  localparam logic [11:0] REG_OUT_SCALE = 12'h00C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h010;
  localparam logic [11:0] REG_CHUNK_COUNT = 12'h014;
  localparam logic [11:0] REG_BIAS = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4154_0100;
  localparam logic [31:0] SCORE_SCALE_RESET = 32'h0000_1000;
  localparam logic [31:0] OUT_SCALE_RESET = 32'h0000_0100;
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_INIT_BUSY = 1;
  localparam int STATUS_CHUNK_ACTIVE = 2;

  // BUS TIMING OF THE INTERFACE NOTE
  localparam int CORE_WINDOW_CYCLES = 8;       // fabric cycles after core_rst_n rises
  localparam int BIAS_WINDOW_CYCLES = 130;
  localparam real RESET_MIN_NS = 20.0;

  // AHB ENCODINGS
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  typedef logic [256:0] beat_t;                // tlast in bit 256

  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [3:0]  prot;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          done;
    bit          error;
    bit          aborted;
    int          waits;
    real         accepted_ns;                  // time of the address-phase edge
  } ahb_xfer_t;

  // RESULTS
  int errors = 0;
  int quiet_after = 40;

  function automatic void report_error(string text);
    errors++;
    if (errors <= quiet_after)
      $display("[%0t] ERROR: %s", $time, text);
    else if (errors == quiet_after + 1)
      $display("[%0t] ERROR: further errors are counted but not printed", $time);
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0)
      random_state = 32'h2545_f491;
    repeat (4) void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit random_permille(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 1000) / 1000.0;
  endfunction

  // AHB TRANSFERS
  function automatic ahb_xfer_t ahb_make(bit write, logic [11:0] addr, logic [31:0] wdata = '0,
                                         logic [2:0] size = HSIZE_WORD, logic [1:0] trans = HTRANS_NONSEQ,
                                         bit sel = 1);
    ahb_xfer_t xfer;
    xfer.sel = sel;
    xfer.trans = trans;
    xfer.write = write;
    xfer.addr = addr;
    xfer.size = size;
    xfer.burst = '0;
    xfer.prot = 4'b0011;
    xfer.wdata = wdata;
    xfer.rdata = 'x;
    xfer.done = 0;
    xfer.error = 0;
    xfer.aborted = 0;
    xfer.waits = 0;
    xfer.accepted_ns = -1.0;
    return xfer;
  endfunction

  // CASES
  class attn_case;
    string       name;
    logic [31:0] cfg [BIAS_ROWS + 2];
    beat_t       inputs [$];
    beat_t       outputs [$];

    function int chunks();
      return outputs.size() / ROWS;
    endfunction

    // Keeps the first count chunks of a case without malformed chunks.
    function void keep_chunks(int count);
      while (inputs.size() > count * CHUNK_BEATS)
        void'(inputs.pop_back());
      while (outputs.size() > count * ROWS)
        void'(outputs.pop_back());
    endfunction
  endclass

  // FIXED-POINT HELPERS
  localparam int EXP_TABLE [32] = '{
    512, 501, 490, 480, 470, 459, 450, 440,
    431, 421, 412, 403, 395, 386, 378, 370,
    362, 354, 347, 339, 332, 325, 318, 311,
    304, 298, 292, 285, 279, 273, 267, 262
  };

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // The shift of the table entry rounds to nearest.
  function automatic int weight(int x);
    int whole;
    if (x >= 320)
      return 0;
    whole = x / 32;
    return (EXP_TABLE[x % 32] + ((1 << whole) >> 1)) >> whole;
  endfunction

  // REFERENCE ENGINE
  // Follows the specification's arithmetic, masking, ring schedule and drop rules
  // from a core reset on. Vectors are kept as bytes to keep the passes fast.
  class attn_reference;
    logic [15:0]  score_scale;
    logic [15:0]  out_scale;
    logic [31:0]  bias [BIAS_ROWS];
    byte          ring_k [HEADS][RING][DIMS];
    byte          ring_v [HEADS][RING][DIMS];
    int           chunk_count;
    int           drop_count;
    logic [255:0] pending [$];
    bit           discarding;
    beat_t        output_beats [$];

    function new();
      reset();
    endfunction

    function void reset();
      score_scale = 16'h1000;
      out_scale = 16'h0100;
      foreach (bias[row])
        bias[row] = '0;
      chunk_count = 0;
      drop_count = 0;
      pending.delete();
      discarding = 0;
      output_beats.delete();
    endfunction

    function void feed(beat_t beat);
      bit last;
      last = beat[256];
      if (discarding) begin
        if (last)
          discarding = 0;
        return;
      end
      pending.push_back(beat[255:0]);
      if (pending.size() < CHUNK_BEATS) begin
        if (last)
          drop();
        return;
      end
      if (last) begin
        accept();
      end else begin
        drop();
        discarding = 1;
      end
    endfunction

    function void drop();
      pending.delete();
      if (drop_count < 'hFFFF)
        drop_count++;
    endfunction

    function void accept();
      int valid;
      int base;
      int entry;
      byte query [DIMS];
      logic [255:0] result;
      valid = (16 * (chunk_count + 1) < RING) ? 16 * (chunk_count + 1) : RING;
      base = (16 * (chunk_count + 1)) % RING;
      for (int frame = 0; frame < FRAMES; frame++) begin
        entry = (16 * chunk_count + frame) % RING;
        for (int head = 0; head < HEADS; head++) begin
          for (int d = 0; d < DIMS; d++) begin
            ring_k[head][entry][d] = pending[GROUP + HEADS * frame + head][8*d +: 8];
            ring_v[head][entry][d] = pending[2 * GROUP + HEADS * frame + head][8*d +: 8];
          end
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        for (int d = 0; d < DIMS; d++)
          query[d] = pending[row][8*d +: 8];
        result = pass_row(query, row % HEADS, row / HEADS, RING - valid, base);
        output_beats.push_back({row == ROWS - 1, result});
      end
      chunk_count++;
      pending.delete();
    endfunction

    function logic [255:0] pass_row(byte query [DIMS], int head, int frame, int masked, int base);
      int maximum;
      longint total;
      longint acc [DIMS];
      longint reciprocal;
      longint gain;
      logic [255:0] result;
      bit started;
      int entry;
      int address;
      int raw;
      longint scaled;
      int s;
      int units;
      int p;
      int shift;
      byte bias_byte;
      started = 0;
      maximum = 0;
      total = 0;
      for (int slot = masked; slot < RING; slot++) begin
        entry = (base + slot) % RING;
        address = (frame + RING - FRAMES - slot + BIAS_ROWS) % BIAS_ROWS;
        bias_byte = bias[address][8*head +: 8];
        raw = 0;
        for (int d = 0; d < DIMS; d++)
          raw += int'(query[d]) * int'(ring_k[head][entry][d]);
        scaled = (longint'(raw) * longint'(score_scale)) >>> 12;
        s = int'(saturate(scaled + 4 * longint'(bias_byte), 16));
        units = (s + 31) >>> 5;
        if (!started) begin
          maximum = units;
          shift = 0;
          started = 1;
        end else begin
          shift = (units > maximum) ? units - maximum : 0;
          if (shift > 24)
            shift = 24;
          if (units > maximum)
            maximum = units;
        end
        p = weight(32 * maximum - s);
        if (slot == masked) begin
          total = p;
          for (int d = 0; d < DIMS; d++)
            acc[d] = longint'(p) * longint'(ring_v[head][entry][d]);
        end else begin
          total = (total >> shift) + p;
          for (int d = 0; d < DIMS; d++)
            acc[d] = (acc[d] >>> shift) + longint'(p) * longint'(ring_v[head][entry][d]);
        end
      end
      reciprocal = (longint'(1) <<< 32) / total;
      gain = (reciprocal * longint'(out_scale)) >>> 16;
      for (int d = 0; d < DIMS; d++)
        result[8*d +: 8] = 8'(saturate((acc[d] * gain + (longint'(1) <<< 23)) >>> 24, 8));
      return result;
    endfunction
  endclass

endpackage
