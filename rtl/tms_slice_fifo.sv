module tms_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       open_next,
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [WIDTH-1:0]           in_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic                  push;
  logic                  pop;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] fill_index;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign fill_index = pop ? count - 1'b1 : count;
  assign out_data = entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      out_valid <= count_next != '0;
      in_ready <= open_next && (count_next < COUNT_BITS'(DEPTH));
    end
  end

  // entry 0 is the head, and a pop moves every entry down by one
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift;
    logic             fill;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_next;
    logic [WIDTH-1:0] entry_q;

    assign entry[i] = entry_q;

    assign fill = push && (fill_index == COUNT_BITS'(i));
    if (i < DEPTH - 1) begin : g_inner
      assign shift = pop && (COUNT_BITS'(i + 1) < count);
      assign entry_next = fill ? in_data : entry[i+1];
    end else begin : g_last
      assign shift = 1'b0;
      assign entry_next = in_data;
    end

    tms_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift || fill || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= entry_next;
      end
    end
  end

endmodule
