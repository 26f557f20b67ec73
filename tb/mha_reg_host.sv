// Register-port host: four-phase accesses on reg_clk and a protocol monitor
`timescale 1ns/1ps
module mha_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,

  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);
  import mha_tb_pkg::*;

  int         timeout = 1000;

  // one access posted by the test program, served below
  bit         post = 0;
  bit         post_write = 0;
  bit [9:0]   post_address = '0;
  bit [31:0]  post_data = '0;
  bit [31:0]  result_data = '0;
  bit         result_error = 0;
  bit         result_cut = 0;
  int         accesses = 0;
  int         accesses_since_reset = 0;
  int         cut_accesses = 0;
  int         longest_wait = 0;

  // monitor state
  bit         ack_before = 0;
  bit         req_before = 0;
  bit [31:0]  rdata_before = '0;
  bit         error_before = 0;
  int         core_reset_age = 0;
  int         port_reset_age = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // One access, driven and sampled on the falling edge so that it never races the port
  // registers. cut is set when a register-port reset ends the access.
  task automatic access(input bit write, input bit [9:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit error, output bit cut);
    int waited = 0;
    read_data = '0;
    error = 0;
    cut = 0;
    do
      @(negedge reg_clk);
    while (reg_ack || !reg_rst_n);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;

    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        cut = 1;
        break;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        error = reg_error;
        break;
      end
      waited++;
      if (waited > timeout) begin
        fail($sformatf("register access %03h not acknowledged in %0d reg_clk cycles", address,
                       timeout));
        break;
      end
    end
    reg_req = 0;
    if (waited > longest_wait)
      longest_wait = waited;
    if (cut) begin
      cut_accesses++;
      return;
    end

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_ack || !reg_rst_n)
        break;
      waited++;
      if (waited > timeout) begin
        fail($sformatf("reg_ack of access %03h stays high after reg_req fell", address));
        break;
      end
    end
    accesses++;
    accesses_since_reset++;
  endtask

  initial
    forever begin
      wait (post);
      access(post_write, post_address, post_data, result_data, result_error, result_cut);
      post = 0;
    end

  // protocol monitor
  always @(posedge reg_clk) begin
    if (!rst_n)
      core_reset_age++;
    else
      core_reset_age = 0;
    if (!rst_n || !reg_rst_n)
      accesses_since_reset = 0;
    if (!reg_rst_n)
      port_reset_age++;
    else
      port_reset_age = 0;

    if (reg_rst_n && rst_n && !pass(!$isunknown(reg_ack)))
      fail("reg_ack unknown");
    if (port_reset_age >= 3 && !pass(!reg_ack))
      fail("reg_ack high during register-port reset");
    if (reg_rst_n && reg_ack && !ack_before) begin
      if (!pass(req_before))
        fail("reg_ack rose while reg_req was low");
      if (!pass(core_reset_age < 3))
        fail("reg_ack rose while the core was in reset");
    end
    if (reg_rst_n && reg_ack && ack_before && !pass(reg_rdata == rdata_before &&
                                                    reg_error == error_before))
      fail("reg_rdata or reg_error changed while reg_ack was high");
    ack_before = reg_ack && reg_rst_n;
    req_before = reg_req;
    rdata_before = reg_rdata;
    error_before = reg_error;
  end

endmodule
