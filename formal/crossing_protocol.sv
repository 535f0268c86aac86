// the crossing's reset handshake and pointers, proved on their own and assumed where the drain is proved
module crossing_protocol (
  input logic            clk,
  input logic            rst_n,
  input logic            core_rst_n,
  input logic            walk_done,
  input logic [6:0]      walk_count,
  input logic [1:0]      core_edges,
  input logic [1:0]      core_resets,
  input logic [1:0]      bus_resets,
  input logic            bus_clk,
  input logic            bus_rst_n,
  input logic            bus_write,
  input logic            bus_ready,
  input logic            bus_clear,
  input logic            bus_run,
  input logic            bus_request,
  input logic            bus_ack,
  input logic            core_request_first,
  input logic            core_request_seen,
  input logic            core_ack_first,
  input logic            core_ack_seen,
  input logic [3:0]      write_count,
  input logic [3:0]      write_gray,
  input logic [3:0]      read_first,
  input logic [3:0]      read_seen,
  input logic            core_clear,
  input logic            core_run,
  input logic            core_request,
  input logic            core_ack,
  input logic            bus_request_first,
  input logic            bus_request_seen,
  input logic            bus_ack_first,
  input logic            bus_ack_seen,
  input logic [3:0]      read_count,
  input logic [3:0]      read_gray,
  input logic [3:0]      write_first,
  input logic [3:0]      write_seen,
  input logic            command_valid,
  output logic           core_started = 1'b0
);

  function automatic logic [3:0] binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray};
  endfunction

  // history of both sides
  // Registers without a reset hold any value at first. A side's own flags are known from its first reset
  // on, its view of the other side's flags two of its edges after the other side's first reset, and a
  // pointer from its first clear. The bus is reset at its first two edges, by which time the core has
  // been reset.
  logic [1:0] core_sees_bus = '0;
  logic       core_cleared = 1'b0;
  logic [1:0] bus_edges = '0;
  logic       bus_started;
  logic       bus_cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_started <= 1'b1;
    end
    if (bus_started && core_sees_bus != 2'd2) begin
      core_sees_bus <= core_sees_bus + 2'd1;
    end
    if (core_clear) begin
      core_cleared <= 1'b1;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (!bus_rst_n) begin
      bus_edges <= 2'd1;
    end else if (bus_edges != 2'd0 && bus_edges != 2'd3) begin
      bus_edges <= bus_edges + 2'd1;
    end
    if (bus_clear) begin
      bus_cleared <= 1'b1;
    end
  end

  assign bus_started = bus_edges != 2'd0;

  always_comb begin
    assert (core_sees_bus != 2'd3);
    assert (core_sees_bus == 2'd0 || bus_started);
    assert (!bus_started || core_sees_bus >= core_edges);
    assert (bus_edges < 2'd2 || core_sees_bus == 2'd2);
    assert (core_resets < 2'd2 || core_started);
    assert (bus_resets < 2'd2 || core_resets >= 2'd2);
    assert (bus_resets != 2'd1 || core_resets >= 2'(core_edges));
    assert (bus_edges < 2'd2 || bus_resets == 2'd3);
    assert (!rst_n || core_started);
    assert (bus_started || core_edges == 2'd2);
    assert (bus_started == (bus_resets != 2'd0));
    assert (!core_started || core_resets != 2'd0);
  end

  logic       core_synced;
  logic [3:0] written;
  logic [3:0] write_crossed;
  logic [3:0] write_arrived;
  logic [3:0] read;
  logic [3:0] read_crossed;
  logic [3:0] read_arrived;

  assign core_synced = core_started && (walk_done || walk_count >= 7'd2);
  assign written = write_count;
  assign write_crossed = binary(write_first);
  assign write_arrived = binary(write_seen);
  assign read = read_count;
  assign read_crossed = binary(read_first);
  assign read_arrived = binary(read_seen);

  // A bus signal changes only at a bus edge, which needs two core edges after the one before it, so the
  // core side holds at most one change in its synchronizer.
  always_comb begin
    if (core_started && (walk_done || walk_count != 7'd0)) begin
      assert (write_gray == write_first || core_edges == 2'd0);
      assert (bus_request == bus_request_first || core_edges == 2'd0);
      assert (bus_ack == bus_ack_first || core_edges == 2'd0);
    end
    if (core_synced) begin
      assert (write_first == write_seen || (write_gray == write_first && core_edges == 2'd1));
      assert (bus_request_first == bus_request_seen
              || (bus_request == bus_request_first && core_edges == 2'd1));
      assert (bus_ack_first == bus_ack_seen || (bus_ack == bus_ack_first && core_edges == 2'd1));
    end
  end

  // pointers
  always_comb begin
    if (core_cleared) begin
      assert (read_gray == (read_count ^ (read_count >> 1)));
    end
    if (bus_cleared) begin
      assert (write_gray == (write_count ^ (write_count >> 1)));
    end
  end

  // the first edges after each reset
  always_comb begin
    if (bus_edges == 2'd1) begin
      assert (bus_request && !bus_ack && !core_request_first && !core_request_seen && !core_ack_first
              && !core_ack_seen && read_first == 4'd0 && read_seen == 4'd0);
    end
    if (bus_edges == 2'd2) begin
      assert (bus_request && !bus_ack && !core_request_seen && !core_ack_seen && read_seen == 4'd0);
    end
    if (core_started && !walk_done && walk_count == 7'd0) begin
      assert (core_request && !core_ack && !bus_request_first && !bus_request_seen && !bus_ack_first
              && !bus_ack_seen && write_first == 4'd0 && write_seen == 4'd0 && !command_valid);
    end
    if (core_started && !walk_done && walk_count == 7'd1) begin
      assert (core_request && !core_ack && !bus_request_seen && !bus_ack_seen && write_seen == 4'd0);
    end
  end

  // the handshake: the side that answers a reset has cleared its pointer and holds it until the other
  // side has seen it
  always_comb begin
    if (core_started) begin
      assert (core_request || core_cleared);
      assert (!core_ack || (core_cleared && read == 4'd0));
      assert (core_request || !(bus_ack_first || bus_ack_seen) || read == 4'd0);
    end
    if (core_started && core_run) begin
      assert (bus_started && core_sees_bus == 2'd2 && bus_cleared && core_cleared);
    end
    if (bus_started && bus_ack) begin
      assert (bus_cleared && written == 4'd0);
    end
    if (bus_started && !bus_request) begin
      assert (bus_edges == 2'd3 && bus_cleared && core_cleared);
    end
    if (core_sees_bus != 2'd0 && bus_ack_first) begin
      assert (bus_cleared && written == 4'd0 && write_crossed == 4'd0);
    end
    if (core_sees_bus == 2'd2 && bus_ack_seen) begin
      assert (bus_cleared && written == 4'd0 && write_crossed == 4'd0 && write_arrived == 4'd0);
    end
    if (core_started && core_sees_bus != 2'd0 && core_ack && !bus_request_first) begin
      assert (bus_cleared && written == 4'd0 && write_crossed == 4'd0);
    end
    if (core_started && core_sees_bus == 2'd2 && core_ack && !bus_request_first && !bus_request_seen) begin
      assert (write_arrived == 4'd0);
    end
    if (bus_edges >= 2'd2 && !bus_request && core_ack_first) begin
      assert (bus_cleared && written == 4'd0 && read == 4'd0 && read_crossed == 4'd0);
    end
    if (bus_edges == 2'd3 && !bus_request && core_ack_seen) begin
      assert (bus_cleared && written == 4'd0 && read == 4'd0 && read_crossed == 4'd0
              && read_arrived == 4'd0);
    end
    if (bus_edges >= 2'd2 && !bus_request && (core_ack_first || bus_edges == 2'd3 && core_ack_seen)
        && !core_ack && !core_request) begin
      assert (!bus_request_first && !bus_request_seen && write_crossed == 4'd0 && write_arrived == 4'd0);
    end
    if (core_started && bus_edges >= 2'd2 && !core_request
        && (core_request_first || bus_edges == 2'd3 && core_request_seen)) begin
      assert (written == 4'd0 && read == 4'd0);
    end
    if (bus_edges == 2'd3 && bus_ack && !core_request_first && !core_request_seen) begin
      assert (read == 4'd0 && read_crossed == 4'd0);
    end
  end

  // order of the pointers while each side runs
  always_comb begin
    if (core_started && core_run) begin
      assert (4'(written - write_crossed) <= 4'd1);
      assert (4'(write_crossed - write_arrived) <= 4'd1);
      assert (4'(write_arrived - read) <= 4'(written - read));
      assert (4'(written - read) <= 4'd8);
    end
    if (bus_edges == 2'd3 && bus_run) begin
      assert (4'(written - read_arrived) <= 4'd8);
      assert (4'(read - read_arrived) <= 4'(written - read_arrived));
      assert (4'(read_crossed - read_arrived) <= 4'(read - read_arrived));
      assert (!(bus_write && bus_ready) || 4'(written - read_arrived) < 4'd8);
    end
  end

endmodule
