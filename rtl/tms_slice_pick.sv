module tms_slice_pick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        commit_valid,
  input  logic [7:0]  commit_flow,
  input  logic [63:0] port_ready,
  input  logic        pick_enable,
  output logic        select_valid,
  output logic [7:0]  select_flow,
  output logic        pick_valid,
  output logic [5:0]  pick_port
);

  logic [255:0] bitmap;
  logic [255:0] picked;
  logic [255:0] committed;
  logic [255:0] eligible;
  logic [255:0] after_last;
  logic [7:0]   last_flow;
  logic [7:0]   pick_flow;
  logic         found;
  logic [7:0]   found_index;
  logic         found_after;
  logic [7:0]   found_after_index;
  logic         bypass;

  // the last pick is still set in the bitmap this cycle, so it is masked here
  for (genvar i = 0; i < 256; i++) begin : g_flow
    assign picked[i] = pick_valid && pick_flow == 8'(i);
    assign committed[i] = commit_valid && commit_flow == 8'(i);
    assign eligible[i] = bitmap[i] && !picked[i] && port_ready[i % 64];
    if (i == 0) begin : g_first
      assign after_last[i] = 1'b0;
    end else begin : g_later
      assign after_last[i] = 8'(i) > last_flow;
    end
  end

  // round robin, with the flows after the last pick first
  tms_slice_first_set #(
    .LEVELS (8)
  ) u_first_after (
    .request (eligible & after_last),
    .found   (found_after),
    .index   (found_after_index)
  );

  tms_slice_first_set #(
    .LEVELS (8)
  ) u_first_any (
    .request (eligible),
    .found   (found),
    .index   (found_index)
  );

  // a flow committed in the last cycle is picked at once when nothing else waits
  assign bypass = commit_valid && port_ready[commit_flow[5:0]];
  assign select_valid = pick_enable && (found || bypass);
  assign select_flow = found_after ? found_after_index
                     : found ? found_index
                     : commit_flow;
  assign pick_port = pick_flow[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap <= '0;
      last_flow <= 8'hff;
      pick_valid <= 1'b0;
      pick_flow <= '0;
    end else begin
      bitmap <= (bitmap & ~picked) | committed;
      pick_valid <= select_valid;
      if (select_valid) begin
        last_flow <= select_flow;
        pick_flow <= select_flow;
      end
    end
  end

endmodule
