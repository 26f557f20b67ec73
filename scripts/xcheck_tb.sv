// Four-state reset check: from an unknown start, no control output of mha
// may be unknown once the resets have acted
`timescale 1ps / 1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT mha
`endif

module xcheck_tb #(
  parameter int DOMAINS = 16
);

  localparam int SCAN_CHAINS = 48;
  localparam time CLK_PERIOD = 1176ps;
  localparam time REG_CLK_PERIOD = 10000ps;

  // Reset timing
  // Each reset is held for four cycles of the slower clock, the least that
  // the interface allows. The logic enters reset on the second rising edge
  // after the pin falls and the registered outputs follow on the third.
  localparam time RESET_LENGTH = 4 * REG_CLK_PERIOD;
  localparam int ACTING_EDGES = 3;

  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   mesh_req_valid = 1'b0;
  logic                   mesh_req_ready;
  logic [127:0]           mesh_req_hdr = '0;
  logic [255:0]           mesh_req_data = '0;
  logic [31:0]            mesh_req_be = '0;
  logic                   mesh_req_last = 1'b0;
  logic                   mesh_req_credit;
  logic                   mesh_rsp_valid;
  logic                   mesh_rsp_ready = 1'b1;
  logic [63:0]            mesh_rsp_hdr;
  logic [255:0]           mesh_rsp_data;
  logic                   mesh_rsp_last;
  logic                   mesh_ack_valid;
  logic [18:0]            mesh_ack_tag;
  logic                   link_tx_valid;
  logic                   link_tx_ready = 1'b1;
  logic [255:0]           link_tx_flit;
  logic [1:0]             link_tx_credit = '0;
  logic                   link_rx_valid = 1'b0;
  logic [255:0]           link_rx_flit = '0;
  logic [1:0]             link_rx_credit;
  logic                   reg_req = 1'b0;
  logic                   reg_write = 1'b0;
  logic [9:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   reg_error;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  `XCHECK_DUT #(.DOMAINS(DOMAINS), .SCAN_CHAINS(SCAN_CHAINS)) dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // Control outputs by clock
  wire [7:0] core_controls = {mesh_req_ready, mesh_req_credit, mesh_rsp_valid, mesh_rsp_last,
                              mesh_ack_valid, link_tx_valid, link_rx_credit};
  wire [1:0] port_controls = {reg_ack, reg_error};
  localparam string CORE_NAMES [8] = '{"mesh_req_ready", "mesh_req_credit", "mesh_rsp_valid",
                                       "mesh_rsp_last", "mesh_ack_valid", "link_tx_valid",
                                       "link_rx_credit[1]", "link_rx_credit[0]"};
  localparam string PORT_NAMES [2] = '{"reg_ack", "reg_error"};

  // A domain is checked from the edge on which its reset has acted
  int core_edges_in_reset = 0;
  int port_edges_in_reset = 0;
  bit core_checked = 1'b0;
  bit port_checked = 1'b0;
  int core_samples = 0;
  int port_samples = 0;
  int unknowns = 0;

  always @(posedge clk) begin
    if (!rst_n && core_edges_in_reset < ACTING_EDGES)
      core_edges_in_reset++;
    if (core_edges_in_reset >= ACTING_EDGES)
      core_checked <= 1'b1;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && port_edges_in_reset < ACTING_EDGES)
      port_edges_in_reset++;
    if (port_edges_in_reset >= ACTING_EDGES)
      port_checked <= 1'b1;
  end

  // Samples at the falling edges, half a cycle after the registers moved
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if ($isunknown(core_controls[7 - bit_index]))
          report_unknown(CORE_NAMES[bit_index], core_controls[7 - bit_index]);
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        if ($isunknown(scan_out[chain]))
          report_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  end

  always @(negedge reg_clk) begin
    if (port_checked) begin
      port_samples++;
      for (int bit_index = 0; bit_index < 2; bit_index++)
        if ($isunknown(port_controls[1 - bit_index]))
          report_unknown(PORT_NAMES[bit_index], port_controls[1 - bit_index]);
    end
  end

  int unknown_cycles [string];
  time first_unknown [string];

  function automatic void report_unknown(string name, logic value);
    unknowns++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = $time;
      $display("%0t ps: %s is %b", $time, name, value);
    end
    unknown_cycles[name]++;
  endfunction

  // The design's assertions are off until the resets have acted, because
  // from the unknown start their disable conditions are unknown too.
  initial begin
    $assertoff;
    wait (core_checked && port_checked);
    $asserton;
  end

  // Both resets from time zero, then each reset alone, as the interface
  // allows, with the outputs watched throughout. A reset is held for
  // RESET_LENGTH and released on a falling edge of its own clock.
  initial begin
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);

    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (10) @(posedge reg_clk);

    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);

    if (!core_checked || !port_checked || core_samples == 0 || port_samples == 0) begin
      $display("XCHECK FAIL: the resets never acted (%0d core and %0d register-port samples)",
               core_samples, port_samples);
      $fatal(1);
    end
    if (unknowns > 0) begin
      foreach (unknown_cycles[name])
        $display("%s unknown in %0d cycles from %0t ps", name, unknown_cycles[name], first_unknown[name]);
      $display("XCHECK FAIL: %0d unknown control outputs in %0d core and %0d register-port cycles",
               unknowns, core_samples, port_samples);
      $fatal(1);
    end
    $display("XCHECK PASS: no control output unknown in %0d core and %0d register-port cycles after reset",
             core_samples, port_samples);
    $finish;
  end

endmodule
