module tms_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bus_clk,
  input  logic        bus_rst_n,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [63:0] enq_desc,

  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [63:0] deq_desc,

  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [23:0] fetch_req_addr,
  input  logic        fetch_rsp_valid,
  output logic        fetch_rsp_ready,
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
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // reset register
  // The reset pin is at the west end, and its budget leaves too little of the period to cross the spine, so
  // it is registered beside the pin. The top's logic and the slices' own reset registers take this copy.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // configuration path
  logic        push;
  logic [46:0] push_word;
  logic        not_full;
  logic        two_free;
  logic        bus_run;
  logic        reply_arrived;
  logic [31:0] reply_word;
  logic        command_valid;
  logic [46:0] command_word;
  logic        reply_valid;
  logic [31:0] reply_data;

  logic [7:0]       slice_cfg_valid;
  logic [3:0][1:0]  column_kind;
  logic [3:0][7:0]  column_index;
  logic [3:0][31:0] column_data;
  logic             limit_write;
  logic             interval_write;
  logic             swap_write;
  logic             read_valid;
  logic [2:0]       read_kind;
  logic [7:0]       tail_index;
  logic [8:0]       tail_data;

  // top registers
  logic        tick_valid;
  logic [9:0]  tick_pos;
  logic        tick_swap;
  logic [7:0]  slot_interval;
  logic        swap_pending;
  logic [5:0]  credit_port;
  logic        credit_count_select;
  logic [10:0] credit_value;
  logic [3:0][63:0] column_ready;

  // slice ports
  logic [7:0]       slot_hold;
  logic [7:0]       busy;
  logic [7:0]       slice_enq_valid;
  logic [7:0]       slice_enq_ready;
  logic [7:0][42:0] slice_enq_data;
  logic [7:0]       slice_deq_valid;
  logic [7:0]       slice_deq_ready;
  logic [7:0][43:0] slice_deq_data;
  logic [7:0]       slice_fetch_valid;
  logic [7:0]       slice_fetch_ready;
  logic [7:0][20:0] slice_fetch_addr;
  logic [7:0]       slice_rsp_valid;
  logic [7:0]       slice_rsp_ready;
  logic [36:0]      slice_rsp_data;
  logic [7:0]       pick_valid;
  logic [7:0][5:0]  pick_port;
  logic [7:0][10:0] active_length;
  logic [7:0][10:0] shadow_length;
  logic [7:0][15:0] untracked_count;
  logic [7:0][15:0] link_error_count;

  // table walk of the slices
  // The slices leave reset one edge after the top's logic and walk for 128 cycles. The top counts the walk
  // itself, so that enq_ready and fetch_rsp_ready are first set at edge 129.
  logic [6:0] walk_count;
  logic       walk_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_count <= '0;
      walk_done <= 1'b0;
    end else if (!walk_done) begin
      walk_count <= walk_count + 7'd1;
      walk_done <= walk_count == 7'd127;
    end
  end

  // Checked from the edge after each attempt starts: before its first edge the reset register holds no
  // value, and the assertion must not judge the state that the reset is about to clear.
  walk_counted: assert property (@(posedge core_clk) disable iff (!rst_n)
    1'b1 |=> !$past(walk_done) || busy == 8'd0);

  tms_top_ahb_slave u_ahb_slave (
    .bus_clk       (bus_clk),
    .bus_rst_n     (bus_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .push          (push),
    .push_word     (push_word),
    .not_full      (not_full),
    .two_free      (two_free),
    .bus_run       (bus_run),
    .reply_arrived (reply_arrived),
    .reply_word    (reply_word)
  );

  tms_top_cfg_crossing u_cfg_crossing (
    .bus_clk       (bus_clk),
    .bus_rst_n     (bus_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .walk_done     (walk_done),
    .push          (push),
    .push_word     (push_word),
    .not_full      (not_full),
    .two_free      (two_free),
    .bus_run       (bus_run),
    .reply_arrived (reply_arrived),
    .reply_word    (reply_word),
    .command_valid (command_valid),
    .command_word  (command_word),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data)
  );

  tms_top_cfg_fanout u_cfg_fanout (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .command_valid   (command_valid),
    .command_word    (command_word),
    .slice_cfg_valid (slice_cfg_valid),
    .column_kind     (column_kind),
    .column_index    (column_index),
    .column_data     (column_data),
    .limit_write     (limit_write),
    .interval_write  (interval_write),
    .swap_write      (swap_write),
    .read_valid      (read_valid),
    .read_kind       (read_kind),
    .tail_index      (tail_index),
    .tail_data       (tail_data)
  );

  tms_top_regs u_regs (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .read_valid          (read_valid),
    .read_kind           (read_kind),
    .read_index          (tail_index[5:0]),
    .credit_port         (credit_port),
    .credit_count_select (credit_count_select),
    .credit_value        (credit_value),
    .slot_interval       (slot_interval),
    .swap_pending        (swap_pending),
    .active_length       (active_length),
    .shadow_length       (shadow_length),
    .untracked_count     (untracked_count),
    .link_error_count    (link_error_count),
    .reply_valid         (reply_valid),
    .reply_data          (reply_data)
  );

  tms_top_slot_timer u_slot_timer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .slot_hold      (slot_hold),
    .interval_write (interval_write),
    .swap_write     (swap_write),
    .write_data     (tail_data[7:0]),
    .tick_valid     (tick_valid),
    .tick_pos       (tick_pos),
    .tick_swap      (tick_swap),
    .slot_interval  (slot_interval),
    .swap_pending   (swap_pending)
  );

  tms_top_credit u_credit (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .credit_strobe (credit_strobe),
    .pick_valid    (pick_valid),
    .pick_port     (pick_port),
    .limit_write   (limit_write),
    .limit_port    (tail_index[5:0]),
    .limit_data    (tail_data[8:0]),
    .read_port     (credit_port),
    .read_count    (credit_count_select),
    .read_value    (credit_value),
    .column_ready  (column_ready)
  );

  tms_top_enq_router u_enq_router (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_desc    (enq_desc[45:0]),
    .walk_done   (walk_done),
    .slice_valid (slice_enq_valid),
    .slice_ready (slice_enq_ready),
    .slice_data  (slice_enq_data)
  );

  tms_top_deq_merge u_deq_merge (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slice_valid (slice_deq_valid),
    .slice_ready (slice_deq_ready),
    .slice_data  (slice_deq_data),
    .deq_valid   (deq_valid),
    .deq_ready   (deq_ready),
    .deq_desc    (deq_desc)
  );

  tms_top_fetch_merge u_fetch_merge (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slice_valid     (slice_fetch_valid),
    .slice_ready     (slice_fetch_ready),
    .slice_addr      (slice_fetch_addr),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr)
  );

  tms_top_fetch_steer u_fetch_steer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .walk_done       (walk_done),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (fetch_rsp_data),
    .slice_valid     (slice_rsp_valid),
    .slice_ready     (slice_rsp_ready),
    .slice_data      (slice_rsp_data)
  );

  // the top's own chains are stitched in the layout
  assign scan_out[39:32] = 8'd0;

  // slices 0 to 3 above the spine and 4 to 7 below, west to east

  tms_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .tick_valid        (tick_valid),
    .tick_pos          (tick_pos),
    .tick_swap         (tick_swap),
    .slot_hold         (slot_hold[0]),
    .cfg_valid         (slice_cfg_valid[0]),
    .cfg_kind          (column_kind[0]),
    .cfg_index         (column_index[0]),
    .cfg_data          (column_data[0]),
    .enq_valid         (slice_enq_valid[0]),
    .enq_ready         (slice_enq_ready[0]),
    .enq_flow          (slice_enq_data[0][7:0]),
    .enq_addr          (slice_enq_data[0][28:8]),
    .enq_length        (slice_enq_data[0][42:29]),
    .deq_valid         (slice_deq_valid[0]),
    .deq_ready         (slice_deq_ready[0]),
    .deq_flow          (slice_deq_data[0][7:0]),
    .deq_addr          (slice_deq_data[0][28:8]),
    .deq_length        (slice_deq_data[0][42:29]),
    .deq_fetch_follows (slice_deq_data[0][43]),
    .fetch_req_valid   (slice_fetch_valid[0]),
    .fetch_req_ready   (slice_fetch_ready[0]),
    .fetch_req_addr    (slice_fetch_addr[0]),
    .fetch_rsp_valid   (slice_rsp_valid[0]),
    .fetch_rsp_ready   (slice_rsp_ready[0]),
    .fetch_rsp_data    (slice_rsp_data),
    .port_ready        (column_ready[0]),
    .pick_valid        (pick_valid[0]),
    .pick_port         (pick_port[0]),
    .busy              (busy[0]),
    .active_length     (active_length[0]),
    .shadow_length     (shadow_length[0]),
    .untracked_count   (untracked_count[0]),
    .link_error_count  (link_error_count[0])
  );

  tms_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .tick_valid        (tick_valid),
    .tick_pos          (tick_pos),
    .tick_swap         (tick_swap),
    .slot_hold         (slot_hold[1]),
    .cfg_valid         (slice_cfg_valid[1]),
    .cfg_kind          (column_kind[1]),
    .cfg_index         (column_index[1]),
    .cfg_data          (column_data[1]),
    .enq_valid         (slice_enq_valid[1]),
    .enq_ready         (slice_enq_ready[1]),
    .enq_flow          (slice_enq_data[1][7:0]),
    .enq_addr          (slice_enq_data[1][28:8]),
    .enq_length        (slice_enq_data[1][42:29]),
    .deq_valid         (slice_deq_valid[1]),
    .deq_ready         (slice_deq_ready[1]),
    .deq_flow          (slice_deq_data[1][7:0]),
    .deq_addr          (slice_deq_data[1][28:8]),
    .deq_length        (slice_deq_data[1][42:29]),
    .deq_fetch_follows (slice_deq_data[1][43]),
    .fetch_req_valid   (slice_fetch_valid[1]),
    .fetch_req_ready   (slice_fetch_ready[1]),
    .fetch_req_addr    (slice_fetch_addr[1]),
    .fetch_rsp_valid   (slice_rsp_valid[1]),
    .fetch_rsp_ready   (slice_rsp_ready[1]),
    .fetch_rsp_data    (slice_rsp_data),
    .port_ready        (column_ready[1]),
    .pick_valid        (pick_valid[1]),
    .pick_port         (pick_port[1]),
    .busy              (busy[1]),
    .active_length     (active_length[1]),
    .shadow_length     (shadow_length[1]),
    .untracked_count   (untracked_count[1]),
    .link_error_count  (link_error_count[1])
  );

  tms_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .tick_valid        (tick_valid),
    .tick_pos          (tick_pos),
    .tick_swap         (tick_swap),
    .slot_hold         (slot_hold[2]),
    .cfg_valid         (slice_cfg_valid[2]),
    .cfg_kind          (column_kind[2]),
    .cfg_index         (column_index[2]),
    .cfg_data          (column_data[2]),
    .enq_valid         (slice_enq_valid[2]),
    .enq_ready         (slice_enq_ready[2]),
    .enq_flow          (slice_enq_data[2][7:0]),
    .enq_addr          (slice_enq_data[2][28:8]),
    .enq_length        (slice_enq_data[2][42:29]),
    .deq_valid         (slice_deq_valid[2]),
    .deq_ready         (slice_deq_ready[2]),
    .deq_flow          (slice_deq_data[2][7:0]),
    .deq_addr          (slice_deq_data[2][28:8]),
    .deq_length        (slice_deq_data[2][42:29]),
    .deq_fetch_follows (slice_deq_data[2][43]),
    .fetch_req_valid   (slice_fetch_valid[2]),
    .fetch_req_ready   (slice_fetch_ready[2]),
    .fetch_req_addr    (slice_fetch_addr[2]),
    .fetch_rsp_valid   (slice_rsp_valid[2]),
    .fetch_rsp_ready   (slice_rsp_ready[2]),
    .fetch_rsp_data    (slice_rsp_data),
    .port_ready        (column_ready[2]),
    .pick_valid        (pick_valid[2]),
    .pick_port         (pick_port[2]),
    .busy              (busy[2]),
    .active_length     (active_length[2]),
    .shadow_length     (shadow_length[2]),
    .untracked_count   (untracked_count[2]),
    .link_error_count  (link_error_count[2])
  );

  tms_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .tick_valid        (tick_valid),
    .tick_pos          (tick_pos),
    .tick_swap         (tick_swap),
    .slot_hold         (slot_hold[3]),
    .cfg_valid         (slice_cfg_valid[3]),
    .cfg_kind          (column_kind[3]),
    .cfg_index         (column_index[3]),
    .cfg_data          (column_data[3]),
    .enq_valid         (slice_enq_valid[3]),
    .enq_ready         (slice_enq_ready[3]),
    .enq_flow          (slice_enq_data[3][7:0]),
    .enq_addr          (slice_enq_data[3][28:8]),
    .enq_length        (slice_enq_data[3][42:29]),
    .deq_valid         (slice_deq_valid[3]),
    .deq_ready         (slice_deq_ready[3]),
    .deq_flow          (slice_deq_data[3][7:0]),
    .deq_addr          (slice_deq_data[3][28:8]),
    .deq_length        (slice_deq_data[3][42:29]),
    .deq_fetch_follows (slice_deq_data[3][43]),
    .fetch_req_valid   (slice_fetch_valid[3]),
    .fetch_req_ready   (slice_fetch_ready[3]),
    .fetch_req_addr    (slice_fetch_addr[3]),
    .fetch_rsp_valid   (slice_rsp_valid[3]),
    .fetch_rsp_ready   (slice_rsp_ready[3]),
    .fetch_rsp_data    (slice_rsp_data),
    .port_ready        (column_ready[3]),
    .pick_valid        (pick_valid[3]),
    .pick_port         (pick_port[3]),
    .busy              (busy[3]),
    .active_length     (active_length[3]),
    .shadow_length     (shadow_length[3]),
    .untracked_count   (untracked_count[3]),
    .link_error_count  (link_error_count[3])
  );

  tms_slice u_slice4 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .tick_valid        (tick_valid),
    .tick_pos          (tick_pos),
    .tick_swap         (tick_swap),
    .slot_hold         (slot_hold[4]),
    .cfg_valid         (slice_cfg_valid[4]),
    .cfg_kind          (column_kind[0]),
    .cfg_index         (column_index[0]),
    .cfg_data          (column_data[0]),
    .enq_valid         (slice_enq_valid[4]),
    .enq_ready         (slice_enq_ready[4]),
    .enq_flow          (slice_enq_data[4][7:0]),
    .enq_addr          (slice_enq_data[4][28:8]),
    .enq_length        (slice_enq_data[4][42:29]),
    .deq_valid         (slice_deq_valid[4]),
    .deq_ready         (slice_deq_ready[4]),
    .deq_flow          (slice_deq_data[4][7:0]),
    .deq_addr          (slice_deq_data[4][28:8]),
    .deq_length        (slice_deq_data[4][42:29]),
    .deq_fetch_follows (slice_deq_data[4][43]),
    .fetch_req_valid   (slice_fetch_valid[4]),
    .fetch_req_ready   (slice_fetch_ready[4]),
    .fetch_req_addr    (slice_fetch_addr[4]),
    .fetch_rsp_valid   (slice_rsp_valid[4]),
    .fetch_rsp_ready   (slice_rsp_ready[4]),
    .fetch_rsp_data    (slice_rsp_data),
    .port_ready        (column_ready[0]),
    .pick_valid        (pick_valid[4]),
    .pick_port         (pick_port[4]),
    .busy              (busy[4]),
    .active_length     (active_length[4]),
    .shadow_length     (shadow_length[4]),
    .untracked_count   (untracked_count[4]),
    .link_error_count  (link_error_count[4])
  );

  tms_slice u_slice5 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20]),
    .tick_valid        (tick_valid),
    .tick_pos          (tick_pos),
    .tick_swap         (tick_swap),
    .slot_hold         (slot_hold[5]),
    .cfg_valid         (slice_cfg_valid[5]),
    .cfg_kind          (column_kind[1]),
    .cfg_index         (column_index[1]),
    .cfg_data          (column_data[1]),
    .enq_valid         (slice_enq_valid[5]),
    .enq_ready         (slice_enq_ready[5]),
    .enq_flow          (slice_enq_data[5][7:0]),
    .enq_addr          (slice_enq_data[5][28:8]),
    .enq_length        (slice_enq_data[5][42:29]),
    .deq_valid         (slice_deq_valid[5]),
    .deq_ready         (slice_deq_ready[5]),
    .deq_flow          (slice_deq_data[5][7:0]),
    .deq_addr          (slice_deq_data[5][28:8]),
    .deq_length        (slice_deq_data[5][42:29]),
    .deq_fetch_follows (slice_deq_data[5][43]),
    .fetch_req_valid   (slice_fetch_valid[5]),
    .fetch_req_ready   (slice_fetch_ready[5]),
    .fetch_req_addr    (slice_fetch_addr[5]),
    .fetch_rsp_valid   (slice_rsp_valid[5]),
    .fetch_rsp_ready   (slice_rsp_ready[5]),
    .fetch_rsp_data    (slice_rsp_data),
    .port_ready        (column_ready[1]),
    .pick_valid        (pick_valid[5]),
    .pick_port         (pick_port[5]),
    .busy              (busy[5]),
    .active_length     (active_length[5]),
    .shadow_length     (shadow_length[5]),
    .untracked_count   (untracked_count[5]),
    .link_error_count  (link_error_count[5])
  );

  tms_slice u_slice6 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24]),
    .tick_valid        (tick_valid),
    .tick_pos          (tick_pos),
    .tick_swap         (tick_swap),
    .slot_hold         (slot_hold[6]),
    .cfg_valid         (slice_cfg_valid[6]),
    .cfg_kind          (column_kind[2]),
    .cfg_index         (column_index[2]),
    .cfg_data          (column_data[2]),
    .enq_valid         (slice_enq_valid[6]),
    .enq_ready         (slice_enq_ready[6]),
    .enq_flow          (slice_enq_data[6][7:0]),
    .enq_addr          (slice_enq_data[6][28:8]),
    .enq_length        (slice_enq_data[6][42:29]),
    .deq_valid         (slice_deq_valid[6]),
    .deq_ready         (slice_deq_ready[6]),
    .deq_flow          (slice_deq_data[6][7:0]),
    .deq_addr          (slice_deq_data[6][28:8]),
    .deq_length        (slice_deq_data[6][42:29]),
    .deq_fetch_follows (slice_deq_data[6][43]),
    .fetch_req_valid   (slice_fetch_valid[6]),
    .fetch_req_ready   (slice_fetch_ready[6]),
    .fetch_req_addr    (slice_fetch_addr[6]),
    .fetch_rsp_valid   (slice_rsp_valid[6]),
    .fetch_rsp_ready   (slice_rsp_ready[6]),
    .fetch_rsp_data    (slice_rsp_data),
    .port_ready        (column_ready[2]),
    .pick_valid        (pick_valid[6]),
    .pick_port         (pick_port[6]),
    .busy              (busy[6]),
    .active_length     (active_length[6]),
    .shadow_length     (shadow_length[6]),
    .untracked_count   (untracked_count[6]),
    .link_error_count  (link_error_count[6])
  );

  tms_slice u_slice7 (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28]),
    .tick_valid        (tick_valid),
    .tick_pos          (tick_pos),
    .tick_swap         (tick_swap),
    .slot_hold         (slot_hold[7]),
    .cfg_valid         (slice_cfg_valid[7]),
    .cfg_kind          (column_kind[3]),
    .cfg_index         (column_index[3]),
    .cfg_data          (column_data[3]),
    .enq_valid         (slice_enq_valid[7]),
    .enq_ready         (slice_enq_ready[7]),
    .enq_flow          (slice_enq_data[7][7:0]),
    .enq_addr          (slice_enq_data[7][28:8]),
    .enq_length        (slice_enq_data[7][42:29]),
    .deq_valid         (slice_deq_valid[7]),
    .deq_ready         (slice_deq_ready[7]),
    .deq_flow          (slice_deq_data[7][7:0]),
    .deq_addr          (slice_deq_data[7][28:8]),
    .deq_length        (slice_deq_data[7][42:29]),
    .deq_fetch_follows (slice_deq_data[7][43]),
    .fetch_req_valid   (slice_fetch_valid[7]),
    .fetch_req_ready   (slice_fetch_ready[7]),
    .fetch_req_addr    (slice_fetch_addr[7]),
    .fetch_rsp_valid   (slice_rsp_valid[7]),
    .fetch_rsp_ready   (slice_rsp_ready[7]),
    .fetch_rsp_data    (slice_rsp_data),
    .port_ready        (column_ready[3]),
    .pick_valid        (pick_valid[7]),
    .pick_port         (pick_port[7]),
    .busy              (busy[7]),
    .active_length     (active_length[7]),
    .shadow_length     (shadow_length[7]),
    .untracked_count   (untracked_count[7]),
    .link_error_count  (link_error_count[7])
  );

endmodule
