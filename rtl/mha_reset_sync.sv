// Reset synchronizer. The pin is sampled by two flops, so the reset rises
// and falls on clock edges, and test_mode holds the output inactive.
module mha_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  assign reset_out_n = stage2 | test_mode;

endmodule
