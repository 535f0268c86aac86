module tms_tb_ahb_master (
  input  logic        bus_clk,
  output logic        bus_rst_n,
  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import tms_ref_model::*;

  localparam int STALL_LIMIT = 4000;

  typedef struct {
    bit write;
    int addr;
    int data;
    int size;
  } transfer_t;

  // transfers are numbered in issue order; the arrays below are indexed by that number
  transfer_t waiting[$];
  int issued_count = 0;
  int accepted_count = 0;
  int completed_count = 0;
  bit result_error[int];
  bit result_aborted[int];
  int result_data[int];
  longint result_accept_cycle[int];
  longint result_accept_edge[int];
  realtime result_accept_time[int];
  realtime result_end_time[int];
  longint result_done_cycle[int];
  realtime result_done_time[int];

  int next_drive_id = 0;
  int address_id = 0;
  bit address_valid = 0;
  bit address_write = 0;
  int address_write_data = 0;
  int address_addr = 0;
  int data_id = 0;
  int data_addr = 0;
  bit data_write = 0;
  bit data_valid = 0;
  int data_cycles = 0;

  // ERROR is a failure unless a test expects it, around a reset
  bit error_allowed = 1;

  int reset_left = 0;
  // bus_total at the first edge of the latest bus reset at which bus_rst_n is sampled low
  longint reset_cycle = -1;
  longint bus_edge = 0;
  longint bus_total = 0;
  longint okay_count = 0;
  longint error_count = 0;
  longint abort_count = 0;

  // monitor state, kept apart from the driver
  bit monitor_data_phase = 0;
  bit monitor_error_first = 0;
  bit reset_seen = 0;
  bit reset_acting = 0;

  initial begin
    bus_rst_n = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 0;
    reset_left = reset_width(20);
    bus_edge = -1;
  end

  function automatic int push(bit write, int addr, int data, int size);
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.data = data;
    t.size = size;
    waiting.push_back(t);
    issued_count++;
    return issued_count - 1;
  endfunction

  function automatic void finish_transfer(int id, bit error, bit aborted, int data);
    result_error[id] = error;
    result_aborted[id] = aborted;
    result_data[id] = data;
    result_end_time[id] = $realtime;
    result_done_cycle[id] = bus_total;
    result_done_time[id] = $realtime;
    completed_count = id + 1;
    if (aborted) abort_count++;
    else if (error) error_count++;
    else okay_count++;
  endfunction

  // the next address phase, or IDLE
  function automatic void drive_address();
    if (!address_valid && waiting.size() > 0) begin
      transfer_t t;
      t = waiting.pop_front();
      address_valid = 1;
      address_id = next_drive_id;
      next_drive_id++;
      address_write = t.write;
      address_write_data = t.data;
      address_addr = t.addr;
      ahb_hsel <= 1;
      ahb_haddr <= 16'(t.addr);
      ahb_htrans <= 2'b10;
      ahb_hwrite <= t.write;
      ahb_hsize <= 3'(t.size);
      ahb_hburst <= 3'(bus_total % 8);
      ahb_hprot <= 4'(bus_total);
    end else if (!address_valid) begin
      // idle cycles alternate between a deselected bus and a selected IDLE transfer
      ahb_hsel <= bus_total[0];
      ahb_htrans <= 2'b00;
      ahb_haddr <= 16'(bus_total * 4);
      ahb_hwrite <= bus_total[1];
    end
  endfunction

  always @(posedge bus_clk) begin
    longint e;
    bus_total <= bus_total + 1;
    if (!bus_rst_n) begin
      if (bus_edge >= 0) reset_cycle = bus_total;
      bus_edge <= -1;
      if (data_valid) finish_transfer(data_id, 1, 1, 0);
      data_valid = 0;
      if (address_valid) finish_transfer(address_id, 1, 1, 0);
      address_valid = 0;
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      if (reset_left > 0) reset_left--;
      if (reset_left == 0) begin
        bus_rst_n <= 1;
        // a transfer queued during the reset is presented in the first cycle after it
        drive_address();
      end
    end else begin
      e = bus_edge + 1;
      bus_edge <= e;

      // data phase
      if (data_valid) begin
        data_cycles++;
        if (ahb_hreadyout) begin
          if (ahb_hresp && !error_allowed) begin
            board.fail($sformatf("%s of %04h got an ERROR response", data_write ? "write" : "read", data_addr));
          end
          finish_transfer(data_id, ahb_hresp, 0, ahb_hrdata);
          data_valid = 0;
        end else if (data_cycles > STALL_LIMIT) begin
          board.fail($sformatf("AHB transfer held in its data phase for %0d bus cycles", data_cycles));
          finish_transfer(data_id, 1, 1, 0);
          data_valid = 0;
        end
      end

      // address phase taken
      if (address_valid && ahb_hready) begin
        data_valid = 1;
        data_id = address_id;
        data_addr = address_addr;
        data_write = address_write;
        data_cycles = 0;
        address_valid = 0;
        accepted_count = address_id + 1;
        result_accept_cycle[address_id] = bus_total;
        result_accept_edge[address_id] = e;
        result_accept_time[address_id] = $realtime;
        ahb_hwdata <= address_write ? address_write_data : 32'(bus_total * 32'h9e37_79b9);
      end

      if (reset_left > 0) begin
        // the master's own reset: whatever is in flight or queued is lost
        bus_rst_n <= 0;
        if (data_valid) finish_transfer(data_id, 1, 1, 0);
        data_valid = 0;
        if (address_valid) finish_transfer(address_id, 1, 1, 0);
        address_valid = 0;
        while (waiting.size() > 0) begin
          void'(waiting.pop_front());
          finish_transfer(next_drive_id, 1, 1, 0);
          next_drive_id++;
        end
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
      end else begin
        drive_address();
      end
    end
  end

  // AHB-Lite rules seen at the slave outputs
  always @(posedge bus_clk) begin
    bit phase_ends;
    phase_ends = 0;
    if (!bus_rst_n) begin
      // from the second reset edge on, once the slave's registers have taken the reset
      if (reset_acting && ahb_hreadyout !== 1'b1) board.fail("ahb_hreadyout is low during a bus reset");
      reset_seen = 1;
      reset_acting = 1;
      monitor_data_phase = 0;
      monitor_error_first = 0;
    end else if (reset_seen) begin
      reset_acting = 0;
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        board.fail("ahb_hreadyout or ahb_hresp is unknown after reset");
      end
      if (monitor_error_first) begin
        if (!(ahb_hresp && ahb_hreadyout)) board.fail("an ERROR response does not take its second cycle");
        monitor_error_first = 0;
        phase_ends = 1;
      end else if (monitor_data_phase) begin
        if (ahb_hresp && ahb_hreadyout) begin
          board.fail("an ERROR response ends without its first cycle");
          phase_ends = 1;
        end else if (ahb_hreadyout) begin
          phase_ends = 1;
        end else if (ahb_hresp) begin
          monitor_error_first = 1;
        end
      end else begin
        if (!ahb_hreadyout) board.fail("ahb_hreadyout is low outside the data phase of a transfer");
        if (ahb_hresp) board.fail("ahb_hresp is high outside the data phase of a transfer");
      end
      if (phase_ends) monitor_data_phase = 0;
      if (!monitor_data_phase && ahb_hsel && ahb_htrans[1] && ahb_hready) monitor_data_phase = 1;
    end
  end

  // test interface; waits poll the clock, since a wait on an expression is
  // evaluated at every step of the simulator and slows every run

  // posted: returns once at most one transfer waits for its address phase
  task automatic write(int addr, int data, output int id);
    id = push(1, addr, data, 2);
    while (waiting.size() > 1) @(posedge bus_clk);
  endtask

  task automatic write_size(int addr, int data, int size, output int id);
    id = push(1, addr, data, size);
    while (waiting.size() > 1) @(posedge bus_clk);
  endtask

  task automatic wait_done(int id, output bit error, output bit aborted, output int data);
    while (completed_count <= id) @(posedge bus_clk);
    error = result_error[id];
    aborted = result_aborted[id];
    data = result_data[id];
  endtask

  task automatic wait_accepted(int id);
    while (accepted_count <= id && completed_count <= id) @(posedge bus_clk);
  endtask

  task automatic write_wait(int addr, int data, output bit error);
    int id;
    bit aborted;
    int unused;
    id = push(1, addr, data, 2);
    wait_done(id, error, aborted, unused);
    if (aborted) error = 1;
  endtask

  task automatic read(int addr, output int data, output bit error);
    int id;
    bit aborted;
    id = push(0, addr, 0, 2);
    wait_done(id, error, aborted, data);
    if (aborted) error = 1;
  endtask

  task automatic read_size(int addr, int size, output int data, output bit error);
    int id;
    bit aborted;
    id = push(0, addr, 0, size);
    wait_done(id, error, aborted, data);
    if (aborted) error = 1;
  endtask

  task automatic drain();
    while (completed_count < issued_count) @(posedge bus_clk);
  endtask

endmodule
