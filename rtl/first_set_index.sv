// Index of the lowest set bit, found by a balanced tree of two-way selects.
module first_set_index #(
  parameter int WIDTH      = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      first       // the same bit, one-hot
);

  // TREE IN HEAP ORDER, BIT i AT NODE WIDTH-1+i
  logic [2*WIDTH-2:0]    node_found;
  logic [INDEX_BITS-1:0] node_index [2*WIDTH-1];

  for (genvar leaf = 0; leaf < WIDTH; leaf++) begin : gen_leaf
    assign node_found[WIDTH-1+leaf] = bits[leaf];
    assign node_index[WIDTH-1+leaf] = '0;
  end

  for (genvar node = 0; node < WIDTH-1; node++) begin : gen_node
    localparam int DEPTH = $clog2(node + 2) - 1;
    localparam logic [INDEX_BITS-1:0] UPPER_HALF = INDEX_BITS'(1) << (INDEX_BITS - 1 - DEPTH);

    assign node_found[node] = node_found[2*node+1] | node_found[2*node+2];
    assign node_index[node] = node_found[2*node+1] ? node_index[2*node+1] : node_index[2*node+2] | UPPER_HALF;
  end

  assign found = node_found[0];
  assign index = node_index[0];

  // ONE-HOT BY A PREFIX OR IN LOG STEPS
  logic [INDEX_BITS:0][WIDTH-1:0] prefix;

  assign prefix[0] = bits;

  for (genvar step = 0; step < INDEX_BITS; step++) begin : gen_prefix
    assign prefix[step+1] = prefix[step] | (prefix[step] << (1 << step));
  end

  assign first = bits & ~(prefix[INDEX_BITS] << 1);

endmodule
