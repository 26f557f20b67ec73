// 64 x 256 single-port SRAM, clocked only in a cycle that accesses it. Inputs
// are held off during scan shift.
module mha_sram_64x256 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic access;
  logic macro_clock;

  assign access = ce & ~scan_en;

  mha_clock_gate u_gate (
    .clk       (clk),
    .enable    (access),
    .test_mode (test_mode),
    .gated_clk (macro_clock)
  );

  fakeram7_64x256 u_macro (
    .clk(macro_clock),
    .ce_in(access),
    .we_in(we & ~scan_en),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
