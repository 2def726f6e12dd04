`timescale 1ns/1ps
/* verilator lint_off IMPURE */

module attn_tb_ahb_master (
  input  logic        fabric_clk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  import attn_tb_pkg::*;

  localparam real SKEW_NS = 0.2;
  localparam int MAX_WAITS = 200;

  // JOB HAND-OVER
  ahb_xfer_t job [$];
  bit        job_waiting = 0;
  bit        job_running = 0;
  int        job_reset_step = -1;              // drive step of the job at which hresetn falls
  int        job_reset_cycles = 8;
  int        reset_request = 0;                // hresetn falls at the next drive step for this many edges
  bit        release_request = 0;
  int        reset_left = 0;                   // edges until hresetn rises again
  int        jobs_started = 0;

  // ENGINE STATE
  int issue = 0;
  int data = -1;
  int reset_countdown = -1;                    // drive steps until a job's reset falls

  initial begin
    hresetn = 1'b0;
    hwdata = '0;
    drive_idle();
  end

  function automatic void drive_idle();
    hsel = 1'b0;
    haddr = 12'(random32());
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hburst = '0;
    hprot = 4'b0011;
  endfunction

  function automatic void drive_address(ahb_xfer_t xfer);
    hsel = xfer.sel;
    haddr = xfer.addr;
    htrans = xfer.trans;
    hwrite = xfer.write;
    hsize = xfer.size;
    hburst = xfer.burst;
    hprot = xfer.prot;
  endfunction

  function automatic void end_job(bit aborted);
    if (aborted)
      for (int index = (data >= 0 ? data : issue); index < job.size(); index++)
        job[index].aborted = 1;
    job_running = 0;
    data = -1;
  endfunction

  // Each edge samples the response, then the next address phase and write data
  // are driven a skew after it. A reset sampled at an edge ends the job, since
  // the master is reset with the slave.
  always @(posedge fabric_clk) begin
    bit ready;
    bit response;
    logic [31:0] read_data;
    ready = hreadyout;
    response = hresp;
    read_data = hrdata;

    if (job_running && !hresetn) begin
      end_job(1);
    end else if (job_running) begin
      if (data >= 0) begin
        if (ready) begin
          job[data].done = 1;
          job[data].error = response;
          job[data].rdata = read_data;
          data = -1;
        end else begin
          job[data].waits++;
          if (job[data].waits > MAX_WAITS) begin
            report_error($sformatf("AHB access to 0x%03x timed out after %0d wait states", job[data].addr, MAX_WAITS));
            end_job(1);
          end
        end
      end
      if (job_running && ready && issue < job.size()) begin
        job[issue].accepted_ns = $realtime;
        data = issue;
        issue++;
      end
      if (job_running && data < 0 && issue >= job.size())
        end_job(0);
    end

    #(SKEW_NS);

    // RESET PIN
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        hresetn = 1'b1;
      end
    end
    if (release_request) begin
      release_request = 0;
      reset_left = 0;
      hresetn = 1'b1;
    end
    if (reset_request > 0) begin
      hresetn = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
    end

    // NEXT JOB
    if (!job_running && job_waiting && hresetn) begin
      job_waiting = 0;
      job_running = 1;
      issue = 0;
      data = -1;
      reset_countdown = job_reset_step;
      jobs_started++;
    end
    if (reset_countdown == 0) begin
      hresetn = 1'b0;
      reset_left = job_reset_cycles;
    end
    if (reset_countdown >= 0)
      reset_countdown--;

    // BUS
    if (job_running && issue < job.size())
      drive_address(job[issue]);
    else
      drive_idle();
    if (job_running && data >= 0 && job[data].write)
      hwdata = job[data].wdata;
    else if (job_running && data >= 0)
      hwdata = random32();
  end

  // Runs the list back to back, each address phase in the data phase of the one
  // before. The first address phase is driven at the next drive step, or with
  // the release of hresetn when one is pending.
  task automatic run(ref ahb_xfer_t list [$], input int reset_step = -1, input int reset_cycles = 8);
    /* verilator no_inline_task */
    while (job_waiting || job_running)
      @(posedge fabric_clk);
    job = list;
    job_reset_step = reset_step;
    job_reset_cycles = reset_cycles;
    job_waiting = 1;
    while (job_waiting || job_running)
      @(posedge fabric_clk);
    job_reset_step = -1;
    list = job;
  endtask

  function automatic void hold_reset(int cycles);
    reset_request = cycles;
  endfunction

  function automatic void release_reset();
    release_request = 1;
  endfunction

endmodule
