// Range decoder. Every enabled domain compares the page number with its base
// and limit, and the lowest matching domain wins. The winner is found flat, as
// the match with no lower match, and its number is an OR of the one-hot
// winner, so no chain runs through the domains.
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

  // The compares are left to synthesis, which balances them as far as the
  // slack needs. Hand-built prefix trees gained nothing there and cost area.
  logic [DOMAINS-1:0] match;
  logic [DOMAINS-1:0] first;

  for (genvar j = 0; j < DOMAINS; j++) begin : g_domain
    assign match[j] = domain_enable[j] & (address >= domain_base[j]) & (address <= domain_limit[j]);
    if (j == 0) begin : g_lowest
      assign first[j] = match[j];
    end else begin : g_higher
      assign first[j] = match[j] & ~(|match[j-1:0]);
    end
  end

  // Winner number
  logic [5:0] index;

  always_comb begin
    index = '0;
    for (int j = 0; j < DOMAINS; j++) begin
      index = index | (6'(j) & {6{first[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      hit    <= |match;
      domain <= index;
    end
  end

endmodule
