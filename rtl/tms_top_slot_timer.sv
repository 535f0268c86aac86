module tms_top_slot_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] slot_hold,
  input  logic       interval_write,
  input  logic       swap_write,
  input  logic [7:0] write_data,
  output logic       tick_valid,
  output logic [9:0] tick_pos,
  output logic       tick_swap,
  output logic [7:0] slot_interval,
  output logic       swap_pending
);

  localparam int FIRST_TICK = 128;
  localparam logic [9:0] SWAP_POSITION = 10'd1008;

  logic       hold;
  logic [7:0] wait_count;
  logic       wait_over;
  logic [7:0] reload;
  logic [9:0] position;
  logic       swap_taken;
  logic       due;
  logic       swap_now;
  logic       frame_start;

  // the gap after a tick uses the interval in force at that tick, and 0 counts as 1
  assign reload = slot_interval == 8'd0 ? 8'd0 : slot_interval - 8'd1;
  assign due = !hold && wait_over;
  assign swap_now = due && position == SWAP_POSITION && swap_pending;
  assign frame_start = due && position == 10'd0 && swap_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      wait_count <= 8'(FIRST_TICK);
      wait_over <= 1'b0;
      position <= '0;
      slot_interval <= 8'd1;
      swap_pending <= 1'b0;
      swap_taken <= 1'b0;
      tick_valid <= 1'b0;
      tick_pos <= '0;
      tick_swap <= 1'b0;
    end else begin
      hold <= |slot_hold;
      tick_valid <= due;
      tick_swap <= swap_now;
      if (interval_write) begin
        slot_interval <= write_data;
      end

      // a held slot stops the count, so every later tick moves back
      if (due) begin
        wait_count <= reload;
        wait_over <= reload == 8'd0;
        tick_pos <= position;
        position <= position + 10'd1;
      end else if (!hold && !wait_over) begin
        wait_count <= wait_count - 8'd1;
        wait_over <= wait_count == 8'd1;
      end

      // a swap request is taken at position 1008 and cleared at the next position 0
      if (frame_start) begin
        swap_pending <= 1'b0;
        swap_taken <= 1'b0;
      end else begin
        if (swap_write) begin
          swap_pending <= 1'b1;
        end
        if (swap_now) begin
          swap_taken <= 1'b1;
        end
      end
    end
  end

endmodule
