package tms_ref_model;

  // block sizes
  localparam int SLICES = 8;
  localparam int LOCAL_FLOWS = 256;
  localparam int FLOWS = 2048;
  localparam int PORTS = 64;
  localparam int SLOTS = 1024;
  localparam int WORDS = 256;

  // numbers of the interface specification
  localparam int CREDIT_BYTES = 64;
  localparam int RESERVE = 40;
  localparam int WALK_END_EDGE = 129;
  localparam int SWAP_POSITION = 1008;
  localparam int TABLE_WRITE_DEADLINE = 1016;
  localparam int MAX_LENGTH = 16383;
  localparam int RESET_CREDIT_LIMIT = 64;
  localparam int DEQ_LATENCY = 9;
  localparam int LINK_LATENCY = 48;
  localparam int BUS_HANDSHAKE_CYCLES = 8;

  // testbench margins, chosen well above what the design plan gives
  localparam int CROSSING_MARGIN = 300;
  localparam int SETTLE_EDGES = 64;
  localparam int FETCH_ROUND_TRIP = 160;
  localparam int FETCH_FLOOR = 40;
  localparam int SEQUENCE_WINDOW = 8;
  localparam int SEQUENCE_TIMEOUT = 64;
  localparam int FETCH_AFTER_ENQUEUE = 10;

  // register map
  localparam int FRAME_WORD_BASE = 'h0000;
  localparam int BURST_LIMIT_BASE = 'h2000;
  localparam int CREDIT_LIMIT_BASE = 'h4000;
  localparam int CREDIT_COUNT_BASE = 'h4100;
  localparam int SLOT_INTERVAL_ADDRESS = 'h4200;
  localparam int SWAP_ADDRESS = 'h4204;
  localparam int FRAME_LENGTH_BASE = 'h4220;
  localparam int ACTIVE_LENGTH_BASE = 'h4240;
  localparam int UNTRACKED_BASE = 'h4260;
  localparam int LINK_ERROR_BASE = 'h4280;

  function automatic int bit_reverse(int position);
    int reversed = 0;
    for (int i = 0; i < 10; i++) begin
      reversed |= ((position >> i) & 1) << (9 - i);
    end
    return reversed;
  endfunction

  function automatic int slice_of(int flow);
    return (flow >> 8) & 7;
  endfunction

  function automatic int port_of(int flow);
    return flow & 63;
  endfunction

  function automatic int frame_word_address(int slice, int word);
    return FRAME_WORD_BASE + 'h400 * slice + 4 * word;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // +reset_cycles=N gives the bench's resets N cycles of their own clock in place of their usual width
  function automatic int reset_width(int usual);
    int cycles;
    if ($value$plusargs("reset_cycles=%d", cycles)) return cycles;
    return usual;
  endfunction

  class tms_random;
    local int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h2545_f491;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class tms_descriptor;
    int flow = 0;
    int addr = 0;
    int length = 0;
    int serial = 0;
    longint present_edge = 0;
    longint enq_edge = 0;
    bit accepted = 0;
    bit dequeued = 0;
    bit fetch_follows = 0;
    bit answered = 0;
    bit read_done = 0;
    bit released = 0;
  endclass

  class tms_flow;
    tms_descriptor queue[$];
    tms_descriptor tail;
    longint bytes_out = 0;
    int packets_out = 0;
    int burst_limit_max = 0;
    int longest = 0;
    longint slots_upper = 0;
    int length_pattern[$];
    int pattern_index = 0;
    bit refill = 0;
    bit exempt = 0;

    // slot-exact state, valid while exact is set
    bit exact = 0;
    int deficit = 0;
    int burst_limit = 0;
    int committed = 0;
    longint last_commit_tick = 0;
    longint last_commit_edge = 0;

    function new();
      clear();
    endfunction

    function void clear();
      queue.delete();
      tail = null;
      bytes_out = 0;
      packets_out = 0;
      burst_limit_max = 0;
      longest = 0;
      slots_upper = 0;
      refill = 0;
      exempt = 0;
      exact = 1;
      deficit = 0;
      burst_limit = 0;
      committed = 0;
      last_commit_tick = -1;
      last_commit_edge = -1;
    endfunction

    function int next_length();
      int length;
      if (length_pattern.size() == 0) return CREDIT_BYTES;
      length = length_pattern[pattern_index % length_pattern.size()];
      pattern_index++;
      return length;
    endfunction
  endclass

  typedef struct {
    int flow;
    longint tick;
  } tms_credit;

  // a FRAME_WORD (word 0 to 255) or FRAME_LENGTH (word -1) write on its way to a slice
  typedef struct {
    int s;
    int word;
    int data;
    longint first_edge;
    longint last_edge;
    bit applied;
    int table_index;
    int old_data;
  } tms_table_write;

  // reuse_flow names a flow whose last descriptor this request must take again
  typedef struct {
    int flow;
    int length;
    int reuse_flow;
  } tms_request;

  class tms_scoreboard;
    string test_name;
    int errors = 0;
    int error_prints = 0;
    longint now_edge = 0;

    tms_flow flows[FLOWS];
    tms_request requests[$];
    tms_request refills[$];

    // descriptor addresses and link entries
    tms_descriptor live[int];
    int free_low[$];
    int free_high[$];
    bit take_high = 0;
    int serial = 0;
    int link_next[int];
    int link_length[int];
    longint freed_edge[int];

    // fetch matching, per slice and address
    tms_descriptor fetch_expected[SLICES][int];
    tms_descriptor fetch_early[SLICES][int];

    // port credit
    int credit_limit[PORTS];
    int credit_check_limit[PORTS];
    longint credit_settle_edge[PORTS];
    longint sent[PORTS];
    longint strobes[PORTS];
    int fifo_level[PORTS];
    int fifo_peak[PORTS];
    longint port_arrival[PORTS][$];
    int fifo_sum = 0;
    int outstanding_peak[PORTS];

    // frame tables: every flow a slot has ever named, for the upper bound
    byte unsigned possible[SLICES][SLOTS][$];
    int length_max[SLICES];
    bit credit_on[SLICES];

    // frame tables as written, for the slot-exact sequence
    int table_flow[SLICES][2][SLOTS];
    int table_length[SLICES][2];
    int active = 0;
    bit swap_pending = 0;
    longint swap_frame = 0;
    bit sequence_on[SLICES];
    tms_credit expected[SLICES][$];

    // Slots 0 to 7 of a frame come from the frame reader's reads of words 0 and 1 at positions 1,019 and
    // 1,023 of the frame before. A write that may have been taken on either side of such a read leaves two
    // values possible, and read_ahead_other holds the second.
    int read_ahead[SLICES][8];
    int read_ahead_other[SLICES][8];
    tms_table_write table_writes[$];
    longint reader_edge = -1;
    int waited[SLICES];

    // edges by which a slice may take a write later than 6 + (s mod 4) edges after its bus edge: 0 in
    // zero-delay simulation, 1 with late first synchronizer stages
    int take_spread = 0;

    // round-robin order that a slice must follow, as local flows, and the pick it starts from
    int pick_order[SLICES][$];
    int pick_from[SLICES];

    // registers that the bench can predict
    int active_length[SLICES];
    int shadow_length[SLICES];
    int slot_interval = 1;

    // statistics
    longint enqueues = 0;
    longint dequeues = 0;
    longint dequeues_per_slice[SLICES];
    longint fetch_follows_count = 0;
    longint fetches = 0;
    longint answers = 0;
    longint untracked_sent[SLICES];
    longint link_errors_sent[SLICES];
    longint strobes_total = 0;
    longint sequence_credits = 0;
    longint sequence_matched = 0;
    int sequence_lost = 0;
    int latency_max = 0;
    int latency_min = 1 << 30;
    int latency_samples = 0;
    longint swaps_seen = 0;

    function new(string name);
      test_name = name;
      for (int f = 0; f < FLOWS; f++) flows[f] = new();
      for (int s = 0; s < SLICES; s++) begin
        sequence_on[s] = 0;
        dequeues_per_slice[s] = 0;
        untracked_sent[s] = 0;
        link_errors_sent[s] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        fifo_peak[p] = 0;
        outstanding_peak[p] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int t = 0; t < 2; t++) begin
          for (int p = 0; p < SLOTS; p++) table_flow[s][t][p] = -1;
        end
      end
      active = 0;
      configure_pool(16384);
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (error_prints < 40) begin
        $display("ERROR %s edge %0d: %s", test_name, now_edge, message);
        error_prints++;
        if (error_prints == 40) $display("ERROR %s: further errors are counted only", test_name);
      end
    endfunction

    // addresses alternate between a low and a high half, so that descriptor
    // fields toggle as many bits as they can
    function void configure_pool(int size);
      free_low.delete();
      free_high.delete();
      for (int i = size / 2 - 1; i >= 0; i--) begin
        if (!live.exists(i)) free_low.push_back(i);
        if (!live.exists('h1f_ffff - i)) free_high.push_back('h1f_ffff - i);
      end
    endfunction

    function void core_reset();
      int pool;
      pool = free_low.size() + free_high.size() + live.size();
      live.delete();
      link_next.delete();
      link_length.delete();
      freed_edge.delete();
      configure_pool(pool);
      requests.delete();
      refills.delete();
      for (int f = 0; f < FLOWS; f++) begin
        int pattern[$];
        pattern = flows[f].length_pattern;
        flows[f].clear();
        flows[f].length_pattern = pattern;
      end
      for (int s = 0; s < SLICES; s++) begin
        fetch_expected[s].delete();
        fetch_early[s].delete();
        expected[s].delete();
        pick_order[s].delete();
        length_max[s] = 0;
        credit_on[s] = 0;
        table_length[s][0] = 0;
        table_length[s][1] = 0;
        for (int p = 0; p < 8; p++) begin
          read_ahead[s][p] = -1;
          read_ahead_other[s][p] = -1;
        end
        waited[s] = 0;
        active_length[s] = 0;
        shadow_length[s] = 0;
        untracked_sent[s] = 0;
        link_errors_sent[s] = 0;
        // the frame tables keep their words through a core reset, but which one
        // is active is not given, so every word must be written again
        for (int t = 0; t < 2; t++) begin
          for (int p = 0; p < SLOTS; p++) table_flow[s][t][p] = -1;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        credit_limit[p] = RESET_CREDIT_LIMIT;
        credit_check_limit[p] = RESET_CREDIT_LIMIT;
        credit_settle_edge[p] = 0;
        sent[p] = 0;
        strobes[p] = 0;
        fifo_level[p] = 0;
        port_arrival[p].delete();
      end
      fifo_sum = 0;
      // writes still in the crossing or the fan-out can be lost
      table_writes.delete();
      reader_edge = -1;
      swap_pending = 0;
      slot_interval = 1;
    endfunction

    // queue manager side

    function tms_descriptor new_descriptor(int flow, int length, int reuse_flow);
      tms_descriptor d;
      int addr;
      if (reuse_flow >= 0) begin
        // the last descriptor of reuse_flow, taken again as soon as it is returned
        tms_descriptor last;
        last = flows[reuse_flow].tail;
        if (last == null || !last.released || live.exists(last.addr)) return null;
        addr = last.addr;
        if (!take_free(addr)) return null;
      end else begin
        if (free_low.size() == 0 && free_high.size() == 0) return null;
        if ((take_high && free_high.size() > 0) || free_low.size() == 0) begin
          addr = free_high.pop_back();
        end else begin
          addr = free_low.pop_back();
        end
        take_high = !take_high;
      end
      d = new();
      d.flow = flow;
      d.addr = addr;
      d.length = length;
      d.serial = serial++;
      d.present_edge = now_edge;
      live[addr] = d;
      return d;
    endfunction

    function bit take_free(int addr);
      int found[$];
      if (addr >= 'h10_0000) begin
        found = free_high.find_first_index(a) with (a == addr);
        if (found.size() == 0) return 0;
        free_high.delete(found[0]);
      end else begin
        found = free_low.find_first_index(a) with (a == addr);
        if (found.size() == 0) return 0;
        free_low.delete(found[0]);
      end
      return 1;
    endfunction

    // the link entry of the flow's last descriptor is written before the next
    // one is presented, unless that descriptor has been returned
    function void link_before_present(tms_descriptor d);
      tms_descriptor last;
      last = flows[d.flow].tail;
      if (last != null && !last.released) write_link(last, d);
    endfunction

    // link memory: an entry belongs to the present use of its descriptor
    function void write_link(tms_descriptor from, tms_descriptor to);
      if (from.released || !live.exists(from.addr) || live[from.addr] != from) begin
        fail($sformatf("link write to addr %06h of flow %03h, a descriptor that has been returned", from.addr, from.flow));
        return;
      end
      link_next[from.addr] = to.addr;
      link_length[from.addr] = to.length;
    endfunction

    function void drop_presented(tms_descriptor d);
      if (d != null && !d.accepted && live.exists(d.addr)) begin
        live.delete(d.addr);
        d.released = 1;
        freed_edge[d.addr] = now_edge;
        give_back(d.addr);
      end
    endfunction

    function void give_back(int addr);
      if (addr >= 'h10_0000) free_high.push_back(addr);
      else free_low.push_back(addr);
    endfunction

    function void enqueue_accepted(tms_descriptor d, longint at_edge);
      tms_flow fl;
      fl = flows[d.flow];
      d.accepted = 1;
      d.enq_edge = at_edge;
      fl.queue.push_back(d);
      fl.tail = d;
      fl.longest = max_int(fl.longest, d.length);
      enqueues++;
    endfunction

    function void push_request(int flow, int length);
      push_reuse(flow, length, -1);
    endfunction

    function void push_reuse(int flow, int length, int reuse_flow);
      tms_request r;
      r.flow = flow;
      r.length = length;
      r.reuse_flow = reuse_flow;
      requests.push_back(r);
    endfunction

    function void release_check(tms_descriptor d);
      if (d.released || !d.read_done) return;
      if (d.fetch_follows && !d.answered) return;
      d.released = 1;
      if (live.exists(d.addr) && live[d.addr] == d) begin
        live.delete(d.addr);
        freed_edge[d.addr] = now_edge;
        give_back(d.addr);
      end
    endfunction

    // packet-buffer read controller side

    function tms_descriptor dequeue(int flow, int addr, int length, bit fetch_follows,
                                    int reserved, longint at_edge, longint first_valid_edge);
      tms_flow fl;
      tms_descriptor d;
      int s;
      int p;
      int index;
      longint outstanding;
      s = slice_of(flow);
      p = port_of(flow);
      fl = flows[flow];
      dequeues++;
      dequeues_per_slice[s]++;
      if (reserved != 0) fail($sformatf("deq_desc[63:47] is %05h, not 0", reserved));
      if (pick_order[s].size() > 0) begin
        int want;
        want = pick_order[s].pop_front();
        if ((flow & 255) != want) begin
          fail($sformatf("slice %0d picked local flow %0d after %0d, round-robin order gives %0d",
                         s, flow & 255, pick_from[s], want));
        end
        pick_from[s] = flow & 255;
      end
      if (fl.queue.size() == 0) begin
        fail($sformatf("dequeue of flow %03h addr %06h, but the flow holds no packet", flow, addr));
        return null;
      end
      index = 0;
      d = fl.queue[0];
      if (d.addr != addr || d.length != length) begin
        fail($sformatf("flow %03h: dequeue addr %06h length %0d, expected the head addr %06h length %0d",
                       flow, addr, length, d.addr, d.length));
        index = -1;
        foreach (fl.queue[i]) begin
          if (index < 0 && fl.queue[i].addr == addr) index = i;
        end
        if (index < 0) return null;
        d = fl.queue[index];
      end
      fl.queue.delete(index);
      d.dequeued = 1;
      d.fetch_follows = fetch_follows;
      fl.bytes_out += length;
      fl.packets_out++;

      // fetch_follows and the fetch of this address
      if (fetch_follows) begin
        fetch_follows_count++;
        if (fl.queue.size() == 0) begin
          fail($sformatf("flow %03h addr %06h: fetch_follows set, but no later packet was enqueued", flow, addr));
        end
        if (fetch_early[s].exists(addr)) begin
          fetch_early[s].delete(addr);
        end else begin
          fetch_expected[s][addr] = d;
        end
      end else if (fetch_early[s].exists(addr)) begin
        fail($sformatf("flow %03h addr %06h: a fetch was sent, but fetch_follows is clear", flow, addr));
        fetch_early[s].delete(addr);
      end

      // shaping upper bound
      if (!fl.exempt && fl.bytes_out > fl.burst_limit_max + CREDIT_BYTES * fl.slots_upper + fl.longest) begin
        fail($sformatf("flow %03h: %0d bytes dequeued, above burst limit %0d + 64 x %0d slots + %0d",
                       flow, fl.bytes_out, fl.burst_limit_max, fl.slots_upper, fl.longest));
      end

      // port credit
      sent[p]++;
      outstanding = sent[p] - strobes[p];
      outstanding_peak[p] = max_int(outstanding_peak[p], int'(outstanding));
      if (outstanding > credit_check_limit[p]) begin
        fail($sformatf("port %0d: %0d requests sent less %0d strobes is above the credit limit %0d",
                       p, sent[p], strobes[p], credit_check_limit[p]));
      end
      fifo_level[p]++;
      fifo_peak[p] = max_int(fifo_peak[p], fifo_level[p]);
      port_arrival[p].push_back(at_edge);
      fifo_sum++;

      // slot-exact sequence
      if (sequence_on[s] && fl.exact) begin
        int found;
        found = -1;
        for (int i = 0; i < expected[s].size() && i < SEQUENCE_WINDOW; i++) begin
          if (found < 0 && expected[s][i].flow == flow) found = i;
        end
        if (found < 0) begin
          fail($sformatf("slice %0d: dequeue of flow %03h that no slot credit explains", s, flow));
        end else begin
          int latency;
          latency = int'(first_valid_edge - (WALK_END_EDGE + expected[s][found].tick));
          latency_max = max_int(latency_max, latency);
          latency_min = min_int(latency_min, latency);
          latency_samples++;
          expected[s].delete(found);
          sequence_matched++;
        end
        if (fl.committed > 0) fl.committed--;
      end

      if (fl.refill) refill_flow(flow);
      return d;
    endfunction

    function void refill_flow(int flow);
      tms_request r;
      r.flow = flow;
      r.length = flows[flow].next_length();
      r.reuse_flow = -1;
      refills.push_back(r);
    endfunction

    function void read_done(tms_descriptor d);
      d.read_done = 1;
      release_check(d);
    endfunction

    // link memory side

    function tms_descriptor fetch_request(int s, int addr, longint at_edge);
      tms_descriptor d;
      fetches++;
      if (fetch_expected[s].exists(addr)) begin
        d = fetch_expected[s][addr];
        fetch_expected[s].delete(addr);
        if (d.released) begin
          fail($sformatf("slice %0d fetches addr %06h, a descriptor freed at edge %0d", s, addr, freed_edge[addr]));
          return null;
        end
      end else if (fetch_early[s].exists(addr)) begin
        fail($sformatf("slice %0d: second fetch of addr %06h", s, addr));
        return null;
      end else if (!live.exists(addr) && freed_edge.exists(addr)) begin
        fail($sformatf("slice %0d fetches addr %06h, a descriptor freed at edge %0d", s, addr, freed_edge[addr]));
        return null;
      end else if (live.exists(addr) && freed_edge.exists(addr) &&
                   (!live[addr].accepted || live[addr].enq_edge + FETCH_AFTER_ENQUEUE > at_edge)) begin
        // no pop of the new use can have reached the fetch port yet
        fail($sformatf("slice %0d fetches addr %06h, a descriptor freed at edge %0d and presented again at edge %0d",
                       s, addr, freed_edge[addr], live[addr].present_edge));
        return null;
      end else if (live.exists(addr) && !live[addr].dequeued && live[addr].accepted) begin
        d = live[addr];
        if (slice_of(d.flow) != s) begin
          fail($sformatf("slice %0d fetches addr %06h of flow %03h", s, addr, d.flow));
          return null;
        end
        if (flows[d.flow].tail == d) begin
          fail($sformatf("slice %0d fetches addr %06h, the last packet of flow %03h", s, addr, d.flow));
          return null;
        end
        fetch_early[s][addr] = d;
      end else begin
        fail($sformatf("slice %0d fetches addr %06h, which no dequeue announced", s, addr));
        return null;
      end
      return d;
    endfunction

    function void fetch_answered(tms_descriptor d);
      answers++;
      if (d == null) return;
      d.answered = 1;
      release_check(d);
    endfunction

    // port FIFOs

    function void strobe(int p);
      strobes[p]++;
      strobes_total++;
    endfunction

    function void set_credit_limit(int p, int value, longint at_edge);
      if (value > credit_check_limit[p]) credit_check_limit[p] = value;
      credit_limit[p] = value;
      credit_settle_edge[p] = at_edge + CROSSING_MARGIN;
    endfunction

    // configuration

    function void set_burst_limit(int flow, int value);
      tms_flow fl;
      fl = flows[flow];
      fl.burst_limit = value;
      fl.burst_limit_max = max_int(fl.burst_limit_max, value);
    endfunction

    // A write with end_edge, the first core edge after the bus edge that ends its data phase, is applied at the
    // edge at which the slice takes it. One without is applied at once, so the bench must keep such writes well
    // away from the reads of the next table and from the exchange.
    function void frame_word(int s, int word, int data, longint end_edge = -1);
      for (int k = 0; k < 4; k++) begin
        int p;
        byte unsigned f;
        bit seen;
        p = 4 * word + k;
        f = byte'(data >> (8 * k));
        seen = 0;
        for (int i = 0; i < possible[s][p].size(); i++) if (possible[s][p][i] == f) seen = 1;
        if (!seen) possible[s][p].push_back(f);
      end
      if (end_edge < 0) write_table_word(s, 1 - active, word, data);
      else queue_table_write(s, word, data, end_edge);
    endfunction

    function void frame_length(int s, int length, longint end_edge = -1);
      length_max[s] = max_int(length_max[s], length);
      shadow_length[s] = length;
      if (end_edge < 0) table_length[s][1 - active] = length;
      else queue_table_write(s, -1, length, end_edge);
    endfunction

    function int table_word(int s, int t, int word);
      int data;
      data = 0;
      for (int k = 0; k < 4; k++) data |= (table_flow[s][t][4 * word + k] & 255) << (8 * k);
      return data;
    endfunction

    function void write_table_word(int s, int t, int word, int data);
      for (int k = 0; k < 4; k++) table_flow[s][t][4 * word + k] = (data >> (8 * k)) & 255;
    endfunction

    // slice s takes a write 6 + (s mod 4) core edges after the bus edge that ends its data phase, of which
    // end_edge is the first (interface specification, section Frame swap)
    function void queue_table_write(int s, int word, int data, longint end_edge);
      tms_table_write w;
      w.s = s;
      w.word = word;
      w.data = data;
      w.first_edge = end_edge + 5 + s % 4;
      w.last_edge = w.first_edge + take_spread;
      w.applied = 0;
      w.table_index = -1;
      w.old_data = 0;
      if (w.first_edge <= reader_edge) begin
        fail($sformatf("testbench: write to word %0d of slice %0d reported after edge %0d, at which the slice took it",
                       word, s, w.first_edge));
      end
      table_writes.push_back(w);
    endfunction

    // The frame reader at the second edge after the tick edge of a position: the read of word 0 or 1 for the
    // next frame, the writes that the slice takes, and the exchange (interface specification, section Frame
    // swap). Once a swap is taken, the reads at positions 1,019 and 1,023 come from the table that becomes
    // active, and a table write that the slice would take at the edge of such a read is taken one edge later.
    // The tables and lengths exchange roles at the edge of position 0, after the writes of that edge.
    function void frame_reader_edge(longint frame, int position, longint slice_edge);
      bit next_read;
      next_read = swap_pending && frame + 1 == swap_frame;

      // words 0 and 1 for the next frame
      if (position == SLOTS - 5 || position == SLOTS - 1) begin
        int word;
        int t;
        word = position == SLOTS - 5 ? 0 : 1;
        t = next_read ? 1 - active : active;
        for (int s = 0; s < SLICES; s++) begin
          for (int k = 0; k < 4; k++) begin
            read_ahead[s][4 * word + k] = table_flow[s][t][4 * word + k];
            read_ahead_other[s][4 * word + k] = table_flow[s][t][4 * word + k];
          end
        end
        foreach (table_writes[i]) begin
          tms_table_write w;
          w = table_writes[i];
          if (w.word != word || !w.applied || w.table_index != t) continue;
          // taken before the read or, with late synchronizers, perhaps at or after it
          if (w.last_edge >= slice_edge) begin
            for (int k = 0; k < 4; k++) read_ahead_other[w.s][4 * word + k] = (w.old_data >> (8 * k)) & 255;
          end
        end
      end

      // writes that meet the read of the next table wait a cycle
      if (next_read && (position == SLOTS - 5 || position == SLOTS - 1)) begin
        foreach (table_writes[i]) begin
          if (table_writes[i].word < 0) continue;
          if (!table_writes[i].applied && table_writes[i].first_edge == slice_edge) begin
            table_writes[i].first_edge++;
            waited[table_writes[i].s]++;
          end
          if (table_writes[i].last_edge == slice_edge) table_writes[i].last_edge++;
        end
      end

      // writes taken at this edge go to the shadow table or length
      foreach (table_writes[i]) begin
        if (table_writes[i].applied || table_writes[i].first_edge > slice_edge) continue;
        table_writes[i].applied = 1;
        table_writes[i].table_index = 1 - active;
        if (table_writes[i].word < 0) begin
          table_writes[i].old_data = table_length[table_writes[i].s][1 - active];
          table_length[table_writes[i].s][1 - active] = table_writes[i].data;
        end else begin
          table_writes[i].old_data = table_word(table_writes[i].s, 1 - active, table_writes[i].word);
          write_table_word(table_writes[i].s, 1 - active, table_writes[i].word, table_writes[i].data);
        end
      end

      // the exchange
      if (swap_pending && position == 0 && frame == swap_frame) begin
        foreach (table_writes[i]) begin
          if (table_writes[i].applied && table_writes[i].last_edge > slice_edge) begin
            fail($sformatf("testbench: write to word %0d of slice %0d may be taken on either side of the exchange",
                           table_writes[i].word, table_writes[i].s));
          end
        end
        active = 1 - active;
        swap_pending = 0;
        swaps_seen++;
      end

      for (int i = table_writes.size() - 1; i >= 0; i--) begin
        if (table_writes[i].applied && table_writes[i].last_edge <= slice_edge) table_writes.delete(i);
      end
      reader_edge = slice_edge;
    endfunction

    // the swap-pending bit was seen to clear
    function void swap_done();
      for (int s = 0; s < SLICES; s++) begin
        int held;
        held = active_length[s];
        active_length[s] = shadow_length[s];
        shadow_length[s] = held;
      end
    endfunction

    // a swap reaches the timer within the crossing margin; for a request that
    // can land near position 1,008 the frame of the swap is not known
    function bit swap_issued(longint at_edge);
      longint n;
      longint frame;
      int position;
      bit known;
      known = 1;
      n = at_edge - WALK_END_EDGE;
      if (!swap_pending) begin
        if (n < 0) begin
          swap_frame = 1;
          swap_pending = 1;
        end else begin
          frame = n / SLOTS;
          position = int'(n % SLOTS);
          if (position + CROSSING_MARGIN < SWAP_POSITION) begin
            swap_frame = frame + 1;
            swap_pending = 1;
          end else if (position > SWAP_POSITION) begin
            swap_frame = frame + 2;
            swap_pending = 1;
          end else begin
            known = 0;
          end
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (!credit_on[s]) begin
          credit_on[s] = 1;
          // one frame ahead, for a timer that runs late
          for (int p = 0; p < SLOTS; p++) begin
            if (bit_reverse(p) < length_max[s]) begin
              for (int i = 0; i < possible[s][p].size(); i++) flows[s * LOCAL_FLOWS + possible[s][p][i]].slots_upper++;
            end
          end
        end
      end
      return known;
    endfunction

    // one slot tick at the nominal edge 128 + n, slot interval 1
    function void tick(longint n, longint at_edge);
      longint frame;
      int position;
      int reversed;
      frame = n / SLOTS;
      position = int'(n % SLOTS);
      frame_reader_edge(frame, position, at_edge + 2);
      reversed = bit_reverse(position);
      for (int s = 0; s < SLICES; s++) begin
        if (credit_on[s] && reversed < length_max[s]) begin
          for (int i = 0; i < possible[s][position].size(); i++) flows[s * LOCAL_FLOWS + possible[s][position][i]].slots_upper++;
        end
        if (sequence_on[s] && reversed < table_length[s][active]) begin
          int local_flow;
          int other;
          local_flow = position < 8 ? read_ahead[s][position] : table_flow[s][active][position];
          other = position < 8 ? read_ahead_other[s][position] : local_flow;
          if (local_flow < 0) begin
            fail($sformatf("testbench: slice %0d position %0d credits a slot that was never written", s, position));
          end else if (other != local_flow) begin
            // either flow can hold the slot, so neither is held to the sequence
            lose_sequence(s * LOCAL_FLOWS + local_flow);
            if (other >= 0) lose_sequence(s * LOCAL_FLOWS + other);
          end else begin
            sequence_credit(s * LOCAL_FLOWS + local_flow, n, at_edge);
          end
        end
        while (expected[s].size() > 0 && expected[s][0].tick + SEQUENCE_TIMEOUT < n) begin
          fail($sformatf("slice %0d: flow %03h committed at tick %0d was not dequeued within %0d cycles",
                         s, expected[s][0].flow, expected[s][0].tick, SEQUENCE_TIMEOUT));
          void'(expected[s].pop_front());
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (credit_settle_edge[p] != 0 && at_edge > credit_settle_edge[p]) begin
          credit_check_limit[p] = credit_limit[p];
          credit_settle_edge[p] = 0;
        end
      end
    endfunction

    // deficit, cap and commit of one slot, with the head known only when the
    // testbench can be sure of it
    function void sequence_credit(int flow, longint n, longint at_edge);
      tms_flow fl;
      tms_descriptor head;
      tms_credit c;
      bit known;
      bit absent;
      fl = flows[flow];
      if (!fl.exact) return;
      sequence_credits++;
      fl.deficit = min_int(fl.deficit + CREDIT_BYTES, fl.burst_limit);
      if (fl.queue.size() <= fl.committed) return;
      head = fl.queue[fl.committed];
      if (!(fl.deficit >= head.length || fl.deficit == fl.burst_limit)) return;
      if (fl.last_commit_tick >= 0 && head.enq_edge + SETTLE_EDGES <= fl.last_commit_edge) begin
        // the head follows a committed packet, so it arrives by a link fetch
        known = n - fl.last_commit_tick >= FETCH_ROUND_TRIP;
        absent = n - fl.last_commit_tick <= FETCH_FLOOR;
      end else begin
        known = head.enq_edge + SETTLE_EDGES <= at_edge &&
                (fl.last_commit_tick < 0 || n - fl.last_commit_tick >= FETCH_ROUND_TRIP);
        absent = head.enq_edge >= at_edge - 1;
      end
      if (absent) return;
      if (!known) begin
        lose_sequence(flow);
        return;
      end
      fl.deficit -= head.length;
      fl.committed++;
      fl.last_commit_tick = n;
      fl.last_commit_edge = at_edge;
      c.flow = flow;
      c.tick = n;
      expected[slice_of(flow)].push_back(c);
    endfunction

    // slots until a flow with the given deficit and limit commits a head of the given length
    function int commit_slots(int deficit, int limit, int length);
      for (int slots = 1; slots <= SLOTS * 4; slots++) begin
        deficit = min_int(deficit + CREDIT_BYTES, limit);
        if (deficit >= length || deficit == limit) return slots;
      end
      return -1;
    endfunction

    function void lose_sequence(int flow);
      int s;
      s = slice_of(flow);
      flows[flow].exact = 0;
      sequence_lost++;
      for (int i = expected[s].size() - 1; i >= 0; i--) begin
        if (expected[s][i].flow == flow) expected[s].delete(i);
      end
    endfunction

    // the members are picked in the order of local flow number, starting after the last pick
    function void expect_round_robin(int s, int members[$], int last);
      pick_order[s].delete();
      pick_from[s] = last;
      for (int k = 1; k <= LOCAL_FLOWS; k++) begin
        foreach (members[i]) if (members[i] == (last + k) % LOCAL_FLOWS) pick_order[s].push_back(members[i]);
      end
    endfunction

    function int pick_orders_open();
      int total = 0;
      for (int s = 0; s < SLICES; s++) total += pick_order[s].size();
      return total;
    endfunction

    function int pending_expected();
      int total = 0;
      for (int s = 0; s < SLICES; s++) total += expected[s].size();
      return total;
    endfunction

    function int queued_packets();
      int total = 0;
      for (int f = 0; f < FLOWS; f++) if (!flows[f].exempt) total += flows[f].queue.size();
      return total;
    endfunction

    function int open_fetches();
      int total = 0;
      for (int s = 0; s < SLICES; s++) total += fetch_expected[s].size() + fetch_early[s].size();
      return total;
    endfunction

    function int fifo_total();
      return fifo_sum;
    endfunction

    // every packet left once, every announced fetch was sent
    function void drained_checks();
      for (int f = 0; f < FLOWS; f++) begin
        if (!flows[f].exempt && flows[f].queue.size() > 0) begin
          fail($sformatf("flow %03h still holds %0d packets at the end, the first addr %06h",
                         f, flows[f].queue.size(), flows[f].queue[0].addr));
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        int a;
        if (fetch_expected[s].first(a)) begin
          do fail($sformatf("slice %0d: no fetch of addr %06h after fetch_follows", s, a));
          while (fetch_expected[s].next(a));
        end
        if (fetch_early[s].first(a)) begin
          do fail($sformatf("slice %0d: fetch of addr %06h never dequeued", s, a));
          while (fetch_early[s].next(a));
        end
        if (expected[s].size() > 0) fail($sformatf("slice %0d: %0d slot commits never dequeued", s, expected[s].size()));
      end
    endfunction

    function void summary();
      int peak_fifo = 0;
      int peak_outstanding = 0;
      longint exempt_left = 0;
      for (int p = 0; p < PORTS; p++) begin
        peak_fifo = max_int(peak_fifo, fifo_peak[p]);
        peak_outstanding = max_int(peak_outstanding, outstanding_peak[p]);
      end
      for (int f = 0; f < FLOWS; f++) if (flows[f].exempt) exempt_left += flows[f].queue.size();
      $display("SUMMARY %s enqueues %0d dequeues %0d fetch_follows %0d fetches %0d answers %0d",
               test_name, enqueues, dequeues, fetch_follows_count, fetches, answers);
      $display("SUMMARY %s per slice %0d %0d %0d %0d %0d %0d %0d %0d", test_name,
               dequeues_per_slice[0], dequeues_per_slice[1], dequeues_per_slice[2], dequeues_per_slice[3],
               dequeues_per_slice[4], dequeues_per_slice[5], dequeues_per_slice[6], dequeues_per_slice[7]);
      $display("SUMMARY %s slot credits checked %0d matched %0d lost %0d swaps %0d",
               test_name, sequence_credits, sequence_matched, sequence_lost, swaps_seen);
      $display("SUMMARY %s strobes %0d peak outstanding per port %0d peak port FIFO %0d left in exempt flows %0d",
               test_name, strobes_total, peak_outstanding, peak_fifo, exempt_left);
    endfunction
  endclass

  tms_scoreboard board;

endpackage
