module tms_top_merge_leaf #(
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

  // The readies to the slices are registers, so that no slice input depends
  // on the tree above or on the other slice. Each input holds one request that
  // could not go on at once. A request goes straight into the output register
  // when that is free, so the leaf adds no cycle.
  logic             a_held;
  logic             b_held;
  logic [WIDTH-1:0] a_hold;
  logic [WIDTH-1:0] b_hold;
  logic             prefer_b;
  logic             a_take;
  logic             b_take;
  logic             a_offer;
  logic             b_offer;
  logic             can_load;
  logic             pick_b;
  logic             load;
  logic             a_granted;
  logic             b_granted;
  logic             a_held_next;
  logic             b_held_next;
  logic             a_hold_load;
  logic             b_hold_load;
  logic [WIDTH-1:0] a_word;
  logic [WIDTH-1:0] b_word;
  logic [WIDTH:0]   data_next;
  logic [WIDTH-1:0] a_hold_next;
  logic [WIDTH-1:0] b_hold_next;
  logic             data_clk;
  logic             a_hold_clk;
  logic             b_hold_clk;

  assign a_take = a_valid && a_ready;
  assign b_take = b_valid && b_ready;
  assign a_offer = a_held || a_take;
  assign b_offer = b_held || b_take;
  assign can_load = !out_valid || out_ready;
  assign pick_b = b_offer && (!a_offer || prefer_b);
  assign load = can_load && (a_offer || b_offer);
  assign a_granted = load && !pick_b;
  assign b_granted = load && pick_b;
  assign a_held_next = a_held ? !a_granted : a_take && !a_granted;
  assign b_held_next = b_held ? !b_granted : b_take && !b_granted;
  assign a_hold_load = a_take && !a_granted;
  assign b_hold_load = b_take && !b_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_held <= 1'b0;
      b_held <= 1'b0;
      a_ready <= 1'b0;
      b_ready <= 1'b0;
      out_valid <= 1'b0;
      prefer_b <= 1'b0;
    end else begin
      a_held <= a_held_next;
      b_held <= b_held_next;
      a_ready <= !a_held_next;
      b_ready <= !b_held_next;
      if (can_load) begin
        out_valid <= a_offer || b_offer;
      end
      if (load) begin
        prefer_b <= !pick_b;
      end
    end
  end

  // data words, with the source bit on top
  assign a_word = a_held ? a_hold : a_data;
  assign b_word = b_held ? b_hold : b_data;
  assign data_next = rst_n ? {pick_b, pick_b ? b_word : a_word} : '0;
  assign a_hold_next = rst_n ? a_data : '0;
  assign b_hold_next = rst_n ? b_data : '0;

  tms_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  tms_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_hold_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (a_hold_clk)
  );

  tms_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_hold_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (b_hold_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= data_next;
  end

  always_ff @(posedge a_hold_clk) begin
    a_hold <= a_hold_next;
  end

  always_ff @(posedge b_hold_clk) begin
    b_hold <= b_hold_next;
  end

endmodule
