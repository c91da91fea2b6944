module bisf_alloc_tree #(
  parameter int N = 32
) (
  input  logic [N-1:0]         free,
  output logic                 found,
  output logic [$clog2(N)-1:0] index
);

  // complete binary tree over the free bit-vector, after "DMMU: Dynamic
  // Memory Management Unit", section 3: node k has children 2k and 2k+1,
  // the leaves are nodes LEAVES to 2*LEAVES-1
  localparam int LEVELS = $clog2(N);
  localparam int LEAVES = 1 << LEVELS;

  logic [2*LEAVES-1:1] node_found;
  logic [LEVELS-1:0]   node_index [1:2*LEAVES-1];

  // leaves, padded with busy entries up to a power of two
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < N) begin : g_used
      assign node_found[LEAVES + leaf] = free[leaf];
    end else begin : g_pad
      assign node_found[LEAVES + leaf] = 1'b0;
    end
    assign node_index[LEAVES + leaf] = '0;
  end

  // a node takes its lower half when that half has a free entry
  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    localparam int HEIGHT = LEVELS + 1 - $clog2(node + 1);
    localparam logic [LEVELS-1:0] UPPER = 1 << (HEIGHT - 1);
    assign node_found[node] = node_found[2 * node] | node_found[2 * node + 1];
    assign node_index[node] = node_found[2 * node] ? node_index[2 * node] : (node_index[2 * node + 1] | UPPER);
  end

  assign found = node_found[1];

  assign index = node_index[1];

endmodule
