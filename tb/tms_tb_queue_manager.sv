module tms_tb_queue_manager (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_last,
  output logic        enq_valid,
  output logic [63:0] enq_desc,
  input  logic        enq_ready
);

  import tms_ref_model::*;

  tms_descriptor presented;
  longint edge_index = 0;
  longint throttled_cycles = 0;
  int throttle_run = 0;
  int throttle_longest = 0;
  bit edge0_enqueue = 0;
  bit reset_seen = 0;
  bit reset_sampled = 0;
  bit reset_sampled_before = 0;
  bit alternate_reserved = 0;
  int gap_percent = 0;
  tms_random random;
  int seed = 0;

  initial begin
    enq_valid = 0;
    enq_desc = 0;
    edge_index = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed * 1000 + 5);
  end

  function automatic void present(tms_descriptor d);
    logic [63:0] desc;
    logic [17:0] reserved;
    board.link_before_present(d);
    reserved = alternate_reserved ? (d.serial[0] ? 18'h3ffff : 18'h0) : 18'h0;
    desc = {reserved, 14'(d.length), 21'(d.addr), 11'(d.flow)};
    enq_valid <= 1;
    enq_desc <= desc;
    presented = d;
  endfunction

  function automatic void try_present();
    tms_request r;
    tms_descriptor d;
    if (gap_percent > 0 && random.chance(gap_percent)) return;
    if (board.requests.size() == 0 && board.refills.size() == 0) return;
    if (board.requests.size() > 0) r = board.requests[0];
    else r = board.refills[0];
    d = board.new_descriptor(r.flow, r.length, r.reuse_flow);
    if (d == null) return;
    if (board.requests.size() > 0) void'(board.requests.pop_front());
    else void'(board.refills.pop_front());
    present(d);
  endfunction

  always @(posedge core_clk) begin
    longint e;
    e = core_rst_n ? edge_index + 1 : -1;
    edge_index <= e;
    // low from the second edge that samples the reset low, behind the reset register
    if (reset_sampled_before && enq_ready !== 1'b0) begin
      board.fail($sformatf("enq_ready is %b two edges after a reset edge, edge index %0d", enq_ready, e));
    end
    reset_sampled_before = reset_sampled;
    reset_sampled = !core_rst_n;
    if (!core_rst_n) begin
      reset_seen = 1;

      // the queue manager is reset with the core
      if (presented != null) board.drop_presented(presented);
      presented = null;
      enq_valid <= 0;

      // an enqueue presented from edge 0 on
      if (core_reset_last && edge0_enqueue) begin
        edge0_enqueue = 0;
        try_present();
      end
    end else begin
      if (reset_seen && $isunknown(enq_ready)) board.fail("enq_ready is unknown after reset");
      if (enq_ready && e <= WALK_END_EDGE) begin
        board.fail($sformatf("enq_ready is high at edge %0d, inside the table walk", e));
      end
      if (enq_valid && enq_ready) begin
        board.enqueue_accepted(presented, e);
        presented = null;
        enq_valid <= 0;
      end else if (enq_valid && e > WALK_END_EDGE + 2) begin
        throttled_cycles++;
        throttle_run++;
        throttle_longest = max_int(throttle_longest, throttle_run);
      end
      if (!enq_valid || enq_ready) throttle_run = 0;
      if (presented == null) try_present();
    end
  end

endmodule
