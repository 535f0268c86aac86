module tms_top_cfg_fanout
  import tms_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             command_valid,
  input  logic [46:0]      command_word,
  output logic [7:0]       slice_cfg_valid,
  output logic [3:0][1:0]  column_kind,
  output logic [3:0][7:0]  column_index,
  output logic [3:0][31:0] column_data,
  output logic             limit_write,
  output logic             interval_write,
  output logic             swap_write,
  output logic             read_valid,
  output logic [2:0]       read_kind,
  output logic [7:0]       tail_index,
  output logic [8:0]       tail_data
);

  logic [15:2] addr;
  logic        write;
  logic        read;
  logic        frame_word;
  logic        burst_limit;
  logic        credit_limit;
  logic        credit_count;
  logic        slot_interval;
  logic        swap;
  logic        frame_length;
  logic        active_length;
  logic        untracked_count;
  logic        link_error_count;
  logic [2:0]  kind_decoded;

  // one station per column along the spine, the first of which also decodes
  logic [3:0]       station_slice_write;
  logic [3:0][2:0]  station_slice;
  logic [3:0][1:0]  station_kind;
  logic [3:0][7:0]  station_index;
  logic [3:0][31:0] station_data;
  logic [3:0]       station_limit;
  logic [3:0]       station_interval;
  logic [3:0]       station_swap;
  logic [3:0]       station_read;
  logic [3:0][2:0]  station_read_kind;

  assign addr = command_word[45:32];
  assign write = command_valid && !command_word[46];
  assign read = command_valid && command_word[46];

  assign frame_word = addr[15:13] == 3'd0;
  assign burst_limit = addr[15:13] == 3'd1;
  assign credit_limit = addr[15:8] == 8'h40;
  assign credit_count = addr[15:8] == 8'h41;
  assign slot_interval = addr[15:2] == 14'h1080;
  assign swap = addr[15:2] == 14'h1081;
  assign frame_length = addr[15:5] == 11'h211;
  assign active_length = addr[15:5] == 11'h212;
  assign untracked_count = addr[15:5] == 11'h213;
  assign link_error_count = addr[15:5] == 11'h214;

  always_comb begin
    kind_decoded = READ_LINK_ERROR;
    if (credit_limit) begin
      kind_decoded = READ_LIMIT;
    end else if (credit_count) begin
      kind_decoded = READ_COUNT;
    end else if (slot_interval) begin
      kind_decoded = READ_INTERVAL;
    end else if (swap) begin
      kind_decoded = READ_SWAP;
    end else if (frame_length) begin
      kind_decoded = READ_FRAME_LENGTH;
    end else if (active_length) begin
      kind_decoded = READ_ACTIVE_LENGTH;
    end else if (untracked_count) begin
      kind_decoded = READ_UNTRACKED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_slice_write <= '0;
      station_slice <= '0;
      station_kind <= '0;
      station_index <= '0;
      station_data <= '0;
      station_limit <= '0;
      station_interval <= '0;
      station_swap <= '0;
      station_read <= '0;
      station_read_kind <= '0;
    end else begin
      station_slice_write[0] <= write && (frame_word || burst_limit || frame_length);
      station_slice[0] <= frame_length ? addr[4:2] : addr[12:10];
      station_kind[0] <= {frame_length, burst_limit};
      station_index[0] <= addr[9:2];
      station_data[0] <= command_word[31:0];
      station_limit[0] <= write && credit_limit;
      station_interval[0] <= write && slot_interval;
      station_swap[0] <= write && swap;
      station_read[0] <= read && (credit_limit || credit_count || slot_interval || swap
                                  || frame_length || active_length || untracked_count || link_error_count);
      station_read_kind[0] <= kind_decoded;
      for (int k = 1; k < 4; k++) begin
        station_slice_write[k] <= station_slice_write[k-1];
        station_slice[k] <= station_slice[k-1];
        station_kind[k] <= station_kind[k-1];
        station_index[k] <= station_index[k-1];
        station_data[k] <= station_data[k-1];
        station_limit[k] <= station_limit[k-1];
        station_interval[k] <= station_interval[k-1];
        station_swap[k] <= station_swap[k-1];
        station_read[k] <= station_read[k-1];
        station_read_kind[k] <= station_read_kind[k-1];
      end
    end
  end

  // slices k (upper row) and k+4 (lower row) take their writes from station k
  for (genvar s = 0; s < 8; s++) begin : g_slice
    assign slice_cfg_valid[s] = station_slice_write[s % 4] && station_slice[s % 4] == 3'(s);
  end

  assign column_kind = station_kind;
  assign column_index = station_index;
  assign column_data = station_data;

  // top registers take their writes and reads behind every slice write
  assign limit_write = station_limit[3];
  assign interval_write = station_interval[3];
  assign swap_write = station_swap[3];
  assign read_valid = station_read[3];
  assign read_kind = station_read_kind[3];
  assign tail_index = station_index[3];
  assign tail_data = station_data[3][8:0];

endmodule
