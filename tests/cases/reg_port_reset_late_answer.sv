// Register-port reset that falls while a write's answer crosses back to reg_clk
`timescale 1ns/1ps
module reg_port_reset_late_answer_tb;

  // clocks as in the bench, out of phase
  logic reg_clk = 0;
  logic clk = 0;

  initial begin
    #0.3;
    forever #0.588 clk = ~clk;
  end

  always #5.0 reg_clk = ~reg_clk;

  // resets and ports
  logic        rst_n = 0;
  logic        reg_rst_n = 0;
  logic        core_rst_n;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        cmd_valid;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        resp_valid;

  mha_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_rst_n)
  );

  mha_reg_port dut (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .resp_valid (resp_valid),
    .resp_rdata (32'h0),
    .resp_error (1'b0)
  );

  // Answer two clk cycles after the command, as the configuration block
  // answers every register but CONTROL
  logic answer_next;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      answer_next <= 1'b0;
      resp_valid  <= 1'b0;
    end else begin
      answer_next <= cmd_valid;
      resp_valid  <= answer_next;
    end
  end

  // Monitor, on the values that the port samples at each edge. reg_ack must
  // be low from the third edge of a register-port reset, as in the bench, and
  // it must never rise at an edge that samples reg_req low.
  int port_reset_edges = 0;
  int late_acks = 0;
  int unasked_acks = 0;
  bit ack_before = 0;
  bit req_before = 0;

  always @(posedge reg_clk) begin
    port_reset_edges = reg_rst_n ? 0 : port_reset_edges + 1;
    if (port_reset_edges >= 3 && reg_ack) begin
      late_acks++;
      $display("ERROR %0.3f ns: reg_ack high at edge %0d of a register-port reset",
               $realtime, port_reset_edges);
    end
    if (rst_n && reg_ack && !ack_before && !req_before) begin
      unasked_acks++;
      $display("ERROR %0.3f ns: reg_ack rose at an edge that sampled reg_req low", $realtime);
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // Host, driving on the falling edge like the bench's host. It lowers reg_req
  // at the first falling edge that sees the reset, before the port does.
  int cut_accesses = 0;

  task automatic write_through_reset(real fall_after_ns);
    do
      @(negedge reg_clk);
    while (reg_ack || !reg_rst_n);
    reg_req = 1;
    reg_write = 1;
    reg_addr = 10'h001;
    reg_wdata = 32'h2a;

    fork
      begin
        @(posedge reg_clk);
        #(fall_after_ns) reg_rst_n = 0;
        #40.0 reg_rst_n = 1;
      end
      begin
        forever begin
          @(negedge reg_clk);
          if (!reg_rst_n) begin
            cut_accesses++;
            break;
          end
          if (reg_ack)
            break;
        end
        reg_req = 0;
      end
    join

    repeat (8) @(posedge reg_clk);
  endtask

  // The reset falls at 30 times, 1 ns apart, over the three reg_clk cycles
  // after the edge that first samples reg_req
  initial begin
    repeat (6) @(posedge reg_clk);
    #1.0 reg_rst_n = 1;
    #2.0 rst_n = 1;
    repeat (8) @(posedge reg_clk);

    for (int step = 0; step < 30; step++)
      write_through_reset(0.3 + 1.0 * step);

    $display("reg_port_reset_late_answer: 30 resets, %0d cut accesses, %0d edges with reg_ack high from the third reset edge, %0d rises of reg_ack with reg_req low",
             cut_accesses, late_acks, unasked_acks);
    if (late_acks > 0 || unasked_acks > 0)
      $fatal(1, "reg_port_reset_late_answer: FAIL");
    $display("reg_port_reset_late_answer: PASS");
    $finish;
  end

endmodule
