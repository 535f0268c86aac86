// what a slice's ports can see of the slot timer and the configuration fan-out, assumed by the slice's
// own proofs and proved at the top in parts that keep the same state
module slice_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       tick_valid,
  input logic [9:0] tick_pos,
  input logic       tick_swap,
  input logic       cfg_valid,
  input logic [1:0] cfg_kind
);

  logic       shadow_write;
  logic       shadow_before;
  logic [1:0] word_slot;
  logic       swapped;

  assign shadow_write = cfg_valid && cfg_kind == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_before <= 1'b0;
      word_slot <= '0;
      swapped <= 1'b0;
    end else begin
      shadow_before <= shadow_write;
      if (tick_valid) begin
        word_slot <= tick_pos[1:0] + 2'd1;
      end
      if (tick_swap) begin
        swapped <= 1'b1;
      end
    end
  end

  // ticks step through the slots of a word in order from reset, and shadow writes come back to back only
  // before the first swap, while the crossing drains what the table walk held
  logic tick_in_order;
  logic writes_apart;

  assign tick_in_order = !tick_valid || tick_pos[1:0] == word_slot;
  assign writes_apart = !swapped || !(shadow_write && shadow_before);

  always @(posedge clk) begin
    if (rst_n) begin
      assume (tick_in_order);
`ifndef FREE_WRITES
      assume (writes_apart);
`endif
    end
  end

endmodule
