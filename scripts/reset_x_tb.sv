`timescale 1ns/1ps

module reset_x_tb;

  localparam real BUS_PERIOD_NS = 2.5;
  localparam int RESET_CYCLES = 16;
  localparam int POWER_UP_CYCLES = 24;
  localparam int RUN_CYCLES = 300;

  // core period of the grade, +core_period_ns=1.0 for the 1 GHz grade
  real core_period_ns = 1.176;
  logic core_clk = 1'b0;
  logic bus_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic bus_rst_n = 1'b0;
  logic deq_ready = 1'b0;
  logic fetch_req_ready = 1'b0;

  logic        enq_ready;
  logic        deq_valid;
  logic [63:0] deq_desc;
  logic        fetch_req_valid;
  logic [23:0] fetch_req_addr;
  logic        fetch_rsp_ready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [39:0] scan_out;

  // Valids and strobes are low and the bus is idle, so every data input may be unknown. The readies
  // of the block's partners change at random.
  tms_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .bus_clk         (bus_clk),
    .bus_rst_n       (bus_rst_n),
    .enq_valid       (1'b0),
    .enq_ready       (enq_ready),
    .enq_desc        (64'bx),
    .deq_valid       (deq_valid),
    .deq_ready       (deq_ready),
    .deq_desc        (deq_desc),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_rsp_valid (1'b0),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (40'bx),
    .credit_strobe   (64'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (16'bx),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'bx),
    .ahb_hsize       (3'bx),
    .ahb_hburst      (3'bx),
    .ahb_hprot       (4'bx),
    .ahb_hwdata      (32'bx),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .scan_in         (40'bx),
    .scan_out        (scan_out)
  );

  // clocks, the bus clock offset from the core clock
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    fork
      forever #(core_period_ns / 2) core_clk = ~core_clk;
      begin
        #(core_period_ns / 3);
        forever #(BUS_PERIOD_NS / 2) bus_clk = ~bus_clk;
      end
    join
  end

  always @(negedge core_clk) begin
    deq_ready <= 1'($urandom);
    fetch_req_ready <= 1'($urandom);
  end

  // checks
  // Each output is sampled at the falling edge of its clock, once its domain has been held in reset for
  // the specified length after power-up.
  localparam int CORE_OUTPUTS = 4;
  localparam int BUS_OUTPUTS = 2;
  logic core_checking = 1'b0;
  logic bus_checking = 1'b0;
  int core_samples = 0;
  int bus_samples = 0;
  int core_unknown [CORE_OUTPUTS];
  int bus_unknown [BUS_OUTPUTS];
  int core_first [CORE_OUTPUTS];
  int core_high [CORE_OUTPUTS];
  int bus_first [BUS_OUTPUTS];
  int bus_high [BUS_OUTPUTS];
  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [BUS_OUTPUTS-1:0] bus_outputs;

  // scan_out is left out: in functional mode it shows the last flop of its chain, which a reset need not clear
  assign core_outputs = {fetch_rsp_ready, fetch_req_valid, deq_valid, enq_ready};
  assign bus_outputs = {ahb_hresp, ahb_hreadyout};

  function automatic string core_name(int index);
    string names [4] = '{"enq_ready", "deq_valid", "fetch_req_valid", "fetch_rsp_ready"};
    return names[index];
  endfunction

  function automatic string bus_name(int index);
    return index == 0 ? "ahb_hreadyout" : "ahb_hresp";
  endfunction

  initial begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknown[index] = 0;
      core_high[index] = 0;
      core_first[index] = -1;
    end
    for (int index = 0; index < BUS_OUTPUTS; index++) begin
      bus_unknown[index] = 0;
      bus_high[index] = 0;
      bus_first[index] = -1;
    end
  end

  always @(negedge core_clk) begin
    if (core_checking) begin
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(core_outputs[index])) begin
          core_unknown[index]++;
          if (core_first[index] < 0) begin
            core_first[index] = core_samples;
          end
        end
        core_high[index] += core_outputs[index] === 1'b1;
      end
      core_samples++;
    end
  end

  always @(negedge bus_clk) begin
    if (bus_checking) begin
      for (int index = 0; index < BUS_OUTPUTS; index++) begin
        if ($isunknown(bus_outputs[index])) begin
          bus_unknown[index]++;
          if (bus_first[index] < 0) begin
            bus_first[index] = bus_samples;
          end
        end
        bus_high[index] += bus_outputs[index] === 1'b1;
      end
      bus_samples++;
    end
  end

  // resets
  // Both resets are held from power-up for longer than the specified 16 cycles, and the checks start
  // at the 16th edge. A core reset alone and a bus reset alone follow, each of the specified length and
  // each followed by a quiet run.
  initial begin
    int failed;

    void'($urandom(1));
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_checking <= 1'b1;
        repeat (POWER_UP_CYCLES - RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge bus_clk);
        bus_checking <= 1'b1;
        repeat (POWER_UP_CYCLES - RESET_CYCLES) @(posedge bus_clk);
        @(negedge bus_clk);
        bus_rst_n <= 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge core_clk);

    @(negedge core_clk);
    core_rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);

    @(negedge bus_clk);
    bus_rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge bus_clk);
    @(negedge bus_clk);
    bus_rst_n <= 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    failed = 0;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (core_unknown[index]) begin
        failed++;
        $display("%s unknown in %0d of %0d core cycles, first in cycle %0d  FAIL", core_name(index),
                 core_unknown[index], core_samples, core_first[index]);
      end else begin
        $display("%s known in %0d core cycles, high in %0d  pass", core_name(index), core_samples,
                 core_high[index]);
      end
    end
    for (int index = 0; index < BUS_OUTPUTS; index++) begin
      if (bus_unknown[index]) begin
        failed++;
        $display("%s unknown in %0d of %0d bus cycles, first in cycle %0d  FAIL", bus_name(index),
                 bus_unknown[index], bus_samples, bus_first[index]);
      end else begin
        $display("%s known in %0d bus cycles, high in %0d  pass", bus_name(index), bus_samples,
                 bus_high[index]);
      end
    end

    // the readies must rise after the walk, or the run never left reset
    for (int index = 0; index < 4; index += 3) begin
      if (!core_high[index]) begin
        failed++;
        $display("%s never high after the walk  FAIL", core_name(index));
      end
    end

    if (failed) begin
      $error("RESET X FAIL: %0d faults after reset", failed);
    end else begin
      $display("RESET X PASS: %0d core and %0d bus cycles after reset", core_samples, bus_samples);
    end
    $finish;
  end

endmodule
