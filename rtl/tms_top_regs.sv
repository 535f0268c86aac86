module tms_top_regs
  import tms_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_valid,
  input  logic [2:0]       read_kind,
  input  logic [5:0]       read_index,
  output logic [5:0]       credit_port,
  output logic             credit_count_select,
  input  logic [10:0]      credit_value,
  input  logic [7:0]       slot_interval,
  input  logic             swap_pending,
  input  logic [7:0][10:0] active_length,
  input  logic [7:0][10:0] shadow_length,
  input  logic [7:0][15:0] untracked_count,
  input  logic [7:0][15:0] link_error_count,
  output logic             reply_valid,
  output logic [31:0]      reply_data
);

  // A read waits six cycles behind the end of the fan-out, so that a slice
  // has applied and registered a write that went ahead of it.
  localparam int READ_DELAY = 6;

  logic [2:0]             kind;
  logic [5:0]             index;
  logic [READ_DELAY-1:0]  step;
  logic [3:0][15:0]       column_value;
  logic [15:0]            status_value;
  logic [31:0]            value;

  assign credit_port = index[5:0];
  assign credit_count_select = kind == READ_COUNT;

  always_comb begin
    case (kind)
      READ_LIMIT: value = {23'd0, credit_value[8:0]};
      READ_COUNT: value = {{21{credit_value[10]}}, credit_value};
      READ_INTERVAL: value = {24'd0, slot_interval};
      READ_SWAP: value = {31'd0, swap_pending};
      default: value = {16'd0, status_value};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind <= '0;
      index <= '0;
      step <= '0;
      column_value <= '0;
      status_value <= '0;
      reply_data <= '0;
    end else begin
      if (read_valid) begin
        kind <= read_kind;
        index <= read_index;
      end
      step <= {step[READ_DELAY-2:0], read_valid};

      // status of the named slice, selected within its column and then across the columns
      for (int k = 0; k < 4; k++) begin
        case (kind)
          READ_FRAME_LENGTH: column_value[k] <= {5'd0, shadow_length[index[2] ? k + 4 : k]};
          READ_ACTIVE_LENGTH: column_value[k] <= {5'd0, active_length[index[2] ? k + 4 : k]};
          READ_UNTRACKED: column_value[k] <= untracked_count[index[2] ? k + 4 : k];
          default: column_value[k] <= link_error_count[index[2] ? k + 4 : k];
        endcase
      end
      status_value <= column_value[index[1:0]];
      reply_data <= value;
    end
  end

  assign reply_valid = step[READ_DELAY-1];

endmodule
