// Range decoder. Every enabled domain compares the page number with its base
// and limit, and the lowest matching domain wins. Both the compares and the
// priority select are balanced trees of six levels, so the path from the
// ingress port register is about twenty gates plus the address fanout.
module mha_range_decode #(
  parameter int DOMAINS = 32
) (
  input  logic                     clk,
  input  logic                     advance,
  input  logic [47:12]             address,
  input  logic [DOMAINS-1:0]       domain_enable,
  input  logic [DOMAINS-1:0][35:0] domain_base,
  input  logic [DOMAINS-1:0][35:0] domain_limit,
  output logic                     hit,
  output logic [5:0]               domain
);

  // value >= bound, by merging (greater, equal) pairs of bit fields from the
  // most significant end; the padding above bit 35 is equal and drops out.
  function automatic logic at_least(input logic [35:0] value, input logic [35:0] bound);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = '0;
    equal = '1;
    greater[35:0] = value & ~bound;
    equal[35:0] = ~(value ^ bound);
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2 * i + 1] | (equal[2 * i + 1] & greater[2 * i]);
        equal[i] = equal[2 * i + 1] & equal[2 * i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  logic [35:0]        page;
  logic [63:0]        match;

  assign page = address;

  for (genvar j = 0; j < 64; j++) begin : g_match
    if (j < DOMAINS) begin : g_domain
      assign match[j] = domain_enable[j] & at_least(page, domain_base[j]) & at_least(domain_limit[j], page);
    end else begin : g_unused
      assign match[j] = 1'b0;
    end
  end

  // Lowest match. Each node keeps its lower child when that child has a
  // match, and sets the next index bit otherwise.
  logic [63:0]       found;
  logic [63:0][5:0]  index;

  always_comb begin
    found = match;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        if (found[2 * node]) begin
          index[node] = index[2 * node];
        end else begin
          index[node] = index[2 * node + 1] | 6'(1 << level);
        end
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      hit    <= found[0];
      domain <= index[0];
    end
  end

endmodule
