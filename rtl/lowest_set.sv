module lowest_set #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEVELS = INDEX_BITS;
  localparam int SIZE = 1 << LEVELS;

  // binary tree of halves, the lower half wins
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = SIZE >> level;
    logic [NODES-1:0]      any_set;
    logic [INDEX_BITS-1:0] position [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        if (node < WIDTH) begin : g_bit
          assign any_set[node] = bits[node];
        end else begin : g_pad
          assign any_set[node] = 1'b0;
        end
        assign position[node] = '0;
      end else begin : g_pair
        assign any_set[node] = g_level[level-1].any_set[2*node] | g_level[level-1].any_set[2*node+1];
        assign position[node] = g_level[level-1].any_set[2*node] ? g_level[level-1].position[2*node]
                              : (g_level[level-1].position[2*node+1] | INDEX_BITS'(1 << (level - 1)));
      end
    end
  end

  assign found = g_level[LEVELS].any_set[0];
  assign index = g_level[LEVELS].position[0];

endmodule
