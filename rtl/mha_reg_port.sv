// Register port and its crossing into clk. The reg_clk side takes one command
// from the four-phase handshake, holds it and flips a request toggle. The clk
// side issues the command once when the synchronized toggle differs from the
// one it last served, and answers with an acknowledge toggle and held read
// data. Either reset puts the clk side into a clearing state that the reg_clk
// side follows, and the clk side leaves it only after the reg_clk side has
// confirmed through a synchronizer that its toggle is cleared.
module mha_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [9:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  // Reset views
  logic port_reset_n;
  logic core_reset_port_n;
  logic port_reset_core_n;

  mha_reset_sync u_port_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_reset_n)
  );

  mha_reset_sync u_core_reset_port_sync (
    .clk         (reg_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_port_n)
  );

  mha_reset_sync u_port_reset_core_sync (
    .clk         (clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_reset_core_n)
  );

  // Crossing reset handshake
  logic core_crossing_clear;
  logic core_clearing;
  logic core_confirmed;
  logic core_clearing_seen;
  logic port_crossing_clear;
  logic port_confirm;
  logic port_confirm_seen;

  assign core_crossing_clear = ~core_rst_n | ~port_reset_core_n;

  // The confirmation synchronizer is flushed while either reset lasts, so the
  // clk side only trusts a confirmation given after the reset has ended.
  always_ff @(posedge clk) begin
    core_clearing <= core_crossing_clear | (core_clearing & ~core_confirmed);
    core_confirmed <= core_clearing & ~core_confirmed & ~core_crossing_clear & port_confirm_seen;
  end

  mha_sync u_clearing_sync (
    .clk   (reg_clk),
    .clear (1'b0),
    .in    (core_clearing),
    .out   (core_clearing_seen)
  );

  mha_sync u_confirm_sync (
    .clk   (clk),
    .clear (core_crossing_clear),
    .in    (port_confirm),
    .out   (port_confirm_seen)
  );

  assign port_crossing_clear = ~port_reset_n | ~core_reset_port_n | core_clearing_seen;

  // Raised in the same edge that clears the request toggle, so a confirmation
  // never reaches clk ahead of the cleared toggle.
  always_ff @(posedge reg_clk) begin
    port_confirm <= core_clearing_seen;
  end

  // reg_clk side
  logic        request_toggle;
  logic        acknowledge_seen;
  logic        waiting;
  logic        issue;
  logic        answered;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_toggle;
  logic [31:0] answer_rdata;
  logic        answer_error;

  assign issue = reg_req & ~waiting & ~reg_ack & ~port_crossing_clear;
  assign answered = waiting & ~port_crossing_clear & (acknowledge_seen == request_toggle);

  always_ff @(posedge reg_clk) begin
    if (port_crossing_clear) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Command holding register, no reset
  always_ff @(posedge reg_clk) begin
    if (issue) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // An access caught by a core reset is dropped here and issued again when
  // the crossing leaves its reset, because the host still holds reg_req.
  always_ff @(posedge reg_clk) begin
    if (port_crossing_clear) begin
      waiting <= 1'b0;
    end else if (issue) begin
      waiting <= 1'b1;
    end else if (answered) begin
      waiting <= 1'b0;
    end
  end

  // The host lowers reg_req as soon as a port reset cuts its access, while
  // the synchronized reset is still two edges away. An answer that arrives in
  // between is dropped, so reg_ack never rises without reg_req.
  always_ff @(posedge reg_clk) begin
    if (!port_reset_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (answered & reg_req) begin
      reg_ack   <= 1'b1;
      reg_rdata <= answer_rdata;
      reg_error <= answer_error;
    end else if (!reg_req) begin
      reg_ack   <= 1'b0;
    end
  end

  mha_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .clear (port_crossing_clear),
    .in    (acknowledge_toggle),
    .out   (acknowledge_seen)
  );

  // clk side
  logic request_seen;
  logic request_taken;
  logic take;

  mha_sync u_request_sync (
    .clk   (clk),
    .clear (core_clearing),
    .in    (request_toggle),
    .out   (request_seen)
  );

  assign take = ~core_clearing & (request_seen != request_taken);

  always_ff @(posedge clk) begin
    if (core_clearing) begin
      request_taken <= 1'b0;
    end else if (take) begin
      request_taken <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr  <= '0;
      cmd_wdata <= '0;
    end else begin
      cmd_valid <= take;
      if (take) begin
        cmd_write <= hold_write;
        cmd_addr  <= hold_addr;
        cmd_wdata <= hold_wdata;
      end
    end
  end

  // The acknowledge toggle is cleared only once the reg_clk side is known to
  // be in its crossing reset, so that side never takes the cleared toggle for
  // an answer. An answer that arrives while clearing is dropped.
  always_ff @(posedge clk) begin
    if (core_confirmed) begin
      acknowledge_toggle <= 1'b0;
    end else if (resp_valid & ~core_clearing) begin
      acknowledge_toggle <= request_taken;
    end
  end

  // Answer holding register, no reset
  always_ff @(posedge clk) begin
    if (resp_valid) begin
      answer_rdata <= resp_rdata;
      answer_error <= resp_error;
    end
  end

  // A command is taken only with the crossing out of its reset
  take_outside_clearing : assert property (@(posedge clk) disable iff (!rst_n || core_crossing_clear)
    !cmd_valid || $past(!core_clearing));

endmodule
