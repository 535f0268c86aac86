module tms_tb_packet_reader (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        deq_valid,
  output logic        deq_ready,
  input  logic [63:0] deq_desc
);

  import tms_ref_model::*;

  typedef struct {
    tms_descriptor d;
    longint due;
  } read_t;

  read_t reads[$];

  // ready: 0 always high, 1 high with a chance in percent, 2 in stretches
  int ready_mode = 0;
  int ready_percent = 0;
  int low_min = 0;
  int low_max = 0;
  int high_min = 0;
  int high_max = 0;
  int stretch_left = 0;
  bit stretch_level = 0;
  int read_delay = 0;
  bit hold = 0;

  longint edge_index = 0;
  bit reset_seen = 0;
  bit valid_seen = 0;
  bit taken_seen = 0;
  logic [63:0] desc_seen = 0;
  longint first_valid_edge = 0;
  longint window_start = 0;
  longint window_count = 0;
  bit window_open = 0;
  tms_random random;
  int seed = 0;

  initial begin
    deq_ready = 0;
    edge_index = -1;
    ready_percent = 100;
    read_delay = 6;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed * 1000 + 11);
  end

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
    board.now_edge = e;
    if (!core_rst_n) begin
      // the read controller is reset with the core
      reset_seen = 1;
      reads.delete();
      valid_seen = 0;
      deq_ready <= 0;
    end else begin
      if (reset_seen && $isunknown(deq_valid)) board.fail("deq_valid is unknown after reset");
      if (reset_seen && deq_desc[63:47] !== '0) board.fail($sformatf("deq_desc[63:47] is %05h with deq_valid %b", deq_desc[63:47], deq_valid));
      if (deq_valid && e <= WALK_END_EDGE) board.fail($sformatf("deq_valid is high at edge %0d, inside the table walk", e));

      // a request, once valid, holds until it is taken
      if (valid_seen && !taken_seen) begin
        if (!deq_valid) board.fail("deq_valid fell before the request was taken");
        else if (deq_desc !== desc_seen) board.fail("deq_desc changed before the request was taken");
      end
      if (deq_valid && (!valid_seen || taken_seen)) first_valid_edge = e;
      valid_seen = deq_valid;
      desc_seen = deq_desc;
      taken_seen = deq_valid && deq_ready;

      if (deq_valid && deq_ready) begin
        tms_descriptor d;
        read_t r;
        d = board.dequeue(int'(deq_desc[10:0]), int'(deq_desc[31:11]), int'(deq_desc[45:32]), deq_desc[46],
                          int'(deq_desc[63:47]), e, first_valid_edge);
        if (d != null) begin
          r.d = d;
          r.due = e + read_delay;
          reads.push_back(r);
        end
        if (window_open) window_count++;
      end

      while (reads.size() > 0 && reads[0].due <= e) begin
        board.read_done(reads[0].d);
        void'(reads.pop_front());
      end

      deq_ready <= !hold && next_ready();
    end
  end

  function automatic void open_window();
    window_open = 1;
    window_count = 0;
    window_start = edge_index;
  endfunction

  function automatic void close_window();
    window_open = 0;
  endfunction

endmodule
