package tms_top_pkg;

  // registers that a read can name, as carried from the fan-out to the read return
  localparam logic [2:0] READ_LIMIT = 3'd0;
  localparam logic [2:0] READ_COUNT = 3'd1;
  localparam logic [2:0] READ_INTERVAL = 3'd2;
  localparam logic [2:0] READ_SWAP = 3'd3;
  localparam logic [2:0] READ_FRAME_LENGTH = 3'd4;
  localparam logic [2:0] READ_ACTIVE_LENGTH = 3'd5;
  localparam logic [2:0] READ_UNTRACKED = 3'd6;
  localparam logic [2:0] READ_LINK_ERROR = 3'd7;

endpackage
