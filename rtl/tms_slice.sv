module tms_slice #(
  parameter int FETCH_ENTRIES = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  // read only by the chains that the layout stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        tick_valid,
  input  logic [9:0]  tick_pos,
  input  logic        tick_swap,
  output logic        slot_hold,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_kind,
  input  logic [7:0]  cfg_index,
  input  logic [31:0] cfg_data,
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [7:0]  enq_flow,
  input  logic [20:0] enq_addr,
  input  logic [13:0] enq_length,
  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [7:0]  deq_flow,
  output logic [20:0] deq_addr,
  output logic [13:0] deq_length,
  output logic        deq_fetch_follows,
  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [20:0] fetch_req_addr,
  input  logic        fetch_rsp_valid,
  output logic        fetch_rsp_ready,
  input  logic [36:0] fetch_rsp_data,
  input  logic [63:0] port_ready,
  output logic        pick_valid,
  output logic [5:0]  pick_port,
  output logic        busy,
  output logic [10:0] active_length,
  output logic [10:0] shadow_length,
  output logic [15:0] untracked_count,
  output logic [15:0] link_error_count
);

  localparam int DEQ_DEPTH = 4;

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  // reset register
  // The reset reaches the far slices across the spine with little of the period left, so it is
  // registered here like every other input, and the slice leaves reset one edge after the top.
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // driven by the chains once the layout stitches them
  assign scan_out = '0;

  // input registers
  logic        tick_valid_q;
  logic [9:0]  tick_pos_q;
  logic        tick_swap_q;
  logic        cfg_valid_q;
  logic [1:0]  cfg_kind_q;
  logic [7:0]  cfg_index_q;
  logic [31:0] cfg_data_q;
  logic        cfg_clk;
  logic [63:0] port_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_valid_q <= 1'b0;
      tick_pos_q <= '0;
      tick_swap_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      port_ready_q <= '0;
    end else begin
      tick_valid_q <= tick_valid;
      tick_pos_q <= tick_pos;
      tick_swap_q <= tick_swap;
      cfg_valid_q <= cfg_valid;
      port_ready_q <= port_ready;
    end
  end

  tms_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_kind_q <= '0;
      cfg_index_q <= '0;
      cfg_data_q <= '0;
    end else begin
      cfg_kind_q <= cfg_kind;
      cfg_index_q <= cfg_index;
      cfg_data_q <= cfg_data;
    end
  end

  // table walk, clearing the flow and queue tables in 128 cycles
  logic       walk_active;
  logic [6:0] walk_addr;
  logic       open_next;

  assign open_next = !walk_active || walk_addr == 7'd127;
  assign busy = walk_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_addr <= '0;
    end else if (walk_active) begin
      walk_addr <= walk_addr + 7'd1;
      walk_active <= walk_addr != 7'd127;
    end
  end

  // units
  logic        slot_valid;
  logic [7:0]  slot_flow;
  logic        slot_block;
  logic        slot_read;
  logic        slot_issue;
  logic        slot_nonempty;
  logic        slot_tag;
  logic [13:0] slot_length;
  logic        commit_valid;
  logic [7:0]  commit_flow;
  logic        pick_enable;
  logic        select_valid;
  logic [7:0]  select_flow;
  logic        tracker_room;
  logic        response_valid;
  logic [7:0]  response_flow;
  logic [20:0] response_addr;
  logic [13:0] response_length;
  logic        enqueue_valid;
  logic [42:0] enqueue_entry;
  logic        enqueue_issue;
  logic        pop_valid;
  logic [7:0]  pop_flow;
  logic [20:0] pop_addr;
  logic [13:0] pop_length;
  logic        pop_follows;
  logic        deq_in_ready;
  logic [$clog2(DEQ_DEPTH+1)-1:0] deq_count;

  tms_slice_frame_reader u_frame_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tick_valid    (tick_valid_q),
    .tick_pos      (tick_pos_q),
    .tick_swap     (tick_swap_q),
    .cfg_valid     (cfg_valid_q),
    .cfg_kind      (cfg_kind_q),
    .cfg_index     (cfg_index_q),
    .cfg_data      (cfg_data_q),
    .slot_issue    (slot_issue),
    .slot_valid    (slot_valid),
    .slot_flow     (slot_flow),
    .slot_hold     (slot_hold),
    .active_length (active_length),
    .shadow_length (shadow_length)
  );

  tms_slice_flow_pipe u_flow_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .walk_active    (walk_active),
    .walk_addr      (walk_addr),
    .slot_valid     (slot_valid),
    .slot_flow      (slot_flow),
    .slot_read      (slot_read),
    .slot_issue     (slot_issue),
    .slot_block     (slot_block),
    .limit_valid    (cfg_valid_q && cfg_kind_q == 2'd1),
    .limit_flow     (cfg_index_q),
    .limit_value    (cfg_data_q[15:0]),
    .queue_nonempty (slot_nonempty),
    .queue_tag      (slot_tag),
    .queue_length   (slot_length),
    .commit_valid   (commit_valid),
    .commit_flow    (commit_flow)
  );

  tms_slice_fifo #(
    .WIDTH (43),
    .DEPTH (2)
  ) u_enqueue_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open_next (open_next),
    .in_valid  (enq_valid),
    .in_ready  (enq_ready),
    .in_data   ({enq_length, enq_addr, enq_flow}),
    .out_valid (enqueue_valid),
    .out_ready (enqueue_issue),
    .out_data  (enqueue_entry),
    // the input queues need no fill count
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  tms_slice_queue_state u_queue_state (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .walk_active     (walk_active),
    .walk_addr       (walk_addr),
    .pick_valid      (select_valid),
    .pick_flow       (select_flow),
    .response_valid  (response_valid),
    .response_flow   (response_flow),
    .response_addr   (response_addr),
    .response_length (response_length),
    .enqueue_valid   (enqueue_valid),
    .enqueue_flow    (enqueue_entry[7:0]),
    .enqueue_addr    (enqueue_entry[28:8]),
    .enqueue_length  (enqueue_entry[42:29]),
    .enqueue_issue   (enqueue_issue),
    .slot_valid      (slot_valid),
    .slot_flow       (slot_flow),
    .slot_block      (slot_block),
    .slot_read       (slot_read),
    .slot_issue      (slot_issue),
    .slot_nonempty   (slot_nonempty),
    .slot_tag        (slot_tag),
    .slot_length     (slot_length),
    .pop_valid       (pop_valid),
    .pop_flow        (pop_flow),
    .pop_addr        (pop_addr),
    .pop_length      (pop_length),
    .pop_follows     (pop_follows)
  );

  // a pick needs room for its request in the output queue and for its fetch in the tracker, and it waits
  // while a fetch response takes the queue table
  assign pick_enable = !walk_active
                    && deq_count + 3'(pick_valid) < 3'(DEQ_DEPTH)
                    && tracker_room
                    && !response_valid;

  tms_slice_pick u_pick (
    .clk          (clk),
    .rst_n        (rst_n),
    .commit_valid (commit_valid),
    .commit_flow  (commit_flow),
    .port_ready   (port_ready_q),
    .pick_enable  (pick_enable),
    .select_valid (select_valid),
    .select_flow  (select_flow),
    .pick_valid   (pick_valid),
    .pick_port    (pick_port)
  );

  tms_slice_fifo #(
    .WIDTH (44),
    .DEPTH (DEQ_DEPTH)
  ) u_dequeue_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open_next (1'b1),
    .in_valid  (pop_valid),
    .in_ready  (deq_in_ready),
    .in_data   ({pop_follows, pop_length, pop_addr, pop_flow}),
    .out_valid (deq_valid),
    .out_ready (deq_ready),
    .out_data  ({deq_fetch_follows, deq_length, deq_addr, deq_flow}),
    .count     (deq_count)
  );

  tms_slice_fetch_tracker #(
    .ENTRIES (FETCH_ENTRIES)
  ) u_fetch_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .open_next        (open_next),
    .push_valid       (pop_valid && pop_follows),
    .push_flow        (pop_flow),
    .push_addr        (pop_addr),
    .pick_pending     (pick_valid),
    .room             (tracker_room),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_addr   (fetch_req_addr),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_ready  (fetch_rsp_ready),
    .fetch_rsp_data   (fetch_rsp_data),
    .response_valid   (response_valid),
    .response_flow    (response_flow),
    .response_addr    (response_addr),
    .response_length  (response_length),
    .untracked_count  (untracked_count),
    .link_error_count (link_error_count)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop_valid || deq_in_ready);
    end
  end

endmodule
