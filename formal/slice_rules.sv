// what a slice's ports can see of the slot timer and the configuration fan-out, assumed by the slice's
// own proofs
module slice_rules #(
  parameter int LONGEST_RUN = 2
) (
  input logic       clk,
  input logic       rst_n,
  input logic       tick_valid,
  input logic [9:0] tick_pos,
  input logic       tick_swap,
  input logic       cfg_valid,
  input logic [1:0] cfg_kind
);

  logic       shadow_write;
  logic [2:0] write_run;
  logic [1:0] word_slot;
  logic       swapped;

  assign shadow_write = cfg_valid && cfg_kind == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_run <= '0;
      word_slot <= '0;
      swapped <= 1'b0;
    end else begin
      if (!shadow_write) begin
        write_run <= '0;
      end else if (write_run != 3'd7) begin
        write_run <= write_run + 3'd1;
      end
      if (tick_valid) begin
        word_slot <= tick_pos[1:0] + 2'd1;
      end
      if (tick_swap) begin
        swapped <= 1'b1;
      end
    end
  end

  // ticks step through the slots of a word in order from reset, and after the first swap shadow writes come
  // at most two in a row
  // The top's proof keeps them apart after the swap only with ideal synchronizers. The constraints let each
  // Gray pointer bit of the crossing arrive up to one core period late, so two pops can meet, but three
  // pointer steps still span more than three core periods. Two bus periods less one core period is
  // 3.824 ns against 3.528 ns at 850 MHz, and 4.0 ns against 3.0 ns at 1 GHz, so the bound is the same
  // at both clock ratios.
  logic tick_in_order;
  logic runs_short;

  assign tick_in_order = !tick_valid || tick_pos[1:0] == word_slot;
  assign runs_short = !swapped || !shadow_write || write_run < 3'(LONGEST_RUN);

  always @(posedge clk) begin
    if (rst_n) begin
      assume (tick_in_order);
`ifndef FREE_WRITES
      assume (runs_short);
`endif
    end
  end

endmodule
