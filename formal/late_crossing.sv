// the configuration crossing alone, with synchronizer inputs that may arrive one edge late
module late_crossing_proof #(
  parameter int         CORE_PERIOD_PS = 1176,
  parameter int         BUS_PERIOD_PS = 2500,
  parameter int         RESET_CYCLES = 16,
  parameter int         POWER_UP_LEAD = 2,
  parameter bit         SETTLE_LATE = 1'b0,
  parameter logic [6:0] LATE_SYNCS = 7'h7f
) (
  input logic       core_clk,
  input logic       bus_clk,
  input logic       core_reset,
  input logic       core_release,
  input logic       bus_reset,
  input logic       bus_release,
  input logic       push,
  input logic       walk_done,
  input logic       reply_valid,
  input logic [3:0] write_late,
  input logic       bus_request_late,
  input logic       bus_ack_late,
  input logic [3:0] read_late,
  input logic       core_request_late,
  input logic       core_ack_late,
  input logic       reply_late
);

  logic [1:0] core_edges;

  clock_ratio #(
    .CORE_PERIOD_PS (CORE_PERIOD_PS),
    .BUS_PERIOD_PS  (BUS_PERIOD_PS)
  ) u_clocks (
    .core_clk   (core_clk),
    .bus_clk    (bus_clk),
    .core_edges (core_edges)
  );

  // resets
  // Each reset is low from the start and is held for at least RESET_CYCLES edges of its own clock, then
  // may be released and asserted again at any edge. The core reset drives the crossing's core_rst_n,
  // which in the top is the register beside the pin.
  logic       core_rst_n = 1'b0;
  logic       bus_rst_n = 1'b0;
  logic [4:0] core_low = '0;
  logic [4:0] bus_low = '0;
  logic       bus_started = 1'b0;
  logic       core_left = 1'b0;
  logic [1:0] bus_lead = '0;
  logic       core_may_leave;

  // At power-up the bus registers hold any value until the first bus edge, and the core side must not
  // take them for an answer. The first core reset therefore ends only once POWER_UP_LEAD core edges
  // after the first bus edge have seen it; with late inputs an earlier end lets the core side pop a
  // slot that was never written.
  assign core_may_leave = core_left || 3'(bus_lead) + 3'(bus_started) >= 3'(POWER_UP_LEAD);

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      core_left <= 1'b1;
      if (core_reset) begin
        core_rst_n <= 1'b0;
        core_low <= '0;
      end
    end else begin
      if (core_low != 5'(RESET_CYCLES)) begin
        core_low <= core_low + 5'd1;
      end
      if (bus_started && bus_lead != 2'd3) begin
        bus_lead <= bus_lead + 2'd1;
      end
      if (core_release && core_low >= 5'(RESET_CYCLES - 1) && core_may_leave) begin
        core_rst_n <= 1'b1;
      end
    end
  end

  always_ff @(posedge bus_clk) begin
    if (bus_rst_n) begin
      if (bus_reset) begin
        bus_rst_n <= 1'b0;
        bus_low <= '0;
      end
    end else begin
      if (bus_low != 5'(RESET_CYCLES)) begin
        bus_low <= bus_low + 5'd1;
      end
      if (bus_release && bus_low >= 5'(RESET_CYCLES - 1)) begin
        bus_rst_n <= 1'b1;
      end
    end
  end

  logic bus_run;
  logic reply_arrived;
  logic not_full;

  /* verilator lint_off PINCONNECTEMPTY */
  tms_top_cfg_crossing u_crossing (
    .bus_clk       (bus_clk),
    .bus_rst_n     (bus_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .walk_done     (walk_done),
    .push          (push),
    .push_word     ('0),
    .not_full      (not_full),
    .two_free      (),
    .bus_run       (bus_run),
    .reply_arrived (reply_arrived),
    .reply_word    (),
    .command_valid (),
    .command_word  (),
    .reply_valid   (reply_valid),
    .reply_data    ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the AHB slave pushes only into a FIFO that is not full
  always @(posedge bus_clk) begin
    if (push) begin
      assume (not_full);
    end
  end

  // late first stages
  // The first stage of every synchronizer is cut from the crossing and kept here. A bus signal changes at
  // a bus edge, so only the first core edge after it falls within one core period of the launch, and
  // there each bit may still take the value from before that bus edge. With SETTLE_LATE such a bit may
  // also keep its old value at the second core edge, the third-edge case of the frame swap's timing. A
  // core signal may change at every core edge, and every bus edge has a core edge less than one core
  // period before it, so each bit of a bus-side stage may take the value from before the last core edge.
  // That is a value the source really held, which a stage that keeps its own old value would not be:
  // the read pointer can move twice in a bus period.
  logic [5:0] bus_now;
  logic [5:0] bus_before;
  logic [5:0] core_first;
  logic [5:0] core_late;
  logic [6:0] core_now;
  logic [6:0] core_before;
  logic [6:0] bus_first;
  logic [6:0] bus_late;

  assign bus_now = {u_crossing.write_gray, u_crossing.bus_request, u_crossing.bus_ack};
  assign core_late = {write_late & {4{LATE_SYNCS[0]}}, bus_request_late & LATE_SYNCS[1],
                      bus_ack_late & LATE_SYNCS[2]};
  assign core_now = {u_crossing.read_gray, u_crossing.core_request, u_crossing.core_ack,
                     u_crossing.reply_toggle};
  assign bus_late = {read_late & {4{LATE_SYNCS[3]}}, core_request_late & LATE_SYNCS[4],
                     core_ack_late & LATE_SYNCS[5], reply_late & LATE_SYNCS[6]};

  always_ff @(posedge bus_clk) begin
    bus_before <= bus_now;
  end

  always_ff @(posedge core_clk) begin
    core_before <= core_now;
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 6; i++) begin
      if (!core_rst_n) begin
        core_first[i] <= 1'b0;
      end else if (core_late[i] && core_edges == 2'd0) begin
        core_first[i] <= bus_before[i];
      end else if (core_late[i] && SETTLE_LATE && core_edges == 2'd1) begin
        core_first[i] <= core_first[i];
      end else begin
        core_first[i] <= bus_now[i];
      end
    end
  end

  always_ff @(posedge bus_clk) begin
    for (int i = 0; i < 7; i++) begin
      if (!bus_rst_n) begin
        bus_first[i] <= 1'b0;
      end else begin
        bus_first[i] <= bus_late[i] ? core_before[i] : core_now[i];
      end
    end
  end

  always_comb begin
    assume (u_crossing.u_write_gray_sync.first == core_first[5:2]);
    assume (u_crossing.u_bus_request_sync.first == core_first[1]);
    assume (u_crossing.u_bus_ack_sync.first == core_first[0]);
    assume (u_crossing.u_read_gray_sync.first == bus_first[6:3]);
    assume (u_crossing.u_core_request_sync.first == bus_first[2]);
    assume (u_crossing.u_core_ack_sync.first == bus_first[1]);
    assume (u_crossing.u_reply_sync.first == bus_first[0]);
  end

  // history
  logic core_started = 1'b0;
  logic started;

  always_ff @(posedge bus_clk) begin
    if (!bus_rst_n) begin
      bus_started <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_started <= 1'b1;
    end
  end

  assign started = bus_started && core_started;

  logic core_run;
  logic pop;

  assign core_run = u_crossing.core_run;
  assign pop = u_crossing.pop;

`ifdef HANDSHAKE_PART
  // A side clears its pointer only while the other side is stopped. A side resumes only once the other
  // side has been seen stopped since it stopped itself, and with both pointers and both views of them
  // clear, except the write pointer when the bus side has resumed first.
  logic bus_ran = 1'b0;
  logic core_ran = 1'b0;
  logic core_seen_stopped = 1'b0;
  logic bus_seen_stopped = 1'b0;
  logic pointers_clear;
  logic write_clear;

  assign write_clear = u_crossing.write_count == 4'd0 && u_crossing.write_gray == 4'd0
                       && u_crossing.write_gray_seen == 4'd0;
  assign pointers_clear = write_clear && u_crossing.read_count == 4'd0 && u_crossing.read_gray == 4'd0
                          && u_crossing.read_gray_seen == 4'd0;

  always_ff @(posedge bus_clk) begin
    bus_ran <= bus_run;
    core_seen_stopped <= !bus_run && (core_seen_stopped || !core_run);
  end

  always_ff @(posedge core_clk) begin
    core_ran <= core_run;
    bus_seen_stopped <= !core_run && (bus_seen_stopped || !bus_run);
  end

`ifndef CLAIMS_ONLY
  // strengthening: while the core side runs, the acknowledgement and the core request are gone from
  // both sides and every stage between them, and an acknowledgement of the core's that the bus side may
  // still see has no bus request to clear the write pointer with
  always_comb begin
    if (started && core_run) begin
      assert (!u_crossing.bus_ack && !u_crossing.u_bus_ack_sync.first);
      assert (!u_crossing.core_request_seen && !u_crossing.u_core_request_sync.first);
      assert (!u_crossing.bus_request || !(u_crossing.core_ack_seen || u_crossing.u_core_ack_sync.first));
    end
  end
`endif

  always_comb begin
    if (started) begin
      assert (!(u_crossing.bus_clear && core_run));
      assert (!(u_crossing.core_clear && bus_run));
      if (bus_run && !bus_ran) begin
        assert (core_seen_stopped && pointers_clear);
      end
      if (core_run && !core_ran) begin
        assert (bus_seen_stopped && u_crossing.read_count == 4'd0 && u_crossing.read_gray == 4'd0
                && u_crossing.read_gray_seen == 4'd0 && (bus_run || write_clear));
      end
    end
  end
`endif

`ifdef FIFO_PART
  // One slot, chosen freely, is watched. It has a parity in each domain: the bus side flips its own at a
  // write to the slot, the core side its own at a pop of it, so the slot holds an unread word while the
  // two differ. A clear of the write pointer, which also clears the slots, leaves no word unread. The
  // word is kept while no reset has come since its write and the core side ran when it was written; a
  // reset of either domain drops the mark, and a clear at an edge of its own domain's reset drops no kept
  // word.
  logic [2:0] watched;
  logic written = 1'b0;
  logic taken = 1'b0;
  logic mark_bus = 1'b0;
  logic mark_core = 1'b0;
  logic unread;
  logic kept;
  logic write_watched;
  logic pop_watched;

  assign unread = written ^ taken;
  assign kept = unread && mark_bus != mark_core;
  assign write_watched = u_crossing.write_enable && u_crossing.write_count[2:0] == watched;
  assign pop_watched = pop && u_crossing.read_count[2:0] == watched;

  always_ff @(posedge bus_clk) begin
    if (u_crossing.bus_clear) begin
      written <= taken;
    end else if (write_watched) begin
      written <= !written;
    end
    if (!bus_rst_n) begin
      mark_bus <= mark_core;
    end else if (write_watched) begin
      mark_bus <= core_rst_n && core_run ? !mark_core : mark_core;
    end
  end

  // no initial value, so any slot
  always_ff @(posedge core_clk) begin
    watched <= watched;
    if (pop_watched) begin
      taken <= !taken;
    end
    if (!core_rst_n) begin
      mark_core <= mark_bus;
    end
  end

`ifndef CLAIMS_ONLY
  // strengthening: while either side runs, the pointers follow their Gray copies, the core's view of
  // the write pointer lies between the read and the write pointer, and the watched slot holds an unread
  // word exactly when it lies between them
  function automatic logic [3:0] binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray};
  endfunction

  logic [3:0] used;
  logic [3:0] seen_ahead;

  assign used = u_crossing.write_count - u_crossing.read_count;
  assign seen_ahead = binary(u_crossing.write_gray_seen) - u_crossing.read_count;

  always_comb begin
    if (started && (core_run || bus_run)) begin
      assert (u_crossing.write_gray == (u_crossing.write_count ^ (u_crossing.write_count >> 1)));
      assert (u_crossing.read_gray == (u_crossing.read_count ^ (u_crossing.read_count >> 1)));
      assert (used <= 4'd8);
      assert (seen_ahead <= used);
      assert (unread == (4'(3'(watched - u_crossing.read_count[2:0])) < used));
    end
  end
`endif

  always @(posedge core_clk) begin
    if (started && pop_watched) begin
      assert (unread);
    end
    if (started && core_rst_n && u_crossing.core_clear) begin
      assert (!kept);
    end
  end

  always @(posedge bus_clk) begin
    if (started && write_watched) begin
      assert (!unread);
    end
    if (started && bus_rst_n && u_crossing.bus_clear) begin
      assert (!kept);
    end
  end
`endif

`ifdef REPLY_PART
  // A reply is owed while the core side's parity differs from the bus side's. The core side flips its
  // parity with the reply toggle and drops what is owed when it clears the toggle; the bus side flips
  // its own when it takes a reply while running, and drops what is owed at its reset. The register
  // block answers one read at a time.
  logic reply_given = 1'b0;
  logic reply_taken = 1'b0;
  logic owed;

  assign owed = reply_given ^ reply_taken;

  always_ff @(posedge core_clk) begin
    if (u_crossing.core_clear) begin
      reply_given <= reply_taken;
    end else if (u_crossing.reply_pending) begin
      reply_given <= !reply_given;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (!bus_rst_n) begin
      reply_taken <= reply_given;
    end else if (reply_arrived && bus_run) begin
      reply_taken <= !reply_taken;
    end
  end

  always @(posedge core_clk) begin
    if (reply_valid) begin
      assume (!u_crossing.reply_pending && !owed);
    end
  end

  always @(posedge bus_clk) begin
    if (started && bus_rst_n && reply_arrived && bus_run) begin
      assert (owed);
    end
  end
`endif

endmodule
