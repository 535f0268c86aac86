module tms_top_port_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             main_open;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;
  logic [WIDTH-1:0] main_next;
  logic [WIDTH-1:0] spare_next;

  // in_ready is a register, so the merge tree behind this stage never waits
  // on the port's own ready
  assign in_ready = !spare_valid;
  assign take = in_valid && in_ready;
  assign main_open = !out_valid || out_ready;
  assign main_load = main_open && (spare_valid || take);
  assign spare_load = take && !main_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= spare_valid || take || !main_open;
      spare_valid <= spare_load || (spare_valid && !main_open);
    end
  end

  // data words
  assign main_next = !rst_n ? '0 : spare_valid ? spare_data : in_data;
  assign spare_next = rst_n ? in_data : '0;

  tms_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  tms_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= main_next;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= spare_next;
  end

endmodule
