// Behavioural single-port RAM shared by the four fakeram models. A read
// (ce_in high, we_in low) shows the word after the edge, and rd_out holds
// its value in every other cycle.
module mha_fakeram_model #(
  parameter int WORDS = 128,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  logic [BITS-1:0] mem [WORDS];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
