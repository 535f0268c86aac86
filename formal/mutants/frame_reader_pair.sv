// the frame reader beside a mutant copy, on the same inputs, with the frame tables of both taken out: the
// mutant reads the words that the design reads, and both must drive the tables' pins alike
module frame_reader_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick_valid,
  input  logic [9:0]  tick_pos,
  input  logic        tick_swap,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_kind,
  input  logic [7:0]  cfg_index,
  input  logic [31:0] cfg_data,
  input  logic        slot_issue
);

  logic        slot_valid [2];
  logic [7:0]  slot_flow [2];
  logic        slot_hold [2];
  logic [10:0] active_length [2];
  logic [10:0] shadow_length [2];

  tms_slice_frame_reader u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tick_valid    (tick_valid),
    .tick_pos      (tick_pos),
    .tick_swap     (tick_swap),
    .cfg_valid     (cfg_valid),
    .cfg_kind      (cfg_kind),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .slot_issue    (slot_issue),
    .slot_valid    (slot_valid[0]),
    .slot_flow     (slot_flow[0]),
    .slot_hold     (slot_hold[0]),
    .active_length (active_length[0]),
    .shadow_length (shadow_length[0])
  );

  tms_slice_frame_reader_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tick_valid    (tick_valid),
    .tick_pos      (tick_pos),
    .tick_swap     (tick_swap),
    .cfg_valid     (cfg_valid),
    .cfg_kind      (cfg_kind),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .slot_issue    (slot_issue),
    .slot_valid    (slot_valid[1]),
    .slot_flow     (slot_flow[1]),
    .slot_hold     (slot_hold[1]),
    .active_length (active_length[1]),
    .shadow_length (shadow_length[1])
  );

  // the reset is held at the first edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @(posedge clk) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

`ifdef TICK_RULE
  // what the slot timer gives every slice, proved at the top
  slice_rules u_rules (
    .clk        (clk),
    .rst_n      (rst_n),
    .tick_valid (tick_valid),
    .tick_pos   (tick_pos),
    .tick_swap  (tick_swap),
    .cfg_valid  (cfg_valid),
    .cfg_kind   (cfg_kind)
  );
`endif

  // The slot's flow counts only with its valid and outside a reset where every user of the port reads it so. In
  // the first cycle of a reset the slice's tick register can still hold a tick, while every register that
  // takes the slot is itself in reset.
  logic flow_differs;

`ifdef FLOW_WITH_VALID
  assign flow_differs = rst_n && slot_valid[0] && slot_flow[0] != slot_flow[1];
`else
  assign flow_differs = slot_flow[0] != slot_flow[1];
`endif

`ifdef LOAD_LEMMAS
  // Steps for the prover: up to the first tick of slot 3 after a reset, no exchange has been taken, so no
  // slot credits and the slot queue stays empty, and only then can the current words differ.
  logic word_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_done <= 1'b0;
    end else if (tick_valid && tick_pos[1:0] == 2'd3) begin
      word_done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (started && rst_n && !word_done) begin
      assert (u_design.active_length == '0);
      assert (!u_design.swap_pending || !tick_valid || tick_pos[1:0] != 2'd0);
      assert (u_design.slot_count == '0 && u_mutant.slot_count == '0);
    end
    if (started && rst_n && u_design.current_word != u_mutant.current_word) begin
      assert (!word_done);
    end
  end
`endif

  always @(posedge clk) begin
    if (started) begin
      assert (slot_valid[0] == slot_valid[1]);
      assert (!flow_differs);
      assert (slot_hold[0] == slot_hold[1]);
      assert (active_length[0] == active_length[1]);
      assert (shadow_length[0] == shadow_length[1]);
      assert (u_design.g_table[0].u_table.ce_in == u_mutant.g_table[0].u_table.ce_in);
      assert (u_design.g_table[0].u_table.we_in == u_mutant.g_table[0].u_table.we_in);
      assert (u_design.g_table[0].u_table.addr_in == u_mutant.g_table[0].u_table.addr_in);
      assert (u_design.g_table[0].u_table.wd_in == u_mutant.g_table[0].u_table.wd_in);
      assert (u_design.g_table[1].u_table.ce_in == u_mutant.g_table[1].u_table.ce_in);
      assert (u_design.g_table[1].u_table.we_in == u_mutant.g_table[1].u_table.we_in);
      assert (u_design.g_table[1].u_table.addr_in == u_mutant.g_table[1].u_table.addr_in);
      assert (u_design.g_table[1].u_table.wd_in == u_mutant.g_table[1].u_table.wd_in);
    end
  end

endmodule
