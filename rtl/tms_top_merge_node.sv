module tms_top_merge_node #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             a_valid,
  output logic             a_ready,
  input  logic [WIDTH-1:0] a_data,
  input  logic             b_valid,
  output logic             b_ready,
  input  logic [WIDTH-1:0] b_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH:0]   out_data
);

  logic           prefer_b;
  logic           can_load;
  logic           pick_b;
  logic           load;
  logic           data_clk;
  logic [WIDTH:0] data_next;

  // round robin, with priority to the other input after each grant
  assign can_load = !out_valid || out_ready;
  assign pick_b = b_valid && (!a_valid || prefer_b);
  assign load = can_load && (a_valid || b_valid);
  assign a_ready = can_load && !pick_b;
  assign b_ready = can_load && pick_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      prefer_b <= 1'b0;
    end else begin
      if (can_load) begin
        out_valid <= a_valid || b_valid;
      end
      if (load) begin
        prefer_b <= !pick_b;
      end
    end
  end

  // the source bit goes on top of the word
  assign data_next = rst_n ? {pick_b, pick_b ? b_data : a_data} : '0;

  tms_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= data_next;
  end

endmodule
