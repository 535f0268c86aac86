// The clocks are free inputs, and a register samples its inputs as they were one step before its edge.
// A core edge at the step of a bus edge therefore sees the old bus phase, as a core edge just after the
// bus edge would, and the bus edge sees the old core state. The count uses the two clocks because the
// reader ignores a gclk attribute and would leave such registers unclocked.
module clock_ratio #(
  parameter int CORE_PERIOD_PS = 0,
  parameter int BUS_PERIOD_PS = 2500
) (
  input  logic       core_clk,
  input  logic       bus_clk,
  output logic [1:0] core_edges
);

  function automatic int common_divisor(input int a, input int b);
    return b == 0 ? a : common_divisor(b, a % b);
  endfunction

  localparam int UNIT = common_divisor(BUS_PERIOD_PS, CORE_PERIOD_PS);
  localparam int CORE = CORE_PERIOD_PS / UNIT;
  localparam int BUS = BUS_PERIOD_PS / UNIT;
  localparam int WIDTH = $clog2(BUS + CORE + 1);

  // core edges since the last bus edge, up to two
  // Every bus edge needs two core edges strictly inside the period that it ends. This alone holds for any
  // core period under half the bus period. The bus clock may start at any time after the core clock.
  logic       bus_phase = 1'b0;
  logic       bus_started = 1'b0;
  logic       core_phase = 1'b0;
  logic [1:0] phase_edges = 2'd2;

  always_ff @(posedge bus_clk) begin
    bus_phase <= !bus_phase;
    bus_started <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (core_phase != bus_phase) begin
      core_phase <= bus_phase;
      phase_edges <= 2'd1;
    end else if (phase_edges != 2'd2) begin
      phase_edges <= phase_edges + 2'd1;
    end
  end

  assign core_edges = core_phase == bus_phase ? phase_edges : 2'd0;

  always @(posedge bus_clk) begin
    assume (core_edges == 2'd2);
  end

  // exact ratio
  // With CORE_PERIOD_PS set, the offset is the time from the last bus edge to the last core edge, in units
  // of the periods' greatest common divisor, and a core edge at the step of a bus edge belongs to the
  // period that the bus edge ends. A bus edge may come only once the next core edge would pass it, and
  // must come before that edge, so from the first bus edge on each bus period holds the core edges of the
  // real clocks at one fixed phase: 2 and 3 alternately at 2,500/1,000, and at 2,500/1,176 a 3 after every
  // six or seven 2s. The offset has no initial value, so the first bus edge may fall at any phase.
  if (CORE_PERIOD_PS != 0) begin : g_ratio
    logic [WIDTH-1:0] offset;
    logic [WIDTH-1:0] offset_next;

    assign offset_next = core_phase != bus_phase ? offset + WIDTH'(CORE) - WIDTH'(BUS) : offset + WIDTH'(CORE);

    always_ff @(posedge core_clk) begin
      if (bus_started) begin
        offset <= offset_next;
      end
    end

    always_comb begin
      if (bus_started) begin
        assume (offset != '0 && offset <= WIDTH'(BUS));
      end
      if (bus_started && core_phase != bus_phase) begin
        assume (offset > WIDTH'(BUS - CORE));
      end
    end
  end

endmodule
