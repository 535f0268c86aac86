module tms_top_fetch_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       slice_valid,
  output logic [7:0]       slice_ready,
  input  logic [7:0][20:0] slice_addr,
  output logic             fetch_req_valid,
  input  logic             fetch_req_ready,
  output logic [23:0]      fetch_req_addr
);

  logic [3:0]       column_valid;
  logic [3:0]       column_ready;
  logic [3:0][21:0] column_data;
  logic [1:0]       half_valid;
  logic [1:0]       half_ready;
  logic [1:0][22:0] half_data;
  logic             root_valid;
  logic             root_ready;
  logic [23:0]      root_data;
  logic [23:0]      port_data;

  // level 1 merges the two slices of a column (slice number bit 2)
  for (genvar k = 0; k < 4; k++) begin : g_column
    tms_top_merge_leaf #(
      .WIDTH (21)
    ) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .a_valid   (slice_valid[k]),
      .a_ready   (slice_ready[k]),
      .a_data    (slice_addr[k]),
      .b_valid   (slice_valid[k+4]),
      .b_ready   (slice_ready[k+4]),
      .b_data    (slice_addr[k+4]),
      .out_valid (column_valid[k]),
      .out_ready (column_ready[k]),
      .out_data  (column_data[k])
    );
  end

  // level 2 merges neighbouring columns (slice number bit 0)
  for (genvar h = 0; h < 2; h++) begin : g_half
    tms_top_merge_node #(
      .WIDTH (22)
    ) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .a_valid   (column_valid[2*h]),
      .a_ready   (column_ready[2*h]),
      .a_data    (column_data[2*h]),
      .b_valid   (column_valid[2*h+1]),
      .b_ready   (column_ready[2*h+1]),
      .b_data    (column_data[2*h+1]),
      .out_valid (half_valid[h]),
      .out_ready (half_ready[h]),
      .out_data  (half_data[h])
    );
  end

  // level 3 merges the west and east halves (slice number bit 1)
  tms_top_merge_node #(
    .WIDTH (23)
  ) u_root (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_valid   (half_valid[0]),
    .a_ready   (half_ready[0]),
    .a_data    (half_data[0]),
    .b_valid   (half_valid[1]),
    .b_ready   (half_ready[1]),
    .b_data    (half_data[1]),
    .out_valid (root_valid),
    .out_ready (root_ready),
    .out_data  (root_data)
  );

  tms_top_port_stage #(
    .WIDTH (24)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (root_valid),
    .in_ready  (root_ready),
    .in_data   (root_data),
    .out_valid (fetch_req_valid),
    .out_ready (fetch_req_ready),
    .out_data  (port_data)
  );

  assign fetch_req_addr = {port_data[21], port_data[23], port_data[22], port_data[20:0]};

endmodule
