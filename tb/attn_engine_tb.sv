`timescale 1ns/1ps
/* verilator lint_off IMPURE */

module attn_engine_tb;
  import attn_tb_pkg::*;

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real CORE_SKEW_NS = 0.1;
  localparam real FABRIC_SKEW_NS = 0.2;
  localparam int MAX_FILE_BEATS = 4096;
  localparam int CHUNK_CYCLES_LIMIT = 4400;
  localparam int CHUNK_TIMEOUT_CYCLES = 9000;

  // CLOCKS AND RESETS
  real    core_period_ns = 1.0718;
  logic   core_clk = 1'b0;
  logic   fabric_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   ahb_hresetn;
  longint core_cycles = 0;
  real    core_rise_ns = 0.0;
  string  test = "workload";
  int unsigned seed = 1;
  bit     finished = 0;

  // PORTS
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [20:0]  scan_out;

  attn_engine dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // BENCH UNITS
  attn_tb_source u_source (
    .core_clk (core_clk),
    .tvalid   (s_axis_tvalid),
    .tready   (s_axis_tready),
    .tdata    (s_axis_tdata),
    .tlast    (s_axis_tlast)
  );

  attn_tb_sink u_sink (
    .core_clk (core_clk),
    .tvalid   (m_axis_tvalid),
    .tready   (m_axis_tready),
    .tdata    (m_axis_tdata),
    .tlast    (m_axis_tlast)
  );

  attn_tb_ahb_master u_ahb (
    .fabric_clk (fabric_clk),
    .hresetn    (ahb_hresetn),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hburst     (ahb_hburst),
    .hprot      (ahb_hprot),
    .hwdata     (ahb_hwdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata)
  );

  attn_tb_ahb_monitor u_ahb_monitor (
    .fabric_clk (fabric_clk),
    .hresetn    (ahb_hresetn),
    .hsel       (ahb_hsel),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hready     (ahb_hreadyout),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata)
  );

  attn_tb_axis_monitor #(.NAME("s_axis")) u_input_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tvalid     (s_axis_tvalid),
    .tready     (s_axis_tready),
    .tdata      (s_axis_tdata),
    .tlast      (s_axis_tlast)
  );

  attn_tb_axis_monitor #(.NAME("m_axis")) u_output_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready),
    .tdata      (m_axis_tdata),
    .tlast      (m_axis_tlast)
  );

  attn_reference reference = new();

  // CYCLE COUNT AND RESET EDGES
  int edges_low = 0;                           // core edges since core_rst_n fell
  int edges_high = 1 << 20;                    // core edges since core_rst_n rose

  always @(posedge core_clk) begin
    core_cycles++;
  end

  int core_falls = 0;
  longint core_offset_ps;
  longint core_half_ps;

  bit core_pin_pending = 0;
  bit core_pin_value = 0;

  // Only this process drives core_rst_n, and tasks hand it requests. A change
  // that would land on a core_clk edge is moved 50 ps later, where the
  // synchronizer and the bench monitors would otherwise race.
  initial begin
    longint now_ps;
    forever begin
      wait (core_pin_pending);
      now_ps = longint'($realtime * 1000.0 + 0.5);
      if (now_ps >= core_offset_ps && (now_ps - core_offset_ps) % (2 * core_half_ps) == 0)
        #(0.05);
      core_rst_n = core_pin_value;
      if (core_pin_value) begin
        core_rise_ns = $realtime;
        edges_high = 0;
        u_sink.enabled = 1;
      end else begin
        edges_low = 0;
        core_falls++;
      end
      core_pin_pending = 0;
    end
  end

  // The core enters reset 2 to 3 edges after core_rst_n falls and leaves it 2 to
  // 3 edges after it rises, then clears the bias table for 256 cycles before
  // s_axis_tready may rise.
  always @(posedge core_clk) begin
    bit input_moved;
    bit output_moved;
    input_moved = s_axis_tvalid && s_axis_tready;
    output_moved = m_axis_tvalid && m_axis_tready;
    if (!core_rst_n) begin
      edges_low++;
      if (edges_low >= 4 && input_moved)
        report_error($sformatf("input beat moved %0d core edges after core_rst_n fell", edges_low));
      if (edges_low >= 4 && output_moved)
        report_error($sformatf("output beat moved %0d core edges after core_rst_n fell", edges_low));
    end else if (edges_high < 256) begin
      edges_high++;
      if (input_moved)
        report_error($sformatf("input beat moved %0d core edges after core_rst_n rose, before the bias clear ended",
                               edges_high));
      if (edges_high <= 3 && output_moved)
        report_error($sformatf("output beat moved %0d core edges after core_rst_n rose", edges_high));
    end
  end

  // Every task is compiled once instead of being copied into each caller, which
  // keeps the build to seconds. Tasks only hand requests to the processes that
  // drive the design's inputs, so Verilator's IMPURE warning is switched off.

  // VERDICT
  task automatic finish_run();
    /* verilator no_inline_task */
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test, errors);
    end
    $finish;
  endtask

  task automatic fatal(string text);
    /* verilator no_inline_task */
    report_error(text);
    finish_run();
  endtask

  // WAITING
  task automatic core_wait(int cycles);
    /* verilator no_inline_task */
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic fabric_wait(int cycles);
    /* verilator no_inline_task */
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Lands after the stream drivers of the same edge, so their queues can be changed.
  task automatic core_quiet();
    /* verilator no_inline_task */
    @(posedge core_clk);
    #(3 * CORE_SKEW_NS);
  endtask

  task automatic wait_outputs(int cycles, string what);
    /* verilator no_inline_task */
    longint start;
    start = core_cycles;
    while (u_sink.expected.size() > 0) begin
      @(posedge core_clk);
      if (core_cycles - start > cycles)
        fatal($sformatf("%s: timed out with %0d output beats not received (%0d received)",
                        what, u_sink.expected.size(), u_sink.checked));
    end
  endtask

  task automatic wait_received(longint count, int cycles, string what);
    /* verilator no_inline_task */
    longint start;
    start = core_cycles;
    while (u_sink.checked < count) begin
      @(posedge core_clk);
      if (core_cycles - start > cycles)
        fatal($sformatf("%s: timed out at %0d output beats, waiting for %0d", what, u_sink.checked, count));
    end
  endtask

  task automatic wait_moved(longint count, int cycles, string what);
    /* verilator no_inline_task */
    longint start;
    start = core_cycles;
    while (u_source.transfers < count) begin
      @(posedge core_clk);
      if (core_cycles - start > cycles)
        fatal($sformatf("%s: timed out at %0d input beats, waiting for %0d", what, u_source.transfers, count));
    end
  endtask

  // BUS ACCESS
  bit  bus_busy = 0;
  int  handshakes = 0;                         // core-domain accesses since the last reset
  bit  parity_known = 1;
  int  fabric_falls = 0;
  int  fabric_rises = 0;
  logic [31:0] score_now = SCORE_SCALE_RESET;  // register contents the accepted writes gave
  logic [31:0] out_now = OUT_SCALE_RESET;

  always @(negedge ahb_hresetn) begin
    fabric_falls++;
  end

  real last_fabric_rise_ns = 0.0;

  always @(posedge ahb_hresetn) begin
    fabric_rises++;
    last_fabric_rise_ns = $realtime;
    handshakes = 0;
    parity_known = 1;
  end

  function automatic bit core_address(logic [11:0] addr);
    if (addr == REG_SCORE_SCALE || addr == REG_OUT_SCALE || addr == REG_DROP_COUNT || addr == REG_CHUNK_COUNT)
      return 1;
    return addr >= REG_BIAS && addr[1:0] == 2'b00 && addr < REG_BIAS + 4 * BIAS_ROWS;
  endfunction

  function automatic void count_handshakes(ahb_xfer_t xfer);
    if (!xfer.sel || !xfer.trans[1])
      return;
    if (xfer.done && !xfer.error && xfer.size == HSIZE_WORD && core_address(xfer.addr))
      handshakes++;
    else if (xfer.error || xfer.aborted)
      parity_known = 0;
  endfunction

  // With reset_step set, ahb_hresetn falls for reset_cycles edges at that drive
  // step of the list, the first address phase being step 0.
  task automatic run_list(ref ahb_xfer_t list [$], input int reset_step = -1, input int reset_cycles = 8);
    /* verilator no_inline_task */
    while (bus_busy)
      @(posedge fabric_clk);
    bus_busy = 1;
    u_ahb.run(list, reset_step, reset_cycles);
    bus_busy = 0;
    foreach (list[index])
      count_handshakes(list[index]);
  endtask

  task automatic bus(inout ahb_xfer_t xfer);
    /* verilator no_inline_task */
    ahb_xfer_t list [$];
    list.push_back(xfer);
    run_list(list);
    xfer = list[0];
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, output bit ok);
    /* verilator no_inline_task */
    ahb_xfer_t xfer;
    xfer = ahb_make(0, addr);
    bus(xfer);
    data = xfer.rdata;
    ok = xfer.done && !xfer.error;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want, string what);
    /* verilator no_inline_task */
    ahb_xfer_t xfer;
    xfer = ahb_make(0, addr);
    bus(xfer);
    check_read(xfer, want, what);
  endtask

  function automatic void check_read(ahb_xfer_t xfer, logic [31:0] want, string what);
    if (!xfer.done || xfer.error)
      report_error($sformatf("%s: read of 0x%03x got %s, expected OKAY", what, xfer.addr,
                             xfer.done ? "ERROR" : "no response"));
    else if (xfer.rdata !== want)
      report_error($sformatf("%s: read of 0x%03x returned %08x, expected %08x", what, xfer.addr, xfer.rdata, want));
  endfunction

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, string what);
    /* verilator no_inline_task */
    ahb_xfer_t xfer;
    xfer = ahb_make(1, addr, data);
    bus(xfer);
    check_okay(xfer, what);
    note_write(xfer);
  endtask

  function automatic void check_okay(ahb_xfer_t xfer, string what);
    if (!xfer.done || xfer.error)
      report_error($sformatf("%s: %s of 0x%03x got %s, expected OKAY", what, xfer.write ? "write" : "read",
                             xfer.addr, xfer.done ? "ERROR" : "no response"));
  endfunction

  function automatic void note_write(ahb_xfer_t xfer);
    if (!xfer.done || xfer.error || !xfer.write)
      return;
    if (xfer.addr == REG_SCORE_SCALE)
      score_now = {16'd0, xfer.wdata[15:0]};
    if (xfer.addr == REG_OUT_SCALE)
      out_now = {16'd0, xfer.wdata[15:0]};
  endfunction

  task automatic expect_error(ahb_xfer_t xfer, string what);
    /* verilator no_inline_task */
    bus(xfer);
    if (!xfer.done || !xfer.error)
      report_error($sformatf("%s: %s of 0x%03x (size %0d) got %s, expected ERROR", what,
                             xfer.write ? "write" : "read", xfer.addr, xfer.size,
                             xfer.done ? "OKAY" : "no response"));
  endtask

  // Fabric cycles from the last rise of core_rst_n to the start of an address phase.
  function automatic real cycles_after_core_rise(ahb_xfer_t xfer);
    return (xfer.accepted_ns - core_rise_ns) / FABRIC_PERIOD_NS - 1.0;
  endfunction

  // RESETS
  task automatic set_core_pin(bit value);
    /* verilator no_inline_task */
    core_pin_value = value;
    core_pin_pending = 1;
    while (core_pin_pending)
      #(0.01);
  endtask

  task automatic fabric_reset(int cycles);
    /* verilator no_inline_task */
    int rises;
    rises = fabric_rises;
    u_ahb.hold_reset(cycles);
    while (fabric_rises == rises)
      @(posedge fabric_clk);
  endtask

  task automatic core_reset(real low_ns);
    /* verilator no_inline_task */
    set_core_pin(0);
    score_now = SCORE_SCALE_RESET;
    out_now = OUT_SCALE_RESET;
    #(low_ns);
    set_core_pin(1);
  endtask

  task automatic wait_core_ready();
    /* verilator no_inline_task */
    real start;
    logic [31:0] status;
    bit ok;
    start = $realtime;
    forever begin
      read_reg(REG_STATUS, status, ok);
      if (ok && status[STATUS_CORE_RESET] == 0 && status[STATUS_INIT_BUSY] == 0 &&
          $realtime - core_rise_ns > (BIAS_WINDOW_CYCLES + 2) * FABRIC_PERIOD_NS)
        break;
      if ($realtime - start > 5000.0)
        fatal($sformatf("STATUS did not show the core ready within 5 us (last read %08x, %s)", status,
                        ok ? "OKAY" : "ERROR"));
    end
  endtask

  task automatic power_on();
    /* verilator no_inline_task */
    int rises;
    #(RESET_MIN_NS + 5.0 + 20.0 * random_fraction());
    rises = fabric_rises;
    u_ahb.release_reset();
    while (fabric_rises == rises)
      @(posedge fabric_clk);
    #(core_period_ns * random_fraction());
    set_core_pin(1);
    score_now = SCORE_SCALE_RESET;
    out_now = OUT_SCALE_RESET;
    wait_core_ready();
  endtask

  // CASE FILES
  logic [259:0] file_beats [MAX_FILE_BEATS + 1];
  logic [32:0]  file_words [BIAS_ROWS + 2];
  beat_t        loaded_beats [$];

  task automatic read_beats(string path);
    /* verilator no_inline_task */
    int count;
    foreach (file_beats[index])
      file_beats[index] = '1;
    $readmemh(path, file_beats);
    loaded_beats.delete();
    if (file_beats[0][259:257] != 0 || file_beats[0] > MAX_FILE_BEATS)
      fatal($sformatf("%s is missing or has no beat count", path));
    count = int'(file_beats[0]);
    for (int index = 1; index <= count; index++) begin
      if (file_beats[index][259:257] != 0)
        fatal($sformatf("%s holds fewer than its %0d beats", path, count));
      loaded_beats.push_back(file_beats[index][256:0]);
    end
  endtask

  task automatic load_case(string name, output attn_case loaded);
    /* verilator no_inline_task */
    string base;
    base = {"tests/cases/", name};
    loaded = new();
    loaded.name = name;
    foreach (file_words[index])
      file_words[index] = '1;
    $readmemh({base, "_cfg.hex"}, file_words);
    foreach (file_words[index]) begin
      if (file_words[index][32])
        fatal($sformatf("%s_cfg.hex is missing or short", base));
      loaded.cfg[index] = file_words[index][31:0];
    end
    read_beats({base, "_in.hex"});
    loaded.inputs = loaded_beats;
    read_beats({base, "_out.hex"});
    loaded.outputs = loaded_beats;
    if (loaded.outputs.size() % ROWS != 0 || loaded.outputs.size() == 0)
      fatal($sformatf("%s_out.hex holds %0d beats, not whole chunks", base, loaded.outputs.size()));
  endtask

  function automatic void reference_from(attn_case source);
    reference.reset();
    reference.score_scale = source.cfg[0][15:0];
    reference.out_scale = source.cfg[1][15:0];
    foreach (reference.bias[row])
      reference.bias[row] = source.cfg[2 + row];
  endfunction

  // Runs the case through the bench's own reference, which must agree with the
  // case file before it predicts anything the case does not cover.
  function automatic void predict(attn_case source);
    reference_from(source);
    foreach (source.inputs[index])
      reference.feed(source.inputs[index]);
    if (reference.output_beats.size() != source.outputs.size()) begin
      report_error($sformatf("bench reference gives %0d output beats for %s, the case file %0d",
                             reference.output_beats.size(), source.name, source.outputs.size()));
      return;
    end
    foreach (source.outputs[index]) begin
      if (reference.output_beats[index] !== source.outputs[index]) begin
        report_error($sformatf("bench reference disagrees with %s_out.hex at beat %0d", source.name, index));
        return;
      end
    end
  endfunction

  // STREAMS
  function automatic void offer(beat_t beats [$]);
    foreach (beats[index])
      u_source.beats.push_back(beats[index]);
  endfunction

  function automatic void expect_beats(beat_t beats [$]);
    foreach (beats[index])
      u_sink.expected.push_back(beats[index]);
  endfunction

  task automatic write_cfg(attn_case source, bit every_row = 0);
    /* verilator no_inline_task */
    ahb_xfer_t list [$];
    expect_write(REG_SCORE_SCALE, source.cfg[0], {source.name, " cfg"});
    expect_write(REG_OUT_SCALE, source.cfg[1], {source.name, " cfg"});
    for (int row = 0; row < BIAS_ROWS; row++) begin
      if (every_row || source.cfg[2 + row] != 0)
        list.push_back(ahb_make(1, REG_BIAS + 12'(4 * row), source.cfg[2 + row]));
    end
    if (list.size() > 0)
      run_list(list);
    foreach (list[index])
      check_okay(list[index], {source.name, " cfg"});
  endtask

  // Streams a case from a core reset and checks every output beat.
  task automatic stream_case(attn_case source, int chunks = 0);
    /* verilator no_inline_task */
    if (chunks > 0)
      source.keep_chunks(chunks);
    predict(source);
    write_cfg(source);
    expect_beats(source.outputs);
    offer(source.inputs);
    wait_outputs(CHUNK_TIMEOUT_CYCLES * (source.chunks() + 1), source.name);
    expect_read(REG_CHUNK_COUNT, reference.chunk_count, {source.name, " end"});
    expect_read(REG_DROP_COUNT, reference.drop_count, {source.name, " end"});
  endtask

  // CORE RESET IN TRAFFIC
  beat_t remainder [$];

  // Stops the streams where the core reset left them. Expected beats that were
  // not received are lost, and the source keeps only the rest of its chunk.
  task automatic cut_streams();
    /* verilator no_inline_task */
    int left;
    core_quiet();
    left = u_sink.flush();
    u_source.stop_at = u_source.transfers + u_source.keep_current_chunk();
    remainder = u_source.beats;
    $display("[%0t] core reset: %0d input beats moved, %0d of the chunk; %0d output beats received, %0d lost",
             $time, u_source.transfers, u_source.position, u_sink.received, left);
  endtask

  // After core_rst_n has risen: rest of the cut chunk, then the next case with
  // its scales, all predicted by the reference from a core reset.
  task automatic resume_stream(attn_case next, int chunks, output int remainder_drops);
    /* verilator no_inline_task */
    real ready_ns;
    ready_ns = core_rise_ns + (CORE_WINDOW_CYCLES + 1) * FABRIC_PERIOD_NS;
    for (int row = 0; row < BIAS_ROWS; row++) begin
      if (next.cfg[2 + row] != 0)
        fatal($sformatf("%s has a bias table and cannot follow a core reset", next.name));
    end
    reference_from(next);
    foreach (remainder[index])
      reference.feed(remainder[index]);
    remainder_drops = reference.drop_count;
    for (int index = 0; index < chunks * CHUNK_BEATS; index++)
      reference.feed(next.inputs[index]);
    if ($realtime < ready_ns)
      #(ready_ns - $realtime);
    expect_write(REG_SCORE_SCALE, next.cfg[0], {next.name, " cfg after core reset"});
    expect_write(REG_OUT_SCALE, next.cfg[1], {next.name, " cfg after core reset"});
    core_quiet();
    expect_beats(reference.output_beats);
    for (int index = 0; index < chunks * CHUNK_BEATS; index++)
      u_source.beats.push_back(next.inputs[index]);
    u_source.stop_at = 64'h7fff_ffff_ffff_ffff;
  endtask

  // Reads SCORE_SCALE back to back from the first cycle after core_rst_n rises.
  // Reads may get ERROR for CORE_WINDOW_CYCLES and must be served after.
  task automatic probe_after_core_reset(string what);
    /* verilator no_inline_task */
    ahb_xfer_t list [$];
    int served;
    real after;
    served = 0;
    repeat (16)
      list.push_back(ahb_make(0, REG_SCORE_SCALE));
    run_list(list);
    foreach (list[index]) begin
      after = cycles_after_core_rise(list[index]);
      if (!list[index].done) begin
        report_error($sformatf("%s: read %0.1f cycles after core reset got no response", what, after));
      end else if (!list[index].error) begin
        served++;
        if (list[index].rdata !== SCORE_SCALE_RESET)
          report_error($sformatf("%s: SCORE_SCALE read %0.1f cycles after core reset returned %08x, expected %08x",
                                 what, after, list[index].rdata, SCORE_SCALE_RESET));
      end else if (after >= CORE_WINDOW_CYCLES) begin
        report_error($sformatf("%s: access %0.1f fabric cycles after core_rst_n rose got ERROR", what, after));
      end
    end
    if (served == 0)
      report_error($sformatf("%s: no access was served after the core reset", what));
  endtask

  // Writes BIAS rows back to back from the rise of core_rst_n until two writes
  // after the clear window are served. Every served write must persist.
  task automatic bias_after_core_reset(string what);
    /* verilator no_inline_task */
    ahb_xfer_t list [$];
    ahb_xfer_t xfer;
    logic [31:0] want;
    real after;
    int late;
    int row;
    late = 0;
    row = 0;
    while (late < 2) begin
      xfer = ahb_make(1, REG_BIAS + 12'(4 * row), random32() | 32'h1);
      bus(xfer);
      after = cycles_after_core_rise(xfer);
      list.push_back(xfer);
      if (!xfer.done)
        fatal($sformatf("%s: BIAS write got no response", what));
      if (after >= BIAS_WINDOW_CYCLES) begin
        if (xfer.error)
          report_error($sformatf("%s: BIAS write %0.1f fabric cycles after core_rst_n rose got ERROR", what, after));
        late++;
      end
      row++;
      if (row >= BIAS_ROWS)
        fatal($sformatf("%s: ran out of BIAS rows", what));
    end
    foreach (list[index]) begin
      want = list[index].error ? 32'd0 : list[index].wdata;
      expect_read(list[index].addr, want, $sformatf("%s, BIAS write %s %0.1f cycles after core reset", what,
                  list[index].error ? "refused" : "served", cycles_after_core_rise(list[index])));
    end
  endtask

  // CORE-DOMAIN ACCESS AGAINST A RESET
  int access_waits = 6;

  task automatic measure_access();
    /* verilator no_inline_task */
    ahb_xfer_t xfer;
    xfer = ahb_make(1, REG_SCORE_SCALE, score_now);
    bus(xfer);
    check_okay(xfer, "wait states of a core-domain write");
    access_waits = xfer.waits;
    $display("[%0t] a core-domain write takes %0d wait states", $time, access_waits);
  endtask

  // Earlier accesses bring the count since the last reset to the parity. The
  // write under test then meets a reset that falls in the cycle offset fabric
  // cycles after its address phase was driven.
  task automatic access_against_reset(bit core_side, int parity, int offset);
    /* verilator no_inline_task */
    string what;
    ahb_xfer_t list [$];
    ahb_xfer_t under_test;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] after_value;
    int falls;
    int jobs;
    bit ok;
    what = $sformatf("%s reset %0d cycles into a write after %s accesses",
                     core_side ? "core" : "fabric", offset, parity ? "odd" : "even");

    if (core_side || !parity_known)
      fabric_reset(8);
    while (handshakes < 2 || handshakes % 2 != parity)
      expect_write(REG_OUT_SCALE, random32() & 32'hffff, {what, ", earlier write"});
    old_value = score_now;
    do
      value = random32() & 32'hffff;
    while (value == old_value || value == SCORE_SCALE_RESET);
    list.push_back(ahb_make(1, REG_SCORE_SCALE, value));

    if (core_side) begin
      jobs = u_ahb.jobs_started;
      fork
        run_list(list);
        begin
          while (u_ahb.jobs_started == jobs) begin
            @(posedge fabric_clk);
            #(FABRIC_SKEW_NS + 0.01);
          end
          repeat (offset) @(posedge fabric_clk);
          #(FABRIC_SKEW_NS + (FABRIC_PERIOD_NS - 3 * FABRIC_SKEW_NS) * random_fraction());
          core_reset(RESET_MIN_NS);
        end
      join
      under_test = list[0];
      if (!under_test.done)
        report_error($sformatf("%s: write under test got no response", what));
      $display("[%0t] %s: %s after %0d wait states", $time, what, under_test.error ? "ERROR" : "OKAY",
               under_test.waits);
      probe_after_core_reset(what);
      expect_read(REG_SCORE_SCALE, SCORE_SCALE_RESET, what);
      expect_read(REG_OUT_SCALE, OUT_SCALE_RESET, what);
      expect_read(REG_DROP_COUNT, 32'd0, what);
      expect_read(REG_CHUNK_COUNT, 32'd0, what);
      if (offset == 1)
        bias_after_core_reset(what);
    end else begin
      falls = fabric_falls;
      run_list(list, offset, 8);
      under_test = list[0];
      if (!under_test.done && !under_test.aborted)
        report_error($sformatf("%s: write under test never ended", what));
      while (fabric_falls == falls)
        @(posedge fabric_clk);

      // The write under test may or may not have taken effect. The read is
      // handed over during the reset, so it starts in the first cycle after it.
      read_reg(REG_SCORE_SCALE, after_value, ok);
      if (!ok)
        report_error($sformatf("%s: first access after the fabric reset got ERROR", what));
      else if (after_value != old_value && after_value != value)
        report_error($sformatf("%s: SCORE_SCALE holds %08x, neither %08x nor %08x", what, after_value, old_value,
                               value));
      $display("[%0t] %s: %s, SCORE_SCALE then %s", $time, what,
               under_test.aborted ? "cut off" : under_test.error ? "ERROR" : "OKAY",
               after_value == value ? "written" : "unchanged");
      score_now = after_value;
      expect_read(REG_OUT_SCALE, out_now, what);
    end

    do
      value = random32() & 32'hffff;
    while (value == score_now);
    expect_write(REG_SCORE_SCALE, value, what);
    fabric_wait(12);
    expect_read(REG_SCORE_SCALE, value, what);
    expect_read(REG_OUT_SCALE, out_now, what);
  endtask

  task automatic access_reset_sweep(bit core_side);
    /* verilator no_inline_task */
    fabric_reset(8);
    measure_access();
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset <= access_waits + 2; offset++)
        access_against_reset(core_side, parity, offset);
  endtask

  // The access is handed over while ahb_hresetn is low, so it starts in the
  // first cycle after the release.
  task automatic first_access_after_fabric_reset(bit to_core);
    /* verilator no_inline_task */
    ahb_xfer_t xfer;
    logic [31:0] value;
    int falls;
    value = random32() & 32'hffff;
    falls = fabric_falls;
    u_ahb.hold_reset(8);
    while (fabric_falls == falls)
      @(posedge fabric_clk);
    xfer = to_core ? ahb_make(1, REG_SCORE_SCALE, value) : ahb_make(0, REG_ID);
    bus(xfer);
    if (xfer.accepted_ns - FABRIC_PERIOD_NS > last_fabric_rise_ns + 0.5)
      report_error("first access after the fabric reset did not start in the first cycle");
    if (to_core) begin
      check_okay(xfer, "write in the first cycle after the fabric reset");
      note_write(xfer);
      expect_read(REG_SCORE_SCALE, score_now, "after a write in the first cycle after the fabric reset");
    end else begin
      check_read(xfer, ID_VALUE, "ID read in the first cycle after the fabric reset");
      if (xfer.waits != 0)
        report_error($sformatf("ID read after the fabric reset took %0d wait states", xfer.waits));
    end
  endtask

  // BACKGROUND BUS TRAFFIC
  bit background_run = 0;
  bit background_pause = 0;
  longint background_reads = 0;

  task automatic background_reads_loop(int chunks);
    /* verilator no_inline_task */
    longint last_count;
    int falls;
    logic [31:0] data;
    ahb_xfer_t xfer;
    logic [11:0] addr;
    last_count = 0;
    falls = core_falls;
    while (background_run) begin
      if (!ahb_hresetn || background_pause) begin
        @(posedge fabric_clk);
        continue;
      end
      case (random32() % 4)
        0: addr = REG_STATUS;
        1: addr = REG_CHUNK_COUNT;
        2: addr = REG_SCORE_SCALE;
        default: addr = REG_OUT_SCALE;
      endcase
      xfer = ahb_make(0, addr);
      bus(xfer);
      if (falls != core_falls) begin
        falls = core_falls;
        last_count = 0;
      end
      if (!xfer.done || xfer.error || !core_rst_n)
        continue;
      background_reads++;
      data = xfer.rdata;
      if (addr == REG_CHUNK_COUNT) begin
        if (data < last_count || data > chunks)
          report_error($sformatf("CHUNK_COUNT read %0d during traffic, after %0d and with %0d chunks sent",
                                 data, last_count, chunks));
        last_count = data;
      end
      if (addr == REG_SCORE_SCALE && data !== score_now)
        report_error($sformatf("SCORE_SCALE read %08x during traffic, expected %08x", data, score_now));
      if (addr == REG_OUT_SCALE && data !== out_now)
        report_error($sformatf("OUT_SCALE read %08x during traffic, expected %08x", data, out_now));
      fabric_wait(random_range(0, 6));
    end
  endtask

  // TESTS
  task automatic test_workload();
    /* verilator no_inline_task */
    attn_case work;
    longint worst;
    longint interval;
    worst = 0;
    load_case("workload", work);
    power_on();
    u_source.valid_percent = 100;
    u_sink.ready_percent = 100;
    stream_case(work);
    expect_read(REG_STATUS, 32'd0, "STATUS after the workload");

    for (int index = 1; index < u_sink.last_cycles.size(); index++) begin
      interval = u_sink.last_cycles[index] - u_sink.last_cycles[index - 1];
      $display("chunk %0d ends %0d core cycles after chunk %0d", index, interval, index - 1);
      if (index >= 3 && interval > worst)
        worst = interval;
    end
    if (u_sink.last_cycles.size() < 4)
      report_error("too few chunks to measure chunk_cycles");
    $display("FIGURE chunk_cycles %0d", worst);
    if (worst > CHUNK_CYCLES_LIMIT)
      report_error($sformatf("chunk_cycles %0d is above the limit of %0d", worst, CHUNK_CYCLES_LIMIT));
  endtask

  task automatic test_stalls();
    /* verilator no_inline_task */
    attn_case work;
    longint stall_start;
    longint moved_at;
    load_case("workload", work);
    power_on();
    u_source.valid_percent = 70;
    u_source.gap_permille = 20;
    u_source.gap_length = 60;
    u_sink.ready_percent = 65;
    u_sink.burst_permille = 1;
    u_sink.burst_length = 1200;

    fork
      stream_case(work);
      begin
        // One sink stall longer than a chunk period, in the middle of the stream.
        wait_received(3 * ROWS + 10, 4 * CHUNK_TIMEOUT_CYCLES, "stalls before the long sink stall");
        core_quiet();
        stall_start = u_sink.cycle;
        u_sink.stall_from = stall_start;
        u_sink.stall_to = stall_start + 7000;
        core_wait(5500);
        moved_at = u_source.transfers;
        core_wait(1400);
        if (u_source.transfers != moved_at)
          report_error("input stream still moving 5,500 cycles into a sink stall");
        $display("[%0t] long sink stall: input stream held at %0d beats", $time, moved_at);
      end
    join
  endtask

  // REGISTER TESTS
  int changed_rows [3] = '{17, 112, 250};

  task automatic regs_before_core();
    /* verilator no_inline_task */
    ahb_xfer_t xfer;
    ahb_xfer_t list [$];
    #(RESET_MIN_NS + 7.0);
    u_ahb.release_reset();
    xfer = ahb_make(0, REG_ID);
    bus(xfer);
    check_read(xfer, ID_VALUE, "ID in the first cycle after reset");
    if (xfer.waits != 0)
      report_error($sformatf("ID read took %0d wait states", xfer.waits));
    if (xfer.accepted_ns - FABRIC_PERIOD_NS > last_fabric_rise_ns + 0.5)
      report_error("ID read after the release of ahb_hresetn did not start in the first cycle");
    expect_read(REG_STATUS, 32'h1, "STATUS with the core in reset");
    expect_error(ahb_make(0, REG_SCORE_SCALE), "SCORE_SCALE read with the core in reset");
    expect_error(ahb_make(1, REG_OUT_SCALE, 32'h55), "OUT_SCALE write with the core in reset");
    expect_error(ahb_make(0, REG_BIAS), "BIAS read with the core in reset");

    // ZERO-WAIT TRANSFERS
    list.push_back(ahb_make(0, REG_ID));
    list.push_back(ahb_make(0, REG_STATUS));
    list.push_back(ahb_make(0, REG_ID, 0, HSIZE_WORD, HTRANS_SEQ));
    list.push_back(ahb_make(0, REG_STATUS, 0, HSIZE_WORD, HTRANS_IDLE));
    list.push_back(ahb_make(1, REG_SCORE_SCALE, 32'h1234, HSIZE_WORD, HTRANS_BUSY));
    list.push_back(ahb_make(1, REG_SCORE_SCALE, 32'h4321, HSIZE_WORD, HTRANS_NONSEQ, 0));
    list.push_back(ahb_make(0, REG_ID));
    list[2].burst = 3'b011;
    list[2].prot = 4'b1110;
    run_list(list);
    foreach (list[index]) begin
      if (list[index].waits != 0 || !list[index].done || list[index].error)
        report_error($sformatf("zero-wait transfer %0d (htrans %0d, hsel %0d, 0x%03x) got %0d wait states, %s",
                               index, list[index].trans, list[index].sel, list[index].addr, list[index].waits,
                               list[index].error ? "ERROR" : "OKAY"));
    end
    check_read(list[0], ID_VALUE, "pipelined ID");
    check_read(list[1], 32'h1, "pipelined STATUS");
    check_read(list[2], ID_VALUE, "SEQ ID read with a burst code");
    check_read(list[6], ID_VALUE, "ID after idle transfers");
  endtask

  task automatic regs_bias_clear();
    /* verilator no_inline_task */
    logic [31:0] data;
    bit ok;
    bit busy_seen;
    busy_seen = 0;
    #(core_period_ns * random_fraction());
    set_core_pin(1);
    fabric_wait(20);
    expect_error(ahb_make(0, REG_BIAS + 12'h01c), "BIAS read during the clear");
    expect_error(ahb_make(1, REG_BIAS + 12'h020, 32'h7f7f_7f7f), "BIAS write during the clear");
    for (int poll = 0; poll < 400; poll++) begin
      read_reg(REG_STATUS, data, ok);
      if (ok && data[STATUS_INIT_BUSY])
        busy_seen = 1;
      if (ok && busy_seen && data[2:0] == 0)
        break;
    end
    if (!busy_seen)
      report_error("STATUS.INIT_BUSY never read 1 during the bias clear");
    wait_core_ready();

    // RESET VALUES
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_STATUS, 32'd0, "STATUS when idle");
    expect_read(REG_SCORE_SCALE, SCORE_SCALE_RESET, "SCORE_SCALE reset value");
    expect_read(REG_OUT_SCALE, OUT_SCALE_RESET, "OUT_SCALE reset value");
    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT reset value");
    expect_read(REG_CHUNK_COUNT, 32'd0, "CHUNK_COUNT reset value");
    expect_read(REG_BIAS + 12'h01c, 32'd0, "BIAS[7] after a refused read");
    expect_read(REG_BIAS + 12'h020, 32'd0, "BIAS[8] after a refused write");
  endtask

  task automatic regs_fields_and_errors();
    /* verilator no_inline_task */
    logic [11:0] unmapped [12] = '{12'h018, 12'h01c, 12'h020, 12'h040, 12'h100, 12'h200, 12'h3fc, 12'h800,
                                   12'h804, 12'hbfc, 12'hc00, 12'hffc};
    // SCALES
    expect_write(REG_SCORE_SCALE, 32'hffff_ffff, "SCORE_SCALE");
    expect_read(REG_SCORE_SCALE, 32'h0000_ffff, "SCORE_SCALE unused bits");
    expect_write(REG_OUT_SCALE, 32'ha5a5_5a5a, "OUT_SCALE");
    expect_read(REG_OUT_SCALE, 32'h0000_5a5a, "OUT_SCALE unused bits");
    expect_write(REG_SCORE_SCALE, 32'h0001_a5a5, "SCORE_SCALE");
    expect_read(REG_SCORE_SCALE, 32'h0000_a5a5, "SCORE_SCALE");
    expect_read(REG_OUT_SCALE, 32'h0000_5a5a, "OUT_SCALE after a SCORE_SCALE write");
    expect_write(REG_OUT_SCALE, 32'h0000_0000, "OUT_SCALE");
    expect_read(REG_OUT_SCALE, 32'h0000_0000, "OUT_SCALE");
    expect_read(REG_SCORE_SCALE, 32'h0000_a5a5, "SCORE_SCALE after an OUT_SCALE write");
    expect_write(REG_DROP_COUNT, 32'hffff_ffff, "DROP_COUNT clear");
    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT after a write");

    // ERROR RESPONSES
    expect_error(ahb_make(1, REG_ID, 32'h1), "ID write");
    expect_error(ahb_make(1, REG_STATUS, 32'h6), "STATUS write");
    expect_error(ahb_make(1, REG_CHUNK_COUNT, 32'h77), "CHUNK_COUNT write");
    for (int size = 0; size < 8; size++) begin
      if (size == HSIZE_WORD)
        continue;
      expect_error(ahb_make(1, REG_SCORE_SCALE, 32'h1111 * size, 3'(size)), "SCORE_SCALE write of another size");
      expect_error(ahb_make(0, REG_ID, 0, 3'(size)), "ID read of another size");
    end
    expect_error(ahb_make(0, REG_BIAS + 12'h004, 0, 3'd1), "BIAS read of a halfword");
    expect_error(ahb_make(1, REG_BIAS + 12'h008, 32'h11, 3'd0), "BIAS write of a byte");
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(ahb_make(1, REG_SCORE_SCALE + 12'(offset), 32'h2222), "unaligned SCORE_SCALE write");
      expect_error(ahb_make(1, REG_OUT_SCALE + 12'(offset), 32'h3333), "unaligned OUT_SCALE write");
      expect_error(ahb_make(0, REG_ID + 12'(offset)), "unaligned ID read");
      expect_error(ahb_make(1, REG_BIAS + 12'(offset), 32'h4444), "unaligned BIAS write");
    end
    foreach (unmapped[index]) begin
      expect_error(ahb_make(0, unmapped[index]), "unmapped read");
      expect_error(ahb_make(1, unmapped[index], 32'h5a5a_5a5a), "unmapped write");
    end
    expect_read(REG_ID, ID_VALUE, "ID after refused writes");
    expect_read(REG_STATUS, 32'd0, "STATUS after refused writes");
    expect_read(REG_SCORE_SCALE, 32'h0000_a5a5, "SCORE_SCALE after refused writes");
    expect_read(REG_OUT_SCALE, 32'h0000_0000, "OUT_SCALE after refused writes");
    expect_read(REG_CHUNK_COUNT, 32'd0, "CHUNK_COUNT after refused writes");
    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT after refused writes");
    expect_read(REG_BIAS, 32'd0, "BIAS[0] after refused writes");
    expect_read(REG_BIAS + 12'h3fc, 32'd0, "BIAS[255] after refused writes");
    expect_read(REG_BIAS + 12'h004, 32'd0, "BIAS[1] after refused writes");
    expect_read(REG_BIAS + 12'h008, 32'd0, "BIAS[2] after refused writes");
  endtask

  task automatic regs_pipelined_and_rows();
    /* verilator no_inline_task */
    ahb_xfer_t list [$];
    list.push_back(ahb_make(1, REG_SCORE_SCALE, 32'h0000_0777));
    list.push_back(ahb_make(0, REG_SCORE_SCALE));
    list.push_back(ahb_make(0, REG_ID));
    list.push_back(ahb_make(1, REG_OUT_SCALE, 32'h0000_0999, HSIZE_WORD, HTRANS_SEQ));
    list.push_back(ahb_make(1, REG_CHUNK_COUNT, 32'h1));
    list.push_back(ahb_make(0, REG_OUT_SCALE));
    list.push_back(ahb_make(0, REG_STATUS));
    list.push_back(ahb_make(1, REG_BIAS + 12'h014, 32'h0102_0304));
    list.push_back(ahb_make(0, REG_BIAS + 12'h014));
    list.push_back(ahb_make(0, REG_SCORE_SCALE));
    list[3].burst = 3'b001;
    run_list(list);
    check_okay(list[0], "pipelined SCORE_SCALE write");
    check_read(list[1], 32'h0000_0777, "pipelined SCORE_SCALE read");
    check_read(list[2], ID_VALUE, "pipelined ID read after a core access");
    check_okay(list[3], "pipelined OUT_SCALE write");
    if (!list[4].done || !list[4].error)
      report_error("pipelined CHUNK_COUNT write was not refused");
    check_read(list[5], 32'h0000_0999, "pipelined OUT_SCALE read after a refused write");
    check_read(list[6], 32'd0, "pipelined STATUS read");
    check_okay(list[7], "pipelined BIAS write");
    check_read(list[8], 32'h0102_0304, "pipelined BIAS read");
    check_read(list[9], 32'h0000_0777, "pipelined SCORE_SCALE read after other accesses");

    // EVERY BIAS ROW
    list.delete();
    for (int row = 0; row < BIAS_ROWS; row++)
      list.push_back(ahb_make(1, REG_BIAS + 12'(4 * row), {8'(row), 8'(~row), 8'(row * 7), 8'(row ^ 8'h5a)}));
    run_list(list);
    foreach (list[index])
      check_okay(list[index], "BIAS pattern write");
    list.delete();
    for (int row = 0; row < BIAS_ROWS; row++)
      list.push_back(ahb_make(0, REG_BIAS + 12'(4 * row)));
    run_list(list);
    foreach (list[index])
      check_read(list[index], {8'(index), 8'(~index), 8'(index * 7), 8'(index ^ 8'h5a)}, "BIAS pattern read");
  endtask

  // Chunk 0 runs with the case's scales. SCORE_SCALE and OUT_SCALE change during
  // it, so chunk 1 uses the new pair, and three BIAS rows change between chunk 0
  // and the last beat of chunk 1. OUT_SCALE changes again during chunk 1, which
  // leaves chunk 1's late rows on their own setting and gives chunk 2 the third.
  // SCORE_SCALE changes again after the K and V beats of chunk 2, which wait for
  // the passes of chunk 1, and before its last beat, so chunk 2 takes it.
  task automatic regs_around_chunks(attn_case work);
    /* verilator no_inline_task */
    logic [31:0] data;
    bit ok;
    longint tlast_cycle;
    reference_from(work);
    for (int index = 0; index < CHUNK_BEATS; index++)
      reference.feed(work.inputs[index]);
    expect_beats(reference.output_beats);
    reference.output_beats.delete();
    for (int index = 0; index < 2 * CHUNK_BEATS; index++)
      u_source.beats.push_back(work.inputs[index]);
    u_source.stop_at = 2 * CHUNK_BEATS - 1;
    u_source.valid_percent = 100;
    u_sink.ready_percent = 100;

    wait_moved(CHUNK_BEATS, CHUNK_TIMEOUT_CYCLES, "chunk 0");
    tlast_cycle = core_cycles;
    fabric_wait(12);
    expect_read(REG_STATUS, 32'h4, "STATUS during chunk 0");
    expect_read(REG_CHUNK_COUNT, 32'd1, "CHUNK_COUNT during chunk 0");
    expect_error(ahb_make(0, REG_BIAS + 12'h010), "BIAS read during a chunk");
    expect_error(ahb_make(1, REG_BIAS + 12'h048, 32'h7f80_7f80), "BIAS write during a chunk");
    core_wait(int'(tlast_cycle + 1000 - core_cycles));
    expect_write(REG_SCORE_SCALE, 32'h0000_0051, "SCORE_SCALE during chunk 0");
    expect_read(REG_SCORE_SCALE, 32'h0000_0051, "SCORE_SCALE at once after its write");
    core_wait(int'(tlast_cycle + 2600 - core_cycles));
    expect_write(REG_OUT_SCALE, 32'h0000_0410, "OUT_SCALE during chunk 0");
    expect_read(REG_OUT_SCALE, 32'h0000_0410, "OUT_SCALE at once after its write");

    forever begin
      read_reg(REG_STATUS, data, ok);
      if (ok && data[STATUS_CHUNK_ACTIVE] == 0)
        break;
      if (core_cycles > tlast_cycle + CHUNK_TIMEOUT_CYCLES)
        fatal("STATUS.CHUNK_ACTIVE did not fall after chunk 0");
    end
    wait_moved(2 * CHUNK_BEATS - 1, CHUNK_TIMEOUT_CYCLES, "chunk 1 up to its last beat");
    foreach (changed_rows[index]) begin
      data = random32();
      expect_write(REG_BIAS + 12'(4 * changed_rows[index]), data, "BIAS write between chunks");
      reference.bias[changed_rows[index]] = data;
    end
    reference.score_scale = 16'h0051;
    reference.out_scale = 16'h0410;
    for (int index = CHUNK_BEATS; index < 2 * CHUNK_BEATS; index++)
      reference.feed(work.inputs[index]);
    expect_beats(reference.output_beats);
    reference.output_beats.delete();
    for (int index = 2 * CHUNK_BEATS; index < 3 * CHUNK_BEATS; index++)
      u_source.beats.push_back(work.inputs[index]);
    core_quiet();
    u_source.stop_at = 3 * CHUNK_BEATS - 1;

    wait_moved(2 * CHUNK_BEATS, CHUNK_TIMEOUT_CYCLES, "chunk 1");
    core_wait(3200);
    expect_write(REG_OUT_SCALE, 32'h0000_00c8, "OUT_SCALE during chunk 1");
    reference.out_scale = 16'h00c8;

    wait_moved(3 * CHUNK_BEATS - 1, CHUNK_TIMEOUT_CYCLES, "chunk 2 up to its last beat");
    expect_write(REG_SCORE_SCALE, 32'h0000_0c00, "SCORE_SCALE before the first pass of chunk 2");
    reference.score_scale = 16'h0c00;
    for (int index = 2 * CHUNK_BEATS; index < 3 * CHUNK_BEATS; index++)
      reference.feed(work.inputs[index]);
    expect_beats(reference.output_beats);
    core_quiet();
    u_source.stop_at = 64'h7fff_ffff_ffff_ffff;

    wait_outputs(4 * CHUNK_TIMEOUT_CYCLES, "scale changes");
    expect_read(REG_CHUNK_COUNT, 32'd3, "CHUNK_COUNT after three chunks");
    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT after three chunks");
    expect_read(REG_BIAS + 12'h048, work.cfg[2 + 18], "BIAS[18] after a write refused during a chunk");
    foreach (changed_rows[index])
      expect_read(REG_BIAS + 12'(4 * changed_rows[index]), reference.bias[changed_rows[index]],
                  "BIAS row written between chunks");
    fabric_wait(40);
    expect_read(REG_STATUS, 32'd0, "STATUS after the chunks");
  endtask

  task automatic test_regs();
    /* verilator no_inline_task */
    attn_case work;
    load_case("workload", work);
    work.keep_chunks(3);
    predict(work);
    regs_before_core();
    regs_bias_clear();
    regs_fields_and_errors();
    regs_pipelined_and_rows();
    write_cfg(work, 1);
    regs_around_chunks(work);
  endtask

  task automatic test_reset_core();
    /* verilator no_inline_task */
    attn_case work;
    attn_case quiet;
    int drops;
    load_case("workload", work);
    load_case("short", quiet);
    work.keep_chunks(4);
    predict(work);
    power_on();

    // CORE RESET IN MID-TRAFFIC
    write_cfg(work);
    expect_beats(work.outputs);
    offer(work.inputs);
    u_source.valid_percent = 90;
    u_sink.ready_percent = 85;
    wait_received(2 * ROWS + 5, 3 * CHUNK_TIMEOUT_CYCLES, "traffic before the core reset");
    core_wait(random_range(10, 3000));
    #(core_period_ns * random_fraction());
    fork
      core_reset(RESET_MIN_NS + 20.0 * random_fraction());
      begin
        core_wait(5);
        cut_streams();
      end
    join
    probe_after_core_reset("after a core reset in traffic");
    resume_stream(quiet, 2, drops);
    wait_outputs(3 * CHUNK_TIMEOUT_CYCLES, "after a core reset in traffic");
    expect_read(REG_DROP_COUNT, reference.drop_count, "DROP_COUNT after a core reset in traffic");
    expect_read(REG_CHUNK_COUNT, reference.chunk_count, "CHUNK_COUNT after a core reset in traffic");
    expect_read(REG_SCORE_SCALE, quiet.cfg[0], "SCORE_SCALE after a core reset in traffic");

    // CORE RESET AGAINST EVERY CYCLE OF AN ACCESS
    access_reset_sweep(1);
  endtask

  task automatic test_reset_stream();
    /* verilator no_inline_task */
    attn_case work;
    attn_case quiet [2];
    int drops;
    bit on_output;
    int offset;
    int skip;
    real phase;
    real phases [3] = '{0.05, 0.5, 0.95};
    load_case("workload", work);
    load_case("short", quiet[0]);
    load_case("short2", quiet[1]);
    work.keep_chunks(3);
    predict(work);
    power_on();
    write_cfg(work);
    expect_beats(work.outputs);
    offer(work.inputs);

    // Each round resets the core against an input or an output beat, 0 to 2
    // edges after it and at one of three phases of the cycle, then checks the
    // first chunk after the reset whole. Later rounds add stalls on both sides.
    for (int round = 0; round < 18; round++) begin
      on_output = round % 2;
      offset = (round / 2) % 3;
      phase = phases[(round / 6) % 3];
      u_source.valid_percent = (round % 3 == 2) ? 70 : 100;
      u_sink.ready_percent = (round % 4 == 3) ? 55 : 100;
      wait_received(ROWS, 2 * CHUNK_TIMEOUT_CYCLES, $sformatf("round %0d, first chunk", round));
      skip = on_output ? random_range(0, 40) : random_range(0, 100);
      for (int cycles = 0; ; cycles++) begin
        @(posedge core_clk);
        if (on_output ? m_axis_tvalid && m_axis_tready : s_axis_tvalid && s_axis_tready) begin
          if (skip <= 0 && !(s_axis_tlast && !on_output))
            break;
          skip--;
        end
        if (cycles > 2 * CHUNK_TIMEOUT_CYCLES)
          fatal($sformatf("round %0d: no %s beat to reset against", round, on_output ? "output" : "input"));
      end
      repeat (offset) @(posedge core_clk);
      #(phase * core_period_ns);
      $display("[%0t] round %0d: core reset %0d edges and %0.2f of a cycle after an %s beat", $time, round,
               offset, phase, on_output ? "output" : "input");
      fork
        core_reset(RESET_MIN_NS);
        begin
          core_wait(5);
          cut_streams();
        end
      join
      resume_stream(quiet[(round / 2) % 2], 3, drops);
      wait_received(ROWS, 2 * CHUNK_TIMEOUT_CYCLES, $sformatf("round %0d, chunk after the reset", round));
      expect_read(REG_DROP_COUNT, drops, $sformatf("round %0d, DROP_COUNT for the cut chunk", round));
    end
    wait_outputs(3 * CHUNK_TIMEOUT_CYCLES, "after the last round");
    expect_read(REG_DROP_COUNT, reference.drop_count, "DROP_COUNT after the last round");
    expect_read(REG_CHUNK_COUNT, reference.chunk_count, "CHUNK_COUNT after the last round");
  endtask

  task automatic test_reset_fabric();
    /* verilator no_inline_task */
    attn_case work;
    load_case("workload", work);
    work.keep_chunks(4);
    predict(work);
    power_on();
    write_cfg(work);
    expect_beats(work.outputs);
    offer(work.inputs);
    u_source.valid_percent = 90;
    u_sink.ready_percent = 90;

    // FABRIC RESET IN MID-TRAFFIC
    background_run = 1;
    fork
      background_reads_loop(4);
      begin
        wait_received(ROWS + 20, 2 * CHUNK_TIMEOUT_CYCLES, "traffic before the fabric reset");
        core_wait(random_range(10, 2000));
        fabric_reset(random_range(8, 16));
        wait_received(2 * ROWS + 30, 2 * CHUNK_TIMEOUT_CYCLES, "traffic before the second fabric reset");
        fabric_reset(8);
        wait_outputs(3 * CHUNK_TIMEOUT_CYCLES, "after fabric resets in traffic");
        background_run = 0;
      end
    join
    if (background_reads < 20)
      report_error($sformatf("only %0d register reads completed during traffic", background_reads));
    expect_read(REG_CHUNK_COUNT, 32'd4, "CHUNK_COUNT after fabric resets");
    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT after fabric resets");
    expect_read(REG_SCORE_SCALE, work.cfg[0], "SCORE_SCALE after fabric resets");
    expect_read(REG_OUT_SCALE, work.cfg[1], "OUT_SCALE after fabric resets");
    for (int row = 0; row < BIAS_ROWS; row += 51)
      expect_read(REG_BIAS + 12'(4 * row), work.cfg[2 + row], "BIAS after fabric resets");

    // FIRST CYCLE AFTER THE FABRIC RESET
    first_access_after_fabric_reset(0);
    first_access_after_fabric_reset(1);

    // FABRIC RESET AGAINST EVERY CYCLE OF AN ACCESS
    access_reset_sweep(0);
  endtask

  task automatic test_reset_both();
    /* verilator no_inline_task */
    attn_case work;
    attn_case quiet [2];
    int drops;
    int falls;
    ahb_xfer_t xfer;
    load_case("workload", work);
    load_case("short", quiet[0]);
    load_case("short2", quiet[1]);
    work.keep_chunks(3);
    predict(work);
    power_on();
    write_cfg(work);
    expect_beats(work.outputs);
    offer(work.inputs);
    u_source.valid_percent = 85;
    u_sink.ready_percent = 80;
    background_run = 1;
    fork
      background_reads_loop(1 << 30);
      begin
        for (int round = 0; round < 5; round++) begin
          wait_received(random_range(1, ROWS + 20), 2 * CHUNK_TIMEOUT_CYCLES, $sformatf("round %0d", round));
          core_wait(random_range(1, 3000));
          background_pause = 1;
          falls = fabric_falls;
          u_ahb.hold_reset(8);
          while (fabric_falls == falls)
            @(posedge fabric_clk);
          $display("[%0t] round %0d: both resets for %0.1f ns", $time, round, RESET_MIN_NS);
          fork
            core_reset(RESET_MIN_NS);
            begin
              xfer = ahb_make(0, REG_ID);
              bus(xfer);
            end
            begin
              core_wait(5);
              cut_streams();
            end
          join
          check_read(xfer, ID_VALUE, $sformatf("round %0d, ID in the first cycle after both resets", round));
          if (xfer.waits != 0)
            report_error($sformatf("round %0d: ID read after both resets took %0d wait states", round, xfer.waits));
          if (xfer.accepted_ns - FABRIC_PERIOD_NS > last_fabric_rise_ns + 0.5)
            report_error($sformatf("round %0d: ID read did not start in the first cycle after both resets", round));
          probe_after_core_reset($sformatf("round %0d", round));
          resume_stream(quiet[round % 2], 2, drops);
          background_pause = 0;
        end
        wait_outputs(3 * CHUNK_TIMEOUT_CYCLES, "after the last round");
        background_run = 0;
      end
    join
    expect_read(REG_DROP_COUNT, reference.drop_count, "DROP_COUNT after both resets");
    expect_read(REG_CHUNK_COUNT, reference.chunk_count, "CHUNK_COUNT after both resets");
  endtask

  // CORE RESET ACROSS A PASS END
  // Both streams run at the full rate, so the passes of the first chunk after a
  // reset keep a fixed distance from its last input beat. The reset falls early
  // in a cycle, so a pulse of the minimum length spans only 18 core edges.
  localparam int SWEEP_FIRST = 506;           // last slots of pass 1
  localparam int SWEEP_OFFSETS = 170;         // through the drain of its four rows
  localparam real SWEEP_PHASE = 0.15;

  task automatic test_reset_pass();
    /* verilator no_inline_task */
    attn_case quiet [2];
    int drops;
    int offset;
    longint tlast_count;
    load_case("short", quiet[0]);
    load_case("short2", quiet[1]);
    power_on();
    u_source.valid_percent = 100;
    u_sink.ready_percent = 100;
    resume_stream(quiet[0], 2, drops);
    tlast_count = CHUNK_BEATS;

    for (int round = 0; round < SWEEP_OFFSETS; round++) begin
      offset = SWEEP_FIRST + round;
      do
        core_quiet();
      while (u_source.transfers < tlast_count);

      // The rows of pass 0 show the fresh start before the next reset.
      repeat (offset) @(posedge core_clk);
      if (u_sink.checked < HEADS)
        report_error($sformatf("round %0d: %0d output beats after the reset, expected the %0d rows of pass 0",
                               round, u_sink.checked, HEADS));
      #(SWEEP_PHASE * core_period_ns);
      fork
        core_reset(RESET_MIN_NS);
        begin
          core_wait(5);
          cut_streams();
        end
      join
      tlast_count = u_source.transfers + remainder.size() + CHUNK_BEATS;
      resume_stream(quiet[round % 2], 2, drops);
    end
    wait_outputs(3 * CHUNK_TIMEOUT_CYCLES, "after the last round");
    expect_read(REG_DROP_COUNT, reference.drop_count, "DROP_COUNT after the last round");
    expect_read(REG_CHUNK_COUNT, reference.chunk_count, "CHUNK_COUNT after the last round");
  endtask

  task automatic test_malformed();
    /* verilator no_inline_task */
    attn_case bad;
    attn_case quiet;
    beat_t single;
    int accepted;
    load_case("malformed", bad);
    load_case("short", quiet);
    predict(bad);
    power_on();
    u_source.valid_percent = 85;
    u_sink.ready_percent = 90;
    write_cfg(bad);
    expect_beats(bad.outputs);
    offer(bad.inputs);
    wait_outputs(CHUNK_TIMEOUT_CYCLES * (bad.chunks() + 4), "malformed");
    expect_read(REG_DROP_COUNT, reference.drop_count, "DROP_COUNT after the malformed case");
    expect_read(REG_CHUNK_COUNT, reference.chunk_count, "CHUNK_COUNT after the malformed case");
    expect_write(REG_DROP_COUNT, random32(), "DROP_COUNT clear");
    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT after its clear");
    reference.drop_count = 0;

    // DROP_COUNT SATURATION
    // Single-beat chunks with TLAST are dropped at the full beat rate. A good
    // chunk after them must still be computed from the history before them.
    u_source.valid_percent = 100;
    for (int index = 0; index < 65540; index++) begin
      single = {1'b1, {8{random32()}}};
      u_source.beats.push_back(single);
      reference.feed(single);
    end
    wait_moved(u_source.transfers + 65540, 140000, "single-beat chunks");
    expect_read(REG_DROP_COUNT, 32'h0000_ffff, "DROP_COUNT saturated");
    accepted = reference.output_beats.size();
    for (int index = 0; index < CHUNK_BEATS; index++)
      reference.feed(quiet.inputs[index]);
    for (int index = 0; index < CHUNK_BEATS; index++)
      u_source.beats.push_back(quiet.inputs[index]);
    for (int index = accepted; index < reference.output_beats.size(); index++)
      u_sink.expected.push_back(reference.output_beats[index]);
    wait_outputs(2 * CHUNK_TIMEOUT_CYCLES, "good chunk after the single-beat chunks");
    expect_read(REG_CHUNK_COUNT, reference.chunk_count, "CHUNK_COUNT after the good chunk");
    expect_read(REG_DROP_COUNT, 32'h0000_ffff, "DROP_COUNT stays saturated");
  endtask

  task automatic test_case(string name);
    /* verilator no_inline_task */
    attn_case source;
    load_case(name, source);
    power_on();
    u_source.valid_percent = 95;
    u_sink.ready_percent = 95;
    stream_case(source);
  endtask

  // MAIN
  initial begin
    real core_offset;
    real fabric_offset;
    real timeout_us;
    timeout_us = 400.0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_seed(seed);
    core_half_ps = longint'(core_period_ns * 500.0 + 0.5);
    core_offset_ps = 100 + longint'(random32() % 1000);
    core_offset = real'(core_offset_ps) / 1000.0;
    fabric_offset = 0.1 + FABRIC_PERIOD_NS * random_fraction();
    $display("test %s, seed %0d, core_clk %0.4f ns, fabric_clk %0.4f ns", test, seed, core_period_ns,
             FABRIC_PERIOD_NS);

    fork
      begin
        #(core_offset);
        forever begin
          core_clk = 1'b1;
          #(real'(core_half_ps) / 1000.0);
          core_clk = 1'b0;
          #(real'(core_half_ps) / 1000.0);
        end
      end
      begin
        #(fabric_offset);
        forever begin
          fabric_clk = 1'b1;
          #(FABRIC_PERIOD_NS / 2.0);
          fabric_clk = 1'b0;
          #(FABRIC_PERIOD_NS / 2.0);
        end
      end
      begin
        #(timeout_us * 1000.0);
        fatal($sformatf("watchdog: test %s still running after %0.0f us", test, timeout_us));
      end
    join_none

    case (test)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "regs":         test_regs();
      "reset_core":   test_reset_core();
      "reset_stream": test_reset_stream();
      "reset_fabric": test_reset_fabric();
      "reset_both":   test_reset_both();
      "reset_pass":   test_reset_pass();
      "malformed":    test_malformed();
      "masked_low":   test_case("masked_low");
      "rises":        test_case("rises");
      "extremes":     test_case("extremes");
      default:        fatal($sformatf("unknown test %s", test));
    endcase
    core_wait(200);
    if (u_sink.expected.size() != 0)
      report_error($sformatf("%0d expected output beats never arrived", u_sink.expected.size()));
    finish_run();
  end

endmodule
