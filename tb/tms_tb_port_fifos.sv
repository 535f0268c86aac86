module tms_tb_port_fifos (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_last,
  output logic [63:0] credit_strobe
);

  import tms_ref_model::*;

  int residence = 0;
  int drain_percent = 0;
  bit paused[PORTS];
  logic [63:0] reset_strobes;
  logic [63:0] edge0_strobes;
  logic [63:0] edge1_strobes;
  longint edge_index = 0;
  tms_random random;
  int seed = 0;

  initial begin
    credit_strobe = 0;
    residence = 4;
    drain_percent = 100;
    reset_strobes = 0;
    edge0_strobes = 0;
    edge1_strobes = 0;
    edge_index = -1;
    for (int p = 0; p < PORTS; p++) paused[p] = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed * 1000 + 13);
  end

  always @(posedge core_clk) begin
    longint e;
    logic [63:0] next;
    e = core_rst_n ? edge_index + 1 : -1;
    edge_index <= e;
    next = 0;
    if (!core_rst_n) begin
      // the port FIFOs are reset with the core; strobes sampled now must not count
      if (board.fifo_sum > 0) begin
        for (int p = 0; p < PORTS; p++) begin
          board.fifo_level[p] = 0;
          board.port_arrival[p].delete();
        end
        board.fifo_sum = 0;
      end
      next = reset_strobes;
      if (core_reset_last) begin
        next = edge0_strobes;
        edge0_strobes = 0;
      end
    end else begin
      // strobes sampled at edge 0 are lost behind the reset register, and counted from edge 1
      if (credit_strobe != 0 && e > 0) begin
        for (int p = 0; p < PORTS; p++) begin
          if (credit_strobe[p]) board.strobe(p);
        end
      end

      if (e == 0) begin
        next = edge1_strobes;
        edge1_strobes = 0;
      end

      // each port sends one packet a cycle at most, after a short stay
      for (int p = 0; p < PORTS && board.fifo_sum > 0; p++) begin
        if (!paused[p] && board.port_arrival[p].size() > 0 && board.port_arrival[p][0] + residence <= e &&
            random.chance(drain_percent)) begin
          next[p] = 1;
          void'(board.port_arrival[p].pop_front());
          board.fifo_level[p]--;
          board.fifo_sum--;
        end
      end
    end
    credit_strobe <= next;
  end

endmodule
