module tms_top_enq_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enq_valid,
  output logic             enq_ready,
  input  logic [45:0]      enq_desc,
  input  logic             walk_done,
  output logic [7:0]       slice_valid,
  input  logic [7:0]       slice_ready,
  output logic [7:0][42:0] slice_data
);

  // A FIFO can still take two enqueues after it reaches its threshold when the
  // port register feeds it, and four behind the east spine register.
  localparam int DEPTH = 8;
  localparam int WEST_THRESHOLD = DEPTH - 2;
  localparam int EAST_THRESHOLD = DEPTH - 4;

  logic        take;
  logic [7:0]  port_valid;
  logic [42:0] port_data;
  logic [3:0]  east_valid;
  logic [42:0] east_data;
  logic [7:0]  nearly_full;
  logic        east_full;

  assign take = enq_valid && enq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_data <= '0;
      east_valid <= '0;
      east_data <= '0;
      east_full <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      port_valid <= take ? 8'b1 << enq_desc[10:8] : 8'b0;
      port_data <= {enq_desc[45:11], enq_desc[7:0]};
      east_valid <= {port_valid[7:6], port_valid[3:2]};
      east_data <= port_data;
      east_full <= |{nearly_full[7:6], nearly_full[3:2]};
      enq_ready <= !(|{nearly_full[5:4], nearly_full[1:0]}) && !east_full && walk_done;
    end
  end

  // one FIFO beside each slice; columns 2 and 3 are fed from the east spine register
  for (genvar s = 0; s < 8; s++) begin : g_fifo
    if (s % 4 < 2) begin : g_west
      tms_top_enq_fifo #(
        .THRESHOLD (WEST_THRESHOLD)
      ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (port_valid[s]),
        .in_data     (port_data),
        .out_valid   (slice_valid[s]),
        .out_ready   (slice_ready[s]),
        .out_data    (slice_data[s]),
        .nearly_full (nearly_full[s])
      );
    end else begin : g_east
      tms_top_enq_fifo #(
        .THRESHOLD (EAST_THRESHOLD)
      ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (east_valid[(s / 4) * 2 + s % 4 - 2]),
        .in_data     (east_data),
        .out_valid   (slice_valid[s]),
        .out_ready   (slice_ready[s]),
        .out_data    (slice_data[s]),
        .nearly_full (nearly_full[s])
      );
    end
  end

endmodule
