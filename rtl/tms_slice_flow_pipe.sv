module tms_slice_flow_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        walk_active,
  input  logic [6:0]  walk_addr,
  input  logic        slot_valid,
  input  logic [7:0]  slot_flow,
  input  logic        slot_read,
  input  logic        slot_issue,
  output logic        slot_block,
  input  logic        limit_valid,
  input  logic [7:0]  limit_flow,
  input  logic [15:0] limit_value,
  input  logic        queue_nonempty,
  input  logic        queue_tag,
  input  logic [13:0] queue_length,
  output logic        commit_valid,
  output logic [7:0]  commit_flow
);

  // flow word fields
  localparam int DEFICIT_LSB = 0;
  localparam int LIMIT_LSB = 18;
  localparam int HOLD_BIT = 34;

  logic [63:0] read_data [2];

  // slot in its read cycle
  logic        read_valid;
  logic [7:0]  read_flow;
  logic        read_hit_back;
  logic        read_hit_written;
  logic        read_hit_limit;

  // result of the last slot, written to the table at the next edge
  logic        back_valid;
  logic [7:0]  back_flow;
  logic [17:0] back_deficit;
  logic        back_hold;

  // copy of the fields written at the last edge
  logic [17:0] written_deficit;
  logic        written_hold;
  logic [15:0] written_limit;

  // burst-limit write pipeline
  logic        limit_wait_valid;
  logic [7:0]  limit_wait_flow;
  logic [15:0] limit_wait_value;
  logic        limit_write_valid;
  logic [7:0]  limit_write_flow;
  logic [15:0] limit_write_value;

  assign slot_block = limit_valid || walk_active;

  // tables, flows interleaved by bit 0
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        write_enable;
    logic [6:0]  write_addr;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    always_comb begin
      write_enable = 1'b0;
      write_addr = back_flow[7:1];
      write_data = '0;
      write_mask = '0;
      if (walk_active) begin
        write_enable = 1'b1;
        write_addr = walk_addr;
        write_mask = '1;
      end else if (back_valid && back_flow[0] == b[0]) begin
        write_enable = 1'b1;
        write_data[DEFICIT_LSB +: 18] = back_deficit;
        write_data[HOLD_BIT] = back_hold;
        write_mask[DEFICIT_LSB +: 18] = '1;
        write_mask[HOLD_BIT] = 1'b1;
      end else if (limit_write_valid && limit_write_flow[0] == b[0]) begin
        write_enable = 1'b1;
        write_addr = limit_write_flow[7:1];
        write_data[LIMIT_LSB +: 16] = limit_write_value;
        write_mask[LIMIT_LSB +: 16] = '1;
      end
    end

    tms_state_rf u_table (
      .rclk      (clk),
      .ren_in    (slot_read && slot_flow[0] == b[0]),
      .raddr_in  (slot_flow[7:1]),
      .rdata_out (read_data[b]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_addr),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end

  // forwarding selects are settled a cycle early so that only data enters the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_flow <= '0;
      read_hit_back <= 1'b0;
      read_hit_written <= 1'b0;
      read_hit_limit <= 1'b0;
    end else begin
      read_valid <= slot_issue;
      if (slot_valid) begin
        read_flow <= slot_flow;
      end
      read_hit_back <= slot_valid && read_valid && read_flow == slot_flow;
      read_hit_written <= slot_valid && back_valid && back_flow == slot_flow;
      read_hit_limit <= slot_valid && limit_write_valid && limit_write_flow == slot_flow;
    end
  end

  // credit loop
  logic [63:0] table_word;
  logic [17:0] deficit_in;
  logic [15:0] limit_in;
  logic        hold_in;
  logic [17:0] limit_wide;
  logic [17:0] length_wide;
  logic [17:0] credited;
  logic [17:0] credited_spent;
  logic [17:0] limit_spent;
  logic        capped;
  logic        enough;
  logic        commit;
  logic [17:0] deficit_next;

  assign table_word = read_data[read_flow[0]];
  assign deficit_in = read_hit_back ? back_deficit
                    : read_hit_written ? written_deficit
                    : table_word[DEFICIT_LSB +: 18];
  assign hold_in = read_hit_back ? back_hold
                 : read_hit_written ? written_hold
                 : table_word[HOLD_BIT];
  assign limit_in = read_hit_limit ? written_limit : table_word[LIMIT_LSB +: 16];

  // every candidate is formed in parallel and chosen by the compares
  assign limit_wide = {2'b00, limit_in};
  assign length_wide = {4'b0000, queue_length};
  assign credited = deficit_in + 18'd64;
  assign credited_spent = deficit_in + ~length_wide + 18'd65;
  assign limit_spent = limit_wide - length_wide;

  assign capped = $signed(credited) > $signed(limit_wide);
  assign enough = $signed(credited) >= $signed(limit_wide) || !credited_spent[17];
  assign commit = queue_nonempty && hold_in != queue_tag && enough;

  always_comb begin
    case ({capped, commit})
      2'b00: deficit_next = credited;
      2'b01: deficit_next = credited_spent;
      2'b10: deficit_next = limit_wide;
      default: deficit_next = limit_spent;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
      back_flow <= '0;
      back_deficit <= '0;
      back_hold <= 1'b0;
      commit_valid <= 1'b0;
      commit_flow <= '0;
    end else begin
      back_valid <= read_valid;
      commit_valid <= read_valid && commit;
      if (read_valid) begin
        back_flow <= read_flow;
        back_deficit <= deficit_next;
        back_hold <= commit ? queue_tag : hold_in;
        commit_flow <= read_flow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_deficit <= '0;
      written_hold <= 1'b0;
      written_limit <= '0;
    end else begin
      written_deficit <= back_deficit;
      written_hold <= back_hold;
      written_limit <= limit_write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_wait_valid <= 1'b0;
      limit_wait_flow <= '0;
      limit_wait_value <= '0;
      limit_write_valid <= 1'b0;
      limit_write_flow <= '0;
      limit_write_value <= '0;
    end else begin
      limit_wait_valid <= limit_valid;
      limit_write_valid <= limit_wait_valid;
      if (limit_valid) begin
        limit_wait_flow <= limit_flow;
        limit_wait_value <= limit_value;
      end
      if (limit_wait_valid) begin
        limit_write_flow <= limit_wait_flow;
        limit_write_value <= limit_wait_value;
      end
    end
  end

  // a limit write holds the slot queue for one cycle, which leaves the write port free two cycles later
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(back_valid && limit_write_valid));
    end
  end

  // the walk owns the write ports, so burst-limit writes must wait until busy falls
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(limit_valid && walk_active));
    end
  end

endmodule
