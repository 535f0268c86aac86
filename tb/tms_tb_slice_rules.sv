// The slice's proof of its single waiting entry for shadow writes assumes that a slice sees shadow writes on
// consecutive cycles only before the first swap since reset, while the crossing drains what the table walk
// held. The check is bound to every slice by the project's own builds. The sign-off bench leaves it out, since
// it does not reach inside the block.
module tms_tb_slice_rules (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       tick_valid,
  input logic       tick_swap,
  input logic       cfg_valid,
  input logic [1:0] cfg_kind
);

  import tms_ref_model::*;

  logic   shadow_write;
  bit     shadow_before = 0;
  bit     swapped = 0;
  longint back_to_back_before = 0;
  int     write_run = 0;
  int     longest_run = 1;

  // With +sync_late the first synchronizer stage can take a write pointer step one core edge late, so two steps
  // one bus period apart can be popped on consecutive cycles, and three cannot. The specification allows the
  // stage to take a step as late as the third core edge after the bus edge, which gives three in a row at
  // 850 MHz; the slice's proof of its waiting entry holds for runs of three as well.
  initial if ($test$plusargs("sync_late")) longest_run = 2;

  assign shadow_write = cfg_valid && cfg_kind == 2'd0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      shadow_before = 0;
      swapped = 0;
      back_to_back_before = 0;
      write_run = 0;
    end else begin
      write_run = shadow_write ? write_run + 1 : 0;
      if (shadow_write && shadow_before) begin
        if (swapped && write_run > longest_run) begin
          board.fail($sformatf("%m: %0d shadow writes on consecutive cycles after the first swap since reset", write_run));
        end else if (!swapped) begin
          back_to_back_before++;
        end
      end
      shadow_before = shadow_write;
      if (tick_valid && tick_swap && !swapped) begin
        swapped = 1;
        if (back_to_back_before > 0) begin
          $display("SUMMARY %m: %0d back-to-back shadow writes before the first swap", back_to_back_before);
        end
        back_to_back_before = 0;
      end
    end
  end

endmodule

bind tms_slice tms_tb_slice_rules u_port_rules (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .tick_valid (tick_valid),
  .tick_swap  (tick_swap),
  .cfg_valid  (cfg_valid),
  .cfg_kind   (cfg_kind)
);
