module tms_tb_link_memory (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_last,
  input  logic        fetch_req_valid,
  output logic        fetch_req_ready,
  input  logic [23:0] fetch_req_addr,
  output logic        fetch_rsp_valid,
  input  logic        fetch_rsp_ready,
  output logic [39:0] fetch_rsp_data
);

  import tms_ref_model::*;

  typedef struct {
    int slice;
    int addr;
    longint due;
    int status;
    int next_addr;
    int next_length;
    bit untracked;
    tms_descriptor d;
  } response_t;

  response_t responses[$];
  response_t current;
  bit current_valid = 0;

  // request ready: 0 always high, 1 high with a chance in percent, 2 in stretches
  int ready_mode = 0;
  int ready_percent = 0;
  int low_min = 0;
  int low_max = 0;
  int high_min = 0;
  int high_max = 0;
  int stretch_left = 0;
  bit stretch_level = 0;
  int latency = 0;
  int error_next[SLICES];
  bit edge0_response = 0;
  bit hold_responses = 0;
  int edge0_slice = 0;

  longint edge_index = 0;
  bit reset_seen = 0;
  bit reset_sampled = 0;
  bit reset_sampled_before = 0;
  bit request_seen = 0;
  logic [23:0] request_addr_seen = 0;
  bit request_taken_seen = 0;
  longint ready_low_cycles = 0;
  int outstanding_peak = 0;
  tms_random random;
  int seed = 0;

  initial begin
    fetch_req_ready = 0;
    fetch_rsp_valid = 0;
    fetch_rsp_data = 0;
    latency = LINK_LATENCY;
    edge_index = -1;
    ready_percent = 100;
    for (int s = 0; s < SLICES; s++) error_next[s] = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed * 1000 + 7);
  end

  function automatic void inject_untracked(int s);
    response_t r;
    r.slice = s;
    r.addr = -1;
    r.due = 0;
    r.status = 0;
    r.next_addr = int'(random.next() & 'h1f_ffff);
    r.next_length = random.below(MAX_LENGTH + 1);
    r.untracked = 1;
    r.d = null;
    responses.push_back(r);
  endfunction

  function automatic void drive_response(response_t r);
    current = r;
    current_valid = 1;
    fetch_rsp_valid <= 1;
    fetch_rsp_data <= {3'(r.slice), 2'(r.status), 14'(r.next_length), 21'(r.next_addr)};
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      1: return random.chance(ready_percent);
      2: begin
        if (stretch_left <= 0) begin
          stretch_level = !stretch_level;
          stretch_left = stretch_level ? random.range(high_min, high_max) : random.range(low_min, low_max);
        end
        stretch_left--;
        return stretch_level;
      end
      default: return 1;
    endcase
  endfunction

  always @(posedge core_clk) begin
    longint e;
    e = core_rst_n ? edge_index + 1 : -1;
    edge_index <= e;
    // the reset register holds the ready one edge longer, so it is low from the second reset edge on
    if (reset_sampled_before && fetch_rsp_ready !== 1'b0) begin
      board.fail($sformatf("fetch_rsp_ready is %b two edges after a reset edge, edge index %0d", fetch_rsp_ready, e));
    end
    reset_sampled_before = reset_sampled;
    reset_sampled = !core_rst_n;
    if (!core_rst_n) begin
      reset_seen = 1;

      // the request path of the link memory is reset with the core
      responses.delete();
      current_valid = 0;
      request_seen = 0;
      fetch_rsp_valid <= 0;
      fetch_req_ready <= 0;
      if (core_reset_last && edge0_response) begin
        edge0_response = 0;
        inject_untracked(edge0_slice);
        drive_response(responses.pop_front());
      end
    end else begin
      if (reset_seen && $isunknown(fetch_rsp_ready)) board.fail("fetch_rsp_ready is unknown after reset");
      if (reset_seen && $isunknown(fetch_req_valid)) board.fail("fetch_req_valid is unknown after reset");
      if (fetch_rsp_ready && e <= WALK_END_EDGE) begin
        board.fail($sformatf("fetch_rsp_ready is high at edge %0d, inside the table walk", e));
      end
      if (!fetch_rsp_ready && e > WALK_END_EDGE) board.fail($sformatf("fetch_rsp_ready is low at edge %0d", e));
      if (fetch_req_valid && e <= WALK_END_EDGE) board.fail($sformatf("fetch_req_valid is high at edge %0d, inside the table walk", e));

      // a request, once valid, holds until it is taken
      if (request_seen && !request_taken_seen) begin
        if (!fetch_req_valid) board.fail("fetch_req_valid fell before the request was taken");
        else if (fetch_req_addr !== request_addr_seen) board.fail("fetch_req_addr changed before the request was taken");
      end
      request_seen = fetch_req_valid;
      request_addr_seen = fetch_req_addr;
      request_taken_seen = fetch_req_valid && fetch_req_ready;
      if (!fetch_req_ready) ready_low_cycles++;

      if (fetch_req_valid && fetch_req_ready) begin
        response_t r;
        int s;
        int a;
        s = int'(fetch_req_addr[23:21]);
        a = int'(fetch_req_addr[20:0]);
        r.slice = s;
        r.addr = a;
        r.due = e + latency;
        r.untracked = 0;
        r.d = board.fetch_request(s, a, e);
        r.status = 0;
        if (error_next[s] > 0) begin
          error_next[s]--;
          r.status = random.range(1, 3);
        end
        if (board.link_next.exists(a)) begin
          r.next_addr = board.link_next[a];
          r.next_length = board.link_length[a];
        end else begin
          if (r.d != null) board.fail($sformatf("slice %0d fetches addr %06h, whose link entry was never written", s, a));
          r.next_addr = 0;
          r.next_length = 0;
        end
        responses.push_back(r);
        outstanding_peak = max_int(outstanding_peak, responses.size() + int'(current_valid));
      end

      // responses in request order, each 48 cycles after its request was taken
      if (current_valid && fetch_rsp_ready) begin
        if (current.untracked) board.untracked_sent[current.slice]++;
        else if (current.status != 0) board.link_errors_sent[current.slice]++;
        board.fetch_answered(current.d);
        current_valid = 0;
        fetch_rsp_valid <= 0;
      end
      if (!current_valid && !hold_responses && responses.size() > 0 && responses[0].due <= e + 1) begin
        drive_response(responses.pop_front());
      end

      fetch_req_ready <= next_ready();
    end
  end

endmodule
