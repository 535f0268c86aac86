module tms_slice_queue_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  output logic        enqueue_issue,
  input  logic        slot_valid,
  input  logic [7:0]  slot_flow,
  input  logic        slot_block,
  output logic        slot_read,
  output logic        slot_issue,
  output logic        slot_nonempty,
  output logic        slot_tag,
  output logic [13:0] slot_length,
  output logic        pop_valid,
  output logic [7:0]  pop_flow,
  output logic [20:0] pop_addr,
  output logic [13:0] pop_length,
  output logic        pop_follows
);

  // queue word fields
  localparam int HEAD_LSB = 0;
  localparam int TAIL_LSB = 21;
  localparam int LENGTH_LSB = 42;
  localparam int COUNT_LSB = 56;
  localparam int TAG_BIT = 63;

  localparam logic [1:0] OP_SLOT = 2'd0;
  localparam logic [1:0] OP_POP = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_ENQUEUE = 2'd3;

  // requests by bank
  logic [1:0] pick_here;
  logic [1:0] response_here;
  logic [1:0] enqueue_here;
  logic [1:0] slot_here;
  logic [1:0] slot_waits;
  logic [1:0] enqueue_allowed;
  logic [2:0] enqueue_history [2];

  // bank results in the cycle after the read
  logic [63:0] word [2];
  logic [1:0]  op_valid;
  logic [1:0]  op_kind [2];
  logic [6:0]  op_addr [2];
  logic        slot_bank;
  logic        pop_bank;
  logic        pop_pending;

  for (genvar b = 0; b < 2; b++) begin : g_request
    assign pick_here[b] = pick_valid && pick_flow[0] == b[0];
    assign response_here[b] = response_valid && response_flow[0] == b[0];
    assign slot_waits[b] = slot_valid && slot_flow[0] == b[0];
    assign enqueue_allowed[b] = !slot_waits[b] || enqueue_history[b] == 3'b000;
    assign enqueue_here[b] = enqueue_valid && enqueue_flow[0] == b[0] && enqueue_allowed[b];
    assign slot_here[b] = slot_waits[b] && !slot_block;
  end

  // A response is always granted, since picks wait while one is held. A pick takes its bank late in the
  // cycle and overrides enqueues and slots. Each grant tests its valid first, because an idle slot names an
  // unknown flow in simulation.
  assign enqueue_issue = enqueue_valid
                      && enqueue_here[enqueue_flow[0]]
                      && !response_here[enqueue_flow[0]]
                      && !pick_here[enqueue_flow[0]];
  assign slot_read = slot_valid
                  && slot_here[slot_flow[0]]
                  && !response_here[slot_flow[0]]
                  && !enqueue_here[slot_flow[0]];
  assign slot_issue = slot_read && !pick_here[slot_flow[0]];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        early_read;
    logic [6:0]  early_addr;
    logic [1:0]  early_kind;
    logic [20:0] early_data_addr;
    logic [13:0] early_data_length;
    logic        read_enable;
    logic [6:0]  read_addr;
    logic [63:0] read_data;

    logic [20:0] op_data_addr;
    logic [13:0] op_data_length;
    logic        op_clk;

    logic        back_valid;
    logic [6:0]  back_addr;
    logic [63:0] back_word;
    logic        back_clk;
    logic        written_valid;
    logic [6:0]  written_addr;
    logic [63:0] written_word;
    logic        written_clk;

    logic        hit_back;
    logic        hit_written;
    logic [20:0] head;
    logic [20:0] tail;
    logic [6:0]  count;
    logic        tag;
    logic [63:0] word_next;
    logic        write_back;

    always_comb begin
      early_read = 1'b1;
      early_addr = slot_flow[7:1];
      early_kind = OP_SLOT;
      early_data_addr = enqueue_addr;
      early_data_length = enqueue_length;
      if (response_here[b]) begin
        early_addr = response_flow[7:1];
        early_kind = OP_RESPONSE;
        early_data_addr = response_addr;
        early_data_length = response_length;
      end else if (enqueue_here[b]) begin
        early_addr = enqueue_flow[7:1];
        early_kind = OP_ENQUEUE;
      end else if (!slot_here[b]) begin
        early_read = 1'b0;
      end
    end

    assign read_enable = pick_here[b] || early_read;
    assign read_addr = pick_here[b] ? pick_flow[7:1] : early_addr;

    tms_state_rf u_table (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_addr),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (walk_active || back_valid),
      .waddr_in  (walk_active ? walk_addr : back_addr),
      .wdata_in  (walk_active ? 64'd0 : back_word),
      .wmask_in  ('1)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid[b] <= 1'b0;
        op_kind[b] <= OP_SLOT;
        op_addr[b] <= '0;
        enqueue_history[b] <= '0;
      end else begin
        op_valid[b] <= read_enable;
        if (read_enable) begin
          op_kind[b] <= pick_here[b] ? OP_POP : early_kind;
          op_addr[b] <= read_addr;
        end
        enqueue_history[b] <= {enqueue_history[b][1:0], enqueue_issue && enqueue_flow[0] == b[0]};
      end
    end

    tms_clock_gate u_op_gate (
      .clk         (clk),
      .enable      (response_here[b] || enqueue_here[b] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (op_clk)
    );

    always_ff @(posedge op_clk) begin
      if (!rst_n) begin
        op_data_addr <= '0;
        op_data_length <= '0;
      end else begin
        op_data_addr <= early_data_addr;
        op_data_length <= early_data_length;
      end
    end

    // writes reach the table two edges after the read, so two words in flight are forwarded
    assign hit_back = back_valid && back_addr == op_addr[b];
    assign hit_written = written_valid && written_addr == op_addr[b];
    assign word[b] = hit_back ? back_word : hit_written ? written_word : read_data;

    assign head = word[b][HEAD_LSB +: 21];
    assign tail = word[b][TAIL_LSB +: 21];
    assign count = word[b][COUNT_LSB +: 7];
    assign tag = word[b][TAG_BIT];

    always_comb begin
      word_next = word[b];
      case (op_kind[b])
        OP_ENQUEUE: begin
          word_next[TAIL_LSB +: 21] = op_data_addr;
          if (count == 7'd0) begin
            word_next[HEAD_LSB +: 21] = op_data_addr;
            word_next[LENGTH_LSB +: 14] = op_data_length;
            word_next[COUNT_LSB +: 7] = 7'd1;
            word_next[TAG_BIT] = !tag;
          end else if (count != 7'd127) begin
            word_next[COUNT_LSB +: 7] = count + 7'd1;
          end
        end
        OP_POP: begin
          if (head == tail) begin
            word_next[COUNT_LSB +: 7] = 7'd0;
          end else if (count > 7'd1) begin
            word_next[COUNT_LSB +: 7] = count - 7'd1;
          end
        end
        OP_RESPONSE: begin
          word_next[HEAD_LSB +: 21] = op_data_addr;
          word_next[LENGTH_LSB +: 14] = op_data_length;
          word_next[TAG_BIT] = !tag;
        end
        default: begin
        end
      endcase
    end

    assign write_back = op_valid[b] && op_kind[b] != OP_SLOT;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        back_valid <= 1'b0;
        written_valid <= 1'b0;
      end else begin
        back_valid <= write_back;
        written_valid <= back_valid;
      end
    end

    tms_clock_gate u_back_gate (
      .clk         (clk),
      .enable      (write_back || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (back_clk)
    );

    always_ff @(posedge back_clk) begin
      if (!rst_n) begin
        back_addr <= '0;
        back_word <= '0;
      end else begin
        back_addr <= op_addr[b];
        back_word <= word_next;
      end
    end

    tms_clock_gate u_written_gate (
      .clk         (clk),
      .enable      (back_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (written_clk)
    );

    always_ff @(posedge written_clk) begin
      if (!rst_n) begin
        written_addr <= '0;
        written_word <= '0;
      end else begin
        written_addr <= back_addr;
        written_word <= back_word;
      end
    end
  end

  // slot and pop results come from the bank that each one read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_bank <= 1'b0;
      pop_bank <= 1'b0;
      pop_pending <= 1'b0;
    end else begin
      if (slot_valid) begin
        slot_bank <= slot_flow[0];
      end
      if (pick_valid) begin
        pop_bank <= pick_flow[0];
      end
      pop_pending <= pick_valid;
    end
  end

  assign slot_nonempty = word[slot_bank][COUNT_LSB +: 7] != 7'd0;
  assign slot_tag = word[slot_bank][TAG_BIT];
  assign slot_length = word[slot_bank][LENGTH_LSB +: 14];

  assign pop_valid = pop_pending;
  assign pop_flow = {op_addr[pop_bank], pop_bank};
  assign pop_addr = word[pop_bank][HEAD_LSB +: 21];
  assign pop_length = word[pop_bank][LENGTH_LSB +: 14];
  assign pop_follows = word[pop_bank][HEAD_LSB +: 21] != word[pop_bank][TAIL_LSB +: 21];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick_valid && response_valid));
    end
  end

endmodule
