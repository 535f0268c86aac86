module tms_slice_fetch_tracker #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open_next,
  input  logic        push_valid,
  input  logic [7:0]  push_flow,
  input  logic [20:0] push_addr,
  input  logic        pick_pending,
  output logic        room,
  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [20:0] fetch_req_addr,
  input  logic        fetch_rsp_valid,
  output logic        fetch_rsp_ready,
  input  logic [36:0] fetch_rsp_data,
  output logic        response_valid,
  output logic [7:0]  response_flow,
  output logic [20:0] response_addr,
  output logic [13:0] response_length,
  output logic [15:0] untracked_count,
  output logic [15:0] link_error_count
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int POINTER_VALUES = 2 ** POINTER_BITS;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(ENTRIES - 1);

  // Pointer values past the last entry read zero rather than x, because an x there would leave equivalence to
  // prove that no pointer passes the last entry.
  logic [7:0]              entry_flow [POINTER_VALUES];
  logic [20:0]             entry_addr [POINTER_VALUES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] send_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   used;
  logic [COUNT_BITS-1:0]   unsent;
  logic [COUNT_BITS-1:0]   outstanding;

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  flow_q;
    logic [20:0] addr_q;

    assign entry_flow[i] = flow_q;
    assign entry_addr[i] = addr_q;

    tms_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push_valid && write_pointer == POINTER_BITS'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        flow_q <= '0;
        addr_q <= '0;
      end else begin
        flow_q <= push_flow;
        addr_q <= push_addr;
      end
    end
  end

  for (genvar i = ENTRIES; i < POINTER_VALUES; i++) begin : g_unused
    assign entry_flow[i] = '0;
    assign entry_addr[i] = '0;
  end

  // request port, fed from the oldest unsent entry or straight from the pop
  logic request_free;
  logic request_transfer;
  logic load_stored;
  logic load_direct;
  logic request_clk;

  assign request_free = !fetch_req_valid || fetch_req_ready;
  assign request_transfer = fetch_req_valid && fetch_req_ready;
  assign load_stored = request_free && unsent != '0;
  assign load_direct = request_free && unsent == '0 && push_valid;

  tms_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_stored || load_direct || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      fetch_req_addr <= '0;
    end else begin
      fetch_req_addr <= load_stored ? entry_addr[send_pointer] : push_addr;
    end
  end

  // response register
  // A response is applied in the cycle after it is taken, because picks wait while one is held, so the port
  // needs no queue and stays ready from the end of the walk.
  logic        response_take;
  logic        response_head_valid;
  logic [36:0] response_head;
  logic        response_clk;
  logic        untracked;

  assign response_take = fetch_rsp_valid && fetch_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rsp_ready <= 1'b0;
      response_head_valid <= 1'b0;
    end else begin
      fetch_rsp_ready <= open_next;
      response_head_valid <= response_take;
    end
  end

  tms_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      response_head <= '0;
    end else begin
      response_head <= fetch_rsp_data;
    end
  end

  // a response with no request outstanding is dropped
  assign untracked = response_head_valid && outstanding == '0;
  assign response_valid = response_head_valid && outstanding != '0;
  assign response_flow = entry_flow[read_pointer];
  assign response_addr = response_head[20:0];
  assign response_length = response_head[34:21];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
      write_pointer <= '0;
      send_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
      unsent <= '0;
      outstanding <= '0;
    end else begin
      if (request_free) begin
        fetch_req_valid <= load_stored || load_direct;
      end
      if (push_valid) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (load_stored || load_direct) begin
        send_pointer <= send_pointer == LAST ? '0 : send_pointer + 1'b1;
      end
      if (response_valid) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      used <= used + COUNT_BITS'(push_valid) - COUNT_BITS'(response_valid);
      unsent <= unsent + COUNT_BITS'(push_valid && !load_direct) - COUNT_BITS'(load_stored);
      outstanding <= outstanding + COUNT_BITS'(request_transfer) - COUNT_BITS'(response_valid);
    end
  end

  // a pick needs a free entry even when its pop turns out to need no fetch
  assign room = used + COUNT_BITS'(pick_pending) < COUNT_BITS'(ENTRIES);

  // status counters
  logic untracked_clk;
  logic link_error;
  logic link_error_clk;

  assign link_error = response_valid && response_head[36:35] != 2'b00;

  tms_clock_gate u_untracked_gate (
    .clk         (clk),
    .enable      ((untracked && untracked_count != '1) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (untracked_clk)
  );

  always_ff @(posedge untracked_clk) begin
    if (!rst_n) begin
      untracked_count <= '0;
    end else begin
      untracked_count <= untracked_count + 1'b1;
    end
  end

  tms_clock_gate u_link_error_gate (
    .clk         (clk),
    .enable      ((link_error && link_error_count != '1) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (link_error_clk)
  );

  always_ff @(posedge link_error_clk) begin
    if (!rst_n) begin
      link_error_count <= '0;
    end else begin
      link_error_count <= link_error_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && used == COUNT_BITS'(ENTRIES)));
      assert (write_pointer <= LAST && send_pointer <= LAST && read_pointer <= LAST);
    end
  end

endmodule
