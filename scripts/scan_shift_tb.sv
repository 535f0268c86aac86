`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam real PERIOD_NS = 10.0;
  localparam int CHECKED_BITS = 200;
  localparam int CYCLES = SCAN_LONGEST + CHECKED_BITS;

  logic clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic [SCAN_WIDTH-1:0] sent [CYCLES];
  logic [SCAN_WIDTH-1:0] seen [CYCLES];

  // Functional inputs are left open, so any path from them into the shift shows as X. The resets are held
  // asserted, since a synchronous reset acts on the functional data path only.
  `SCAN_TOP dut (
    .core_clk   (clock),
    .core_rst_n (1'b0),
`ifdef SCAN_BUS_DOMAIN
    .bus_clk    (clock),
    .bus_rst_n  (1'b0),
`endif
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  initial begin
    int seed;
    int failed;
    int misses;
    int first_miss;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_in = 'x;

    // drive at the falling edge, sample before the drive
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      for (int bit_index = 0; bit_index < SCAN_WIDTH; bit_index++) begin
        sent[cycle][bit_index] = 1'($urandom);
      end
      scan_in = sent[cycle];
    end

    // bit t of the pattern leaves after exactly LENGTH rising edges, inverted once for each flop
    failed = 0;
    for (int chain = 0; chain < SCAN_WIDTH; chain++) begin
      misses = 0;
      first_miss = -1;
      for (int cycle = SCAN_LENGTH[chain]; cycle < SCAN_LENGTH[chain] + CHECKED_BITS; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - SCAN_LENGTH[chain]][chain] ^ SCAN_INVERTS[chain])) begin
          misses++;
          if (first_miss < 0) begin
            first_miss = cycle;
          end
        end
      end
      $display("chain %2d  %5d flops  %s  %0d bits  %0d misses%s  %s", chain, SCAN_LENGTH[chain],
               SCAN_INVERTS[chain] ? "inverting" : "true     ", CHECKED_BITS, misses,
               first_miss < 0 ? "" : $sformatf(" (first at cycle %0d, seen %b)", first_miss,
                                               seen[first_miss][chain]),
               misses ? "FAIL" : "pass");
      if (misses) begin
        failed++;
      end
    end

    if (failed) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, SCAN_WIDTH);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains at %0.1f ns", SCAN_WIDTH, PERIOD_NS);
    end
    $finish;
  end

endmodule
