module tms_tb;

  // the clocks need nanoseconds whether or not the build sets a time scale
  timeunit 1ns;
  timeprecision 1ps;

  import tms_ref_model::*;

  // clocks and resets
  logic core_clk;
  logic bus_clk;
  logic core_rst_n;
  logic core_reset_last;
  logic bus_rst_n;
  int core_reset_left = 0;
  real core_period;
  localparam real BUS_PERIOD_NS = 2.5;
  longint core_edge = 0;
  longint tick_edge = 0;
  real deadline_ns;

  // design ports
  logic        enq_valid;
  logic        enq_ready;
  logic [63:0] enq_desc;
  logic        deq_valid;
  logic        deq_ready;
  logic [63:0] deq_desc;
  logic        fetch_req_valid;
  logic        fetch_req_ready;
  logic [23:0] fetch_req_addr;
  logic        fetch_rsp_valid;
  logic        fetch_rsp_ready;
  logic [39:0] fetch_rsp_data;
  logic [63:0] credit_strobe;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  string test_name;
  int seed = 0;
  tms_random random;
  int table_buffer[SLICES][SLOTS];
  int skip_slice = -1;
  int skip_word = -1;

  tms_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .bus_clk         (bus_clk),
    .bus_rst_n       (bus_rst_n),
    .enq_valid       (enq_valid),
    .enq_ready       (enq_ready),
    .enq_desc        (enq_desc),
    .deq_valid       (deq_valid),
    .deq_ready       (deq_ready),
    .deq_desc        (deq_desc),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (fetch_rsp_ready),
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
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // the block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  tms_tb_ahb_master ahb (
    .bus_clk       (bus_clk),
    .bus_rst_n     (bus_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  tms_tb_queue_manager queue_manager (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_reset_last (core_reset_last),
    .enq_valid       (enq_valid),
    .enq_desc        (enq_desc),
    .enq_ready       (enq_ready)
  );

  tms_tb_link_memory link_memory (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_reset_last (core_reset_last),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (fetch_rsp_data)
  );

  tms_tb_packet_reader reader (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .deq_valid  (deq_valid),
    .deq_ready  (deq_ready),
    .deq_desc   (deq_desc)
  );

  tms_tb_port_fifos ports (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_reset_last (core_reset_last),
    .credit_strobe   (credit_strobe)
  );

  // clocks

  initial begin
    core_clk = 0;
    bus_clk = 0;
    scan_en = 0;
    scan_in = 0;
    core_rst_n = 0;
    core_reset_last = 0;
    core_reset_left = reset_width(20);
    core_edge = -1;
    tick_edge = -1;
    deadline_ns = 1.0e6;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed);
    board = new(test_name);
    // late first synchronizer stages let a slice take a write one edge later
    if ($test$plusargs("sync_late")) board.take_spread = 1;
    fork
      forever #(core_period / 2.0) core_clk = !core_clk;
      forever #(BUS_PERIOD_NS / 2.0) bus_clk = !bus_clk;
    join_none
  end

  // core reset: core_reset_last marks the last edge at which the reset is sampled low
  always @(posedge core_clk) begin
    if (core_reset_left > 0) begin
      core_rst_n <= 0;
      core_reset_last <= (core_reset_left == 1);
      core_reset_left--;
    end else begin
      core_rst_n <= 1;
      core_reset_last <= 0;
    end
  end

  realtime edge0_time = 0;
  realtime edge3_time = 0;
  realtime core_edge_time = 0;
  realtime bus_edge_time = 0;

  always @(posedge core_clk) begin
    core_edge = core_rst_n ? core_edge + 1 : -1;
    core_edge_time = $realtime;
    if (core_edge == 0) edge0_time = $realtime;
    if (core_edge == 3) edge3_time = $realtime;
  end

  always @(posedge bus_clk) bus_edge_time = $realtime;

  // slot ticks at their nominal edges
  always @(posedge core_clk) begin
    longint e;
    e = core_rst_n ? tick_edge + 1 : -1;
    tick_edge <= e;
    if (core_rst_n && e >= WALK_END_EDGE) board.tick(e - WALK_END_EDGE, e);
  end

  // watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        board.fail($sformatf("watchdog: the run did not end within %0.0f ns", deadline_ns));
        finish_run(0);
      end
    end
  end

  // helpers

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic bus_cycles(int n);
    repeat (n) @(posedge bus_clk);
  endtask

  // whole core cycles in n bus cycles
  function automatic int core_cycles_in(int n);
    return int'($floor(n * BUS_PERIOD_NS / core_period));
  endfunction

  function automatic int position_now();
    if (core_edge < WALK_END_EDGE) return -1;
    return int'((core_edge - WALK_END_EDGE) % SLOTS);
  endfunction

  task automatic wait_position(int position);
    while (position_now() != position) @(posedge core_clk);
  endtask

  // The slot timer stops while a slice's slot queue is nearly full, and every later tick then comes after its
  // nominal edge. A case that can fill a slot queue clears this until the next core reset, so that later checks
  // measure the ticks' offset before they count cycles from them.
  bit ticks_nominal = 1;

  task automatic core_reset(int cycles);
    ahb.error_allowed = 1;
    @(posedge core_clk);
    core_reset_left = cycles;
    while (core_rst_n) @(posedge core_clk);
    board.core_reset();
    ticks_nominal = 1;
  endtask

  task automatic write_reg(int addr, int data);
    int id;
    ahb.write(addr, data, id);
  endtask

  task automatic write_reg_okay(int addr, int data);
    bit error;
    ahb.write_wait(addr, data, error);
    if (error) board.fail($sformatf("write of %04h got an ERROR response", addr));
  endtask

  task automatic read_reg(int addr, output int data);
    bit error;
    ahb.read(addr, data, error);
    if (error) board.fail($sformatf("read of %04h got an ERROR response", addr));
  endtask

  task automatic expect_reg(int addr, int expected, string name);
    int data;
    read_reg(addr, data);
    if (data != expected) board.fail($sformatf("%s reads %0d, expected %0d", name, data, expected));
  endtask

  // core registers answer once the core is out of reset and the handshake is done
  task automatic wait_configurable();
    int data;
    bit error;
    for (int i = 0; i < 400; i++) begin
      ahb.read(SLOT_INTERVAL_ADDRESS, data, error);
      if (!error) begin
        ahb.error_allowed = 0;
        if (data != board.slot_interval) board.fail($sformatf("SLOT_INTERVAL reads %0d, expected %0d", data, board.slot_interval));
        return;
      end
    end
    board.fail("core registers never answered with OKAY");
  endtask

  task automatic set_burst_limit(int flow, int value);
    write_reg(BURST_LIMIT_BASE + 4 * flow, value);
    board.set_burst_limit(flow, value);
  endtask

  task automatic set_credit_limit(int p, int value);
    write_reg(CREDIT_LIMIT_BASE + 4 * p, value);
    board.set_credit_limit(p, value, core_edge);
  endtask

  // writes table_buffer[s] into the shadow table, every word or only those that can credit
  task automatic write_table(int s, int length, bit all_words);
    for (int w = 0; w < WORDS; w++) begin
      bit needed;
      int data;
      needed = all_words;
      data = 0;
      for (int k = 0; k < 4; k++) begin
        if (bit_reverse(4 * w + k) < length) needed = 1;
        data |= (table_buffer[s][4 * w + k] & 255) << (8 * k);
      end
      if (needed && !(s == skip_slice && w == skip_word)) begin
        write_reg(frame_word_address(s, w), data);
        board.frame_word(s, w, data);
      end
    end
    write_reg(FRAME_LENGTH_BASE + 4 * s, length);
    board.frame_length(s, length);
  endtask

  task automatic write_frame_length(int s, int length);
    write_reg(FRAME_LENGTH_BASE + 4 * s, length);
    board.frame_length(s, length);
  endtask

  // a swap request kept clear of the window in which its frame is not known
  task automatic request_swap();
    while (core_edge >= WALK_END_EDGE && position_now() + CROSSING_MARGIN + 40 >= SWAP_POSITION &&
           position_now() <= SWAP_POSITION + 2) begin
      @(posedge core_clk);
    end
    write_reg(SWAP_ADDRESS, 1);
    if (!board.swap_issued(core_edge)) board.fail("testbench: swap request in the uncertain window");
  endtask

  task automatic wait_swap_done();
    int data;
    for (int i = 0; i < 600; i++) begin
      read_reg(SWAP_ADDRESS, data);
      if (data == 0) begin
        board.swap_done();
        return;
      end
      if (data != 1) board.fail($sformatf("SWAP reads %08h", data));
    end
    board.fail("the swap-pending bit never cleared");
  endtask

  function automatic realtime edge_time(longint k);
    return core_edge_time + (k - core_edge) * core_period;
  endfunction

  // first core edge after a time that falls on no core edge
  function automatic longint edge_after(realtime t);
    return core_edge + longint'($floor((t - core_edge_time) / core_period)) + 1;
  endfunction

  // tick edge of a position, with the ticks at their nominal edges at an interval of 1
  function automatic longint tick_edge_of(longint frame, int position);
    return WALK_END_EDGE + frame * SLOTS + position;
  endfunction

  localparam int SECOND_SWAP_END = 1005;

  // A second SWAP write, pushed on an idle bus so that its data phase ends at the first bus edge at or after the
  // tick edge of SECOND_SWAP_END. The bit reaches the timer 8 to 10 core edges after that bus edge, so the write
  // must reach it after the swap was taken at position 1,008 and before the clear when the first core edge
  // after the end is the tick edge of a position from 1,002 to 1,014.
  task automatic second_swap_write(longint frame);
    realtime end_time;
    longint first_edge;
    int id;
    bit error;
    bit aborted;
    int data;
    id = -1;
    while (id < 0 && core_edge < tick_edge_of(frame, SECOND_SWAP_END)) begin
      realtime since;
      @(posedge core_clk);
      since = $realtime - bus_edge_time;
      if (ahb.completed_count == ahb.issued_count && since > 0.001 && since < BUS_PERIOD_NS - 0.001) begin
        end_time = bus_edge_time + 3 * BUS_PERIOD_NS;
        if (end_time >= edge_time(tick_edge_of(frame, SECOND_SWAP_END))) id = ahb.push(1, SWAP_ADDRESS, 1, 2);
      end
    end
    if (id < 0) begin
      board.fail("testbench: no bus edge for the second SWAP write");
      return;
    end
    ahb.wait_done(id, error, aborted, data);
    if (error || aborted) board.fail("the second SWAP write failed");
    if (ahb.result_done_time[id] > end_time + 0.001 || ahb.result_done_time[id] < end_time - 0.001) begin
      board.fail($sformatf("testbench: the second SWAP write ended %0.3f ns from its bus edge", ahb.result_done_time[id] - end_time));
    end
    first_edge = edge_after(ahb.result_done_time[id]);
    if (first_edge < tick_edge_of(frame, SWAP_POSITION - 6) || first_edge > tick_edge_of(frame, SWAP_POSITION + 6)) begin
      board.fail($sformatf("testbench: the second SWAP write ended before the tick edge of position %0d",
                           first_edge - tick_edge_of(frame, 0)));
    end
    $display("SUMMARY %s second SWAP write ended before the tick edge of position %0d", test_name,
             first_edge - tick_edge_of(frame, 0));
  endtask

  // A SWAP write and reads of SWAP behind it, the first with its address phase in the write's data phase
  // (gap 0) or in the next bus cycle (gap 1). Each read that ends by the tick edge that clears the bit must read
  // 1, and each taken after that edge must read 0.
  task automatic swap_with_reads(int gap, bit second);
    int write_id;
    int read_id;
    int reads;
    int ones;
    int zeros;
    longint frame;
    longint clear_edge;
    bit second_done;
    if (!ticks_nominal) board.fail("testbench: reads timed against the clear need nominal ticks");
    ahb.drain();
    while (core_edge >= WALK_END_EDGE && position_now() + CROSSING_MARGIN + 40 >= SWAP_POSITION &&
           position_now() <= SWAP_POSITION + 2) begin
      @(posedge core_clk);
    end
    write_id = ahb.push(1, SWAP_ADDRESS, 1, 2);
    if (!board.swap_issued(core_edge)) board.fail("testbench: swap request in the uncertain window");
    if (gap > 0) while (ahb.accepted_count <= write_id) @(negedge bus_clk);
    read_id = ahb.push(0, SWAP_ADDRESS, 0, 2);
    frame = board.swap_frame - 1;
    clear_edge = tick_edge_of(board.swap_frame, 0);
    second_done = !second;
    reads = 0;
    ones = 0;
    zeros = 0;
    forever begin
      bit error;
      bit aborted;
      int data;
      ahb.wait_done(read_id, error, aborted, data);
      reads++;
      if (reads == 1) begin
        if (ahb.result_accept_cycle[read_id] - ahb.result_accept_cycle[write_id] != gap + 1) begin
          board.fail($sformatf("testbench: the first SWAP read was taken %0d bus cycles after the write, not %0d",
                               ahb.result_accept_cycle[read_id] - ahb.result_accept_cycle[write_id], gap + 1));
        end
        if (data != 1) board.fail($sformatf("a SWAP read %0d bus cycles behind a SWAP write reads %0d", gap + 1, data));
      end
      if (error || aborted) begin
        board.fail("a read of SWAP failed");
      end else if (ahb.result_done_time[read_id] <= edge_time(clear_edge)) begin
        if (data != 1) begin
          board.fail($sformatf("SWAP reads %0d %0.2f ns before the tick edge that clears it", data,
                               edge_time(clear_edge) - ahb.result_done_time[read_id]));
        end
        ones++;
      end else if (ahb.result_accept_time[read_id] >= edge_time(clear_edge)) begin
        if (data != 0) board.fail($sformatf("SWAP reads %0d after the tick edge that clears it", data));
        zeros++;
      end
      if (zeros > 0 || reads > 600) break;
      if (!second_done && core_edge >= tick_edge_of(frame, SWAP_POSITION - 80)) begin
        second_swap_write(frame);
        second_done = 1;
      end
      read_id = ahb.push(0, SWAP_ADDRESS, 0, 2);
    end
    if (ones == 0 || zeros == 0) board.fail($sformatf("SWAP read 1 %0d times before the clear and 0 %0d times after it", ones, zeros));
    $display("SUMMARY %s SWAP read %0d bus cycles behind its write: 1 in %0d reads before the clear, 0 after it",
             test_name, gap + 1, ones);
    board.swap_done();
  endtask

  // SWAP reads 0 up to a given edge, and ACTIVE_LENGTH keeps its value, so no second exchange came
  task automatic swap_stays_clear(longint last_edge);
    int data;
    while (core_edge < last_edge) begin
      read_reg(SWAP_ADDRESS, data);
      if (data != 0) begin
        board.fail($sformatf("SWAP reads %0d at position %0d of the frame after the exchange", data, position_now()));
        break;
      end
      bus_cycles(4);
    end
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(ACTIVE_LENGTH_BASE + 4 * s, board.active_length[s], $sformatf("ACTIVE_LENGTH[%0d] a frame after the swap", s));
    end
  endtask

  // A SWAP write whose data phase ends at the last bus edge before (or the first at or after) the tick edge of
  // a position, at an interval of 1, and the frame in which the bit clears. One that ends before the tick edge
  // of position 998 is taken in its frame and one that ends at or after that of 1,000 in the next. Without
  // delays the bit is set at the 8th core edge after the end and taken if set by the tick edge of 1,007, so the
  // swap is taken in its frame exactly when the data phase ends before the tick edge of 1,000.
  task automatic timed_swap(int position, bit ahead);
    longint frame;
    realtime mark;
    realtime end_time;
    int id;
    int data;
    int expected;
    bit taken;
    bit error;
    bit aborted;
    ahb.drain();
    expect_reg(SWAP_ADDRESS, 0, "SWAP before a timed swap");
    while (position_now() != position - 40) @(posedge core_clk);
    frame = (core_edge - WALK_END_EDGE) / SLOTS;
    mark = edge_time(tick_edge_of(frame, position));
    id = -1;
    while (id < 0 && core_edge < tick_edge_of(frame, position)) begin
      realtime since;
      @(posedge core_clk);
      since = $realtime - bus_edge_time;
      if (ahb.completed_count == ahb.issued_count && since > 0.001 && since < BUS_PERIOD_NS - 0.001) begin
        end_time = bus_edge_time + 3 * BUS_PERIOD_NS;
        if (ahead ? end_time < mark && end_time + BUS_PERIOD_NS >= mark : end_time >= mark && end_time - BUS_PERIOD_NS < mark) begin
          id = ahb.push(1, SWAP_ADDRESS, 1, 2);
        end
      end
    end
    if (id < 0) begin
      board.fail($sformatf("testbench: no bus edge for the SWAP write at position %0d", position));
      return;
    end
    ahb.wait_done(id, error, aborted, data);
    if (error || aborted) board.fail("a timed SWAP write failed");
    if (ahb.result_done_time[id] > end_time + 0.001 || ahb.result_done_time[id] < end_time - 0.001) begin
      board.fail($sformatf("testbench: the timed SWAP write ended %0.3f ns from its bus edge", ahb.result_done_time[id] - end_time));
    end
    end_time = ahb.result_done_time[id];
    if (end_time < edge_time(tick_edge_of(frame, 998))) expected = 1;
    else if (end_time >= edge_time(tick_edge_of(frame, 1000))) expected = 0;
    else expected = $test$plusargs("sync_late") ? -1 : 1;

    // the model is given a request edge from which it derives the frame of the exchange
    if (expected == 1) void'(board.swap_issued(tick_edge_of(frame, 0)));
    if (expected == 0) void'(board.swap_issued(tick_edge_of(frame, SWAP_POSITION + 1)));

    // the bit clears at position 0 of the next frame if the swap was taken, and one frame later otherwise
    while (core_edge < tick_edge_of(frame + 1, 200)) @(posedge core_clk);
    read_reg(SWAP_ADDRESS, data);
    taken = data == 0;
    if (expected >= 0 && taken != expected) begin
      board.fail($sformatf("a SWAP write ending %0.3f ns from the tick edge of position %0d was taken in the %0s frame",
                           end_time - mark, position, taken ? "same" : "next"));
    end
    if (!taken) begin
      while (core_edge < tick_edge_of(frame + 2, 200)) @(posedge core_clk);
      expect_reg(SWAP_ADDRESS, 0, "SWAP a frame after a late request");
    end
    board.swap_done();
    $display("SUMMARY %s SWAP write ending %0.3f ns from the tick edge of position %0d: taken in the %0s frame",
             test_name, end_time - mark, position, taken ? "same" : "next");
  endtask

  task automatic prime_flow(int flow, int packets, bit refill);
    board.flows[flow].refill = refill;
    for (int i = 0; i < packets; i++) board.push_request(flow, board.flows[flow].next_length());
  endtask

  function automatic bit quiet();
    return board.requests.size() == 0 && board.refills.size() == 0 && queue_manager.presented == null &&
           board.queued_packets() == 0 && board.open_fetches() == 0 && reader.reads.size() == 0 &&
           board.pending_expected() == 0 && link_memory.responses.size() == 0 && !link_memory.current_valid &&
           board.fifo_total() == 0 && !deq_valid;
  endfunction

  task automatic stop_refills();
    for (int f = 0; f < FLOWS; f++) board.flows[f].refill = 0;
    board.refills.delete();
  endtask

  task automatic wait_drained(int limit_cycles);
    for (int i = 0; i < limit_cycles; i++) begin
      if (quiet()) begin
        core_cycles(8);
        if (quiet()) return;
      end
      @(posedge core_clk);
    end
    board.fail($sformatf("traffic did not drain within %0d cycles: %0d packets queued, %0d fetches open",
                         limit_cycles, board.queued_packets(), board.open_fetches()));
  endtask

  // registers whose values the bench knows; credit counters only when nothing is in flight
  task automatic audit_registers();
    bit drained;
    int offset;
    drained = 0;
    if (quiet()) begin
      core_cycles(8);
      drained = quiet();
    end
    ahb.drain();
    expect_reg(SWAP_ADDRESS, 0, "SWAP");
    expect_reg(SLOT_INTERVAL_ADDRESS, board.slot_interval, "SLOT_INTERVAL");
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(ACTIVE_LENGTH_BASE + 4 * s, board.active_length[s], $sformatf("ACTIVE_LENGTH[%0d]", s));
      expect_reg(FRAME_LENGTH_BASE + 4 * s, board.shadow_length[s], $sformatf("FRAME_LENGTH[%0d]", s));
      expect_reg(UNTRACKED_BASE + 4 * s, int'(board.untracked_sent[s]), $sformatf("UNTRACKED_COUNT[%0d]", s));
      expect_reg(LINK_ERROR_BASE + 4 * s, int'(board.link_errors_sent[s]), $sformatf("LINK_ERROR_COUNT[%0d]", s));
    end
    offset = random.below(4);
    for (int p = offset; p < PORTS; p += 4) begin
      expect_reg(CREDIT_LIMIT_BASE + 4 * p, board.credit_limit[p], $sformatf("CREDIT_LIMIT[%0d]", p));
      if (drained) begin
        expect_reg(CREDIT_COUNT_BASE + 4 * p, board.credit_limit[p] - int'(board.sent[p] - board.strobes[p]),
                   $sformatf("CREDIT_COUNT[%0d]", p));
      end
    end
    $display("SUMMARY %s registers checked at the end, credit counters %0s", test_name, drained ? "included" : "left out");
  endtask

  task automatic finish_run(longint min_dequeues);
    if (board.errors == 0) audit_registers();
    if (board.dequeues < min_dequeues) begin
      board.fail($sformatf("only %0d dequeues, the run needs %0d", board.dequeues, min_dequeues));
    end
    board.summary();
    $display("SUMMARY %s AHB okay %0d error %0d aborted %0d, enq_ready low while valid %0d cycles (longest %0d), fetch_req_ready low %0d cycles",
             test_name, ahb.okay_count, ahb.error_count, ahb.abort_count, queue_manager.throttled_cycles,
             queue_manager.throttle_longest, link_memory.ready_low_cycles);
    $display("SUMMARY %s core edges %0d, simulated %0.1f us, errors %0d", test_name, core_edge,
             $realtime / 1000.0, board.errors);
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // common start: both resets done, core registers reachable
  task automatic start_run(real limit_us);
    deadline_ns = limit_us * 1000.0;
    while (!(core_rst_n && bus_rst_n)) @(posedge core_clk);
    wait_configurable();
    // configuration during the table walk has a run of its own
    while (core_edge <= WALK_END_EDGE + 8) @(posedge core_clk);
  endtask

  function automatic int flow_id(int s, int local_flow);
    return s * LOCAL_FLOWS + (local_flow & 255);
  endfunction

  // a pool of distinct local flows for each slice
  int pool[SLICES][$];

  task automatic make_pools(int size);
    for (int s = 0; s < SLICES; s++) begin
      pool[s].delete();
      for (int i = 0; i < size; i++) pool[s].push_back((s * 37 + 7 * i + 3) & 255);
    end
  endtask

  // active slots of a table name pool flows in turn, so that one flow is
  // credited at most once in spacing positions of active slots
  task automatic pool_table(int s, int length);
    int order[$];
    int next;
    for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = pool[s][random.below(pool[s].size())];
    for (int p = 0; p < SLOTS; p++) if (bit_reverse(p) < length) order.push_back(p);
    next = random.below(pool[s].size());
    foreach (order[i]) begin
      table_buffer[s][order[i]] = pool[s][next];
      next = (next + 1) % pool[s].size();
    end
  endtask

  task automatic set_pool_lengths(int s, int length);
    for (int i = 0; i < pool[s].size(); i++) begin
      board.flows[flow_id(s, pool[s][i])].length_pattern.delete();
      board.flows[flow_id(s, pool[s][i])].length_pattern.push_back(length);
    end
  endtask

  task automatic prime_pool(int s, int packets, bit refill);
    for (int i = 0; i < pool[s].size(); i++) prime_flow(flow_id(s, pool[s][i]), packets, refill);
  endtask

  task automatic exempt_all();
    for (int f = 0; f < FLOWS; f++) board.flows[f].exempt = 1;
  endtask

  // let slot commits already made reach the dequeue port
  task automatic settle_sequence(int limit_cycles);
    for (int i = 0; i < limit_cycles && board.pending_expected() > 0; i++) @(posedge core_clk);
  endtask

  // power virus: every flow backlogged, every slot credits, shadow writes on
  // every bus cycle and a swap in every frame. A pass over the tables takes
  // about four frames, so a swap brings in a table that the writer has only
  // partly rewritten. Both tables are filled before the writer starts, and
  // every word that it writes names four flows.
  bit writer_on = 0;

  task automatic shadow_writer();
    int variant;
    longint swap_frame_issued;
    swap_frame_issued = -1;
    variant = 1;
    while (writer_on) begin
      for (int w = 0; w < WORDS && writer_on; w++) begin
        for (int s = 0; s < SLICES && writer_on; s++) begin
          int data;
          int position;
          longint frame;
          data = 0;
          for (int k = 0; k < 4; k++) begin
            int p;
            p = 4 * w + k;
            data |= ((variant != 0 ? ~p : p) & 255) << (8 * k);
          end
          write_reg(frame_word_address(s, w), data);
          board.frame_word(s, w, data);
          position = position_now();
          frame = (core_edge - WALK_END_EDGE) / SLOTS;
          if (position > 64 && position < 500 && frame != swap_frame_issued) begin
            for (int l = 0; l < SLICES; l++) write_frame_length(l, SLOTS);
            write_reg(SWAP_ADDRESS, 1);
            void'(board.swap_issued(core_edge));
            swap_frame_issued = frame;
          end
        end
      end
      variant = 1 - variant;
    end
  endtask

  task automatic test_workload();
    int warmup;
    int window;
    real rate;
    real mpps;
    longint slice_mark[SLICES];
    start_run(200);
    queue_manager.alternate_reserved = 1;

    // two packets a flow; lengths and flow numbers alternate between low and high patterns
    for (int f = 0; f < FLOWS; f++) begin
      board.flows[f].length_pattern.delete();
      board.flows[f].length_pattern.push_back((f & 1) ? 511 : 0);
      board.flows[f].length_pattern.push_back((f & 1) ? 0 : 511);
    end
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < FLOWS / 2; i++) begin
        prime_flow(i, 1, 1);
        prime_flow(FLOWS - 1 - i, 1, 1);
      end
    end

    // every slot of every slice credits, each flow four times a frame
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = p & 255;
      write_table(s, SLOTS, 1);
    end
    request_swap();
    wait_swap_done();
    for (int s = 0; s < SLICES; s++) write_table(s, SLOTS, 1);

    writer_on = 1;
    fork
      shadow_writer();
    join_none
    warmup = 1500;
    window = 4000;
    core_cycles(warmup);
    reader.open_window();
    slice_mark = board.dequeues_per_slice;
    core_cycles(window);
    reader.close_window();

    // every slice is backlogged, so the round-robin merge gives each an eighth
    for (int s = 0; s < SLICES; s++) begin
      longint share;
      share = board.dequeues_per_slice[s] - slice_mark[s];
      if (share * SLICES * 20 < window * 19 || share * SLICES * 20 > window * 21) begin
        board.fail($sformatf("slice %0d sent %0d of %0d dequeues in the window", s, share, reader.window_count));
      end
    end
    // Every slice is backlogged, so both inputs of every merge node offer at nearly every load, and a node
    // that serves in turn the input it did not serve last sends as many from each. A load at which one input
    // had no request moves the two counts apart by one, and 1% of the node's dequeues allows for those.
    begin
      longint node_count[2][7];
      string node_name[7];
      for (int k = 0; k < 4; k++) begin
        node_count[0][k] = board.dequeues_per_slice[k] - slice_mark[k];
        node_count[1][k] = board.dequeues_per_slice[k + 4] - slice_mark[k + 4];
        node_name[k] = $sformatf("slices %0d and %0d", k, k + 4);
      end
      for (int h = 0; h < 2; h++) begin
        node_count[0][4 + h] = node_count[0][2 * h] + node_count[1][2 * h];
        node_count[1][4 + h] = node_count[0][2 * h + 1] + node_count[1][2 * h + 1];
        node_name[4 + h] = $sformatf("columns %0d and %0d", 2 * h, 2 * h + 1);
      end
      node_count[0][6] = node_count[0][4] + node_count[1][4];
      node_count[1][6] = node_count[0][5] + node_count[1][5];
      node_name[6] = "the two halves";
      for (int n = 0; n < 7; n++) begin
        longint gap;
        gap = node_count[0][n] - node_count[1][n];
        if (gap < 0) gap = -gap;
        if (gap * 100 > node_count[0][n] + node_count[1][n]) begin
          board.fail($sformatf("merge node of %s sent %0d and %0d of the window's dequeues, turns give equal counts",
                               node_name[n], node_count[0][n], node_count[1][n]));
        end
      end
    end
    $display("SUMMARY %s window per slice %0d %0d %0d %0d %0d %0d %0d %0d", test_name,
             board.dequeues_per_slice[0] - slice_mark[0], board.dequeues_per_slice[1] - slice_mark[1],
             board.dequeues_per_slice[2] - slice_mark[2], board.dequeues_per_slice[3] - slice_mark[3],
             board.dequeues_per_slice[4] - slice_mark[4], board.dequeues_per_slice[5] - slice_mark[5],
             board.dequeues_per_slice[6] - slice_mark[6], board.dequeues_per_slice[7] - slice_mark[7]);
    writer_on = 0;
    ahb.drain();
    wait_swap_done();

    rate = real'(reader.window_count) / real'(window);
    mpps = rate * 1000.0 / core_period;
    $display("FIGURE deq_mpps %0.1f", mpps);
    $display("SUMMARY %s %0d dequeues in %0d cycles, %0.4f a cycle", test_name, reader.window_count, window, rate);
    // one dequeue request a cycle, 850 Mpps at 1.176 ns
    if (rate < 0.9996) board.fail($sformatf("throughput %0.4f dequeues a cycle, below one a cycle", rate));
    if (board.swaps_seen < 4) board.fail($sformatf("only %0d frame swaps during the run", board.swaps_seen));

    // every packet still queued must leave, so a commit lost from a bitmap or a queue word spoilt by a pop shows
    stop_refills();
    wait_drained(20000);
    board.drained_checks();
    finish_run(window);
  endtask

  // round-robin sweeps: the flows of one port commit while a limit at the reserve
  // holds the port, each slice then picks one flow of another port, and a limit
  // write releases the waiting flows in one cycle
  localparam int SWEEPS = 10;
  int sweep_port[SWEEPS];
  // one queue per sweep and slice, at sweep * SLICES + slice, and filled by whole
  // assignments: pushes into a two-dimensional array of queues went astray in the simulator
  int sweep_members[SWEEPS * SLICES][$];
  int sweep_last[SWEEPS][SLICES];
  int limit_flow[SLICES];

  function automatic bit sweep_uses_port(int port);
    foreach (sweep_port[k]) if (sweep_port[k] == port) return 1;
    return 0;
  endfunction

  function automatic bit named_in_sweeps(int s, int local_flow);
    for (int k = 0; k < SWEEPS; k++) begin
      if (sweep_last[k][s] == local_flow || listed(sweep_members[k * SLICES + s], local_flow)) return 1;
    end
    return 0;
  endfunction

  task automatic plan_sweeps();
    sweep_port = '{18, 60, 54, 35, 61, 33, 5, 29, 19, 29};
    for (int k = 0; k < SWEEPS; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        int last;
        sweep_members[k * SLICES + s] = {sweep_port[k], sweep_port[k] + 64, sweep_port[k] + 128, sweep_port[k] + 192};
        last = (s * 53 + k * 97 + 11) & 255;
        while (sweep_uses_port(last & 63)) last = (last + 1) & 255;
        sweep_last[k][s] = last;
      end
    end

    // last picks a few flows above a waiting flow, in the third quarter, below
    // every waiting flow and above all but one of them, and waiting flows alone
    // below the last pick
    sweep_last[0][0] = 85;
    sweep_last[1][0] = 150;
    sweep_last[1][5] = 10;
    sweep_last[2][0] = 200;
    sweep_members[3 * SLICES + 5] = {227};
    sweep_last[3][5] = 240;
    sweep_last[4][0] = 20;
    sweep_members[5 * SLICES + 5] = {225};
    sweep_last[5][5] = 250;
    sweep_members[7 * SLICES + 5] = {221};
    sweep_last[7][5] = 230;

    // the order wraps to flow 83 while flow 82 holds no packet, after one pick
    // in slice 0 and at the first pick in slice 5
    sweep_members[8 * SLICES] = {83, 211};
    sweep_last[8][0] = 100;
    sweep_members[8 * SLICES + 5] = {83, 147};
    sweep_last[8][5] = 200;

    // the order wraps to flow 29 while flow 28 holds no packet, at the first
    // pick in slice 5
    sweep_members[9 * SLICES + 5] = {29};
    sweep_last[9][5] = 100;

    for (int s = 0; s < SLICES; s++) begin
      limit_flow[s] = 'h99;
      while (named_in_sweeps(s, limit_flow[s])) limit_flow[s] = (limit_flow[s] + 2) & 255;
    end
  endtask

  // a 64-slot frame: the limit flow at slots 0, 21 and 42, the sweep flows in turn at the others
  task automatic sweep_tables();
    for (int s = 0; s < SLICES; s++) begin
      int named[$];
      int next;
      for (int k = 0; k < SWEEPS; k++) begin
        int members[$];
        members = sweep_members[k * SLICES + s];
        foreach (members[i]) if (!listed(named, members[i])) named.push_back(members[i]);
        if (!listed(named, sweep_last[k][s])) named.push_back(sweep_last[k][s]);
      end
      next = 0;
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = limit_flow[s];
      for (int k = 0; k < 64; k++) begin
        if (k != 0 && k != 21 && k != 42) begin
          table_buffer[s][16 * k] = named[next];
          next = (next + 1) % named.size();
        end
      end
      write_table(s, 64, 0);
    end
    request_swap();
    wait_swap_done();
  endtask

  // a limit of 64 and packets of 65 and 64 bytes: the deficit left by the first
  // commit is -1, so the second packet must wait two slots, and a limit read
  // even 8 bytes high commits it one slot early
  task automatic limit_step_case();
    int marks[SLICES];
    bit waiting;
    longint matched_mark;
    matched_mark = board.sequence_matched;
    for (int s = 0; s < SLICES; s++) set_burst_limit(flow_id(s, limit_flow[s]), 64);
    core_cycles(SLOTS + 100);
    wait_position(16 * 21 + 8);
    for (int s = 0; s < SLICES; s++) begin
      marks[s] = board.flows[flow_id(s, limit_flow[s])].packets_out;
      board.push_request(flow_id(s, limit_flow[s]), 65);
    end
    for (int step = 1; step <= 2; step++) begin
      waiting = 1;
      for (int i = 0; i < 2 * SLOTS && waiting; i++) begin
        @(posedge core_clk);
        waiting = 0;
        for (int s = 0; s < SLICES; s++) begin
          if (board.flows[flow_id(s, limit_flow[s])].packets_out < marks[s] + step) waiting = 1;
        end
      end
      if (waiting) board.fail($sformatf("packet %0d of the limit-64 flows was not dequeued within two frames", step));
      if (step == 1) for (int s = 0; s < SLICES; s++) board.push_request(flow_id(s, limit_flow[s]), 64);
    end
    settle_sequence(400);
    for (int s = 0; s < SLICES; s++) begin
      if (!board.flows[flow_id(s, limit_flow[s])].exact) board.fail($sformatf("testbench: flow %03h lost its exact sequence", flow_id(s, limit_flow[s])));
    end
    if (board.sequence_matched - matched_mark < 2 * SLICES) board.fail("testbench: the limit-64 packets were not matched to slots");
  endtask

  task automatic pick_sweep(int k);
    int port;
    int member_mark;
    int member_count;
    int last_mark[SLICES];
    int members[$];
    port = sweep_port[k];
    set_credit_limit(port, RESERVE);
    expect_reg(CREDIT_LIMIT_BASE + 4 * port, RESERVE, $sformatf("CREDIT_LIMIT[%0d]", port));
    core_cycles(8);
    member_mark = 0;
    for (int s = 0; s < SLICES; s++) begin
      members = sweep_members[k * SLICES + s];
      foreach (members[i]) begin
        member_mark += board.flows[flow_id(s, members[i])].packets_out;
        board.push_request(flow_id(s, members[i]), 64);
      end
      last_mark[s] = board.flows[flow_id(s, sweep_last[k][s])].packets_out;
      board.push_request(flow_id(s, sweep_last[k][s]), 64);
    end
    while (board.requests.size() > 0 || queue_manager.presented != null) @(posedge core_clk);
    core_cycles(SLOTS + 64);

    // every slot has passed: the members wait in the bitmaps and each slice's last pick is known
    member_count = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (board.flows[flow_id(s, sweep_last[k][s])].packets_out == last_mark[s]) begin
        board.fail($sformatf("testbench: flow %03h was not dequeued before the release of port %0d", flow_id(s, sweep_last[k][s]), port));
      end
      members = sweep_members[k * SLICES + s];
      foreach (members[i]) member_count += board.flows[flow_id(s, members[i])].packets_out;
      board.expect_round_robin(s, members, sweep_last[k][s]);
    end
    if (member_count != member_mark) board.fail($sformatf("flows of port %0d were picked while a limit at the reserve held it", port));
    set_credit_limit(port, RESET_CREDIT_LIMIT);
    for (int i = 0; i < 2000 && board.pick_orders_open() > 0; i++) @(posedge core_clk);
    if (board.pick_orders_open() > 0) begin
      board.fail($sformatf("%0d flows of port %0d were not picked after its release", board.pick_orders_open(), port));
    end
    for (int s = 0; s < SLICES; s++) board.pick_order[s].delete();
  endtask

  task automatic sweep_cases();
    plan_sweeps();
    sweep_tables();
    limit_step_case();
    for (int s = 0; s < SLICES; s++) board.sequence_on[s] = 0;
    for (int k = 0; k < SWEEPS; k++) pick_sweep(k);
    wait_drained(2000);
    board.drained_checks();
  endtask

  // a burst limit lowered under a flow named at every even position: the first slot with the new limit caps at
  // it and commits a packet that the old limit held, and the next packet commits exactly as many slots later as
  // that deficit needs. The trials move the write by a cycle each, so that some of them meet a slot of the flow
  // in the cycle in which the write reaches the flow table. Both packets leave with the idle latency.
  task automatic limit_meeting_case();
    int flow;
    int first_length;
    int second_length;
    int new_limit;
    flow = flow_id(0, 'h3e);
    first_length = MAX_LENGTH;
    second_length = 9;
    new_limit = 1024;
    for (int p = 0; p < SLOTS; p++) table_buffer[0][p] = 'h3e;
    write_table(0, SLOTS / 2, 1);
    request_swap();
    wait_swap_done();
    for (int trial = 0; trial < 4; trial++) begin
      longint first_edge;
      longint second_edge;
      int mark;
      int slots;
      write_reg_okay(BURST_LIMIT_BASE + 4 * flow, 65535);
      board.set_burst_limit(flow, 65535);
      core_cycles(40);
      mark = board.flows[flow].packets_out;
      board.push_request(flow, first_length);
      board.push_request(flow, second_length);
      core_cycles(150 + trial);
      write_reg_okay(BURST_LIMIT_BASE + 4 * flow, new_limit);
      board.set_burst_limit(flow, new_limit);
      first_edge = -1;
      second_edge = -1;
      for (int i = 0; i < 2000 && second_edge < 0; i++) begin
        @(posedge core_clk);
        if (first_edge < 0 && board.flows[flow].packets_out > mark) first_edge = core_edge;
        if (board.flows[flow].packets_out > mark + 1) second_edge = core_edge;
      end
      slots = board.commit_slots(new_limit - first_length, new_limit, second_length);
      if (first_edge < 0 || second_edge < 0) begin
        board.fail($sformatf("flow %03h did not send both packets after its limit was lowered", flow));
      end else if (second_edge - first_edge != 2 * slots) begin
        board.fail($sformatf("limit %0d met by a slot: the %0d-byte packet left %0d cycles after the first, the new limit gives %0d",
                             new_limit, second_length, second_edge - first_edge, 2 * slots));
      end
    end
  endtask

  task automatic test_latency();
    int first_flow[SLICES];
    int second_flow[SLICES];
    int flow;
    int target;
    int count_before;
    start_run(60);
    // an interval of 0 is taken as 1, so the slot-exact checks hold
    write_reg_okay(SLOT_INTERVAL_ADDRESS, 0);
    board.slot_interval = 0;
    for (int s = 0; s < SLICES; s++) begin
      board.sequence_on[s] = 1;
      first_flow[s] = (s * 29 + 3) & 255;
      second_flow[s] = (s * 29 + 130) & 255;
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = 255;
      table_buffer[s][0] = first_flow[s];
      table_buffer[s][512] = second_flow[s];
      write_table(s, 2, 0);
    end
    request_swap();
    wait_swap_done();

    // one packet in flight at a time, each enqueued well ahead of its slot
    for (int k = 0; k < SLICES; k++) begin
      flow = flow_id(k, (k & 1) ? second_flow[k] : first_flow[k]);
      target = (k & 1) ? 512 : 0;
      wait_position((target + SLOTS - 300) % SLOTS);
      count_before = board.flows[flow].packets_out;
      board.push_request(flow, 64 - 9 * k);
      for (int i = 0; i < 2 * SLOTS && board.flows[flow].packets_out == count_before; i++) @(posedge core_clk);
      if (board.flows[flow].packets_out == count_before) board.fail($sformatf("flow %03h was never dequeued", flow));
      core_cycles(20);
    end

    $display("FIGURE slot_to_deq_cycles %0d", board.latency_max);
    if (board.latency_samples != SLICES) board.fail($sformatf("%0d latency samples, expected %0d", board.latency_samples, SLICES));
    // the specification counts to the edge that loads deq_valid, which the bench sees one edge later
    if (board.latency_min != DEQ_LATENCY + 1 || board.latency_max != DEQ_LATENCY + 1) begin
      board.fail($sformatf("deq_valid seen %0d to %0d edges after the tick edge, the specification gives %0d",
                           board.latency_min, board.latency_max, DEQ_LATENCY + 1));
    end
    wait_drained(500);
    board.drained_checks();
    sweep_cases();
    limit_meeting_case();
    finish_run(SLICES);
  endtask

  // first and last dequeue edge of a flow's next packets
  task automatic measure_burst(int flow, int packets, int limit_cycles, output longint span);
    longint first;
    int count_before;
    count_before = board.flows[flow].packets_out;
    first = -1;
    span = -1;
    for (int i = 0; i < limit_cycles; i++) begin
      @(posedge core_clk);
      if (first < 0 && board.flows[flow].packets_out > count_before) first = core_edge;
      if (board.flows[flow].packets_out >= count_before + packets) begin
        span = core_edge - first;
        return;
      end
    end
    board.fail($sformatf("flow %03h sent %0d of %0d packets within %0d cycles", flow,
                         board.flows[flow].packets_out - count_before, packets, limit_cycles));
  endtask

  task automatic test_shaping();
    int slot_index[6][$];
    int limit[6];
    int length[6];
    int flow_zero;
    int flow_one;
    int flow_next;
    longint span_fast;
    longint span_control;
    longint span_slow;
    int count_before;
    start_run(100);
    flow_zero = flow_id(0, 'h10);
    flow_one = flow_id(1, 'h20);
    flow_next = flow_id(0, 'h11);

    // slices 2 to 7: six flows of different weights, limits and lengths, checked slot by slot
    slot_index[0] = {0};
    slot_index[1] = {1, 33};
    slot_index[2] = {4, 20, 36, 52};
    slot_index[3] = {3, 24, 45};
    slot_index[4] = {2, 34};
    slot_index[5] = {5, 21, 37, 53};
    limit = '{0, 4096, 100, 65535, 300, 2000};
    length = '{64, 200, 1000, 700, 256, 1};
    for (int s = 2; s < SLICES; s++) begin
      board.sequence_on[s] = 1;
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = 16 * (p % 6) + s;
      for (int i = 0; i < 64; i++) table_buffer[s][16 * i] = 'hfe;
      for (int j = 0; j < 6; j++) begin
        int f;
        f = flow_id(s, 16 * j + s);
        for (int m = 0; m < slot_index[j].size(); m++) table_buffer[s][16 * slot_index[j][m]] = 16 * j + s;
        set_burst_limit(f, limit[j]);
        board.flows[f].length_pattern.delete();
        if (j == 3) begin
          board.flows[f].length_pattern = {64, 1500, 700, 300};
        end else begin
          board.flows[f].length_pattern.push_back(length[j]);
        end
        prime_flow(f, 10, 1);
      end
      write_table(s, 64, 0);
    end

    // slice 0: every slot names one flow of bank 0. Slice 1: every other
    // slot, so that each slot of the flow reads its flow word at the edge that
    // writes the word of its slot two cycles earlier
    for (int p = 0; p < SLOTS; p++) begin
      table_buffer[0][p] = 'h10;
      table_buffer[1][p] = p[0] ? 'h22 : 'h20;
    end
    write_table(0, SLOTS, 1);
    write_table(1, SLOTS, 1);
    request_swap();
    wait_swap_done();
    core_cycles(200);

    // a burst-limit write against a slot in every cycle: the new limit must hold
    write_reg_okay(BURST_LIMIT_BASE + 4 * flow_zero, 65535);
    board.set_burst_limit(flow_zero, 65535);
    core_cycles(1200);
    for (int i = 0; i < 4; i++) begin
      board.push_request(flow_zero, MAX_LENGTH);
      board.push_request(flow_one, MAX_LENGTH);
    end
    fork
      measure_burst(flow_zero, 4, 4000, span_fast);
      measure_burst(flow_one, 4, 4000, span_control);
    join
    $display("SUMMARY %s saved credit: 4 packets of 16383 bytes in %0d cycles at limit 65535, %0d at limit 0",
             test_name, span_fast, span_control);
    if (span_fast < 0 || span_fast > 500) board.fail($sformatf("flow %03h with limit 65535 took %0d cycles for 4 packets", flow_zero, span_fast));
    if (span_control >= 0 && span_control < 600) board.fail($sformatf("flow %03h with limit 0 took only %0d cycles for 4 packets", flow_one, span_control));

    // and back to 0, again while every slot credits the flow
    write_reg_okay(BURST_LIMIT_BASE + 4 * flow_zero, 0);
    board.set_burst_limit(flow_zero, 0);
    core_cycles(300);
    for (int i = 0; i < 4; i++) board.push_request(flow_zero, MAX_LENGTH);
    measure_burst(flow_zero, 4, 4000, span_slow);
    $display("SUMMARY %s after the limit went back to 0: %0d cycles", test_name, span_slow);
    if (span_slow >= 0 && span_slow < 600) board.fail($sformatf("flow %03h kept its old limit, 4 packets in %0d cycles", flow_zero, span_slow));

    // credit saved at every other slot: 1,100 slots fill the limit of 65535
    write_reg_okay(BURST_LIMIT_BASE + 4 * flow_one, 65535);
    board.set_burst_limit(flow_one, 65535);
    core_cycles(2300);
    for (int i = 0; i < 4; i++) board.push_request(flow_one, MAX_LENGTH);
    measure_burst(flow_one, 4, 4000, span_fast);
    $display("SUMMARY %s saved credit at every other slot: 4 packets of 16383 bytes in %0d cycles", test_name, span_fast);
    if (span_fast < 0 || span_fast > 500) board.fail($sformatf("flow %03h with limit 65535 took %0d cycles for 4 packets", flow_one, span_fast));

    // configuration goes on: slice 0 swaps to a frame of one slot naming another flow
    exempt_all();
    board.flows[flow_next].exempt = 0;
    table_buffer[0][0] = 'h11;
    write_table(0, 1, 0);
    for (int s = 1; s < SLICES; s++) write_frame_length(s, 0);
    count_before = board.flows[flow_next].packets_out;
    board.push_request(flow_next, 64);
    board.push_request(flow_next, 64);
    request_swap();
    wait_swap_done();
    for (int i = 0; i < 2 * SLOTS + 200 && board.flows[flow_next].packets_out < count_before + 2; i++) @(posedge core_clk);
    if (board.flows[flow_next].packets_out < count_before + 2) board.fail("the swap after the burst-limit writes did not take effect");
    expect_reg(ACTIVE_LENGTH_BASE, 1, "ACTIVE_LENGTH[0]");
    stop_refills();
    settle_sequence(400);
    finish_run(150);
  endtask
  bit racer_on = 0;

  task automatic race_enqueuer(int flows[$]);
    while (racer_on) begin
      core_cycles(random.range(3, 25));
      board.push_request(flows[random.below(flows.size())], 64);
    end
  endtask

  bit bursts_done = 0;

  // three enqueues to two empty flows of one bank, the first flow's two
  // packets two queue-table reads apart, away from the slots of that bank
  task automatic forwarding_bursts(int first, int second, int rounds);
    for (int r = 0; r < rounds; r++) begin
      int first_mark;
      int second_mark;
      while (position_now() % 256 < 100 || position_now() % 256 > 140) @(posedge core_clk);
      first_mark = board.flows[first].packets_out;
      second_mark = board.flows[second].packets_out;
      board.push_request(first, 64);
      board.push_request(second, 64);
      board.push_request(first, 64);
      while (board.flows[first].packets_out < first_mark + 2 || board.flows[second].packets_out < second_mark + 1) begin
        @(posedge core_clk);
      end
    end
    bursts_done = 1;
  endtask

  task automatic test_long_queue();
    int long_flow[4];
    int race_flows[$];
    int extra;
    int burst_first;
    int burst_second;
    start_run(150);
    for (int s = 0; s < 4; s++) long_flow[s] = flow_id(s, 'h33 + s);
    burst_first = flow_id(2, 'h50);
    burst_second = flow_id(2, 'h52);

    // slices 0 and 1: runs of four consecutive slots every 32 positions
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = ((p % 32) < 4) ? ('h33 + s) : ('hf0 + p % 8);
      write_table(s, SLOTS, 1);
    end

    // slices 2 and 3: the long flow at every active slot of a 64-slot frame,
    // except four slots of slice 2 for two flows of the other bank
    for (int s = 2; s < 4; s++) begin
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = 'h33 + s;
      if (s == 2) begin
        table_buffer[s][0] = 'h50;
        table_buffer[s][512] = 'h50;
        table_buffer[s][256] = 'h52;
        table_buffer[s][768] = 'h52;
      end
      write_table(s, 64, 0);
    end

    // slices 4 to 7: eight flows each, kept near empty so that enqueues meet pops
    for (int s = 4; s < SLICES; s++) begin
      for (int i = 0; i < 8; i++) race_flows.push_back(flow_id(s, 'h40 + 9 * i + s));
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = 'h40 + 9 * ((p / 16) % 8) + s;
      write_table(s, 64, 0);
    end

    for (int s = 0; s < 4; s++) begin
      set_burst_limit(long_flow[s], 4096);
      board.flows[long_flow[s]].length_pattern = {64, 100, 300, 1};
      prime_flow(long_flow[s], 140, 0);
    end
    foreach (race_flows[i]) prime_flow(race_flows[i], 1, 0);
    reader.ready_mode = 2;
    reader.low_min = 20;
    reader.low_max = 80;
    reader.high_min = 20;
    reader.high_max = 100;
    request_swap();
    wait_swap_done();

    racer_on = 1;
    bursts_done = 0;
    fork
      race_enqueuer(race_flows);
      forwarding_bursts(burst_first, burst_second, 3);
    join_none
    core_cycles(3000);

    // more packets while the long queues still hold well over a hundred
    extra = 20;
    for (int i = 0; i < extra; i++) begin
      board.push_request(long_flow[0], 64);
      board.push_request(long_flow[2], 200);
    end
    for (int i = 0; i < 20000; i++) begin
      int left;
      left = 0;
      for (int s = 0; s < 4; s++) left += board.flows[long_flow[s]].queue.size();
      if (left == 0 && board.requests.size() == 0) break;
      @(posedge core_clk);
    end
    racer_on = 0;
    while (!bursts_done) @(posedge core_clk);
    wait_drained(4000);
    board.drained_checks();
    for (int s = 0; s < 4; s++) begin
      int want;
      want = 140 + ((s == 0 || s == 2) ? extra : 0);
      if (board.flows[long_flow[s]].packets_out != want) begin
        board.fail($sformatf("flow %03h sent %0d packets, %0d were enqueued", long_flow[s],
                             board.flows[long_flow[s]].packets_out, want));
      end
    end
    finish_run(600);
  endtask

  task automatic test_credit();
    int paused_port;
    int narrow_port;
    int wide_port;
    longint rate_before;
    longint rate_paused;
    longint sent_mark;
    int data;
    start_run(150);
    paused_port = 5;
    narrow_port = 12;
    wide_port = 9;

    // 128 flows a slice, each once a frame, about one dequeue a cycle in all
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = (p / 8) & 127;
      write_table(s, 128, 0);
      for (int l = 0; l < 128; l++) prime_flow(flow_id(s, l), 2, 1);
    end
    ports.residence = 6;
    request_swap();
    wait_swap_done();
    core_cycles(1000);

    reader.open_window();
    core_cycles(2000);
    reader.close_window();
    rate_before = reader.window_count;

    // one port stops returning credit; the others keep their rate
    ports.paused[paused_port] = 1;
    core_cycles(400);
    reader.open_window();
    core_cycles(2000);
    reader.close_window();
    rate_paused = reader.window_count;
    $display("SUMMARY %s dequeues in 2000 cycles: %0d before the pause, %0d with port %0d paused",
             test_name, rate_before, rate_paused, paused_port);
    if (real'(rate_paused) < 0.93 * real'(rate_before)) board.fail("the other ports lost their rate while one port was paused");

    // with nothing moving for the paused port, its counter is exact
    read_reg(CREDIT_COUNT_BASE + 4 * paused_port, data);
    if (data != board.credit_limit[paused_port] - int'(board.sent[paused_port] - board.strobes[paused_port])) begin
      board.fail($sformatf("CREDIT_COUNT[%0d] reads %0d with %0d packets in its FIFO", paused_port, data,
                           board.sent[paused_port] - board.strobes[paused_port]));
    end
    if (data > RESERVE || data < 0) board.fail($sformatf("CREDIT_COUNT[%0d] reads %0d while paused", paused_port, data));

    // a limit below the packets in the port's FIFO leaves its counter negative
    set_credit_limit(paused_port, 0);
    expect_reg(CREDIT_COUNT_BASE + 4 * paused_port, -int'(board.sent[paused_port] - board.strobes[paused_port]),
               $sformatf("CREDIT_COUNT[%0d] at limit 0", paused_port));
    set_credit_limit(paused_port, RESET_CREDIT_LIMIT);

    // a limit at the reserve stops a port, and limit changes move the counter
    set_credit_limit(narrow_port, RESERVE);
    set_credit_limit(wide_port, 100);
    core_cycles(600);
    sent_mark = board.sent[narrow_port];
    core_cycles(1500);
    if (board.sent[narrow_port] != sent_mark) board.fail($sformatf("port %0d served with its limit at the reserve", narrow_port));
    set_credit_limit(narrow_port, RESET_CREDIT_LIMIT);
    set_credit_limit(wide_port, 48);
    core_cycles(1500);
    if (board.sent[narrow_port] == sent_mark) board.fail($sformatf("port %0d not served after its limit came back", narrow_port));
    expect_reg(CREDIT_LIMIT_BASE + 4 * wide_port, 48, "CREDIT_LIMIT[9]");

    sent_mark = board.sent[paused_port];
    ports.paused[paused_port] = 0;
    core_cycles(1000);
    if (board.sent[paused_port] == sent_mark) board.fail("the paused port was not served after it resumed");

    stop_refills();
    wait_drained(6000);
    board.drained_checks();

    // every counter back at its limit
    for (int p = 0; p < PORTS; p++) begin
      expect_reg(CREDIT_COUNT_BASE + 4 * p, board.credit_limit[p], $sformatf("CREDIT_COUNT[%0d]", p));
    end
    finish_run(4000);
  endtask

  bit filler_on = 0;
  bit filler_hold = 0;

  // the filler takes only the bus cycles that no other access waits for
  task automatic filler_writes(int filler_local[SLICES]);
    while (filler_on) begin
      int s;
      s = random.below(SLICES);
      while (ahb.waiting.size() > 0 || filler_hold) @(posedge bus_clk);
      write_reg(BURST_LIMIT_BASE + 4 * flow_id(s, filler_local[s]), int'(random.next() & 'hffff));
    end
  endtask

  // tables alternate between the two halves of each pool, so that no flow is
  // credited on both sides of a frame boundary
  task automatic half_pool_table(int s, int length, int half);
    int order[$];
    int next;
    for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = pool[s][20 * half + random.below(20)];
    for (int p = 0; p < SLOTS; p++) if (bit_reverse(p) < length) order.push_back(p);
    order.sort();
    next = random.below(20);
    foreach (order[i]) begin
      table_buffer[s][order[i]] = pool[s][20 * half + next];
      next = (next + 1) % 20;
    end
  endtask

  task automatic write_single_word(int s, int w);
    write_reg(frame_word_address(s, w), table_word_data(s, w));
    board.frame_word(s, w, table_word_data(s, w));
  endtask

  function automatic bit in_pool(int s, int local_flow);
    for (int i = 0; i < pool[s].size(); i++) if (pool[s][i] == local_flow) return 1;
    return 0;
  endfunction

  // Frame-end writes of the swap run. Each write is given its bus edge in advance and pushed in the bus cycle
  // that begins three edges before it, with the filler held and the queue empty, so that its data phase ends
  // at that edge. Without delays slice s takes it at the (6 + s mod 4)-th core edge after the bus edge, and
  // the next table's words 0 and 1 are read at the second edge after the tick edges of positions 1,019 and
  // 1,023 (interface specification, section Frame swap). A write that ends in the core cycle before the tick
  // edge of position q is therefore taken at the read of position r when q = r - 3 - (s mod 4), and one edge
  // before it when q = r - 4 - (s mod 4).
  //
  // The bus edges up to position 1,020 go first to a write to word 0 taken one edge before its read, for a
  // slice whose waiting entry has been used in an earlier frame, then to one taken at that read, then to a
  // write to word 128 that meets either read. A frame's rotation takes the last free bus edges that end
  // before the tick edge of TABLE_WRITE_DEADLINE. The run adds frames until every slice has had all three.
  localparam int FRAME_END_START = 930;
  localparam int READ_WORD0 = SLOTS - 5;
  localparam int READ_WORD1 = SLOTS - 1;
  localparam int MEET_WORD = 128;
  localparam int EXTRA_FRAMES = 5;

  typedef enum int {ROTATE, MEET_READ, BEFORE_READ, AT_READ} frame_end_kind_t;

  typedef struct {
    frame_end_kind_t kind;
    int s;
    int word;
    int data;
    longint end_ps;
    int position;
    int id;
    bit reported;
  } frame_end_write_t;

  bit read_met[SLICES];
  bit before_met[SLICES];
  bit at_met[SLICES];
  int frame_end_length[SLICES];

  function automatic longint to_ps(realtime t);
    return longint'(t * 1000.0);
  endfunction

  // number of the first core edge after a time in picoseconds
  function automatic longint edge_after_ps(longint t);
    longint period;
    longint since;
    period = to_ps(core_period);
    since = t - to_ps(core_edge_time);
    if (since >= 0) return core_edge + since / period + 1;
    return core_edge + 1 - (period - 1 - since) / period;
  endfunction

  function automatic bit read_ahead_met();
    for (int s = 0; s < SLICES; s++) if (!(read_met[s] && before_met[s] && at_met[s])) return 0;
    return 1;
  endfunction

  function automatic int table_word_data(int s, int w);
    int data;
    data = 0;
    for (int k = 0; k < 4; k++) data |= (table_buffer[s][4 * w + k] & 255) << (8 * k);
    return data;
  endfunction

  // a flow of the frame's half of the pool that no credited slot of the frame names
  int frame_end_avoid[SLICES][$];

  function automatic bit fresh_left(int s, int half);
    for (int i = 0; i < 20; i++) if (!listed(frame_end_avoid[s], pool[s][20 * half + i])) return 1;
    return 0;
  endfunction

  function automatic int fresh_flow(int s, int half);
    for (int i = 0; i < 20; i++) begin
      if (!listed(frame_end_avoid[s], pool[s][20 * half + i])) begin
        frame_end_avoid[s].push_back(pool[s][20 * half + i]);
        return pool[s][20 * half + i];
      end
    end
    board.fail($sformatf("testbench: no free flow in half %0d of slice %0d", half, s));
    return pool[s][20 * half];
  endfunction

  task automatic frame_end_writes(int k, int rotate_slice);
    frame_end_write_t plan[$];
    bit planned[SLICES];
    int free_edges[$];
    int positions[$];
    int flows[$];
    longint frame_base;
    longint bus_ps;
    longint end_ps;
    int last_position;
    int reported;
    int half;

    half = k % 2;
    while (position_now() != FRAME_END_START) @(posedge core_clk);
    if ((core_edge - WALK_END_EDGE) / SLOTS + 1 != board.swap_frame) board.fail("testbench: frame-end writes outside the frame of the swap");
    filler_hold = 1;
    while (ahb.waiting.size() > 0 || ahb.completed_count < ahb.issued_count) @(posedge core_clk);
    @(posedge core_clk);
    frame_base = core_edge - position_now();
    for (int s = 0; s < SLICES; s++) begin
      planned[s] = 0;
      frame_end_avoid[s].delete();
      for (int p = 0; p < SLOTS; p++) if (bit_reverse(p) < frame_end_length[s]) frame_end_avoid[s].push_back(table_buffer[s][p]);
    end

    // bus edges up to the last window, with the first that a push in the next bus cycle reaches
    bus_ps = to_ps(BUS_PERIOD_NS);
    end_ps = to_ps(bus_edge_time) + 4 * bus_ps;
    while (edge_after_ps(end_ps) - frame_base <= READ_WORD1 - 3) begin
      frame_end_write_t w;
      int position;
      int c;
      position = int'(edge_after_ps(end_ps) - frame_base);
      w.end_ps = end_ps;
      w.position = position;
      w.id = -1;
      w.reported = 0;
      w.s = -1;
      c = READ_WORD0 - 4 - position;
      if (c >= 0 && c < 4) begin
        for (int s = c; s < SLICES && w.s < 0; s += 4) begin
          if (s != rotate_slice && !planned[s] && fresh_left(s, half) && !before_met[s] && board.waited[s] > 0) begin
            w.s = s;
            w.kind = BEFORE_READ;
          end
        end
      end
      c = READ_WORD0 - 3 - position;
      if (c >= 0 && c < 4) begin
        for (int s = c; s < SLICES && w.s < 0; s += 4) begin
          if (s != rotate_slice && !planned[s] && fresh_left(s, half) && !at_met[s]) begin
            w.s = s;
            w.kind = AT_READ;
          end
        end
        for (int s = c; s < SLICES && w.s < 0; s += 4) begin
          if (s != rotate_slice && !planned[s] && fresh_left(s, half) && !read_met[s]) begin
            w.s = s;
            w.kind = MEET_READ;
          end
        end
      end
      c = READ_WORD1 - 3 - position;
      if (c >= 0 && c < 4) begin
        for (int s = c; s < SLICES && w.s < 0; s += 4) begin
          if (s != rotate_slice && !planned[s] && fresh_left(s, half) && !read_met[s]) begin
            w.s = s;
            w.kind = MEET_READ;
          end
        end
      end
      if (w.s >= 0) begin
        planned[w.s] = 1;
        if (w.kind == MEET_READ) begin
          w.word = MEET_WORD;
          table_buffer[w.s][4 * MEET_WORD] = fresh_flow(w.s, half);
        end else begin
          w.word = 0;
          table_buffer[w.s][0] = fresh_flow(w.s, half);
        end
        w.data = table_word_data(w.s, w.word);
        plan.push_back(w);
      end else if (position <= TABLE_WRITE_DEADLINE) begin
        free_edges.push_back(plan.size());
        plan.push_back(w);
      end
      end_ps += bus_ps;
    end

    // the rotation: every credited slot from position 4 on takes the flow of the next one
    if (rotate_slice >= 0) begin
      int s;
      s = rotate_slice;
      for (int p = 4; p < SLOTS; p++) if (bit_reverse(p) < frame_end_length[s]) positions.push_back(p);
      foreach (positions[i]) flows.push_back(table_buffer[s][positions[i]]);
      foreach (positions[i]) table_buffer[s][positions[i]] = flows[(i + 1) % flows.size()];
      if (free_edges.size() < positions.size()) begin
        board.fail($sformatf("testbench: %0d bus edges for %0d frame-end writes", free_edges.size(), positions.size()));
      end else begin
        int first;
        first = free_edges.size() - positions.size();
        foreach (positions[i]) begin
          int j;
          j = free_edges[first + i];
          plan[j].s = s;
          plan[j].kind = ROTATE;
          plan[j].word = positions[i] / 4;
          plan[j].data = table_word_data(s, positions[i] / 4);
        end
      end
    end
    for (int i = plan.size() - 1; i >= 0; i--) if (plan[i].s < 0) plan.delete(i);

    // push each write in the bus cycle three edges before its own, and enter it in the model once it ends
    reported = 0;
    last_position = plan.size() > 0 ? plan[plan.size() - 1].position : 0;
    while (reported < plan.size()) begin
      longint next_ps;
      @(posedge core_clk);
      foreach (plan[i]) begin
        if (plan[i].id >= 0 && !plan[i].reported && ahb.completed_count > plan[i].id) begin
          int id;
          longint ended;
          id = plan[i].id;
          ended = to_ps(ahb.result_end_time[id]);
          plan[i].reported = 1;
          reported++;
          if (ahb.result_error[id] || ahb.result_aborted[id]) begin
            board.fail($sformatf("frame-end write to word %0d of slice %0d failed", plan[i].word, plan[i].s));
          end else if (ended != plan[i].end_ps) begin
            board.fail($sformatf("testbench: frame-end write to word %0d of slice %0d ended %0d ps from its bus edge",
                                 plan[i].word, plan[i].s, ended - plan[i].end_ps));
          end else begin
            board.frame_word(plan[i].s, plan[i].word, plan[i].data, edge_after_ps(ended));
            case (plan[i].kind)
              MEET_READ: read_met[plan[i].s] = 1;
              BEFORE_READ: before_met[plan[i].s] = 1;
              AT_READ: at_met[plan[i].s] = 1;
              default: ;
            endcase
            if (plan[i].kind != ROTATE) begin
              string outcome;
              if (plan[i].kind == BEFORE_READ) outcome = "taken one edge before the read of position 1019";
              else if (plan[i].kind == AT_READ) outcome = "taken at the read of position 1019";
              else if (plan[i].position <= READ_WORD0 - 3) outcome = "meets the read of position 1019";
              else outcome = "meets the read of position 1023";
              $display("SUMMARY %s frame %0d slice %0d: word %0d ends before the tick edge of position %0d, %s", test_name, k,
                       plan[i].s, plan[i].word, plan[i].position, outcome);
            end
          end
        end
      end
      next_ps = to_ps(bus_edge_time) + 3 * bus_ps;
      foreach (plan[i]) begin
        if (plan[i].id == -1 && plan[i].end_ps <= next_ps) begin
          if (plan[i].end_ps < next_ps || ahb.waiting.size() > 0) begin
            board.fail($sformatf("testbench: frame-end write to word %0d of slice %0d missed its bus edge", plan[i].word, plan[i].s));
            plan[i].id = -2;
            plan[i].reported = 1;
            reported++;
          end else begin
            plan[i].id = ahb.push(1, frame_word_address(plan[i].s, plan[i].word), plan[i].data, 2);
          end
        end
      end
      if (core_edge - frame_base > last_position + 40) begin
        board.fail("testbench: frame-end writes did not end");
        break;
      end
    end
    filler_hold = 0;
  endtask

  task automatic test_swap();
    int filler_local[SLICES];
    int data;
    int later_flow;
    int frames;
    start_run(150);
    make_pools(40);
    for (int s = 0; s < SLICES; s++) begin
      board.sequence_on[s] = 1;
      set_pool_lengths(s, 64);
      prime_pool(s, 3, 1);
      filler_local[s] = 0;
      while (in_pool(s, filler_local[s])) filler_local[s]++;
      half_pool_table(s, 16, 0);
      write_table(s, 16, 0);
    end
    request_swap();
    wait_swap_done();
    filler_on = 1;
    fork
      filler_writes(filler_local);
    join_none

    // seven swaps, and more while a slice has not met every case of the read-ahead
    frames = 0;
    for (int k = 1; k <= 7 || (k <= 7 + EXTRA_FRAMES && !read_ahead_met()); k++) begin
      for (int s = 0; s < SLICES; s++) begin
        half_pool_table(s, 16, k % 2);
        frame_end_length[s] = 16;
        if (k == 4 && s == 1) begin
          // keep the word written after the previous clear, and name its flow nowhere else
          for (int p = 0; p < SLOTS; p++) begin
            if (p != 960 && bit_reverse(p) < 16 && table_buffer[1][p] == later_flow) table_buffer[1][p] = table_buffer[1][960];
          end
          table_buffer[1][960] = later_flow;
          skip_slice = 1;
          skip_word = 240;
        end
        write_table(s, 16, 0);
        skip_slice = -1;
        skip_word = -1;
      end
      request_swap();
      if (k == 3) begin
        read_reg(SWAP_ADDRESS, data);
        if ((data & 1) == 0) board.fail("SWAP reads 0 while a swap is pending");
        if (position_now() > 600) board.fail("testbench: writes while pending came too late in the frame");

        // while pending, shadow writes change the table about to become active
        table_buffer[0][0] = table_buffer[0][960];
        write_single_word(0, 0);
        half_pool_table(2, 32, k % 2);
        write_table(2, 32, 0);
        frame_end_length[2] = 32;

        // a second request while one is pending has no further effect
        request_swap();
        frame_end_writes(k, -1);
        wait_swap_done();
        expect_reg(ACTIVE_LENGTH_BASE + 4 * 2, 32, "ACTIVE_LENGTH[2]");

        // after the clear, writes change the new shadow and not the active table
        later_flow = pool[1][random.below(20)];
        table_buffer[1][960] = later_flow;
        write_single_word(1, 240);
      end else begin
        frame_end_writes(k, k <= 7 && k != 4 ? k : -1);
        wait_swap_done();
      end
      expect_reg(ACTIVE_LENGTH_BASE, 16, "ACTIVE_LENGTH[0]");
      frames++;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!(read_met[s] && before_met[s] && at_met[s])) begin
        board.fail($sformatf("testbench: slice %0d did not meet every case of the read-ahead (meets a read %0d, one edge before %0d, at the read %0d)",
                             s, read_met[s], before_met[s], at_met[s]));
      end
    end
    $display("SUMMARY %s writes that waited for the read-ahead, per slice: %0d %0d %0d %0d %0d %0d %0d %0d", test_name,
             board.waited[0], board.waited[1], board.waited[2], board.waited[3],
             board.waited[4], board.waited[5], board.waited[6], board.waited[7]);
    core_cycles(600);
    filler_on = 0;
    exempt_all();
    stop_refills();
    settle_sequence(400);
    if (board.swaps_seen != frames + 1) board.fail($sformatf("%0d swaps seen by the model, %0d requested", board.swaps_seen, frames + 1));
    finish_run(7 * 16 * SLICES);
  endtask
  // 64 flows a slice, each once a frame
  task automatic core_traffic_tables(int packets);
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = ((p / 16) * 3 + s) & 255;
      write_table(s, 64, 0);
      for (int i = 0; i < 64; i++) prime_flow(flow_id(s, 3 * i + s), packets, 1);
    end
  endtask

  task automatic configure_core_traffic(int packets);
    core_traffic_tables(packets);
    request_swap();
    wait_swap_done();
  endtask

  bit handshake_checked = 0;

  // reads in turn from the last cycles of a core reset: ERROR up to two bus cycles after edge 3, and OKAY
  // once the handshake has had four bus cycles after edge 3 and the slave one more
  task automatic handshake_end_check();
    realtime start;
    int batch[$];
    int errors_early;
    int okay_late;
    start = $realtime;
    errors_early = 0;
    okay_late = 0;
    while (!core_rst_n && core_reset_left > 4) @(posedge core_clk);
    // a batch queued at once, so that the ERROR responses follow each other every two bus cycles
    for (int i = 0; i < 8; i++) batch.push_back(ahb.push(0, SLOT_INTERVAL_ADDRESS, 0, 2));
    for (int i = 0; i < 40 && okay_late == 0; i++) begin
      int id;
      bit error;
      bit aborted;
      int data;
      realtime accepted;
      id = i < 8 ? batch[i] : ahb.push(0, SLOT_INTERVAL_ADDRESS, 0, 2);
      ahb.wait_done(id, error, aborted, data);
      if (aborted || !ahb.result_accept_time.exists(id) || edge0_time < start) continue;
      accepted = ahb.result_accept_time[id];
      if (accepted > edge0_time && accepted <= edge3_time + 2 * BUS_PERIOD_NS) begin
        if (!error) board.fail($sformatf("a read taken %0.2f ns after edge 0 of a core reset got OKAY", accepted - edge0_time));
        errors_early++;
      end
      if (accepted > edge3_time + 5 * BUS_PERIOD_NS) begin
        if (error) board.fail($sformatf("a read taken %0.2f ns after edge 3 of a core reset got ERROR", accepted - edge3_time));
        else okay_late++;
      end
    end
    if (errors_early == 0 || okay_late == 0) begin
      board.fail($sformatf("testbench: %0d reads checked up to edge 3 and %0d after the handshake", errors_early, okay_late));
    end
    handshake_checked = 1;
  endtask

  // departures in the order they leave the block, numbered as the packet reader numbers edges
  bit merge_watch = 0;
  int merge_slices[$];
  longint merge_edges[$];

  always @(posedge core_clk) begin
    if (merge_watch && core_rst_n && deq_valid && deq_ready) begin
      merge_slices.push_back(slice_of(int'(deq_desc[10:0])));
      merge_edges.push_back(reader.edge_index + 1);
    end
  end

  localparam int MERGE_LOCAL = 'h21;

  // slices 2 and 6 meet at one node of the dequeue merge: every slot names the same flow, and slot 0 alone credits
  task automatic merge_tables();
    for (int s = 2; s < SLICES; s += 4) begin
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = MERGE_LOCAL;
      write_table(s, 1, 0);
    end
    request_swap();
    wait_swap_done();
  endtask

  // one packet for each listed slice, enqueued well ahead of the next slot 0. At a limit of 0 each commits at
  // that slot, so the first to leave does so at the same edge after the tick as in every other round of the
  // phase, and each other one edge after the one before, in the listed order. With the ticks at their nominal
  // edges that is the latency of the specification, seen one edge later. After a timer stop the first round
  // measures how far the ticks have moved back.
  task automatic merge_round(string step, int order[$], inout longint offset);
    longint tick;
    bit in_time;
    wait_position(SLOTS - 300);
    tick = WALK_END_EDGE + ((core_edge - WALK_END_EDGE) / SLOTS + 1) * SLOTS;
    if (offset < 0 && ticks_nominal) offset = DEQ_LATENCY + 1;
    merge_slices.delete();
    merge_edges.delete();
    merge_watch = 1;

    // the slice due first is enqueued last
    for (int i = order.size() - 1; i >= 0; i--) board.push_request(flow_id(order[i], MERGE_LOCAL), 64);
    while (board.requests.size() > 0 || queue_manager.presented != null) @(posedge core_clk);
    if (core_edge + 2 * SETTLE_EDGES > tick) board.fail($sformatf("testbench: %s enqueued too close to its slot", step));
    for (int i = 0; i < 2 * SLOTS && merge_slices.size() < order.size(); i++) @(posedge core_clk);
    merge_watch = 0;

    if (offset < 0 && merge_edges.size() > 0) begin
      offset = merge_edges[0] - tick;
      if (offset < DEQ_LATENCY + 1) begin
        board.fail($sformatf("merge order %s: left %0d edges after the nominal slot 0 tick edge, ahead of the latency %0d",
                             step, offset, DEQ_LATENCY + 1));
      end
    end
    in_time = merge_slices.size() == order.size();
    foreach (merge_slices[i]) begin
      if (i >= order.size() || merge_slices[i] != order[i] || merge_edges[i] != tick + offset + i) in_time = 0;
    end
    if (!in_time) begin
      string seen;
      string wanted;
      seen = "";
      wanted = "";
      foreach (merge_slices[i]) seen = {seen, $sformatf(" slice %0d at +%0d", merge_slices[i], merge_edges[i] - tick)};
      foreach (order[i]) wanted = {wanted, $sformatf(" slice %0d at +%0d", order[i], offset + i)};
      board.fail($sformatf("merge order %s: left%s after the slot 0 tick edge, expected%s", step, seen, wanted));
    end
  endtask

  // a lone dequeue of slice 2 leaves the node preferring slice 6, which a pair committed at one slot then shows,
  // so the pair meets at the node in one cycle. After a core reset the same pair must leave slice 2 first.
  task automatic merge_reset_case();
    longint prior_offset;
    longint reset_offset;
    prior_offset = -1;
    reset_offset = -1;
    merge_tables();
    merge_round("of slice 6 alone", {6}, prior_offset);
    merge_round("of slice 2 alone", {2}, prior_offset);
    merge_round("with slice 6 preferred", {6, 2}, prior_offset);

    core_reset(reset_width(16));
    while (!core_rst_n) @(posedge core_clk);
    wait_configurable();
    while (core_edge <= WALK_END_EDGE + 8) @(posedge core_clk);
    merge_tables();
    merge_round("after a core reset", {2, 6}, reset_offset);

    // the meeting still follows the preference after the reset, and a lone request leaves as early as the pair's first
    merge_round("of slice 2 alone after the reset", {2}, reset_offset);
    merge_round("with slice 6 preferred after the reset", {6, 2}, reset_offset);
    $display("SUMMARY %s merge rounds: first departure %0d edges after the nominal slot 0 tick edge before the reset (ticks %0d edges behind), %0d after it",
             test_name, prior_offset, prior_offset - (DEQ_LATENCY + 1), reset_offset);
  endtask

  // Configuration queued during the table walk. The crossing holds the first frame word at its head until the
  // walk ends and then pops one entry a cycle, so slice 5 takes the four words ahead of the swap request and the
  // three behind it back to back. The other writes follow at the bus's pace. Every word names the flow of one
  // credited slot, and the two frames after the swap check each slot against the model.
  localparam int DRAIN_LENGTH = 32;
  localparam int DRAIN_FRAMES = 2;
  localparam int DRAIN_HELD = 9;

  task automatic drain_case();
    int drain_slices[$];
    int order_slice[$];
    int order_word[$];
    int ids[$];
    int data;
    longint matched_before;
    int lost_before;

    core_reset(reset_width(16));
    while (!core_rst_n) @(posedge core_clk);
    wait_configurable();
    if (core_edge + 60 >= WALK_END_EDGE) board.fail("testbench: the reset handshake left no time to queue writes in the walk");

    // one flow a credited slot, each credited once a frame, with two packets of 64 bytes at a limit of 0
    drain_slices = {5, 1, 2, 7};
    foreach (drain_slices[i]) begin
      int sl;
      sl = drain_slices[i];
      board.sequence_on[sl] = 1;
      for (int p = 0; p < SLOTS; p++) table_buffer[sl][p] = 0;
      for (int k = 0; k < DRAIN_LENGTH; k++) begin
        table_buffer[sl][k * SLOTS / DRAIN_LENGTH] = (8 * k + sl + 1) & 255;
        prime_flow(flow_id(sl, 8 * k + sl + 1), DRAIN_FRAMES, 0);
      end
    end

    // held writes first: four to slice 5, the swap, three more to slice 5, then slice 1's first
    for (int k = 0; k < 7; k++) begin
      order_slice.push_back(5);
      order_word.push_back(k * WORDS / DRAIN_LENGTH);
    end
    for (int k = 0; k < DRAIN_LENGTH; k++) begin
      foreach (drain_slices[i]) begin
        if (drain_slices[i] != 5 || k >= 7) begin
          order_slice.push_back(drain_slices[i]);
          order_word.push_back(k * WORDS / DRAIN_LENGTH);
        end
      end
    end
    foreach (order_slice[i]) begin
      int sl;
      int w;
      sl = order_slice[i];
      w = order_word[i];
      data = 0;
      for (int k = 0; k < 4; k++) data |= (table_buffer[sl][4 * w + k] & 255) << (8 * k);
      if (i == 4) begin
        ids.push_back(ahb.push(1, SWAP_ADDRESS, 1, 2));
        if (!board.swap_issued(core_edge)) board.fail("testbench: swap request in the uncertain window");
      end
      ids.push_back(ahb.push(1, frame_word_address(sl, w), data, 2));
      board.frame_word(sl, w, data);
    end
    foreach (drain_slices[i]) begin
      ids.push_back(ahb.push(1, FRAME_LENGTH_BASE + 4 * drain_slices[i], DRAIN_LENGTH, 2));
      board.frame_length(drain_slices[i], DRAIN_LENGTH);
    end

    // the crossing is full and the slave holds the ninth write in its data phase when the walk ends
    while (core_edge < WALK_END_EDGE - 1) @(posedge core_clk);
    if (ahb.accepted_count <= ids[DRAIN_HELD - 1] || ahb.completed_count > ids[DRAIN_HELD - 1]) begin
      board.fail($sformatf("%0d writes accepted and %0d done at the end of the walk, the crossing should hold %0d",
                           ahb.accepted_count - ids[0], ahb.completed_count - ids[0], DRAIN_HELD - 1));
    end
    foreach (ids[i]) begin
      bit error;
      bit aborted;
      ahb.wait_done(ids[i], error, aborted, data);
      if (error || aborted) board.fail($sformatf("write %0d of the drain failed", i));
    end
    if (position_now() + CROSSING_MARGIN >= SWAP_POSITION) board.fail("testbench: the drain's writes ended too late in frame 0");

    matched_before = board.sequence_matched;
    lost_before = board.sequence_lost;
    wait_swap_done();
    foreach (drain_slices[i]) begin
      expect_reg(ACTIVE_LENGTH_BASE + 4 * drain_slices[i], DRAIN_LENGTH, $sformatf("ACTIVE_LENGTH[%0d]", drain_slices[i]));
    end
    while (core_edge < WALK_END_EDGE + (DRAIN_FRAMES + 1) * SLOTS) @(posedge core_clk);
    settle_sequence(400);
    if (board.sequence_matched - matched_before != drain_slices.size() * DRAIN_LENGTH * DRAIN_FRAMES ||
        board.sequence_lost != lost_before) begin
      board.fail($sformatf("drain: %0d slots matched and %0d left unchecked, expected %0d matched",
                           board.sequence_matched - matched_before, board.sequence_lost - lost_before,
                           drain_slices.size() * DRAIN_LENGTH * DRAIN_FRAMES));
    end
    $display("SUMMARY %s drain: %0d writes issued in the walk, %0d slots of %0d slices checked one by one",
             test_name, ids.size(), board.sequence_matched - matched_before, drain_slices.size());
    foreach (drain_slices[i]) board.sequence_on[drain_slices[i]] = 0;
  endtask

  task automatic test_core_reset();
    int data;
    bit error;
    bit read_error;
    bit read_finished;
    int edge0_flow;
    int walk_flow;
    longint span;
    longint dequeues_mark;
    longint quiet_end;
    bit short_resets;
    // with +reset_cycles the short reset in traffic has its handshake checked as well
    short_resets = $test$plusargs("reset_cycles");
    start_run(200);
    link_memory.ready_mode = 2;
    link_memory.low_min = 60;
    link_memory.low_max = 200;
    link_memory.high_min = 10;
    link_memory.high_max = 40;

    // configuration that a core reset must undo
    write_reg(SLOT_INTERVAL_ADDRESS, 3);
    board.slot_interval = 3;
    set_credit_limit(9, 80);
    configure_core_traffic(2);
    core_cycles(2500);
    $display("SUMMARY %s at the reset: %0d fetches open, %0d responses due, %0d packets queued", test_name,
             board.open_fetches(), link_memory.responses.size(), board.queued_packets());
    if (link_memory.responses.size() + board.open_fetches() == 0) board.fail("testbench: no fetch outstanding at the reset");

    // a read waits for the core side when the core reset comes
    read_finished = 0;
    fork
      begin
        ahb.read(CREDIT_COUNT_BASE + 4 * 5, data, read_error);
        read_finished = 1;
      end
    join_none
    ahb.wait_accepted(ahb.issued_count - 1);
    // The checks below count only while core_rst_n is still low. The bus side sees the reset by the third bus
    // edge after edge A + 1 (interface specification, section Resets). Counting a bus edge for each wait that
    // can resume one edge late, the waiting read has ended by the 3rd bus edge after that, the write is pushed
    // by the 7th and checked by the 12th, and the read is pushed by the 13th and checked by the 18th, so
    // within 21·r core cycles of edge A + 1 for r core cycles a bus cycle. A reset of C cycles holds the pin
    // low until C - 2 cycles after edge A + 1, so C = 3 + floor(21·r): 47 at 1.176 ns and 55 at 1.0 ns. The
    // handshake check queues its reads about 5 cycles before the pin rises, behind the read for any r above 1.
    core_reset(3 + core_cycles_in(21));
    handshake_checked = 0;
    fork
      handshake_end_check();
    join_none

    // partners act in the first cycle after the reset
    edge0_flow = flow_id(2, 3 * 5 + 2);
    board.push_request(edge0_flow, 64);
    queue_manager.edge0_enqueue = 1;
    ports.reset_strobes = 64'h400;
    ports.edge0_strobes = 64'h200;
    ports.edge1_strobes = 64'h800;
    link_memory.edge0_response = 1;
    link_memory.edge0_slice = 3;
    while (!read_finished) @(posedge bus_clk);
    if (!read_error) board.fail("a read waiting for the core side did not end with ERROR at a core reset");

    // core registers answer ERROR while the core is in reset
    bus_cycles(2);
    if (!core_rst_n) begin
      ahb.write_wait(FRAME_LENGTH_BASE, 7, error);
      if (!error && !core_rst_n) board.fail("a write during the core reset got OKAY");
      bus_cycles(1);
      ahb.read(SWAP_ADDRESS, data, error);
      if (!error && !core_rst_n) board.fail("a read during the core reset got OKAY");
      if (core_rst_n) board.fail("testbench: the core reset ended before the read during it was checked");
    end else begin
      board.fail("testbench: the core reset ended before the bus accesses");
    end
    while (!handshake_checked) @(posedge core_clk);
    ports.reset_strobes = 0;
    wait_configurable();

    // reset values: strobes up to edge 0 lost, the strobe of edge 1 counted
    expect_reg(SLOT_INTERVAL_ADDRESS, 1, "SLOT_INTERVAL");
    expect_reg(CREDIT_LIMIT_BASE + 4 * 9, RESET_CREDIT_LIMIT, "CREDIT_LIMIT[9]");
    expect_reg(CREDIT_COUNT_BASE + 4 * 9, RESET_CREDIT_LIMIT, "CREDIT_COUNT[9] after a strobe at edge 0");
    expect_reg(CREDIT_COUNT_BASE + 4 * 10, RESET_CREDIT_LIMIT, "CREDIT_COUNT[10]");
    expect_reg(CREDIT_COUNT_BASE + 4 * 11, RESET_CREDIT_LIMIT + 1, "CREDIT_COUNT[11] after a strobe at edge 1");
    expect_reg(SWAP_ADDRESS, 0, "SWAP");
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(ACTIVE_LENGTH_BASE + 4 * s, 0, $sformatf("ACTIVE_LENGTH[%0d]", s));
      expect_reg(FRAME_LENGTH_BASE + 4 * s, 0, $sformatf("FRAME_LENGTH[%0d]", s));
      expect_reg(LINK_ERROR_BASE + 4 * s, 0, $sformatf("LINK_ERROR_COUNT[%0d]", s));
    end
    while (core_edge < WALK_END_EDGE + 40) @(posedge core_clk);
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(UNTRACKED_BASE + 4 * s, s == 3 ? 1 : 0, $sformatf("UNTRACKED_COUNT[%0d]", s));
    end
    if (board.flows[edge0_flow].queue.size() != 1) board.fail("the enqueue presented at edge 0 was not taken");

    // traffic again, and a short reset in the middle of it, with the fetch
    // trackers full and committed flows waiting in the bitmaps
    link_memory.ready_mode = 0;
    configure_core_traffic(2);
    core_cycles(1300);
    link_memory.hold_responses = 1;
    core_cycles(700);

    // the reset comes after the swap was taken at position 1,008 and before the exchange
    for (int s = 0; s < SLICES; s++) write_frame_length(s, 64);
    request_swap();
    expect_reg(SWAP_ADDRESS, 1, "SWAP behind a SWAP write");
    while (core_edge < tick_edge_of(board.swap_frame - 1, SWAP_POSITION + 2)) @(posedge core_clk);
    core_reset(reset_width(16));
    if (short_resets) begin
      handshake_checked = 0;
      fork
        handshake_end_check();
      join_none
    end
    link_memory.hold_responses = 0;
    board.push_request(edge0_flow, 100);
    queue_manager.edge0_enqueue = 1;
    while (!core_rst_n) @(posedge core_clk);
    while (short_resets && !handshake_checked) @(posedge core_clk);
    wait_configurable();

    // the swap was abandoned: a shadow table configured without a SWAP credits nothing for a whole frame
    expect_reg(SWAP_ADDRESS, 0, "SWAP after a core reset with a swap pending");
    for (int s = 0; s < SLICES; s++) expect_reg(ACTIVE_LENGTH_BASE + 4 * s, 0, $sformatf("ACTIVE_LENGTH[%0d] after a core reset with a swap pending", s));
    dequeues_mark = board.dequeues;
    for (int s = 0; s < SLICES; s++) write_frame_length(s, 64);
    core_traffic_tables(1);
    ahb.drain();
    quiet_end = core_edge + SLOTS + 8;
    while (core_edge < quiet_end) @(posedge core_clk);
    expect_reg(SWAP_ADDRESS, 0, "SWAP a frame after a core reset with a swap pending");
    for (int s = 0; s < SLICES; s++) expect_reg(ACTIVE_LENGTH_BASE + 4 * s, 0, $sformatf("ACTIVE_LENGTH[%0d] a frame after the core reset", s));
    if (board.dequeues != dequeues_mark) begin
      board.fail($sformatf("%0d dequeues after a core reset abandoned a swap, with no SWAP written since", board.dequeues - dequeues_mark));
    end
    request_swap();
    wait_swap_done();
    core_cycles(1500);
    stop_refills();
    wait_drained(6000);
    board.drained_checks();

    // configuration written as soon as the core registers answer, inside the table walk
    core_reset(reset_width(16));
    while (!core_rst_n) @(posedge core_clk);
    wait_configurable();
    if (core_edge >= WALK_END_EDGE) board.fail("testbench: the reset handshake outlasted the table walk");
    walk_flow = flow_id(4, 'h10);
    write_reg(BURST_LIMIT_BASE + 4 * walk_flow, 65535);
    board.set_burst_limit(walk_flow, 65535);
    for (int p = 0; p < SLOTS; p++) table_buffer[4][p] = 'h10;
    write_table(4, SLOTS, 1);
    request_swap();
    wait_swap_done();
    // Slice 4 now takes a slot every cycle at an interval of 1. Each cycle in which an enqueue or a pick holds
    // its bank leaves one slot more in its slot queue, and once that is nearly full the timer stops.
    ticks_nominal = 0;
    core_cycles(1200);
    for (int i = 0; i < 4; i++) board.push_request(walk_flow, MAX_LENGTH);
    measure_burst(walk_flow, 4, 4000, span);
    $display("SUMMARY %s limit written in the walk: 4 packets of 16383 bytes in %0d cycles", test_name, span);
    if (span < 0 || span > 500) board.fail("the burst limit written during the table walk did not take effect");
    wait_drained(2000);
    board.drained_checks();

    merge_reset_case();
    wait_drained(2000);
    board.drained_checks();

    drain_case();
    wait_drained(2000);
    board.drained_checks();
    finish_run(1000);
  endtask

  // the shadow frame lengths after a bus reset must equal some prefix of the writes; the length of that prefix
  function automatic int matching_prefix(int initial_values[SLICES], int values[SLICES], int registers[$],
                                         int written[$]);
    int state[SLICES];
    for (int k = 0; k <= registers.size(); k++) begin
      bit same;
      state = initial_values;
      for (int i = 0; i < k; i++) state[registers[i]] = written[i];
      same = 1;
      for (int s = 0; s < SLICES; s++) if (state[s] != values[s]) same = 0;
      if (same) return k;
    end
    return -1;
  endfunction

  task automatic bus_accesses_after_reset(int ids[$]);
    foreach (ids[i]) begin
      bit error;
      bit aborted;
      int data;
      ahb.wait_done(ids[i], error, aborted, data);
      if (aborted) board.fail("an access in the first cycles after a bus reset was not taken");
      if (error && ahb.result_accept_edge[ids[i]] >= BUS_HANDSHAKE_CYCLES) begin
        board.fail($sformatf("an access at bus edge %0d after the bus reset got ERROR", ahb.result_accept_edge[ids[i]]));
      end
    end
  endtask

  localparam int BUS_RESET_LENGTH = 128;
  localparam int STREAM_SWAP = 4;
  localparam int PROBE_LOCAL = 'hc8;

  bit writes_stop = 0;
  int write_ids[$];
  int stream_swap_id = -1;

  // shadow frame lengths back to back, with a SWAP as write swap_at
  task automatic back_to_back_lengths(int swap_at);
    for (int i = 0; 100 + i <= BUS_RESET_LENGTH && !writes_stop; i++) begin
      int id;
      if (i == swap_at) begin
        id = ahb.push(1, SWAP_ADDRESS, 1, 2);
        if (!board.swap_issued(core_edge)) board.fail("testbench: swap request in the uncertain window");
        stream_swap_id = id;
      end else begin
        id = ahb.push(1, FRAME_LENGTH_BASE + 4 * (i % SLICES), 100 + i, 2);
      end
      write_ids.push_back(id);
      while (ahb.waiting.size() > 1 && !writes_stop) @(posedge bus_clk);
    end
  endtask

  task automatic test_bus_reset();
    int initial_values[SLICES];
    int values[SLICES];
    int registers[$];
    int written[$];
    int ids[$];
    int id;
    int data;
    int applied;
    int sure;
    int either;
    int probe_flow;
    int probe_data;
    bit error;
    bit aborted;
    longint dequeues_mark;
    start_run(150);
    make_pools(40);
    for (int s = 0; s < SLICES; s++) begin
      board.sequence_on[s] = 1;
      set_pool_lengths(s, 64);
      prime_pool(s, 3, 1);
      half_pool_table(s, 16, 0);
      write_table(s, 16, 0);
    end
    swap_with_reads(1, 0);

    // The next tables name the other half of each pool. Slice 3 names a flow of 1,024-byte packets in the
    // slots of the first eight positions in bit-reversed order, so at a burst limit of 0 it commits at its first
    // slot, and a limit of 65,535 would hold that commit back.
    probe_flow = flow_id(3, PROBE_LOCAL);
    if (in_pool(3, PROBE_LOCAL) || in_pool(2, PROBE_LOCAL)) board.fail("testbench: the probe flow is in a pool");
    board.flows[probe_flow].length_pattern = {1024};
    prime_flow(probe_flow, 2, 1);
    for (int s = 0; s < SLICES; s++) begin
      half_pool_table(s, BUS_RESET_LENGTH, 1);
      if (s == 3) for (int p = 0; p < SLOTS; p++) if (bit_reverse(p) < 8) table_buffer[s][p] = PROBE_LOCAL;
      write_table(s, BUS_RESET_LENGTH, 0);
    end

    // Writes in the first cycle after a bus reset get ERROR, since the handshake with the core side has not
    // finished, and are not applied. The frame-word write would name an idle flow at position 512 of slice 2.
    probe_data = 0;
    for (int k = 0; k < 4; k++) probe_data |= (table_buffer[2][512 + k] & 255) << (8 * k);
    probe_data = (probe_data & ~255) | PROBE_LOCAL;
    for (int k = 0; k < 3; k++) begin
      int addr;
      int value;
      case (k)
        0: begin
          addr = FRAME_LENGTH_BASE + 4 * 5;
          value = 77;
        end
        1: begin
          addr = frame_word_address(2, 512 / 4);
          value = probe_data;
        end
        default: begin
          addr = BURST_LIMIT_BASE + 4 * probe_flow;
          value = 65535;
        end
      endcase
      ahb.error_allowed = 1;
      ahb.reset_left = reset_width(16);
      while (bus_rst_n) @(posedge bus_clk);
      id = ahb.push(1, addr, value, 2);
      while (!bus_rst_n) @(posedge bus_clk);
      ahb.wait_done(id, error, aborted, data);
      if (aborted || ahb.result_accept_edge[id] != 0) board.fail($sformatf("testbench: the write of %04h was not taken in the first cycle after a bus reset", addr));
      else if (!error) board.fail($sformatf("the write of %04h in the first cycle after a bus reset got OKAY", addr));
      wait_configurable();
    end
    read_reg(FRAME_LENGTH_BASE + 4 * 5, data);
    if (data != board.shadow_length[5]) board.fail($sformatf("a write answered ERROR changed FRAME_LENGTH[5] to %0d", data));

    // a bus reset while a read waits for the core side
    fork
      begin
        bit read_error;
        int read_data;
        ahb.read(CREDIT_COUNT_BASE + 4 * 3, read_data, read_error);
      end
    join_none
    ahb.wait_accepted(ahb.issued_count - 1);
    bus_cycles(2);
    ahb.error_allowed = 1;
    ahb.reset_left = reset_width(20);
    while (bus_rst_n) @(posedge bus_clk);
    while (!bus_rst_n) @(posedge bus_clk);
    wait_configurable();
    read_reg(CREDIT_COUNT_BASE + 4 * 3, data);

    for (int s = 0; s < SLICES; s++) begin
      initial_values[s] = 5 + s;
      write_reg_okay(FRAME_LENGTH_BASE + 4 * s, initial_values[s]);
      board.frame_length(s, initial_values[s]);
    end
    core_cycles(300);
    dequeues_mark = board.dequeues;

    // A bus reset in the middle of back-to-back writes, whose first edge comes two bus cycles after the end of
    // a SWAP write among them. The bench sees the accept one bus edge late at most, so it waits one more.
    wait_position(40);
    writes_stop = 0;
    write_ids.delete();
    stream_swap_id = -1;
    fork
      back_to_back_lengths(STREAM_SWAP);
    join_none
    while (stream_swap_id < 0 || ahb.accepted_count <= stream_swap_id) @(negedge bus_clk);
    @(negedge bus_clk);
    ahb.error_allowed = 1;
    ahb.reset_left = reset_width(20);
    while (bus_rst_n) @(posedge bus_clk);
    @(negedge bus_clk);
    writes_stop = 1;

    // The writes taken before the reset, in order. One whose data phase ended two bus cycles or more before
    // the reset's first edge is applied, one that ended a cycle before may be, and one cut by the reset is not.
    sure = 0;
    either = 0;
    foreach (write_ids[i]) begin
      int wid;
      wid = write_ids[i];
      if (!ahb.result_accept_cycle.exists(wid) || ahb.result_accept_cycle[wid] >= ahb.reset_cycle) continue;
      if (i == STREAM_SWAP) begin
        if (ahb.result_aborted[wid] || ahb.result_done_cycle[wid] > ahb.reset_cycle - 2) board.fail("testbench: the SWAP write ended too close to the bus reset");
        $display("SUMMARY %s SWAP write ended %0d bus cycles before the bus reset", test_name, ahb.reset_cycle - ahb.result_done_cycle[wid]);
        continue;
      end
      registers.push_back(i % SLICES);
      written.push_back(100 + i);
      if (ahb.result_aborted[wid]) continue;
      if (ahb.result_done_cycle[wid] <= ahb.reset_cycle - 2) sure++;
      else either++;
    end

    // an access to an unlisted address and one to a core register, from the first cycle after
    ids.delete();
    ids.push_back(ahb.push(0, 'h6000, 0, 2));
    ids.push_back(ahb.push(0, FRAME_LENGTH_BASE, 0, 2));
    for (int i = 0; i < 10; i++) ids.push_back(ahb.push(0, FRAME_LENGTH_BASE + 4 * (i % SLICES), 0, 2));
    while (!bus_rst_n) @(posedge bus_clk);
    bus_accesses_after_reset(ids);
    ahb.wait_done(ids[0], error, aborted, data);
    if (error || data != 0) board.fail($sformatf("the unlisted address read in the first cycle gave %0d, error %0d", data, error));
    ahb.drain();
    for (int s = 0; s < SLICES; s++) read_reg(FRAME_LENGTH_BASE + 4 * s, values[s]);
    if (core_edge + 8 >= tick_edge_of(board.swap_frame, 0)) board.fail("testbench: the lengths were read back too close to the exchange");
    for (int s = 0; s < SLICES; s++) board.frame_length(s, values[s]);
    applied = matching_prefix(initial_values, values, registers, written);
    $display("SUMMARY %s %0d length writes taken before the bus reset: %0d ended two cycles ahead, %0d one cycle, %0d applied",
             test_name, registers.size(), sure, either, applied);
    if (registers.size() == 0) board.fail("testbench: no write was taken before the bus reset");
    if (applied < sure || applied > sure + either) begin
      string seen;
      seen = "";
      for (int i = 0; i < SLICES; i++) seen = {seen, $sformatf(" %0d", values[i])};
      board.fail($sformatf("shadow frame lengths after the bus reset read%s, not the first %0d to %0d of the %0d writes taken before it",
                           seen, sure, sure + either, registers.size()));
    end

    // the SWAP write ahead of the reset swaps the tables
    wait_swap_done();
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(ACTIVE_LENGTH_BASE + 4 * s, values[s], $sformatf("ACTIVE_LENGTH[%0d] after the SWAP ahead of the bus reset", s));
    end

    // scheduling went on through every bus reset, and the new tables credit as written
    core_cycles(SLOTS);
    $display("SUMMARY %s %0d dequeues during the bus resets", test_name, board.dequeues - dequeues_mark);
    if (board.dequeues == dequeues_mark) board.fail("no dequeue during the bus resets");
    exempt_all();
    stop_refills();
    settle_sequence(400);
    finish_run(150);
  endtask

  task automatic test_enq_flood();
    int flood_flow;
    int locals[4];
    int positions[4];
    longint start_edge;
    longint throttled_mark;
    longint matched_mark;
    longint target;
    start_run(1200);
    flood_flow = flow_id(0, 5);
    positions = '{0, 512, 256, 768};
    // four backlogged flows a slice, one slot each; slice 0 also credits idle
    // flows of the flood's bank in every other slot, so that its slots wait
    // for the queue table while the flood runs, and still leave the slot queue
    // room to catch up
    for (int s = 0; s < SLICES; s++) begin
      board.sequence_on[s] = 1;
      for (int m = 0; m < 4; m++) locals[m] = (s == 0) ? (m == 0 ? 5 : 'h10 + 17 * m) : (s * 11 + 16 * m) & 255;
      for (int p = 0; p < SLOTS; p++) begin
        if (s == 0) table_buffer[s][p] = p[0] ? 'hc0 + 2 * ((p / 2) % 16) : 'h81 + 2 * ((p / 2) % 32);
        else table_buffer[s][p] = locals[p % 4];
      end
      for (int m = 0; m < 4; m++) table_buffer[s][positions[m]] = locals[m];
      write_table(s, s == 0 ? SLOTS / 2 : 4, s == 0);
      for (int m = 0; m < 4; m++) if (!(s == 0 && m == 0)) prime_flow(flow_id(s, locals[m]), 48, 0);
    end
    request_swap();
    wait_swap_done();
    core_cycles(300);

    // 10,000 descriptors back to back to one flow of slice 0
    throttled_mark = queue_manager.throttled_cycles;
    matched_mark = board.sequence_matched;
    start_edge = core_edge;
    target = board.enqueues + 10000;
    for (int i = 0; i < 10000; i++) board.push_request(flood_flow, 64);
    while (board.enqueues < target) @(posedge core_clk);
    $display("SUMMARY %s 10000 enqueues to flow %03h took %0d cycles, enq_ready held them back %0d cycles",
             test_name, flood_flow, core_edge - start_edge, queue_manager.throttled_cycles - throttled_mark);
    core_cycles(2100);
    $display("SUMMARY %s %0d slot commits dequeued in time during and after the flood", test_name,
             board.sequence_matched - matched_mark);
    if (queue_manager.throttled_cycles == throttled_mark) board.fail("enq_ready never held back the flood");
    if (board.sequence_matched - matched_mark < 31 * ((core_edge - start_edge) / SLOTS - 2)) begin
      board.fail("other flows were not served at their slot rate during the flood");
    end

    // slice 7 has four slots a frame, so almost no enqueue meets a waiting slot and a
    // stream to two flows of either bank must pass at the full rate
    throttled_mark = queue_manager.throttled_cycles;
    start_edge = core_edge;
    target = board.enqueues + 2000;
    for (int i = 0; i < 2000; i++) board.push_request(flow_id(SLICES - 1, 'h40 + i % 2), 64);
    while (board.enqueues < target) @(posedge core_clk);
    $display("SUMMARY %s 2000 enqueues to slice %0d took %0d cycles, enq_ready held them back %0d cycles",
             test_name, SLICES - 1, core_edge - start_edge, queue_manager.throttled_cycles - throttled_mark);
    // a slot holds enqueues of its bank back for a few cycles at most
    if (queue_manager.throttled_cycles - throttled_mark > 8 * ((core_edge - start_edge) / 256 + 2)) begin
      board.fail($sformatf("enq_ready held back a stream to slice %0d for %0d cycles in %0d, with four slots a frame",
                           SLICES - 1, queue_manager.throttled_cycles - throttled_mark, core_edge - start_edge));
    end
    exempt_all();
    settle_sequence(400);
    finish_run(100);
  endtask

  // a flow's last descriptor leaves with fetch_follows clear and becomes at
  // once the head of another flow, which is then followed by a new packet of
  // the first flow
  task automatic reuse_last_descriptors();
    for (int s = 0; s < SLICES - 1; s++) begin
      int first;
      int second;
      first = flow_id(s, s * 5);
      second = flow_id(s, s * 5 + 16);
      board.push_request(first, 64);
      while (board.flows[first].queue.size() == 0) @(posedge core_clk);
      board.push_reuse(second, 64, first);
      board.push_request(second, 100);
      board.push_request(first, 64);
    end
  endtask

  // responses held back while the picks of slice 7 fill its fetch tracker, so
  // that picks in consecutive cycles meet its last free entry
  task automatic fill_tracker();
    int held;
    for (int p = 0; p < SLOTS; p++) table_buffer[SLICES - 1][p] = p % 64;
    write_table(SLICES - 1, SLOTS, 1);
    request_swap();
    wait_swap_done();
    link_memory.hold_responses = 1;
    reader.hold = 1;
    for (int l = 0; l < 64; l++) begin
      board.flows[flow_id(SLICES - 1, l)].length_pattern = {64};
      prime_flow(flow_id(SLICES - 1, l), 3, 0);
    end
    while (board.requests.size() > 0 || queue_manager.presented != null) @(posedge core_clk);
    core_cycles(SLOTS);
    reader.hold = 0;
    core_cycles(300);
    held = link_memory.responses.size();
    $display("SUMMARY %s %0d fetches of slice %0d outstanding while responses were held back", test_name, held, SLICES - 1);
    if (held < 8) board.fail($sformatf("testbench: only %0d fetches outstanding with responses held back", held));
    link_memory.hold_responses = 0;
  endtask

  task automatic test_fetch();
    int errors_sent;
    int untracked;
    start_run(200);
    // fewer descriptors than the flows hold, so each is taken again as soon as
    // the rule of the link fetch allows
    board.configure_pool(200);
    reader.read_delay = 0;
    for (int s = 0; s < SLICES - 1; s++) begin
      for (int p = 0; p < SLOTS; p++) table_buffer[s][p] = (s * 5 + 16 * ((p / 16) % 16)) & 255;
      write_table(s, 64, 0);
      for (int i = 0; i < 16; i++) begin
        int f;
        f = flow_id(s, s * 5 + 16 * i);
        board.flows[f].length_pattern.delete();
        for (int k = 0; k < 4; k++) board.flows[f].length_pattern.push_back(random.range(0, 200));
        prime_flow(f, 2, 1);
      end
    end
    link_memory.ready_mode = 2;
    link_memory.low_min = 150;
    link_memory.low_max = 400;
    link_memory.high_min = 10;
    link_memory.high_max = 60;
    reader.ready_mode = 1;
    reader.ready_percent = 75;
    ports.drain_percent = 60;
    ports.residence = 10;
    request_swap();
    wait_swap_done();

    // untracked responses go to idle slice 7, link errors to the others
    for (int t = 0; t < 6; t++) begin
      core_cycles(1000);
      link_memory.inject_untracked(SLICES - 1);
      link_memory.inject_untracked(SLICES - 1);
      for (int s = 0; s < SLICES - 1; s++) if (random.chance(50)) link_memory.error_next[s]++;
    end
    stop_refills();
    wait_drained(12000);
    board.drained_checks();
    for (int s = 0; s < SLICES - 1; s++) link_memory.error_next[s] = 0;
    reuse_last_descriptors();
    wait_drained(4000);
    board.drained_checks();
    for (int s = 0; s < SLICES - 1; s++) link_memory.inject_untracked(s);
    core_cycles(300);
    errors_sent = 0;
    untracked = 0;
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(UNTRACKED_BASE + 4 * s, int'(board.untracked_sent[s]), $sformatf("UNTRACKED_COUNT[%0d]", s));
      expect_reg(LINK_ERROR_BASE + 4 * s, int'(board.link_errors_sent[s]), $sformatf("LINK_ERROR_COUNT[%0d]", s));
      errors_sent += int'(board.link_errors_sent[s]);
      untracked += int'(board.untracked_sent[s]);
    end
    $display("SUMMARY %s %0d link errors and %0d untracked responses sent, peak fetches in the link memory %0d",
             test_name, errors_sent, untracked, link_memory.outstanding_peak);
    if (errors_sent == 0) board.fail("testbench: no link error was sent");
    fill_tracker();
    wait_drained(4000);
    board.drained_checks();
    finish_run(1000);
  endtask

  task automatic test_idle_slots();
    int lengths[SLICES];
    int served_min;
    int served_max;
    int mark[LOCAL_FLOWS];
    longint start_tick;
    start_run(120);
    lengths = '{512, 3, 1, 5, 33, 64, 0, 150};
    make_pools(40);
    for (int s = 0; s < SLICES; s++) board.sequence_on[s] = 1;

    // slice 0: 256 flows at half rate, each named twice among the active and
    // twice among the idle slots; 256-byte packets keep the slice at one
    // dequeue in eight cycles
    for (int p = 0; p < SLOTS; p++) table_buffer[0][p] = (p >> 1) & 255;
    write_table(0, 512, 1);
    for (int l = 0; l < LOCAL_FLOWS; l++) board.flows[flow_id(0, l)].length_pattern = {256};
    for (int s = 1; s < SLICES; s++) begin
      pool_table(s, lengths[s]);
      write_table(s, lengths[s], 0);
      set_pool_lengths(s, 128);
      prime_pool(s, 3, 1);
    end

    // every flow commits at its first slot and then at every fourth, so each
    // flow's first packet is timed to spread the commits evenly: a quarter of
    // the flows commit in each half frame
    for (int l = 0; l < LOCAL_FLOWS; l += 4) prime_flow(flow_id(0, l), 3, 1);
    swap_with_reads(0, 1);
    for (int s = 0; s < SLICES; s++) expect_reg(ACTIVE_LENGTH_BASE + 4 * s, lengths[s], $sformatf("ACTIVE_LENGTH[%0d]", s));
    start_tick = board.swap_frame * SLOTS;
    fork
      swap_stays_clear(tick_edge_of(board.swap_frame + 1, 16));
    join_none
    for (longint t = start_tick; t < start_tick + 2 * SLOTS; t++) begin
      while (core_edge - WALK_END_EDGE < t) @(posedge core_clk);
      for (int l = 1; l < LOCAL_FLOWS; l++) begin
        longint due;
        case (l % 4)
          1: due = start_tick + 2 * l + 8;
          2: due = start_tick + 2 * l + 512 + 8;
          3: due = start_tick + SLOTS + 2 * l + 8;
          default: due = -1;
        endcase
        if (due == t) prime_flow(flow_id(0, l), 3, 1);
      end
    end

    // eight credits in four frames: two packets a flow, four at double rate
    wait_position(0);
    for (int l = 0; l < LOCAL_FLOWS; l++) mark[l] = board.flows[flow_id(0, l)].packets_out;
    core_cycles(3 * SLOTS + 10);
    wait_position(0);
    served_min = 1 << 30;
    served_max = 0;
    for (int l = 0; l < LOCAL_FLOWS; l++) begin
      int served;
      served = board.flows[flow_id(0, l)].packets_out - mark[l];
      served_min = min_int(served_min, served);
      served_max = max_int(served_max, served);
    end
    $display("SUMMARY %s slice 0 flows sent %0d to %0d packets of 256 bytes in four frames", test_name, served_min, served_max);
    if (served_min < 1 || served_max > 3) board.fail("slice 0 flows were not served at two slots a frame");
    exempt_all();
    stop_refills();
    settle_sequence(400);

    // Swaps timed against the last position at which the timer takes them in the same frame. The first brings
    // in the table of length 0, which then takes length 0 too, so that the frame of the later ones, which can
    // be either under delays, changes no slot.
    timed_swap(998, 1);
    for (int s = 0; s < SLICES; s++) write_frame_length(s, 0);
    timed_swap(1000, 1);
    timed_swap(1000, 0);
    finish_run(1500);
  endtask

  bit poker_on = 0;
  int poker_interval = 0;
  int poker_lengths[SLICES][$];

  function automatic bit listed(int values[$], int value);
    foreach (values[i]) if (values[i] == value) return 1;
    return 0;
  endfunction

  // register accesses with known outcomes, beside the traffic
  task automatic register_poker();
    int unlisted[6];
    unlisted = '{'h4208, 'h421c, 'h42a0, 'h5000, 'h8000, 'hfffc};
    while (poker_on) begin
      int data;
      int s;
      bit error;
      s = random.below(SLICES);
      case (random.below(9))
        0: begin
          read_reg(unlisted[random.below(6)], data);
          if (data != 0) board.fail("an unlisted address reads not 0");
        end
        1: begin
          read_reg(frame_word_address(s, random.below(WORDS)), data);
          if (data != 0) board.fail("FRAME_WORD reads not 0");
        end
        2: begin
          read_reg(BURST_LIMIT_BASE + 4 * random.below(FLOWS), data);
          if (data != 0) board.fail("BURST_LIMIT reads not 0");
        end
        3: write_reg_okay(CREDIT_COUNT_BASE + 4 * random.below(PORTS), int'(random.next()));
        4: begin
          write_reg_okay(ACTIVE_LENGTH_BASE + 4 * s, 5);
          read_reg(ACTIVE_LENGTH_BASE + 4 * s, data);
          if (!listed(poker_lengths[s], data)) board.fail($sformatf("ACTIVE_LENGTH[%0d] reads %0d", s, data));
        end
        5: begin
          ahb.read_size(SLOT_INTERVAL_ADDRESS + 1, 0, data, error);
          if (error || data != poker_interval) board.fail($sformatf("a byte read of SLOT_INTERVAL gives %0d", data));
        end
        6: begin
          int wid;
          ahb.write_size(SLOT_INTERVAL_ADDRESS + 2, poker_interval, 1, wid);
        end
        7: begin
          int p;
          p = random.below(PORTS);
          read_reg(CREDIT_LIMIT_BASE + 4 * p, data);
          if (data != board.credit_limit[p]) board.fail($sformatf("CREDIT_LIMIT[%0d] reads %0d", p, data));
        end
        default: begin
          write_reg_okay(UNTRACKED_BASE + 4 * s, 9);
          write_reg_okay(unlisted[random.below(6)], 9);
          read_reg(UNTRACKED_BASE + 4 * s, data);
          if (data != 0) board.fail($sformatf("UNTRACKED_COUNT[%0d] reads %0d after a write", s, data));
        end
      endcase
      bus_cycles(random.range(0, 20));
    end
  endtask

  task automatic random_tables(int lengths[SLICES]);
    for (int s = 0; s < SLICES; s++) begin
      pool_table(s, lengths[s]);
      write_table(s, lengths[s], 0);
    end
  endtask

  task automatic test_random();
    int lengths[SLICES];
    int limits[6];
    int choices[7];
    start_run(300);
    make_pools(16);
    limits = '{0, 63, 100, 600, 4096, 65535};
    choices = '{128, 200, 256, 300, 512, 700, 1024};
    poker_interval = random.range(1, 2);
    write_reg_okay(SLOT_INTERVAL_ADDRESS, poker_interval);
    board.slot_interval = poker_interval;
    expect_reg(SLOT_INTERVAL_ADDRESS, poker_interval, "SLOT_INTERVAL");
    for (int s = 0; s < SLICES; s++) begin
      lengths[s] = choices[random.below(7)];
      poker_lengths[s] = {0, lengths[s]};
      for (int i = 0; i < pool[s].size(); i++) begin
        int f;
        f = flow_id(s, pool[s][i]);
        set_burst_limit(f, limits[random.below(6)]);
        board.flows[f].length_pattern.delete();
        for (int k = 0; k < 3; k++) begin
          board.flows[f].length_pattern.push_back(random.chance(70) ? random.range(0, 128) : random.range(129, 400));
        end
        prime_flow(f, random.range(1, 4), 1);
      end
    end
    random_tables(lengths);
    queue_manager.gap_percent = 20;
    reader.ready_mode = 1;
    reader.ready_percent = 80;
    link_memory.ready_mode = 1;
    link_memory.ready_percent = 85;
    ports.drain_percent = 70;
    ports.residence = random.range(2, 20);
    request_swap();
    wait_swap_done();

    poker_on = 1;
    fork
      register_poker();
    join_none
    core_cycles(3000);

    // new tables, written after the clear as software must, and a few limits changed under traffic
    for (int s = 0; s < SLICES; s++) begin
      lengths[s] = choices[random.below(7)];
      poker_lengths[s].push_back(lengths[s]);
    end
    random_tables(lengths);
    for (int i = 0; i < 6; i++) set_credit_limit(random.below(PORTS), random.range(48, 200));
    for (int i = 0; i < 6; i++) begin
      int s;
      s = random.below(SLICES);
      set_burst_limit(flow_id(s, pool[s][random.below(16)]), limits[random.below(6)]);
    end
    request_swap();
    wait_swap_done();
    core_cycles(3000);
    poker_on = 0;
    stop_refills();
    wait_drained(15000);
    board.drained_checks();
    finish_run(1000);
  endtask

  initial begin
    #1;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "shaping": test_shaping();
      "long_queue": test_long_queue();
      "credit": test_credit();
      "swap": test_swap();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "enq_flood": test_enq_flood();
      "fetch": test_fetch();
      "idle_slots": test_idle_slots();
      "random": test_random();
      default: begin
        board.fail($sformatf("unknown test %s", test_name));
        finish_run(0);
      end
    endcase
  end

endmodule
