// Formal harness of the register port around a register-port reset
module reg_port_reset_props (
  (* gclk *) input logic gclk,
  input logic        clk_toggle,
  input logic        reg_rst_pin_n,
  input logic        rst_pin_n,
  input logic        start,
  input logic        write,
  input logic [9:0]  address,
  input logic [31:0] data,
  input logic [1:0]  answer_delay,
  input logic [31:0] answer_data,
  input logic        answer_error
);

  // One solver step is the time unit. reg_clk has a period of 8 steps and clk
  // toggles after one or two steps, so a reg_clk cycle holds 2 to 4 clk cycles
  // at any phase. The real ratio (8.5) would only make the proof deeper.
  logic [2:0] reg_count = 3'd0;
  logic       reg_clk;
  logic       clk = 1'b0;
  logic       clk_still = 1'b0;

  always_ff @(posedge gclk) begin
    reg_count <= reg_count + 3'd1;
    clk <= clk ^ clk_toggle;
    clk_still <= ~clk_toggle;
  end

  assign reg_clk = reg_count[2];

  always_comb assume (clk_toggle | ~clk_still);

  // Both resets low for the first four reg_clk cycles, then the core reset
  // high. A register-port reset that falls lasts at least four reg_clk cycles.
  logic [5:0] steps = 6'd0;
  logic [5:0] port_reset_steps = 6'd0;
  logic       port_pin_before = 1'b0;

  always_ff @(posedge gclk) begin
    if (steps != 6'd63)
      steps <= steps + 6'd1;
    port_pin_before <= reg_rst_pin_n;
    if (reg_rst_pin_n)
      port_reset_steps <= 6'd0;
    else if (port_reset_steps != 6'd63)
      port_reset_steps <= port_reset_steps + 6'd1;
  end

  always_comb begin
    if (steps < 6'd32)
      assume (!reg_rst_pin_n && !rst_pin_n);
    else
      assume (rst_pin_n);
    if (!port_pin_before && port_reset_steps < 6'd32)
      assume (!reg_rst_pin_n);
  end

  // design
  logic        core_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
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
    .reset_in_n  (rst_pin_n),
    .test_mode   (1'b0),
    .reset_out_n (core_rst_n)
  );

  mha_reg_port dut (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_pin_n),
    .clk        (clk),
    .rst_n      (rst_pin_n),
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
    .resp_rdata (answer_data),
    .resp_error (answer_error)
  );

  // Configuration block: answers 1 to 4 clk cycles after the command
  logic [2:0] answer_count = 3'd0;
  logic       answering = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      answering <= 1'b0;
      answer_count <= 3'd0;
    end else if (cmd_valid) begin
      answering <= 1'b1;
      answer_count <= {1'b0, answer_delay};
    end else if (answering && answer_count == 3'd0) begin
      answering <= 1'b0;
    end else if (answering) begin
      answer_count <= answer_count - 3'd1;
    end
  end

  assign resp_valid = answering && answer_count == 3'd0;

  // Host: drives on the falling edge, holds reg_req until reg_ack, and lowers
  // it at the first falling edge that sees the register-port reset
  always_ff @(negedge reg_clk) begin
    if (!reg_rst_pin_n) begin
      reg_req <= 1'b0;
    end else if (reg_req && reg_ack) begin
      reg_req <= 1'b0;
    end else if (!reg_req && !reg_ack && start) begin
      reg_req <= 1'b1;
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= data;
    end
  end

  // What the port samples at each rising edge of reg_clk, as the bench's
  // monitor sees it
  logic [1:0] port_reset_edges = 2'd0;
  logic       ack_sampled = 1'b0;
  logic       req_sampled = 1'b0;
  logic       out_of_reset = 1'b0;
  logic       running = 1'b0;

  always_ff @(posedge reg_clk) begin
    port_reset_edges <= reg_rst_pin_n ? 2'd0 : (port_reset_edges == 2'd3 ? 2'd3 : port_reset_edges + 2'd1);
    ack_sampled <= reg_ack;
    req_sampled <= reg_req;
    out_of_reset <= reg_rst_pin_n & rst_pin_n;
    if (out_of_reset)
      running <= 1'b1;
  end

  // reg_ack low from the third edge of a register-port reset (bench rule),
  // and never rising at an edge that samples reg_req low (handshake)
  logic late_ack;
  logic unasked_ack;

  assign late_ack = running && port_reset_edges == 2'd3 && ack_sampled;
  assign unasked_ack = running && reg_ack && !ack_sampled && !req_sampled;

  always_comb begin
    no_late_ack : assert (!late_ack);
    no_unasked_ack : assert (!unasked_ack);
    access_answered : cover (running && reg_ack && req_sampled);
    answer_after_request_dropped : cover (running && dut.answered && !reg_req && !reg_rst_pin_n);
  end

endmodule
