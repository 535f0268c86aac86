module tms_top_ahb_slave (
  input  logic        bus_clk,
  input  logic        bus_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        push,
  output logic [46:0] push_word,
  input  logic        not_full,
  input  logic        two_free,
  input  logic        bus_run,
  input  logic        reply_arrived,
  input  logic [31:0] reply_word
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ_PUSH,
    READ_WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic [13:0] word_addr;
  logic        accept;
  logic        writable;
  logic        readable;
  logic        mapped;
  logic        push_write;
  logic        push_read;
  logic        room;

  // address decode, without byte lanes or transfer size
  logic frame_word;
  logic burst_limit;
  logic credit_limit;
  logic credit_count;
  logic slot_interval;
  logic swap;
  logic frame_length;
  logic active_length;
  logic untracked_count;
  logic link_error_count;

  assign frame_word = ahb_haddr[15:13] == 3'd0;
  assign burst_limit = ahb_haddr[15:13] == 3'd1;
  assign credit_limit = ahb_haddr[15:8] == 8'h40;
  assign credit_count = ahb_haddr[15:8] == 8'h41;
  assign slot_interval = ahb_haddr[15:2] == 14'h1080;
  assign swap = ahb_haddr[15:2] == 14'h1081;
  assign frame_length = ahb_haddr[15:5] == 11'h211;
  assign active_length = ahb_haddr[15:5] == 11'h212;
  assign untracked_count = ahb_haddr[15:5] == 11'h213;
  assign link_error_count = ahb_haddr[15:5] == 11'h214;

  assign writable = frame_word || burst_limit || credit_limit || slot_interval || swap || frame_length;
  assign readable = credit_limit || credit_count || slot_interval || swap || frame_length
                    || active_length || untracked_count || link_error_count;
  assign mapped = writable || readable;
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;

  // words into the crossing: {read, word address, write data}
  assign push_write = state == WRITE && ahb_hreadyout && bus_run;
  assign push_read = state == READ_PUSH && not_full && bus_run;
  assign push = push_write || push_read;
  assign push_word = {push_read, word_addr, push_read ? 32'd0 : ahb_hwdata};
  assign room = push ? two_free : not_full;

  always_ff @(posedge bus_clk) begin
    if (!bus_rst_n) begin
      state <= IDLE;
      word_addr <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else if (ahb_hreadyout) begin
      // a data phase ends at this edge, or none is open
      state <= IDLE;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      if (accept) begin
        word_addr <= ahb_haddr[15:2];
        if (mapped && !bus_run) begin
          state <= ERROR;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (ahb_hwrite && writable) begin
          state <= WRITE;
          ahb_hreadyout <= room;
        end else if (!ahb_hwrite && readable) begin
          state <= READ_PUSH;
          ahb_hreadyout <= 1'b0;
        end
      end
    end else begin
      // wait states, each ended with ERROR by a core reset
      case (state)
        WRITE: begin
          if (!bus_run) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (not_full) begin
            ahb_hreadyout <= 1'b1;
          end
        end
        READ_PUSH: begin
          if (!bus_run) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (not_full) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (!bus_run) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (reply_arrived) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= reply_word;
          end
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
