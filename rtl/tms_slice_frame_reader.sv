module tms_slice_frame_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tick_valid,
  input  logic [9:0]  tick_pos,
  input  logic        tick_swap,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_kind,
  input  logic [7:0]  cfg_index,
  input  logic [31:0] cfg_data,
  input  logic        slot_issue,
  output logic        slot_valid,
  output logic [7:0]  slot_flow,
  output logic        slot_hold,
  output logic [10:0] active_length,
  output logic [10:0] shadow_length
);

  localparam int SLOT_DEPTH = 8;
  localparam int HOLD_LEVEL = 4;

  logic        active_table;
  logic        swap_pending;
  logic [31:0] current_word;
  logic [31:0] next_word;
  logic [31:0] read_data [2];

  // frame lengths and the table exchange at position 0 after a swap
  logic        exchange;
  logic        length_write;
  logic [10:0] shadow_length_next;
  logic        length_clk;

  assign exchange = tick_valid && swap_pending && tick_pos == 10'd0;
  assign length_write = cfg_valid && cfg_kind == 2'd2;
  assign shadow_length_next = length_write ? cfg_data[10:0] : shadow_length;

  tms_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (exchange || length_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  // a length write in the exchange cycle goes to the table that becomes active
  always_ff @(posedge length_clk) begin
    if (!rst_n) begin
      active_length <= '0;
      shadow_length <= '0;
    end else if (exchange) begin
      active_length <= shadow_length_next;
      shadow_length <= active_length;
    end else begin
      shadow_length <= shadow_length_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_table <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (exchange) begin
        active_table <= !active_table;
        swap_pending <= 1'b0;
      end else if (tick_valid && tick_swap) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // slot of this tick, credited only when the bit-reversed position is below the length
  logic [9:0]  position_reversed;
  logic [10:0] credit_length;
  logic        credit;
  logic [7:0]  tick_flow;

  for (genvar i = 0; i < 10; i++) begin : g_reverse
    assign position_reversed[i] = tick_pos[9-i];
  end

  assign credit_length = exchange ? shadow_length_next : active_length;
  assign credit = tick_valid && {1'b0, position_reversed} < credit_length;
  assign tick_flow = current_word[8*tick_pos[1:0] +: 8];

  // read-ahead of words 0 and 1 after reset, then of word w+2 at the last slot of word w
  logic [1:0] fill_step;
  logic       read_valid;
  logic       read_table;
  logic [7:0] read_word;
  logic       read_into_current;
  logic       load_valid;
  logic       load_current;
  logic       load_table;
  logic       word_end;
  logic       current_clk;
  logic       next_clk;

  assign word_end = tick_valid && tick_pos[1:0] == 2'd3;

  always_comb begin
    read_valid = 1'b1;
    read_table = active_table;
    read_word = {7'd0, fill_step[0]};
    read_into_current = !fill_step[0];
    if (fill_step == 2'd2) begin
      read_valid = word_end;
      read_word = tick_pos[9:2] + 8'd2;
      read_into_current = 1'b0;
      // the last two reads of a frame come from the table of the next frame
      if (swap_pending && tick_pos[9:3] == 7'h7f) begin
        read_table = !active_table;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_step <= '0;
      load_valid <= 1'b0;
      load_current <= 1'b0;
      load_table <= 1'b0;
    end else begin
      if (fill_step != 2'd2) begin
        fill_step <= fill_step + 2'd1;
      end
      load_valid <= read_valid;
      if (read_valid) begin
        load_current <= read_into_current;
        load_table <= read_table;
      end
    end
  end

  tms_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (word_end || (load_valid && load_current) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (!rst_n) begin
      current_word <= '0;
    end else if (load_valid && load_current) begin
      current_word <= read_data[load_table];
    end else begin
      current_word <= next_word;
    end
  end

  tms_clock_gate u_next_gate (
    .clk         (clk),
    .enable      ((load_valid && !load_current) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= read_data[load_table];
    end
  end

  // shadow writes wait for a cycle in which the read-ahead leaves their table free
  logic        incoming;
  logic        write_valid;
  logic        write_table;
  logic [7:0]  write_word;
  logic [31:0] write_data;
  logic        write_go;
  logic        waiting;
  logic        waiting_table;
  logic [7:0]  waiting_word;
  logic [31:0] waiting_data;
  logic        waiting_fill;
  logic        waiting_clk;

  assign incoming = cfg_valid && cfg_kind == 2'd0;
  assign write_valid = waiting || incoming;
  assign write_table = waiting ? waiting_table : !active_table;
  assign write_word = waiting ? waiting_word : cfg_index;
  assign write_data = waiting ? waiting_data : cfg_data;
  assign write_go = write_valid && !(read_valid && read_table == write_table);
  assign waiting_fill = incoming && (waiting || !write_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= waiting_fill || (waiting && !write_go);
    end
  end

  tms_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_fill || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    if (!rst_n) begin
      waiting_table <= 1'b0;
      waiting_word <= '0;
      waiting_data <= '0;
    end else begin
      waiting_table <= !active_table;
      waiting_word <= cfg_index;
      waiting_data <= cfg_data;
    end
  end

  // a shadow write finds the waiting entry free, because shadow writes come back to back only before the
  // first swap and the read-ahead takes a table for one cycle in four
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(waiting && incoming && !write_go));
    end
  end

  // frame tables
  for (genvar t = 0; t < 2; t++) begin : g_table
    logic reading;
    logic writing;

    assign reading = read_valid && read_table == t[0];
    assign writing = write_go && write_table == t[0];

    tms_frame_ram u_table (
      .clk     (clk),
      .ce_in   (reading || writing),
      .we_in   (writing),
      .addr_in (reading ? read_word : write_word),
      .wd_in   (write_data),
      .rd_out  (read_data[t])
    );
  end

  // slot queue, bypassed when empty
  logic [7:0]  slot_entry [SLOT_DEPTH];
  logic [2:0]  slot_head;
  logic [2:0]  slot_tail;
  logic [3:0]  slot_count;
  logic [3:0]  slot_count_next;
  logic        slot_empty;
  logic        slot_push;
  logic        slot_pop;

  assign slot_empty = slot_count == 4'd0;
  assign slot_valid = !slot_empty || credit;
  assign slot_flow = slot_empty ? tick_flow : slot_entry[slot_head];
  assign slot_pop = slot_issue && !slot_empty;
  assign slot_push = credit && !(slot_issue && slot_empty);
  assign slot_count_next = slot_count + 4'(slot_push) - 4'(slot_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
      slot_hold <= 1'b0;
      for (int i = 0; i < SLOT_DEPTH; i++) begin
        slot_entry[i] <= '0;
      end
    end else begin
      if (slot_push) begin
        slot_entry[slot_tail] <= tick_flow;
        slot_tail <= slot_tail + 3'd1;
      end
      if (slot_pop) begin
        slot_head <= slot_head + 3'd1;
      end
      slot_count <= slot_count_next;
      slot_hold <= slot_count_next >= 4'(HOLD_LEVEL);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slot_push && slot_count == 4'(SLOT_DEPTH) && !slot_pop));
    end
  end

endmodule
