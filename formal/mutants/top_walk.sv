// No slice is offered an enqueue or a fetch response while it walks its tables or in the cycle after, so
// a slice's enq_ready and fetch_rsp_ready in those cycles reach no output of the top.
module top_walk_proof (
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
  input  logic [39:0] scan_in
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
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // each slice's walk, and the cycle after it
  logic [7:0] walking;
  logic [7:0] walked;
  logic [7:0] offered;

  assign walking = {u_top.u_slice7.walk_active, u_top.u_slice6.walk_active, u_top.u_slice5.walk_active,
                    u_top.u_slice4.walk_active, u_top.u_slice3.walk_active, u_top.u_slice2.walk_active,
                    u_top.u_slice1.walk_active, u_top.u_slice0.walk_active};
  assign offered = u_top.slice_enq_valid | u_top.slice_rsp_valid;

  always_ff @(posedge core_clk) begin
    walked <= walking;
  end

  always @(posedge core_clk) begin
    if (started) begin
      assert ((offered & (walking | walked)) == 8'd0);
    end
  end

endmodule
