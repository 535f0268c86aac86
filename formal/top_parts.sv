// the slice rules at the top, proved in parts that meet at the signal settled
`ifndef SETTLE_EDGES
`define SETTLE_EDGES 32
`endif

// edges since the end of the table walk, counted to SETTLE_EDGES
module walk_settled (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       walk_done,
  output logic [9:0] count = '0,
  output logic       settled
);

  always_ff @(posedge clk) begin
    if (!rst_n || !walk_done) begin
      count <= '0;
    end else if (!settled) begin
      count <= count + 10'd1;
    end
  end

  assign settled = count == 10'(`SETTLE_EDGES);

  always_comb begin
    assert (count <= 10'(`SETTLE_EDGES));
    assert (walk_done || count == 10'd0);
  end

endmodule

// slot timer: ticks in order, and no swap until the walk has settled
module top_timer_part (
  input logic       clk,
  input logic       rst_n,
  input logic       walk_done,
  input logic [6:0] walk_count,
  input logic [9:0] settle_count,
  input logic       settled,
  input logic [7:0] wait_count,
  input logic       wait_over,
  input logic [9:0] position,
  input logic       swap_taken,
  input logic       tick_valid,
  input logic [9:0] tick_pos,
  input logic       tick_swap
);

  // the same state as the slice rules keep
  logic [1:0] word_slot;
  logic       swapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_slot <= '0;
      swapped <= 1'b0;
    end else begin
      if (tick_valid) begin
        word_slot <= tick_pos[1:0] + 2'd1;
      end
      if (tick_swap) begin
        swapped <= 1'b1;
      end
    end
  end

  logic tick_in_order;
  logic swap_settled;

  assign tick_in_order = !tick_valid || tick_pos[1:0] == word_slot;
  assign swap_settled = !swapped || settled;

  // strengthening invariants
  logic count_over;
  logic before_walk;
  logic before_settled;
  logic slot_follows;

  assign count_over = wait_over == (wait_count == 8'd0);
  assign before_walk = walk_done
                       || (position == 10'd0 && !tick_valid && !tick_swap && !swap_taken
                           && 9'(wait_count) + 9'(walk_count) >= 9'd128);
  assign before_settled = settled || (position <= settle_count && !tick_swap && !swap_taken && !swapped);
  assign slot_follows = word_slot == (tick_valid ? tick_pos[1:0] : position[1:0])
                        && (!tick_valid || tick_pos[1:0] + 2'd1 == position[1:0]);

  always_comb begin
    if (rst_n) begin
      assert (tick_in_order);
      assert (swap_settled);
      assert (count_over);
      assert (before_walk);
      assert (before_settled);
      assert (slot_follows);
    end
  end

endmodule

// configuration crossing and fan-out: no back-to-back shadow writes once the walk has settled
module top_crossing_part (
  input logic            clk,
  input logic            rst_n,
  input logic            core_rst_n,
  input logic            settled,
  input logic [9:0]      settle_count,
  input logic            walk_done,
  input logic [6:0]      walk_count,
  input logic [1:0]      core_edges,
  input logic [1:0]      core_resets,
  input logic [1:0]      bus_resets,
  input logic            bus_clk,
  input logic            bus_rst_n,
  input logic            bus_write,
  input logic            bus_ready,
  input logic            bus_clear,
  input logic            bus_run,
  input logic            bus_request,
  input logic            bus_ack,
  input logic            core_request_first,
  input logic            core_request_seen,
  input logic            core_ack_first,
  input logic            core_ack_seen,
  input logic [3:0]      write_count,
  input logic [3:0]      write_gray,
  input logic [3:0]      read_first,
  input logic [3:0]      read_seen,
  input logic            core_clear,
  input logic            core_run,
  input logic            core_request,
  input logic            core_ack,
  input logic            bus_request_first,
  input logic            bus_request_seen,
  input logic            bus_ack_first,
  input logic            bus_ack_seen,
  input logic [3:0]      read_count,
  input logic [3:0]      read_gray,
  input logic [3:0]      write_first,
  input logic [3:0]      write_seen,
  input logic            pop,
  input logic            command_valid,
  input logic [3:0]      station_slice_write,
  input logic [7:0]      slice_cfg_valid,
  input logic [3:0][1:0] column_kind
);

  function automatic logic [3:0] binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray};
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic shadow_write;
    logic shadow_before;

    assign shadow_write = slice_cfg_valid[s] && column_kind[s % 4] == 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_before <= 1'b0;
      end else begin
        shadow_before <= shadow_write;
      end
    end

`ifndef PROTOCOL_PART
    always_comb begin
      if (rst_n) begin
        assert (!settled || !(shadow_write && shadow_before));
      end
    end
`endif
  end

  logic core_started;

  crossing_protocol u_protocol (.*);

`ifndef PROTOCOL_PART
  // drain counts what the core side has still to pop, twice for each word that it sees, and once more for
  // a write that could be pushed before the next core edge. A core edge lowers it by one while it is
  // above 3, a bus edge never raises it, and pops come back to back only while it is above 3.
  logic       in_first;
  logic       in_bus;
  logic       bus_due;
  logic [3:0] backlog;
  logic [5:0] drain;

  assign backlog = binary(write_seen) - read_count;
  assign in_bus = write_gray != write_first;
  assign in_first = write_first != write_seen;
  assign bus_due = core_edges == 2'd2 && !in_first && !in_bus;
  assign drain = {1'b0, backlog, 1'b0} + {4'd0, in_first, 1'b0} + 6'(in_bus) + 6'(bus_due);

  always_comb begin
    if (core_started && core_run) begin
      assert (drain <= 6'd3 || 7'(drain) + 7'(settle_count) <= 7'd17);
    end
    if (core_started && settle_count >= 10'(`SETTLE_EDGES - 5)) begin
      assert (!(pop && command_valid));
    end
    if (core_started && settle_count >= 10'(`SETTLE_EDGES - 4)) begin
      assert (!(command_valid && station_slice_write[0]));
    end
    for (int k = 0; k < 3; k++) begin
      if (core_started && settle_count >= 10'(`SETTLE_EDGES - 3 + k)) begin
        assert (!(station_slice_write[k] && station_slice_write[k+1]));
      end
    end
  end
`endif

endmodule
