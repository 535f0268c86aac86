module tms_top_fetch_steer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        walk_done,
  input  logic        fetch_rsp_valid,
  output logic        fetch_rsp_ready,
  input  logic [39:0] fetch_rsp_data,
  output logic [7:0]  slice_valid,
  input  logic [7:0]  slice_ready,
  output logic [36:0] slice_data
);

  logic        take;
  logic        port_valid;
  logic [39:0] port_data;

  // A slice takes a response in every cycle once its walk is over, so the path holds nothing back. The
  // port's ready is set at the same edge as the slices' own, and a response reaches its slice two edges
  // after it is taken.
  assign take = fetch_rsp_valid && fetch_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rsp_ready <= 1'b0;
      port_valid <= 1'b0;
      port_data <= '0;
      slice_valid <= '0;
      slice_data <= '0;
    end else begin
      fetch_rsp_ready <= walk_done;
      port_valid <= take;
      port_data <= fetch_rsp_data;
      slice_valid <= port_valid ? 8'b1 << port_data[39:37] : 8'b0;
      slice_data <= port_data[36:0];
    end
  end

  // Checked from the edge after each attempt starts: the top's reset register holds no value before its
  // first edge, so the state at that edge is not judged.
  steered_response_taken: assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> (slice_valid & ~slice_ready) == 8'd0);

endmodule
