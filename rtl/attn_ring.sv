// One K or V ring of 128 entries on two 256x64 macros, with the read sequence of a pass.
module attn_ring #(
  parameter int LANES = attn_pkg::LANES,
  parameter bit ZERO_MASKED = 1'b0,          // replace the data of masked slots by 0
  localparam int SLOT = attn_pkg::DIMS / LANES,
  localparam int PART_BITS = $clog2(SLOT)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // entry write
  input  logic                 write_valid,
  input  logic [6:0]           write_entry,
  input  logic [255:0]         write_data,

  // pass read
  input  logic                 read_start,
  input  logic [6:0]           read_base,
  input  logic [7:0]           masked_slots,   // slots below this count are masked
  output logic [LANES*8-1:0]   read_data,
  output logic                 read_valid,
  output logic [PART_BITS-1:0] read_part,
  output logic [LANES/2*PART_BITS-1:0] read_part_copy, // one copy for every two lanes
  output logic                 read_begin,     // slot 0, part 0
  output logic                 read_masked,
  output logic                 read_first,     // first valid slot of the pass
  output logic                 read_final      // slot 127, last part
);

  localparam int WORDS = SLOT / 2;            // read cycles per macro row

  // READ SEQUENCE
  logic                 reading;
  logic [6:0]           slot;
  logic [PART_BITS-1:0] part;
  logic [6:0]           entry;
  logic [7:0]           masked_count;

  logic                 slot_active;
  logic [6:0]           slot_now;
  logic [PART_BITS-1:0] part_now;
  logic [6:0]           entry_now;
  logic [7:0]           masked_now;
  logic                 part_last;
  logic                 slot_last;

  // The first row is addressed straight from the start inputs, so the reads
  // of a pass fill the PASS cycles that follow seq_start at the ports and the
  // next pass follows without a gap.
  assign slot_active = read_start | reading;
  assign slot_now = read_start ? 7'd0 : slot;
  assign part_now = read_start ? '0 : part;
  assign entry_now = read_start ? read_base : entry;
  assign masked_now = read_start ? masked_slots : masked_count;
  assign part_last = part_now == PART_BITS'(SLOT - 1);
  assign slot_last = slot_now == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      slot <= '0;
      part <= '0;
      entry <= '0;
      masked_count <= '0;
    end else if (slot_active) begin
      reading <= !(slot_last && part_last);
      part <= part_now + 1'b1;
      slot <= part_last ? slot_now + 7'd1 : slot_now;
      entry <= part_last ? entry_now + 7'd1 : entry_now;
      masked_count <= masked_now;
    end
  end

  // ENTRY WRITE
  // Row 2e takes dimensions 0 to 15 in the cycle of the beat, and row 2e+1
  // takes dimensions 16 to 31 from the staging register in the next cycle.
  // The staging register and the held entry have no reset, because they reach
  // the macros only in the cycle after a beat has loaded them.
  logic         write_high;
  logic [6:0]   high_entry;
  logic [127:0] high_data;
  logic         staging_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_high <= 1'b0;
    end else begin
      write_high <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_entry <= write_entry;
  end

  attn_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    high_data <= write_data[255:128];
  end

  // MACROS
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  assign ram_enable = slot_active | write_valid | write_high;
  assign ram_write = write_valid | write_high;
  assign ram_address = write_high  ? {high_entry, 1'b1} :
                       write_valid ? {write_entry, 1'b0} :
                                     {entry_now, part_now[PART_BITS-1]};
  assign ram_write_data = write_high ? high_data : write_data[127:0];

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    attn_sram_256x64 u_sram (
      .clk       (clk),
      .enable    (ram_enable),
      .write     (ram_write),
      .address   (ram_address),
      .write_data(ram_write_data[64*macro +: 64]),
      .read_data (ram_read_data[64*macro +: 64])
    );
  end

  // SLOT TAGS
  logic                 access_valid;
  logic [PART_BITS-1:0] access_part;
  logic                 access_begin;
  logic                 access_masked;
  logic                 access_first;
  logic                 access_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_part <= '0;
      access_begin <= 1'b0;
      access_masked <= 1'b0;
      access_first <= 1'b0;
      access_final <= 1'b0;
    end else begin
      access_valid <= slot_active;
      access_part <= part_now;
      access_begin <= read_start;
      access_masked <= slot_active && {1'b0, slot_now} < masked_now;
      access_first <= slot_active && {1'b0, slot_now} == masked_now;
      access_final <= slot_active && slot_last && part_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_part <= '0;
      read_begin <= 1'b0;
      read_masked <= 1'b0;
      read_first <= 1'b0;
      read_final <= 1'b0;
    end else begin
      read_valid <= access_valid;
      read_part <= access_part;
      read_begin <= access_begin;
      read_masked <= access_masked;
      read_first <= access_first;
      read_final <= access_final;
    end
  end

  // The part select steers every query multiplexer of the score array, so it
  // is registered once for every two lanes. Each copy is a register of its
  // own with the keep attribute, so synthesis neither merges the copies nor
  // swaps them between lanes.
  for (genvar copy = 0; copy < LANES / 2; copy++) begin : g_part_copy
    logic [PART_BITS-1:0] part_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_copy <= '0;
      end else begin
        part_copy <= access_part;
      end
    end

    assign read_part_copy[copy*PART_BITS +: PART_BITS] = part_copy;
  end

  // READ REGISTER
  logic [LANES*8-1:0] read_word;

  if (WORDS == 1) begin : g_full_row
    assign read_word = ram_read_data;
  end else begin : g_half_row
    assign read_word = access_part[0] ? ram_read_data[127:64] : ram_read_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (ZERO_MASKED && access_masked) begin
      read_data <= '0;
    end else begin
      read_data <= read_word;
    end
  end

endmodule
