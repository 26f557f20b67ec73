// Two-flop synchronizer for a level or toggle from another clock
module mha_sync (
  input  logic clk,
  input  logic clear,
  input  logic in,
  output logic out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= in;
      stage2 <= stage1;
    end
  end

  assign out = stage2;

endmodule
