# Stepping A1's bench: STATUS across the core reset release and after the bus reset, and the A1 ID.
--- tb/attn_tb_pkg.sv
+++ tb/attn_tb_pkg.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_DROP_COUNT = 12'h010;
   localparam logic [11:0] REG_CHUNK_COUNT = 12'h014;
   localparam logic [11:0] REG_BIAS = 12'h400;
-  localparam logic [31:0] ID_VALUE = 32'h4154_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4154_0101;   // stepping A1 in the low byte
   localparam logic [31:0] SCORE_SCALE_RESET = 32'h0000_1000;
   localparam logic [31:0] OUT_SCALE_RESET = 32'h0000_0100;
   localparam int STATUS_CORE_RESET = 0;
--- tb/attn_tb_ahb_master.sv
+++ tb/attn_tb_ahb_master.sv
@@ -32,6 +32,16 @@
   int        reset_left = 0;                   // edges until hresetn rises again
   int        jobs_started = 0;
 
+  // POLL JOB
+  // A poll job reads poll_addr in every cycle. The first read that returns 0
+  // is answered by poll_follow in the next address phase, as early as a driver
+  // that polls for 0 can issue it.
+  bit          poll_job = 0;
+  logic [11:0] poll_addr;
+  int          poll_reads = 0;                 // reads still to be issued
+  ahb_xfer_t   poll_follow;
+  bit          poll_answered = 0;
+
   // ENGINE STATE
   int issue = 0;
   int data = -1;
@@ -77,7 +87,9 @@
   always @(posedge fabric_clk) begin
     bit ready;
     bit response;
+    bit zero_read;
     logic [31:0] read_data;
+    zero_read = 0;
     ready = hreadyout;
     response = hresp;
     read_data = hrdata;
@@ -90,6 +102,7 @@
           job[data].done = 1;
           job[data].error = response;
           job[data].rdata = read_data;
+          zero_read = poll_job && !job[data].write && !response && read_data == 32'd0;
           data = -1;
         end else begin
           job[data].waits++;
@@ -104,6 +117,8 @@
         data = issue;
         issue++;
       end
+      if (job_running && poll_job)
+        poll_extend(zero_read);
       if (job_running && data < 0 && issue >= job.size())
         end_job(0);
     end
@@ -172,6 +187,35 @@
     list = job;
   endtask
 
+  function automatic void poll_extend(bit zero_read);
+    if (issue < job.size())
+      return;
+    if (zero_read && !poll_answered) begin
+      job.push_back(poll_follow);
+      poll_answered = 1;
+    end else if (poll_reads > 0) begin
+      job.push_back(ahb_make(0, poll_addr));
+      poll_reads--;
+    end
+  endfunction
+
+  // Reads addr in reads back-to-back cycles, with follow after the first 0.
+  // The list returns every transfer in the order it was issued.
+  task automatic poll(logic [11:0] addr, int reads, ahb_xfer_t follow, ref ahb_xfer_t list [$]);
+    /* verilator no_inline_task */
+    while (job_waiting || job_running)
+      @(posedge fabric_clk);
+    poll_addr = addr;
+    poll_reads = reads - 1;
+    poll_follow = follow;
+    poll_answered = 0;
+    poll_job = 1;
+    list.delete();
+    list.push_back(ahb_make(0, addr));
+    run(list);
+    poll_job = 0;
+  endtask
+
   function automatic void hold_reset(int cycles);
     reset_request = cycles;
   endfunction
--- tb/attn_engine_tb.sv
+++ tb/attn_engine_tb.sv
@@ -447,6 +447,11 @@
   task automatic power_on();
     /* verilator no_inline_task */
     int rises;
