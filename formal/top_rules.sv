// the slice rules checked at the top's eight slice ports, with the bus clock slower than half the core clock
module top_rules_proof (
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

  // clock edges
  // A register takes its input as it was one step before its clock edge, so a core edge at the step of
  // a bus edge still sees the old bus value and counts toward the bus period that ends there.
  (* gclk *) logic formal_clk;
  logic       core_before = 1'b0;
  logic       bus_before = 1'b0;
  logic       core_rise;
  logic       bus_rise;
  logic [1:0] core_edges = 2'd2;
  logic [1:0] core_resets = '0;
  logic [1:0] bus_resets = '0;

  assign core_rise = core_clk && !core_before;
  assign bus_rise = bus_clk && !bus_before;

  always_ff @(posedge formal_clk) begin
    core_before <= core_clk;
    bus_before <= bus_clk;
    if (bus_rise) begin
      core_edges <= '0;
    end else if (core_rise && core_edges != 2'd2) begin
      core_edges <= core_edges + 2'd1;
    end
  end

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

  always @(posedge formal_clk) begin
    if (bus_rise) begin
      assume (core_edges + 2'(core_rise) >= 2'd2);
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

  for (genvar s = 0; s < 8; s++) begin : g_slice
    slice_rules #(
      .CHECK (1'b1)
    ) u_rules (
      .clk        (core_clk),
      .rst_n      (u_top.rst_n && core_resets == 2'd3),
      .tick_valid (u_top.tick_valid),
      .tick_pos   (u_top.tick_pos),
      .tick_swap  (u_top.tick_swap),
      .cfg_valid  (u_top.slice_cfg_valid[s]),
      .cfg_kind   (u_top.column_kind[s % 4])
    );
  end

endmodule
