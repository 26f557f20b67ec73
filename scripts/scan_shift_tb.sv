// Scan shift through every chain of the stitched netlist, one clock at a time
`timescale 1ns / 1ps

module scan_shift_tb;

  // SCAN_PORTS, the width of scan_in and scan_out
  `include "scan_ports.svh"

  localparam int CLOCKS = 2;
  localparam int SHIFT_MARGIN = 64;

  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   reg_rst_n = 1'b1;
  logic                   mesh_req_valid = 1'b0;
  logic                   mesh_req_ready;
  logic [127:0]           mesh_req_hdr = '0;
  logic [255:0]           mesh_req_data = '0;
  logic [31:0]            mesh_req_be = '0;
  logic                   mesh_req_last = 1'b0;
  logic                   mesh_req_credit;
  logic                   mesh_rsp_valid;
  logic                   mesh_rsp_ready = 1'b0;
  logic [63:0]            mesh_rsp_hdr;
  logic [255:0]           mesh_rsp_data;
  logic                   mesh_rsp_last;
  logic                   mesh_ack_valid;
  logic [18:0]            mesh_ack_tag;
  logic                   link_tx_valid;
  logic                   link_tx_ready = 1'b0;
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
  logic                   test_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [SCAN_PORTS-1:0]  scan_in = '0;
  logic [SCAN_PORTS-1:0]  scan_out;

  mha dut (.*);

  // Chain table
  // One line a chain: index, scan port, clock (0 clk, 1 reg_clk), length and
  // the parity of its inversions. It is read at run time from +chains=FILE.
  int chain_count;
  int chain_index [SCAN_PORTS];
  int chain_port [SCAN_PORTS];
  int chain_clock [SCAN_PORTS];
  int chain_length [SCAN_PORTS];
  bit chain_inverts [SCAN_PORTS];

  task automatic read_chains();
    string path;
    int file;
    int index;
    int port;
    int clock;
    int length;
    int inverts;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    chain_count = 0;
    while ($fscanf(file, "%d %d %d %d %d", index, port, clock, length, inverts) == 5) begin
      if (chain_count >= SCAN_PORTS || port < 0 || port >= SCAN_PORTS || clock < 0 || clock >= CLOCKS || length < 1)
        $fatal(1, "chain table %s: bad line for chain %0d", path, index);
      chain_index[chain_count] = index;
      chain_port[chain_count] = port;
      chain_clock[chain_count] = clock;
      chain_length[chain_count] = length;
      chain_inverts[chain_count] = inverts[0];
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0)
      $fatal(1, "chain table %s is empty", path);
  endtask

  // Pattern
  // A hash of chain and cycle, so that a chain one flop too long or too
  // short is seen within a few cycles.
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = (chain + 1) * 32'h9e3779b9 ^ (cycle + 1) * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  task automatic pulse(int clock);
    #2;
    if (clock == 0) clk = 1'b1; else reg_clk = 1'b1;
    #2;
    if (clock == 0) clk = 1'b0; else reg_clk = 1'b0;
    #1;
  endtask

  int mismatches [SCAN_PORTS];
  int first_bad [SCAN_PORTS];
  int compared [SCAN_PORTS];
  bit moved_off_clock [SCAN_PORTS];
  int failed;

  initial begin
    logic [SCAN_PORTS-1:0] resting;
    logic expected;
    int cycles;
    string note;

    read_chains();
    for (int chain = 0; chain < chain_count; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain] = -1;
      compared[chain] = 0;
      moved_off_clock[chain] = 1'b0;
    end
    #5;

    // Each clock shifts its own chains while the other clock rests
    for (int clock = 0; clock < CLOCKS; clock++) begin
      cycles = 0;
      for (int chain = 0; chain < chain_count; chain++)
        if (chain_clock[chain] == clock && chain_length[chain] > cycles)
          cycles = chain_length[chain];
      if (cycles == 0)
        continue;
      cycles += SHIFT_MARGIN;
      resting = scan_out;

      for (int cycle = 0; cycle < cycles; cycle++) begin
        for (int chain = 0; chain < chain_count; chain++)
          if (chain_clock[chain] == clock)
            scan_in[chain_port[chain]] = pattern(chain_index[chain], cycle);
        pulse(clock);

        // After edge cycle + 1, a chain of length L shows the bit shifted in
        // L edges before, inverted once for every inverting stage.
        for (int chain = 0; chain < chain_count; chain++) begin
          if (chain_clock[chain] != clock) begin
            if (scan_out[chain_port[chain]] !== resting[chain_port[chain]])
              moved_off_clock[chain] = 1'b1;
          end else if (cycle + 1 >= chain_length[chain]) begin
            compared[chain]++;
            expected = pattern(chain_index[chain], cycle + 1 - chain_length[chain]) ^ chain_inverts[chain];
            if (scan_out[chain_port[chain]] !== expected) begin
              mismatches[chain]++;
              if (first_bad[chain] < 0)
                first_bad[chain] = cycle + 1;
            end
          end
        end
      end
    end

    // Verdict per chain
    failed = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (mismatches[chain] > 0 || moved_off_clock[chain] || compared[chain] < SHIFT_MARGIN) begin
        failed++;
        note = moved_off_clock[chain] ? ", output moved on the other clock" : "";
        $display("chain %0d FAIL port %0d clock %0d length %0d: %0d of %0d bits wrong, first after edge %0d%s",
                 chain_index[chain], chain_port[chain], chain_clock[chain], chain_length[chain],
                 mismatches[chain], compared[chain], first_bad[chain], note);
      end else begin
        $display("chain %0d pass port %0d clock %0d length %0d: %0d bits compared",
                 chain_index[chain], chain_port[chain], chain_clock[chain], chain_length[chain],
                 compared[chain]);
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, chain_count);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", chain_count);
    $finish;
  end

endmodule
