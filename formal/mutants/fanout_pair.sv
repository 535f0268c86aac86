// the configuration fan-out beside a mutant copy, on the same inputs
// A slice takes a column's data only with its own valid, and the slot timer and the credit counters take the
// tail data only with their write strobes, so the data is compared where one of those is set.
module fanout_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        command_valid,
  input  logic [46:0] command_word
);

  logic [7:0]       slice_cfg_valid [2];
  logic [3:0][1:0]  column_kind [2];
  logic [3:0][7:0]  column_index [2];
  logic [3:0][31:0] column_data [2];
  logic             limit_write [2];
  logic             interval_write [2];
  logic             swap_write [2];
  logic             read_valid [2];
  logic [2:0]       read_kind [2];
  logic [7:0]       tail_index [2];
  logic [8:0]       tail_data [2];

  tms_top_cfg_fanout u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .command_valid   (command_valid),
    .command_word    (command_word),
    .slice_cfg_valid (slice_cfg_valid[0]),
    .column_kind     (column_kind[0]),
    .column_index    (column_index[0]),
    .column_data     (column_data[0]),
    .limit_write     (limit_write[0]),
    .interval_write  (interval_write[0]),
    .swap_write      (swap_write[0]),
    .read_valid      (read_valid[0]),
    .read_kind       (read_kind[0]),
    .tail_index      (tail_index[0]),
    .tail_data       (tail_data[0])
  );

  tms_top_cfg_fanout_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .command_valid   (command_valid),
    .command_word    (command_word),
    .slice_cfg_valid (slice_cfg_valid[1]),
    .column_kind     (column_kind[1]),
    .column_index    (column_index[1]),
    .column_data     (column_data[1]),
    .limit_write     (limit_write[1]),
    .interval_write  (interval_write[1]),
    .swap_write      (swap_write[1]),
    .read_valid      (read_valid[1]),
    .read_kind       (read_kind[1]),
    .tail_index      (tail_index[1]),
    .tail_data       (tail_data[1])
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

  logic [3:0] column_taken;
  logic       tail_taken;

  for (genvar k = 0; k < 4; k++) begin : g_column
    assign column_taken[k] = slice_cfg_valid[0][k] || slice_cfg_valid[0][k+4];
  end

  assign tail_taken = limit_write[0] || interval_write[0] || swap_write[0];

  always @(posedge clk) begin
    if (started) begin
      assert (slice_cfg_valid[0] == slice_cfg_valid[1]);
      assert (column_kind[0] == column_kind[1]);
      assert (column_index[0] == column_index[1]);
      for (int k = 0; k < 4; k++) begin
        assert (!column_taken[k] || column_data[0][k] == column_data[1][k]);
      end
      assert (limit_write[0] == limit_write[1]);
      assert (interval_write[0] == interval_write[1]);
      assert (swap_write[0] == swap_write[1]);
      assert (read_valid[0] == read_valid[1]);
      assert (read_kind[0] == read_kind[1]);
      assert (tail_index[0] == tail_index[1]);
      assert (!tail_taken || tail_data[0] == tail_data[1]);
    end
  end

endmodule
