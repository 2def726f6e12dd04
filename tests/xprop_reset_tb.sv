`timescale 1ns/1ps

// The identifier of the stepping under test, read from its RTL by the check.
`ifndef EXPECTED_ID
`define EXPECTED_ID 32'h4154_0100
`endif

module xprop_reset_tb;
  localparam real CORE_PERIOD_NS = 1.0718;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real RESET_NS = 20.0;
  localparam real INPUT_DELAY_NS = 0.1;
  localparam int  KNOWN_AFTER_EDGES = 5;        // core edges from reset assertion to the first check
  localparam int  FALL_EDGES = 3;               // core edges from the pin falling to m_axis_tvalid low
  localparam int  READY_TIMEOUT = 2000;
  localparam int  OUTPUT_TIMEOUT = 12000;
  localparam int  REPORT_LIMIT = 10;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD_NS / 2) fabric_clk = !fabric_clk;

  // PORTS
  logic         core_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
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
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Outputs are sampled at the falling edge of their own clock, half a
  // period after they change. An unknown or floating bit makes the reduction
  // XOR unknown. Icarus returns 1 from $isunknown of any concatenation, so
  // that function is not used.
  logic checking = 1'b0;
  int   unknown_core = 0;
  int   unknown_fabric = 0;
  real  last_unknown_ns = 0.0;

  always @(negedge core_clk) begin
    if (!checking && ^{s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out} === 1'bx) begin
      last_unknown_ns = $realtime;
    end
    if (checking && ^{s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out} === 1'bx) begin
      unknown_core++;
      if (unknown_core <= REPORT_LIMIT) begin
        $display("UNKNOWN %0.3f ns s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b scan_out=%b",
                 $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (!checking && ^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
      last_unknown_ns = $realtime;
    end
    if (checking && ^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
      unknown_fabric++;
      if (unknown_fabric <= REPORT_LIMIT) begin
        $display("UNKNOWN %0.3f ns ahb_hreadyout=%b ahb_hresp=%b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // AHB READ
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error, output bit done);
    @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    done = 1'b0;
    for (int cycle = 0; cycle < 20 && !done; cycle++) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) begin
        data = ahb_hrdata;
        error = ahb_hresp;
        done = 1'b1;
      end
    end
  endtask

  task automatic result(input string name, input bit pass, input string figure);
    $display("RESULT %s %s %s", name, pass ? "PASS" : "FAIL", figure);
  endtask

  // SEQUENCE
  logic [31:0] id_word;
  logic [31:0] scale_word;
  logic        id_error;
  logic        scale_error;
  bit          id_done;
  bit          scale_done;
  int          wait_cycles;
  int          beat;
  int          seed = 11;
  int          stale_edges;
  int          late_valid;
  real         fall_time;

  initial begin
    // POWER-ON RESET
    // Both resets are low from time zero, with every register unknown. The
    // bus reset is released just after a fabric_clk edge, as HRESETn is.
    fork
      begin
        repeat (KNOWN_AFTER_EDGES) @(posedge core_clk);
        checking = 1'b1;
      end
      begin
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(RESET_NS);
        @(posedge fabric_clk);
        #(INPUT_DELAY_NS);
        ahb_hresetn = 1'b1;
      end
    join
    result("power_on_known", unknown_core + unknown_fabric == 0,
           $sformatf("last unknown sample at %0.3f ns, then %0d unknown core and %0d unknown fabric samples to %0.1f ns",
                     last_unknown_ns, unknown_core, unknown_fabric, $realtime));

    wait_cycles = 0;
    while (s_axis_tready !== 1'b1 && wait_cycles < READY_TIMEOUT) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    result("ready_after_reset", s_axis_tready === 1'b1,
           $sformatf("s_axis_tready high %0d core cycles after release", wait_cycles));

    ahb_read(12'h000, id_word, id_error, id_done);
    ahb_read(12'h008, scale_word, scale_error, scale_done);
    result("ahb_reads", id_done && scale_done && id_error === 1'b0 && scale_error === 1'b0 &&
           id_word === `EXPECTED_ID && scale_word === 32'h0000_1000,
           $sformatf("ID %h resp %b, SCORE_SCALE %h resp %b", id_word, id_error, scale_word, scale_error));

    // ONE CHUNK INTO A STALLED SINK
    // Data are pseudo-random but known, so that the output beat is known.
    // Icarus takes a seed only as a variable, which each call advances.
    beat = 0;
    while (beat < 192) begin
      #(INPUT_DELAY_NS);
      s_axis_tvalid = 1'b1;
      s_axis_tlast = beat == 191;
      for (int word = 0; word < 8; word++) begin
        s_axis_tdata[32 * word +: 32] = $urandom(seed);
      end
      @(posedge core_clk);
      if (s_axis_tready === 1'b1) begin
        beat++;
      end
    end
    #(INPUT_DELAY_NS);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;

    wait_cycles = 0;
    while (m_axis_tvalid !== 1'b1 && wait_cycles < OUTPUT_TIMEOUT) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    repeat (10) @(posedge core_clk);
    result("beat_pending", m_axis_tvalid === 1'b1,
           $sformatf("m_axis_tvalid=%b after %0d core cycles with m_axis_tready low", m_axis_tvalid, wait_cycles + 10));

    // CORE RESET DURING THE STALL
    // The pin falls between edges. m_axis_tvalid must be low from the third
    // edge on and stay low, since the reset empties the output buffer.
    #(0.3);
    core_rst_n = 1'b0;
    fall_time = $realtime;
    stale_edges = 0;
    late_valid = 0;
    fork
      begin
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FALL_EDGES) @(posedge core_clk);
        @(negedge core_clk);
        while ($realtime < fall_time + RESET_NS + 200 * CORE_PERIOD_NS) begin
          if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0 && $realtime < fall_time + RESET_NS) begin
            stale_edges++;
            if (stale_edges <= REPORT_LIMIT) begin
              $display("STALE %0.3f ns m_axis_tvalid=%b s_axis_tready=%b", $realtime, m_axis_tvalid, s_axis_tready);
            end
          end
          @(negedge core_clk);
        end
      end
    join
    result("stall_reset_valid_falls", stale_edges == 0,
           $sformatf("%0d core samples with m_axis_tvalid or s_axis_tready not low after edge %0d of the reset",
                     stale_edges, FALL_EDGES));
    result("all_known", unknown_core + unknown_fabric == 0,
           $sformatf("%0d unknown core samples, %0d unknown fabric samples, %0.1f ns checked",
                     unknown_core, unknown_fabric, $realtime));
    $display("XPROP DONE");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100000);
    $display("RESULT watchdog FAIL simulation ran past 100 us");
    $finish;
  end

endmodule
