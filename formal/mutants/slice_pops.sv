// The slice never pops a flow whose queue word holds a count of 0. The frame reader is cut, so slots name any
// flow at any cycle, and the queue and flow tables are kept with their contents. The proof's copy of the slice
// walks for one cycle and its tables start at zero, the state in which the walk leaves them.
module slice_pops_proof (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  scan_in,
  input  logic        tick_valid,
  input  logic [9:0]  tick_pos,
  input  logic        tick_swap,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_kind,
  input  logic [7:0]  cfg_index,
  input  logic [31:0] cfg_data,
  input  logic        enq_valid,
  input  logic [7:0]  enq_flow,
  input  logic [20:0] enq_addr,
  input  logic [13:0] enq_length,
  input  logic        deq_ready,
  input  logic        fetch_req_ready,
  input  logic        fetch_rsp_valid,
  input  logic [36:0] fetch_rsp_data,
  input  logic [63:0] port_ready
);

  // the reset is held for the first two edges
  logic [1:0] edges = '0;
  logic       started;

  assign started = edges == 2'd3;

  always_ff @(posedge core_clk) begin
    if (!started) begin
      edges <= edges + 2'd1;
    end
  end

  always @(posedge core_clk) begin
    if (!edges[1]) begin
      assume (!core_rst_n);
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tms_slice u_slice (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .scan_in           (scan_in),
    .scan_out          (),
    .tick_valid        (tick_valid),
    .tick_pos          (tick_pos),
    .tick_swap         (tick_swap),
    .slot_hold         (),
    .cfg_valid         (cfg_valid),
    .cfg_kind          (cfg_kind),
    .cfg_index         (cfg_index),
    .cfg_data          (cfg_data),
    .enq_valid         (enq_valid),
    .enq_ready         (),
    .enq_flow          (enq_flow),
    .enq_addr          (enq_addr),
    .enq_length        (enq_length),
    .deq_valid         (),
    .deq_ready         (deq_ready),
    .deq_flow          (),
    .deq_addr          (),
    .deq_length        (),
    .deq_fetch_follows (),
    .fetch_req_valid   (),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_addr    (),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_ready   (),
    .fetch_rsp_data    (fetch_rsp_data),
    .port_ready        (port_ready),
    .pick_valid        (),
    .pick_port         (),
    .busy              (),
    .active_length     (),
    .shadow_length     (),
    .untracked_count   (),
    .link_error_count  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // a pop's word, in the cycle after its read, with the forwarding applied
  always @(posedge core_clk) begin
    if (started && u_slice.rst_n) begin
      assert (!(u_slice.u_queue_state.op_valid[0] && u_slice.u_queue_state.op_kind[0] == 2'd1
                && u_slice.u_queue_state.g_bank[0].count == 7'd0));
      assert (!(u_slice.u_queue_state.op_valid[1] && u_slice.u_queue_state.op_kind[1] == 2'd1
                && u_slice.u_queue_state.g_bank[1].count == 7'd0));
    end
  end

endmodule
