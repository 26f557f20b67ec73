// Bad case for the four-state reset check: mha with link_tx_valid left
// undriven, so the port floats at z
module mha_undriven_output #(
  parameter int DOMAINS     = 16,
  parameter int SCAN_CHAINS = 48
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   mesh_req_valid,
  output logic                   mesh_req_ready,
  input  logic [127:0]           mesh_req_hdr,
  input  logic [255:0]           mesh_req_data,
  input  logic [31:0]            mesh_req_be,
  input  logic                   mesh_req_last,
  output logic                   mesh_req_credit,
  output logic                   mesh_rsp_valid,
  input  logic                   mesh_rsp_ready,
  output logic [63:0]            mesh_rsp_hdr,
  output logic [255:0]           mesh_rsp_data,
  output logic                   mesh_rsp_last,
  output logic                   mesh_ack_valid,
  output logic [18:0]            mesh_ack_tag,
  output wire                    link_tx_valid,
  input  logic                   link_tx_ready,
  output logic [255:0]           link_tx_flit,
  input  logic [1:0]             link_tx_credit,
  input  logic                   link_rx_valid,
  input  logic [255:0]           link_rx_flit,
  output logic [1:0]             link_rx_credit,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_error,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  mha #(.DOMAINS(DOMAINS), .SCAN_CHAINS(SCAN_CHAINS)) u_mha (
    .link_tx_valid (),
    .*
  );

endmodule
