module tms_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] d_last;
  logic [WIDTH-1:0] held;
  longint unsigned state;
  int seed;
  longint changes;
  longint late_takes;

`ifdef SYNC_DAMAGED
  // +sync_damage=late2 holds bit 0 of every instance for two edges, +sync_damage=wrong flips bit 0 of the write
  // pointer's first stage for one edge while the pointer rests
  string damage;
  bit damage_wrong;
  logic [1:0] held_edges;
  longint damaged_takes = 0;
`endif

  // per-instance stream from the seed and the instance name
  initial begin
    string name;
    if (!$value$plusargs("sync_seed=%d", seed)) seed = 1;
    name = $sformatf("%m");
    state = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < name.len(); i++) state = (state ^ 64'(name[i])) * 64'h0000_0100_0000_01b3;
    state ^= 64'(unsigned'(seed)) * 64'h9e37_79b9_7f4a_7c15;
    if (state == 0) state = 1;
    changes = 0;
    late_takes = 0;
`ifdef SYNC_DAMAGED
    if (!$value$plusargs("sync_damage=%s", damage)) damage = "";
    damage_wrong = 0;
    for (int i = 0; i + 17 <= name.len(); i++) begin
      if (damage == "wrong" && name.substr(i, i + 16) == "u_write_gray_sync") damage_wrong = 1;
    end
    held_edges = 0;
`endif
  end

  function automatic bit coin();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[40];
  endfunction

  // A bit whose input changed since the last edge can keep its old value for one edge and must take the input at
  // the next. An input that was already there at the last edge, during or after a reset, is taken at once.
  always @(posedge clk) begin
    logic [WIDTH-1:0] first_next;
    logic [WIDTH-1:0] held_next;
    first_next = d;
    held_next = '0;
    if (rst_n) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != first[i] && d[i] != d_last[i] && !held[i]) begin
          changes++;
          if (coin()) begin
            first_next[i] = first[i];
            held_next[i] = 1'b1;
            late_takes++;
          end
        end
      end
`ifdef SYNC_DAMAGED
      if (damage == "late2") begin
        if (held[0] && held_edges == 1) begin
          first_next[0] = first[0];
          held_next[0] = 1'b1;
          held_edges = 2;
          damaged_takes++;
        end else begin
          held_edges = held_next[0] ? 2'd1 : 2'd0;
        end
      end
      if (damage_wrong && d == first && d == d_last && !held[0] && coin() && coin() && coin() && coin()) begin
        first_next[0] = !d[0];
        damaged_takes++;
      end
`endif
    end
    d_last <= d;
    held <= held_next;
    if (!rst_n) begin
      first <= '0;
      q <= '0;
    end else begin
      first <= first_next;
      q <= first;
    end
  end

  final begin
    $display("SYNC %m seed %0d: %0d of %0d changes taken one edge late", seed, late_takes, changes);
`ifdef SYNC_DAMAGED
    $display("SYNC %m damage %s: %0d damaged takes", damage, damaged_takes);
`endif
  end

endmodule
