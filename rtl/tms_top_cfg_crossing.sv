module tms_top_cfg_crossing (
  input  logic        bus_clk,
  input  logic        bus_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        walk_done,

  input  logic        push,
  input  logic [46:0] push_word,
  output logic        not_full,
  output logic        two_free,
  output logic        bus_run,
  output logic        reply_arrived,
  output logic [31:0] reply_word,

  output logic        command_valid,
  output logic [46:0] command_word,
  input  logic        reply_valid,
  input  logic [31:0] reply_data
);

  localparam int DEPTH = 8;

  logic [46:0] slot [DEPTH];

  // bus side
  logic [3:0]  write_count;
  logic [3:0]  write_count_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_seen;
  logic [3:0]  read_count_seen;
  logic [3:0]  used;
  logic        bus_request;
  logic        bus_ack;
  logic        core_request_seen;
  logic        core_ack_seen;
  logic        reply_toggle_seen;
  logic        reply_taken;
  logic        bus_clear;
  logic        write_enable;
  logic [46:0] slot_next;

  // core side
  logic [3:0]  read_count;
  logic [3:0]  read_count_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_seen;
  logic        core_request;
  logic        core_ack;
  logic        bus_request_seen;
  logic        bus_ack_seen;
  logic        core_clear;
  logic        core_run;
  logic [46:0] head_word;
  logic        head_slice_write;
  logic        pop;
  logic        reply_pending;
  logic        reply_toggle;
  logic [31:0] reply_hold;
  logic        command_clk;
  logic [46:0] command_next;

  // crossings
  tms_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (bus_clk),
    .rst_n (bus_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  tms_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  tms_sync u_core_request_sync (
    .clk   (bus_clk),
    .rst_n (bus_rst_n),
    .d     (core_request),
    .q     (core_request_seen)
  );

  tms_sync u_core_ack_sync (
    .clk   (bus_clk),
    .rst_n (bus_rst_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  tms_sync u_reply_sync (
    .clk   (bus_clk),
    .rst_n (bus_rst_n),
    .d     (reply_toggle),
    .q     (reply_toggle_seen)
  );

  tms_sync u_bus_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bus_request),
    .q     (bus_request_seen)
  );

  tms_sync u_bus_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bus_ack),
    .q     (bus_ack_seen)
  );

  // reset handshake, bus side. bus_request carries a bus reset to the core
  // side and bus_ack answers a core reset. The bus side clears its pointer
  // only while the core side is known to be stopped, and it acknowledges the
  // end of a core reset only once the core's cleared pointer has arrived.
  assign bus_clear = core_request_seen || (bus_request && core_ack_seen);
  assign bus_run = !(bus_request || bus_ack || core_request_seen || core_ack_seen);

  always_ff @(posedge bus_clk) begin
    if (!bus_rst_n) begin
      bus_request <= 1'b1;
      bus_ack <= 1'b0;
      reply_taken <= 1'b0;
    end else begin
      if (core_ack_seen) begin
        bus_request <= 1'b0;
      end
      if (core_request_seen) begin
        bus_ack <= 1'b1;
      end else if (read_gray_seen == 4'd0 && !reply_toggle_seen) begin
        bus_ack <= 1'b0;
      end
      reply_taken <= reply_toggle_seen;
    end
  end

  // write pointer
  assign read_count_seen = {read_gray_seen[3], read_gray_seen[3] ^ read_gray_seen[2],
                            ^read_gray_seen[3:1], ^read_gray_seen};
  assign used = write_count - read_count_seen;
  assign not_full = used < 4'(DEPTH);
  assign two_free = used < 4'(DEPTH - 1);
  // the pointer ignores bus_rst_n, so a push at a reset edge, whose data phase
  // the reset cut short, must be refused here
  assign write_enable = push && bus_run && bus_rst_n;
  assign write_count_next = write_count + 4'd1;

  // The pointers and slots are cleared by the handshake, not by bus_rst_n,
  // so that the core side never sees them change while it reads.
  always_ff @(posedge bus_clk) begin
    if (bus_clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  assign slot_next = bus_clear ? '0 : push_word;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic [46:0] word;

    tms_clock_gate u_gate (
      .clk         (bus_clk),
      .enable      ((write_enable && write_count[2:0] == 3'(i)) || bus_clear),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= slot_next;
    end

    assign slot[i] = word;
  end

  assign reply_arrived = reply_toggle_seen ^ reply_taken;
  assign reply_word = reply_hold;

  // reset handshake, core side, the mirror of the bus side
  assign core_clear = bus_request_seen || (core_request && bus_ack_seen);
  assign core_run = !(core_request || core_ack || bus_request_seen || bus_ack_seen);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
      core_ack <= 1'b0;
      command_valid <= 1'b0;
      reply_pending <= 1'b0;
    end else begin
      if (bus_ack_seen) begin
        core_request <= 1'b0;
      end
      if (bus_request_seen) begin
        core_ack <= 1'b1;
      end else if (write_gray_seen == 4'd0) begin
        core_ack <= 1'b0;
      end
      command_valid <= pop;
      reply_pending <= reply_valid && core_run;
    end
  end

  // slice writes held during the walk
  // The walk owns the write ports of the slices' flow tables, so a write of a frame word, burst limit or
  // frame length waits at the head of the FIFO until the walk is done. Reads and writes of the top's own
  // registers go on while no such write is ahead of them.
  assign head_word = slot[read_count[2:0]];
  assign head_slice_write = !head_word[46] && (head_word[45:44] == 2'b00 || head_word[45:35] == 11'h211);

  // read pointer and reply, held through a core reset until the bus side has stopped
  assign pop = core_run && read_gray != write_gray_seen && (walk_done || !head_slice_write);
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_count <= '0;
      read_gray <= '0;
      reply_toggle <= 1'b0;
      reply_hold <= '0;
    end else begin
      if (pop) begin
        read_count <= read_count_next;
        read_gray <= read_count_next ^ (read_count_next >> 1);
      end
      if (reply_valid && core_run) begin
        reply_hold <= reply_data;
      end
      if (reply_pending) begin
        reply_toggle <= !reply_toggle;
      end
    end
  end

  // the slot is read only after its pointer has crossed
  assign command_next = core_rst_n ? head_word : '0;

  tms_clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (pop || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_word <= command_next;
  end

endmodule
