module tms_top_credit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [63:0]      credit_strobe,
  input  logic [7:0]       pick_valid,
  input  logic [7:0][5:0]  pick_port,
  input  logic             limit_write,
  input  logic [5:0]       limit_port,
  input  logic [8:0]       limit_data,
  input  logic [5:0]       read_port,
  input  logic             read_count,
  output logic [10:0]      read_value,
  output logic [3:0][63:0] column_ready
);

  localparam int RESERVE = 40;
  localparam int LIMIT_RESET = 64;

  logic [63:0]       strobe;
  logic [63:0][8:0]  limit;
  logic [63:0][10:0] total;
  logic [63:0][3:0]  pending;
  logic [10:0]       read_total;
  logic [3:0]        read_pending;
  logic [8:0]        read_limit;
  logic              read_count_held;
  logic [63:0]       ready;
  logic [8:0]        limit_next;
  logic [8:0]        limit_old;
  logic              write_valid;
  logic [5:0]        write_port;
  logic [8:0]        write_new;
  logic [8:0]        write_old;
  logic              delta_valid;
  logic [5:0]        delta_port;
  logic [9:0]        delta;
  logic [7:0][63:0]  pick_hit;

  // A limit write also yields the change that moves the port's counter, a
  // cycle later. The old value is read as the row is written, so back-to-back
  // writes to one port each see the value of the one before.
  assign limit_next = rst_n ? limit_data : 9'(LIMIT_RESET);
  assign limit_old = limit[limit_port];

  for (genvar p = 0; p < 64; p++) begin : g_limit
    logic       limit_clk;
    logic [8:0] value;

    tms_clock_gate u_gate (
      .clk         (clk),
      .enable      ((limit_write && limit_port == 6'(p)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      value <= limit_next;
    end

    assign limit[p] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= '0;
      write_valid <= 1'b0;
      write_port <= '0;
      write_new <= '0;
      write_old <= '0;
      delta_valid <= 1'b0;
      delta_port <= '0;
      delta <= '0;
    end else begin
      strobe <= credit_strobe;
      write_valid <= limit_write;
      write_port <= limit_port;
      write_new <= limit_data;
      write_old <= limit_old;
      delta_valid <= write_valid;
      delta_port <= write_port;
      delta <= {1'b0, write_new} - {1'b0, write_old};
    end
  end

  // picks of the cycle, one-hot by port for each slice
  for (genvar s = 0; s < 8; s++) begin : g_pick
    assign pick_hit[s] = pick_valid[s] ? 64'd1 << pick_port[s] : 64'd0;
  end

  // Counters, signed. The picks arrive late from the slices, so they are only
  // counted into pending and subtracted a cycle later. The counter's value is
  // total - pending at every edge, so a port is ready while total exceeds the
  // reserve plus pending.
  for (genvar p = 0; p < 64; p++) begin : g_count
    logic [3:0]  picks;
    logic [10:0] limit_change;
    logic [5:0]  ready_floor;
    logic [10:0] total_value;
    logic [3:0]  pending_value;
    logic        ready_value;

    always_comb begin
      picks = '0;
      for (int s = 0; s < 8; s++) begin
        picks = picks + 4'(pick_hit[s][p]);
      end
    end

    assign limit_change = (delta_valid && delta_port == 6'(p)) ? {delta[9], delta} : 11'd0;
    assign ready_floor = 6'(RESERVE) + 6'(pending_value);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        total_value <= 11'(LIMIT_RESET);
        pending_value <= '0;
        ready_value <= 1'b0;
      end else begin
        total_value <= total_value + 11'(strobe[p]) + limit_change - 11'(pending_value);
        pending_value <= picks;
        ready_value <= !total_value[10] && (total_value[9:6] != 4'd0 || total_value[5:0] > ready_floor);
      end
    end

    assign total[p] = total_value;
    assign pending[p] = pending_value;
    assign ready[p] = ready_value;
  end

  // a copy of the ready vector for each column of slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_ready <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        column_ready[k] <= ready;
      end
    end
  end

  // register reads, with the pending picks subtracted after the select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_total <= '0;
      read_pending <= '0;
      read_limit <= '0;
      read_count_held <= 1'b0;
      read_value <= '0;
    end else begin
      read_total <= total[read_port];
      read_pending <= pending[read_port];
      read_limit <= limit[read_port];
      read_count_held <= read_count;
      read_value <= read_count_held ? read_total - 11'(read_pending) : {2'b00, read_limit};
    end
  end

endmodule
