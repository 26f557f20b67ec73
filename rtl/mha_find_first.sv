// Lowest set bit of a vector, as a balanced tree of two-way selects
module mha_find_first #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0]             node_found;
  logic [SPAN-1:0][LEVELS-1:0] node_index;

  always_comb begin
    node_found = '0;
    node_found[WIDTH-1:0] = bits;
    node_index = '0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < (SPAN >> (level + 1)); node++) begin
        if (node_found[2 * node]) begin
          node_index[node] = node_index[2 * node];
        end else begin
          node_index[node] = node_index[2 * node + 1] | LEVELS'(1 << level);
        end
        node_found[node] = node_found[2 * node] | node_found[2 * node + 1];
      end
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

endmodule
