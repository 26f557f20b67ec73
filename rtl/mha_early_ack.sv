// Early acknowledge. Each domain counts its early-acknowledged posted writes
// still open on the link. A write that passes its checks in the allocation
// cycle is compared with its domain's limit and counted in the same cycle,
// and a completion of the same domain is taken off in that update, so the
// check always sees the previous write. Only early acknowledges use
// mesh_ack; a posted write that is not acknowledged early completes on
// mesh_rsp.
module mha_early_ack #(
  parameter int DOMAINS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,

  // allocation-cycle check
  input  logic                    check_request,
  input  logic                    check_commit,
  input  logic [5:0]              check_domain,
  input  logic [17:0]             check_tag,
  output logic                    early,

  // completion of an early-acknowledged write
  input  logic                    release_valid,
  input  logic [5:0]              release_domain,

  // mesh acknowledge port
  output logic                    mesh_ack_valid,
  output logic [18:0]             mesh_ack_tag,

  // limits and counts
  input  logic [DOMAINS-1:0][7:0] eack_limit,
  output logic [DOMAINS-1:0][7:0] eack_count
);

  // Count check
  logic [7:0] count_view [64];
  logic [7:0] limit_view [64];

  for (genvar d = 0; d < 64; d++) begin : g_view
    if (d < DOMAINS) begin : g_used
      assign count_view[d] = eack_count[d];
      assign limit_view[d] = eack_limit[d];
    end else begin : g_spare
      assign count_view[d] = '0;
      assign limit_view[d] = '0;
    end
  end

  assign early = check_request & (count_view[check_domain] < limit_view[check_domain]);

  // Merged update. Both neighbours of the count are formed from the
  // register, and the late increment and the decrement only pick one.
  for (genvar d = 0; d < DOMAINS; d++) begin : g_count
    logic       increment;
    logic       decrement;
    logic [7:0] count_up;
    logic [7:0] count_down;

    assign increment = check_commit & early & (check_domain == 6'(d));
    assign decrement = release_valid & (release_domain == 6'(d));
    assign count_up = eack_count[d] + 8'd1;
    assign count_down = eack_count[d] - 8'd1;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        eack_count[d] <= '0;
      end else if (increment & ~decrement) begin
        eack_count[d] <= count_up;
      end else if (decrement & ~increment) begin
        eack_count[d] <= count_down;
      end
    end

    count_never_underflows : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      !decrement || (eack_count[d] != 8'd0) || increment);
  end

  // Acknowledge port. The error bit of the tag is always clear here.
  logic give_early;

  assign give_early = check_commit & early;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mesh_ack_valid <= 1'b0;
    end else begin
      mesh_ack_valid <= give_early;
    end
  end

  always_ff @(posedge clk) begin
    if (give_early) begin
      mesh_ack_tag <= {1'b0, check_tag};
    end
  end

endmodule
