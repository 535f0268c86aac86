// the slice rules at the top's eight slice ports, proved in parts, with the bus clock slower than half the
// core clock, or at the exact ratio of the two periods given
module top_rules_proof #(
  parameter int CORE_PERIOD_PS = 0,
  parameter int BUS_PERIOD_PS = 2500
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bus_clk,
  input  logic        bus_rst_n,
  input  logic        enq_valid,
  input  logic [63:0] enq_desc,
  input  logic        deq_ready,
  input  logic        fetch_req_ready,
  input  logic        fetch_rsp_valid,
  input  logic [39:0] fetch_rsp_data,
  input  logic [63:0] credit_strobe,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        scan_en,
  input  logic [39:0] scan_in
);

  // clocks: at least two core edges strictly inside every bus period, or the exact ratio given
  logic [1:0] core_edges;
  logic [1:0] core_resets = '0;
  logic [1:0] bus_resets = '0;

  clock_ratio #(
    .CORE_PERIOD_PS (CORE_PERIOD_PS),
    .BUS_PERIOD_PS  (BUS_PERIOD_PS)
  ) u_clocks (
    .core_clk   (core_clk),
    .bus_clk    (bus_clk),
    .core_edges (core_edges)
  );

  // both resets are held for the first two edges of their clocks
  always_ff @(posedge core_clk) begin
    if (core_resets != 2'd3) begin
      core_resets <= core_resets + 2'd1;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (bus_resets != 2'd3) begin
      bus_resets <= bus_resets + 2'd1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_resets[1]) begin
      assume (!core_rst_n);
    end
  end

  always @(posedge bus_clk) begin
    if (!bus_resets[1]) begin
      assume (!bus_rst_n);
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tms_top u_top (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .bus_clk         (bus_clk),
    .bus_rst_n       (bus_rst_n),
    .enq_valid       (enq_valid),
    .enq_ready       (),
    .enq_desc        (enq_desc),
    .deq_valid       (),
    .deq_ready       (deq_ready),
    .deq_desc        (),
    .fetch_req_valid (),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (),
    .fetch_rsp_data  (fetch_rsp_data),
    .credit_strobe   (credit_strobe),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the top's reset register is low between the second and third core edges
  always_comb begin
    if (core_resets == 2'd1 || core_resets == 2'd2) begin
      assert (!u_top.rst_n);
    end
  end

  // the slice rules' reset, and the count of edges since the end of the table walk
  logic rules_rst_n;
  logic settled;

  assign rules_rst_n = u_top.rst_n && core_resets == 2'd3;

  walk_settled u_settled (
    .clk       (core_clk),
    .rst_n     (rules_rst_n),
    .walk_done (u_top.walk_done),
    .count     (),
    .settled   (settled)
  );

  // the slot timer alone, which keeps no logic of the bus clock and so holds at any ratio, or the crossing
  // with the fan-out
`ifdef TIMER_PART
  top_timer_part u_part (
    .clk          (core_clk),
    .rst_n        (rules_rst_n),
    .walk_done    (u_top.walk_done),
    .walk_count   (u_top.walk_count),
    .settle_count (u_settled.count),
    .settled      (settled),
    .wait_count   (u_top.u_slot_timer.wait_count),
    .wait_over    (u_top.u_slot_timer.wait_over),
    .position     (u_top.u_slot_timer.position),
    .swap_taken   (u_top.u_slot_timer.swap_taken),
    .tick_valid   (u_top.tick_valid),
    .tick_pos     (u_top.tick_pos),
    .tick_swap    (u_top.tick_swap)
  );
`else
  top_crossing_part u_part (
    .clk                 (core_clk),
    .rst_n               (rules_rst_n),
    .core_rst_n          (u_top.rst_n),
    .settled             (settled),
    .settle_count        (u_settled.count),
    .walk_done           (u_top.walk_done),
    .walk_count          (u_top.walk_count),
    .core_edges          (core_edges),
    .core_resets         (core_resets),
    .bus_resets          (bus_resets),
    .bus_clk             (bus_clk),
    .bus_rst_n           (bus_rst_n),
    .bus_write           (u_top.u_ahb_slave.state == 3'd1),
    .bus_ready           (u_top.u_ahb_slave.ahb_hreadyout),
    .bus_clear           (u_top.u_cfg_crossing.bus_clear),
    .bus_run             (u_top.u_cfg_crossing.bus_run),
    .bus_request         (u_top.u_cfg_crossing.bus_request),
    .bus_ack             (u_top.u_cfg_crossing.bus_ack),
    .core_request_first  (u_top.u_cfg_crossing.u_core_request_sync.first),
    .core_request_seen   (u_top.u_cfg_crossing.core_request_seen),
    .core_ack_first      (u_top.u_cfg_crossing.u_core_ack_sync.first),
    .core_ack_seen       (u_top.u_cfg_crossing.core_ack_seen),
    .write_count         (u_top.u_cfg_crossing.write_count),
    .write_gray          (u_top.u_cfg_crossing.write_gray),
    .read_first          (u_top.u_cfg_crossing.u_read_gray_sync.first),
    .read_seen           (u_top.u_cfg_crossing.read_gray_seen),
    .core_clear          (u_top.u_cfg_crossing.core_clear),
    .core_run            (u_top.u_cfg_crossing.core_run),
    .core_request        (u_top.u_cfg_crossing.core_request),
    .core_ack            (u_top.u_cfg_crossing.core_ack),
    .bus_request_first   (u_top.u_cfg_crossing.u_bus_request_sync.first),
    .bus_request_seen    (u_top.u_cfg_crossing.bus_request_seen),
    .bus_ack_first       (u_top.u_cfg_crossing.u_bus_ack_sync.first),
    .bus_ack_seen        (u_top.u_cfg_crossing.bus_ack_seen),
    .read_count          (u_top.u_cfg_crossing.read_count),
    .read_gray           (u_top.u_cfg_crossing.read_gray),
    .write_first         (u_top.u_cfg_crossing.u_write_gray_sync.first),
    .write_seen          (u_top.u_cfg_crossing.write_gray_seen),
    .pop                 (u_top.u_cfg_crossing.pop),
    .command_valid       (u_top.command_valid),
    .station_slice_write (u_top.u_cfg_fanout.station_slice_write),
    .slice_cfg_valid     (u_top.slice_cfg_valid),
    .column_kind         (u_top.column_kind)
  );
`endif

endmodule
