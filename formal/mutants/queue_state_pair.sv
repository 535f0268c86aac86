// the queue state beside a mutant copy that may read its tables in more cycles, on the same inputs
// The tables of both are taken out. A read of the design returns one word to both, and a read that only the
// mutant makes returns a free word, so a proof holds for every content of the tables. The flow pipe takes a
// slot's result only in the cycle after slot_issue outside a reset, and a pop's fields count only with pop_valid.
module queue_state_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        walk_active,
  input  logic [6:0]  walk_addr,
  input  logic        pick_valid,
  input  logic [7:0]  pick_flow,
  input  logic        response_valid,
  input  logic [7:0]  response_flow,
  input  logic [20:0] response_addr,
  input  logic [13:0] response_length,
  input  logic        enqueue_valid,
  input  logic [7:0]  enqueue_flow,
  input  logic [20:0] enqueue_addr,
  input  logic [13:0] enqueue_length,
  input  logic        slot_valid,
  input  logic [7:0]  slot_flow,
  input  logic        slot_block,
  input  logic [63:0] spare_word0,
  input  logic [63:0] spare_word1
);

  logic        enqueue_issue [2];
  logic        slot_read [2];
  logic        slot_issue [2];
  logic        slot_nonempty [2];
  logic        slot_tag [2];
  logic [13:0] slot_length [2];
  logic        pop_valid [2];
  logic [7:0]  pop_flow [2];
  logic [20:0] pop_addr [2];
  logic [13:0] pop_length [2];
  logic        pop_follows [2];

  tms_slice_queue_state u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .walk_active     (walk_active),
    .walk_addr       (walk_addr),
    .pick_valid      (pick_valid),
    .pick_flow       (pick_flow),
    .response_valid  (response_valid),
    .response_flow   (response_flow),
    .response_addr   (response_addr),
    .response_length (response_length),
    .enqueue_valid   (enqueue_valid),
    .enqueue_flow    (enqueue_flow),
    .enqueue_addr    (enqueue_addr),
    .enqueue_length  (enqueue_length),
    .enqueue_issue   (enqueue_issue[0]),
    .slot_valid      (slot_valid),
    .slot_flow       (slot_flow),
    .slot_block      (slot_block),
    .slot_read       (slot_read[0]),
    .slot_issue      (slot_issue[0]),
    .slot_nonempty   (slot_nonempty[0]),
    .slot_tag        (slot_tag[0]),
    .slot_length     (slot_length[0]),
    .pop_valid       (pop_valid[0]),
    .pop_flow        (pop_flow[0]),
    .pop_addr        (pop_addr[0]),
    .pop_length      (pop_length[0]),
    .pop_follows     (pop_follows[0])
  );

  tms_slice_queue_state_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .walk_active     (walk_active),
    .walk_addr       (walk_addr),
    .pick_valid      (pick_valid),
    .pick_flow       (pick_flow),
    .response_valid  (response_valid),
    .response_flow   (response_flow),
    .response_addr   (response_addr),
    .response_length (response_length),
    .enqueue_valid   (enqueue_valid),
    .enqueue_flow    (enqueue_flow),
    .enqueue_addr    (enqueue_addr),
    .enqueue_length  (enqueue_length),
    .enqueue_issue   (enqueue_issue[1]),
    .slot_valid      (slot_valid),
    .slot_flow       (slot_flow),
    .slot_block      (slot_block),
    .slot_read       (slot_read[1]),
    .slot_issue      (slot_issue[1]),
    .slot_nonempty   (slot_nonempty[1]),
    .slot_tag        (slot_tag[1]),
    .slot_length     (slot_length[1]),
    .pop_valid       (pop_valid[1]),
    .pop_flow        (pop_flow[1]),
    .pop_addr        (pop_addr[1]),
    .pop_length      (pop_length[1]),
    .pop_follows     (pop_follows[1])
  );

  // words for the mutant's tables, joined to its read ports by the proof's script
  logic        design_read0;
  logic        design_read1;
  logic [63:0] mutant_word0;
  logic [63:0] mutant_word1;

  always_ff @(posedge clk) begin
    design_read0 <= u_design.g_bank[0].u_table.ren_in;
    design_read1 <= u_design.g_bank[1].u_table.ren_in;
  end

  assign mutant_word0 = design_read0 ? u_design.g_bank[0].u_table.rdata_out : spare_word0;
  assign mutant_word1 = design_read1 ? u_design.g_bank[1].u_table.rdata_out : spare_word1;

  // the reset is held at the first edge
  logic started = 1'b0;
  logic slot_result;

  // as the flow pipe's own read_valid, which a reset clears
  always_ff @(posedge clk) begin
    started <= 1'b1;
    slot_result <= rst_n && slot_issue[0];
  end

  always @(posedge clk) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always @(posedge clk) begin
    if (started) begin
      assert (enqueue_issue[0] == enqueue_issue[1]);
      assert (slot_read[0] == slot_read[1]);
      assert (slot_issue[0] == slot_issue[1]);
      assert (!slot_result || slot_nonempty[0] == slot_nonempty[1]);
      assert (!slot_result || slot_tag[0] == slot_tag[1]);
      assert (!slot_result || slot_length[0] == slot_length[1]);
      assert (pop_valid[0] == pop_valid[1]);
      assert (!pop_valid[0] || pop_flow[0] == pop_flow[1]);
      assert (!pop_valid[0] || pop_addr[0] == pop_addr[1]);
      assert (!pop_valid[0] || pop_length[0] == pop_length[1]);
      assert (!pop_valid[0] || pop_follows[0] == pop_follows[1]);

      // the mutant reads whatever the design reads, and writes alike
      assert (!u_design.g_bank[0].u_table.ren_in
              || u_mutant.g_bank[0].u_table.ren_in && u_design.g_bank[0].u_table.raddr_in == u_mutant.g_bank[0].u_table.raddr_in);
      assert (!u_design.g_bank[1].u_table.ren_in
              || u_mutant.g_bank[1].u_table.ren_in && u_design.g_bank[1].u_table.raddr_in == u_mutant.g_bank[1].u_table.raddr_in);
      assert (u_design.g_bank[0].u_table.wen_in == u_mutant.g_bank[0].u_table.wen_in);
      assert (u_design.g_bank[1].u_table.wen_in == u_mutant.g_bank[1].u_table.wen_in);
      assert (!u_design.g_bank[0].u_table.wen_in
              || u_design.g_bank[0].u_table.waddr_in == u_mutant.g_bank[0].u_table.waddr_in
                 && u_design.g_bank[0].u_table.wdata_in == u_mutant.g_bank[0].u_table.wdata_in);
      assert (!u_design.g_bank[1].u_table.wen_in
              || u_design.g_bank[1].u_table.waddr_in == u_mutant.g_bank[1].u_table.waddr_in
                 && u_design.g_bank[1].u_table.wdata_in == u_mutant.g_bank[1].u_table.wdata_in);
    end
  end

endmodule