+    if (ahb_hresetn === 1'b1) begin
+      core_reset(RESET_MIN_NS);
+      wait_core_ready();
+      return;
+    end
     #(RESET_MIN_NS + 5.0 + 20.0 * random_fraction());
     rises = fabric_rises;
     u_ahb.release_reset();
@@ -1486,6 +1491,348 @@
     expect_read(REG_DROP_COUNT, 32'h0000_ffff, "DROP_COUNT stays saturated");
   endtask
 
+  // STATUS ACROSS THE CORE RESET RELEASE
+  // Each round holds core_rst_n low, polls STATUS in every fabric cycle and
+  // releases the pin at an instant that steps RELEASE_STEP_PS against
+  // fabric_clk from round to round, at one of three phases of core_clk. A
+  // driver's BIAS write follows the first STATUS of 0 in the next cycle.
+  localparam int RELEASE_ROUNDS = 250;
+  localparam int RELEASE_STEP_PS = 10;
+  localparam int POLL_AFTER_RELEASE = BIAS_WINDOW_CYCLES + 10;
+  localparam int CLEAR_CYCLES = 256;
+  localparam int ENTRY_EDGES_MIN = 2;          // core edges from the pin's rise to the core leaving reset
+
+  longint fabric_offset_ps;
+  real    release_core_phases [3] = '{0.2, 0.5, 0.8};
+  int     release_faults = 0;
+
+  function automatic longint positive_modulo(longint value, longint period);
+    return ((value % period) + period) % period;
+  endfunction
+
+  // First instant after earliest_ps that lies fabric_phase_ps after a rising
+  // edge of fabric_clk and core_phase_ps after one of core_clk, to within 2 ps.
+  function automatic longint release_instant(longint earliest_ps, longint fabric_phase_ps, longint core_phase_ps);
+    longint core_period_ps;
+    longint fabric_period_ps;
+    longint instant;
+    longint miss;
+    core_period_ps = 2 * core_half_ps;
+    fabric_period_ps = longint'(FABRIC_PERIOD_NS * 1000.0);
+    instant = core_offset_ps + ((earliest_ps - core_offset_ps) / core_period_ps + 1) * core_period_ps + core_phase_ps;
+    for (int step = 0; step < 4 * fabric_period_ps; step++) begin
+      miss = positive_modulo(instant - fabric_offset_ps - fabric_phase_ps, fabric_period_ps);
+      if (miss <= 2 || miss >= fabric_period_ps - 2)
+        return instant;
+      instant += core_period_ps;
+    end
+    return -1;
+  endfunction
+
+  function automatic string response_name(ahb_xfer_t xfer);
+    if (!xfer.done)
+      return "no response";
+    return xfer.error ? "ERROR" : "OKAY";
+  endfunction
+
+  task automatic poll_status(int reads, ahb_xfer_t follow, ref ahb_xfer_t list [$]);
+    /* verilator no_inline_task */
+    while (bus_busy)
+      @(posedge fabric_clk);
+    bus_busy = 1;
+    u_ahb.poll(REG_STATUS, reads, follow, list);
+    bus_busy = 0;
+    foreach (list[index])
+      count_handshakes(list[index]);
+  endtask
+
+  task automatic release_round(int round);
+    /* verilator no_inline_task */
+    ahb_xfer_t list [$];
+    ahb_xfer_t follow;
+    longint fabric_phase_ps;
+    longint core_phase_ps;
+    longint now_ps;
+    longint release_ps;
+    real now_ns;
+    real clear_end;
+    real after;
+    real zero_after;
+    int zero_index;
+    int busy_reads;
+    int late_busy;
+    bit fault;
+    string what;
+    fabric_phase_ps = longint'(round * RELEASE_STEP_PS);
+    core_phase_ps = longint'(release_core_phases[round % 3] * 2.0 * real'(core_half_ps) + 0.5);
+    what = $sformatf("release %0d (%0d ps after fabric_clk, %0d ps after core_clk)", round, fabric_phase_ps,
+                     core_phase_ps);
+
+    set_core_pin(0);
+    score_now = SCORE_SCALE_RESET;
+    out_now = OUT_SCALE_RESET;
+    fabric_wait(8);
+    expect_read(REG_STATUS, 32'h1, $sformatf("%s: STATUS with core_rst_n low", what));
+
+    // The simulator truncates $realtime to whole units inside a product, so
+    // the time is taken into a variable first.
+    now_ns = $realtime;
+    now_ps = longint'(now_ns * 1000.0);
+    release_ps = release_instant(now_ps + longint'(4.0 * FABRIC_PERIOD_NS * 1000.0), fabric_phase_ps, core_phase_ps);
+    if (release_ps < 0)
+      fatal($sformatf("%s: no such instant with these clocks", what));
+    follow = ahb_make(1, REG_BIAS + 12'(4 * (round % BIAS_ROWS)), random32() | 32'h0101_0101);
+    fork
+      poll_status(int'(real'(release_ps - now_ps) / (FABRIC_PERIOD_NS * 1000.0)) + POLL_AFTER_RELEASE, follow, list);
+      begin
+        #(real'(release_ps - now_ps) / 1000.0);
+        set_core_pin(1);
+      end
+    join
+
+    // STATUS SEQUENCE
+    // The clear cannot have ended, nor been seen to end, before this time.
+    clear_end = core_rise_ns + (ENTRY_EDGES_MIN + CLEAR_CYCLES) * 2.0 * real'(core_half_ps) / 1000.0;
+    fault = 0;
+    zero_index = -1;
+    busy_reads = 0;
+    late_busy = 0;
+    foreach (list[index]) begin
+      if (list[index].write)
+        continue;
+      after = cycles_after_core_rise(list[index]);
+      if (!list[index].done || list[index].error || list[index].waits != 0) begin
+        report_error($sformatf("%s: STATUS read %0.1f cycles after core_rst_n rose got %s after %0d wait states",
+                               what, after, response_name(list[index]), list[index].waits));
+        continue;
+      end
+      if (list[index].rdata[31:3] != 0 || list[index].rdata[STATUS_CHUNK_ACTIVE])
+        report_error($sformatf("%s: STATUS read %08x with no chunk sent", what, list[index].rdata));
+      if (list[index].accepted_ns < core_rise_ns && list[index].rdata !== 32'h1)
+        report_error($sformatf("%s: STATUS read %08x with core_rst_n low, expected 00000001", what,
+                               list[index].rdata));
+      if (list[index].rdata[STATUS_INIT_BUSY]) begin
+        busy_reads++;
+        if (zero_index >= 0)
+          late_busy++;
+      end
+      if (list[index].rdata == 0 && zero_index < 0) begin
+        zero_index = index;
+        zero_after = after;
+        if (list[index].accepted_ns < clear_end)
+          fault = 1;
+      end
+    end
+    if (zero_index < 0) begin
+      report_error($sformatf("%s: STATUS never read 0 within %0d cycles after core_rst_n rose", what,
+                             POLL_AFTER_RELEASE));
+    end else if (zero_index + 2 >= list.size() || list[zero_index + 2].addr != follow.addr ||
+                 !list[zero_index + 2].write) begin
+      report_error($sformatf("%s: the BIAS write did not follow the first STATUS of 0", what));
+    end else begin
+      follow = list[zero_index + 2];
+      if (follow.accepted_ns - list[zero_index].accepted_ns > 2.0 * FABRIC_PERIOD_NS + 0.5)
+        report_error($sformatf("%s: the BIAS write started %0.1f cycles after the STATUS read of 0", what,
+                               (follow.accepted_ns - list[zero_index].accepted_ns) / FABRIC_PERIOD_NS));
+      if (late_busy > 0) begin
+        fault = 1;
+        report_error($sformatf("%s: STATUS read 0 %0.1f cycles after core_rst_n rose, then INIT_BUSY read 1 %0d times",
+                               what, zero_after, late_busy));
+      end else if (fault) begin
+        report_error($sformatf("%s: STATUS read 0 %0.1f cycles after core_rst_n rose, before the clear could end",
+                               what, zero_after));
+      end
+      if (!follow.done || follow.error) begin
+        fault = 1;
+        report_error($sformatf("%s: BIAS write %0.1f cycles after core_rst_n rose, in the cycle after STATUS read 0, got %s",
+                               what, cycles_after_core_rise(follow), response_name(follow)));
+      end
+      expect_read(follow.addr, (follow.done && !follow.error) ? follow.wdata : 32'd0,
+                  $sformatf("%s: BIAS row after the write that followed STATUS = 0", what));
+    end
+    if (busy_reads == 0)
+      report_error($sformatf("%s: STATUS.INIT_BUSY never read 1 during the clear", what));
+    if (fault) begin
+      release_faults++;
+      $display("[%0t] %s: STATUS read 0 during the bias clear, first 0 at %0.1f cycles, BIAS write %s", $time, what,
+               zero_after, response_name(follow));
+    end
+  endtask
+
+  task automatic test_status_reset();
+    /* verilator no_inline_task */
+    power_on();
+    release_faults = 0;
+    for (int round = 0; round < RELEASE_ROUNDS; round++)
+      release_round(round);
+    $display("status_reset: %0d release phases tried (%0d ps steps over %0.1f ns of fabric_clk, 3 phases of core_clk), %0d saw STATUS read 0 during the bias clear",
+             RELEASE_ROUNDS, RELEASE_STEP_PS, real'(RELEASE_ROUNDS * RELEASE_STEP_PS) / 1000.0, release_faults);
+    if (RELEASE_ROUNDS * RELEASE_STEP_PS < int'(FABRIC_PERIOD_NS * 1000.0))
+      report_error("the release sweep does not cover a fabric_clk period");
+  endtask
+
+  // STATUS AFTER THE BUS RESET
+  // Reads handed over during ahb_hresetn start in the first cycle after it.
+  task automatic status_after_bus_reset(logic [31:0] want, string what);
+    /* verilator no_inline_task */
+    ahb_xfer_t list [$];
+    int falls;
+    falls = fabric_falls;
+    u_ahb.hold_reset(8);
+    while (fabric_falls == falls)
+      @(posedge fabric_clk);
+    repeat (3)
+      list.push_back(ahb_make(0, REG_STATUS));
+    list.push_back(ahb_make(0, REG_ID));
+    run_list(list);
+    if (list[0].accepted_ns - FABRIC_PERIOD_NS > last_fabric_rise_ns + 0.5)
+      report_error($sformatf("%s: STATUS read did not start in the first cycle after ahb_hresetn rose", what));
+    for (int index = 0; index < 3; index++)
+      check_read(list[index], want, $sformatf("%s: STATUS in fabric cycle %0d after ahb_hresetn rose", what,
+                                              index + 1));
+    check_read(list[3], ID_VALUE, $sformatf("%s: ID after ahb_hresetn", what));
+  endtask
+
+  task automatic test_status_bus_reset();
+    /* verilator no_inline_task */
+    attn_case work;
+    longint start;
+    load_case("short", work);
+    work.keep_chunks(1);
+    predict(work);
+    power_on();
+    expect_read(REG_ID, ID_VALUE, "ID");
+
+    // MID-CLEAR
+    core_reset(RESET_MIN_NS);
+    fabric_wait(30);
+    status_after_bus_reset(32'h2, "bus reset in mid-clear");
+    wait_core_ready();
+    expect_read(REG_STATUS, 32'h0, "STATUS after the clear");
+
+    // CHUNK ACTIVE
+    u_source.valid_percent = 100;
+    u_sink.ready_percent = 100;
+    write_cfg(work);
+    expect_beats(work.outputs);
+    start = u_source.transfers;
+    offer(work.inputs);
+    wait_moved(start + CHUNK_BEATS, CHUNK_TIMEOUT_CYCLES, "chunk before the bus reset");
+    fabric_wait(12);
+    status_after_bus_reset(32'h4, "bus reset with a chunk active");
+    wait_outputs(2 * CHUNK_TIMEOUT_CYCLES, "chunk across the bus reset");
+    fabric_wait(40);
+    expect_read(REG_STATUS, 32'h0, "STATUS after the chunk");
+    expect_read(REG_CHUNK_COUNT, 32'd1, "CHUNK_COUNT after the chunk");
+  endtask
+
+  // CORE RESET LATENCY AT THE STREAM PORTS
+  // The core reset reaches the stream ports 3 to 4 core edges after
+  // core_rst_n changes, so a stream that flows at the full rate still moves a
+  // beat on edges 1 to 3 after the fall and none from edge 5. The bias clear
+  // of 256 cycles then keeps s_axis_tready low up to edge 3 + 256 after the
+  // rise at the earliest.
+  localparam int PORT_EDGES_MIN = 3;
+  localparam int PORT_EDGES_MAX = 4;
+
+  task automatic port_latency_round(attn_case work, bit on_output, real phase);
+    /* verilator no_inline_task */
+    string what;
+    string port;
+    longint start;
+    int last_moved;
+    int first_ready;
+    bit moved;
+    port = on_output ? "m_axis" : "s_axis";
+    what = $sformatf("core reset %0.2f of a cycle after a core edge, %s flowing", phase, port);
+
+    // FRESH CORE AND A FLOWING STREAM
+    core_reset(RESET_MIN_NS);
+    wait_core_ready();
+    write_cfg(work);
+    start = u_source.transfers;
+    for (int index = 0; index < CHUNK_BEATS; index++)
+      u_source.beats.push_back(work.inputs[index]);
+    u_source.stop_at = 64'h7fff_ffff_ffff_ffff;
+    if (on_output) begin
+      for (int index = 0; index < ROWS; index++)
+        u_sink.expected.push_back(work.outputs[index]);
+      core_quiet();
+      u_sink.stall_from = u_sink.cycle;
+      u_sink.stall_to = 64'h7fff_ffff_ffff_ffff;
+      wait_moved(start + CHUNK_BEATS, CHUNK_TIMEOUT_CYCLES, what);
+      core_wait(5000);
+      core_quiet();
+      u_sink.stall_to = u_sink.cycle;
+      wait_received(u_sink.checked + 8, 100, what);
+    end else begin
+      wait_moved(start + 16, CHUNK_TIMEOUT_CYCLES, what);
+    end
+
+    // FALL
+    @(posedge core_clk);
+    #(phase * core_period_ns);
+    set_core_pin(0);
+    score_now = SCORE_SCALE_RESET;
+    out_now = OUT_SCALE_RESET;
+    last_moved = 0;
+    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
+      @(posedge core_clk);
+      moved = on_output ? m_axis_tvalid && m_axis_tready : s_axis_tvalid && s_axis_tready;
+      if (moved)
+        last_moved = edge_count;
+      if (!moved && edge_count <= PORT_EDGES_MIN)
+        report_error($sformatf("%s: no beat on edge %0d after core_rst_n fell, the reset reached the port before edge %0d",
+                               what, edge_count, PORT_EDGES_MIN));
+      if (moved && edge_count > PORT_EDGES_MAX)
+        report_error($sformatf("%s: beat on edge %0d after core_rst_n fell, the reset reached the port after edge %0d",
+                               what, edge_count, PORT_EDGES_MAX));
+    end
+    cut_streams();
+    #(RESET_MIN_NS);
+
+    // RISE
+    // The source offers the rest of the cut chunk, which the engine drops.
+    set_core_pin(1);
+    first_ready = 0;
+    for (int edge_count = 1; edge_count <= PORT_EDGES_MAX + CLEAR_CYCLES + 100 && first_ready == 0; edge_count++) begin
+      @(posedge core_clk);
+      if (s_axis_tready)
+        first_ready = edge_count;
+    end
+    if (first_ready == 0)
+      report_error($sformatf("%s: s_axis_tready still low %0d edges after core_rst_n rose", what,
+                             PORT_EDGES_MAX + CLEAR_CYCLES + 100));
+    else if (first_ready <= PORT_EDGES_MIN + CLEAR_CYCLES)
+      report_error($sformatf("%s: s_axis_tready high on edge %0d after core_rst_n rose, before the bias clear could end",
+                             what, first_ready));
+    $display("[%0t] %s: last beat on edge %0d after the fall, s_axis_tready high on edge %0d after the rise", $time,
+             what, last_moved, first_ready);
+    wait_core_ready();
+    start = core_cycles;
+    while (u_source.beats.size() > 0) begin
+      core_quiet();
+      if (core_cycles - start > CHUNK_TIMEOUT_CYCLES)
+        fatal($sformatf("%s: the rest of the cut chunk did not move", what));
+    end
+  endtask
+
+  task automatic test_reset_latency();
+    /* verilator no_inline_task */
+    attn_case work;
+    real phases [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
+    load_case("short", work);
+    work.keep_chunks(1);
+    predict(work);
+    power_on();
+    u_source.valid_percent = 100;
+    u_sink.ready_percent = 100;
+    foreach (phases[index]) begin
+      port_latency_round(work, 0, phases[index]);
+      port_latency_round(work, 1, phases[index]);
+    end
+  endtask
+
   task automatic test_case(string name);
     /* verilator no_inline_task */
     attn_case source;
@@ -1496,12 +1843,39 @@
     stream_case(source);
   endtask
 
+  // A second test, given by +then=NAME, starts from a core reset in the same
+  // run, so that the run list stays within its twelve runs.
+  task automatic run_test(string name);
+    /* verilator no_inline_task */
+    case (name)
+      "workload":     test_workload();
+      "stalls":       test_stalls();
+      "regs":         test_regs();
+      "reset_core":   test_reset_core();
+      "reset_stream": test_reset_stream();
+      "reset_fabric": test_reset_fabric();
+      "reset_both":   test_reset_both();
+      "reset_pass":   test_reset_pass();
+      "malformed":    test_malformed();
+      "masked_low":   test_case("masked_low");
+      "rises":        test_case("rises");
+      "extremes":     test_case("extremes");
+      "status_reset": test_status_reset();
+      "status_bus_reset": test_status_bus_reset();
+      "reset_latency": test_reset_latency();
+      default:        fatal($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // MAIN
   initial begin
     real core_offset;
     real fabric_offset;
     real timeout_us;
+    string then_test;
     timeout_us = 400.0;
+    if ($test$plusargs("then="))
+      timeout_us = 800.0;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period_ns));
@@ -1510,6 +1884,7 @@
     core_offset_ps = 100 + longint'(random32() % 1000);
     core_offset = real'(core_offset_ps) / 1000.0;
     fabric_offset = 0.1 + FABRIC_PERIOD_NS * random_fraction();
+    fabric_offset_ps = longint'(fabric_offset * 1000.0);
     $display("test %s, seed %0d, core_clk %0.4f ns, fabric_clk %0.4f ns", test, seed, core_period_ns,
              FABRIC_PERIOD_NS);
 
@@ -1538,21 +1913,14 @@
       end
     join_none
 
-    case (test)
-      "workload":     test_workload();
-      "stalls":       test_stalls();
-      "regs":         test_regs();
-      "reset_core":   test_reset_core();
-      "reset_stream": test_reset_stream();
-      "reset_fabric": test_reset_fabric();
-      "reset_both":   test_reset_both();
-      "reset_pass":   test_reset_pass();
-      "malformed":    test_malformed();
-      "masked_low":   test_case("masked_low");
-      "rises":        test_case("rises");
-      "extremes":     test_case("extremes");
-      default:        fatal($sformatf("unknown test %s", test));
-    endcase
+    run_test(test);
+    if ($value$plusargs("then=%s", then_test)) begin
+      core_wait(200);
+      if (u_sink.expected.size() != 0)
+        report_error($sformatf("%0d expected output beats never arrived in test %s", u_sink.expected.size(), test));
+      test = then_test;
+      run_test(test);
+    end
     core_wait(200);
     if (u_sink.expected.size() != 0)
       report_error($sformatf("%0d expected output beats never arrived", u_sink.expected.size()));
