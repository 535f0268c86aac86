module tms_top_enq_fifo #(
  parameter int THRESHOLD = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [42:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [42:0] out_data,
  output logic        nearly_full
);

  localparam int DEPTH = 8;

  logic [42:0] entry [DEPTH];
  logic [42:0] entry_next;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        pop;

  // a write is never refused, because enq_ready falls early enough to cover
  // every enqueue still in flight
  assign pop = out_valid && out_ready;
  assign count_next = count + 4'(in_valid) - 4'(pop);
  assign out_data = entry[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      out_valid <= 1'b0;
      nearly_full <= 1'b0;
    end else begin
      if (in_valid) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count_next;
      out_valid <= count_next != 4'd0;
      nearly_full <= count_next >= 4'(THRESHOLD);
    end
  end

  // storage
  assign entry_next = rst_n ? in_data : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [42:0] word;

    tms_clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid && write_index == 3'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= entry_next;
    end

    assign entry[i] = word;
  end

endmodule
