module tms_slice_first_set #(
  parameter int LEVELS = 9
) (
  input  logic [(1<<LEVELS)-1:0] request,
  output logic                   found,
  output logic [LEVELS-1:0]      index
);

  // each node keeps its lower child when that child has a request
  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
    localparam int NODES = 1 << (LEVELS - k);
    logic [NODES-1:0]      valid;
    logic [k-1:0]          place [NODES];

    for (genvar j = 0; j < NODES; j++) begin : g_node
      if (k == 1) begin : g_leaf
        assign valid[j] = request[2*j] || request[2*j+1];
        assign place[j] = !request[2*j];
      end else begin : g_inner
        assign valid[j] = g_level[k-1].valid[2*j] || g_level[k-1].valid[2*j+1];
        assign place[j] = g_level[k-1].valid[2*j]
                        ? {1'b0, g_level[k-1].place[2*j]}
                        : {1'b1, g_level[k-1].place[2*j+1]};
      end
    end
  end

  assign found = g_level[LEVELS].valid[0];
  assign index = g_level[LEVELS].place[0];

endmodule
