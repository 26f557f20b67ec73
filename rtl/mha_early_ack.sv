// Early acknowledge. Each domain counts its early-acknowledged posted writes
// still open on the link. A write that passes its checks in the allocation
// cycle is compared with its domain's limit and counted in the same cycle,
// and a completion of the same domain is taken off in that update, so the
// check always sees the previous write. Early acknowledges own mesh_ack;
// late ones wait in a queue.
module mha_early_ack #(
  parameter int DOMAINS = 32
) (
  input  logic                    clk,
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

  // late acknowledges
  input  logic                    late_push,
  input  logic [18:0]             late_tag,
  input  logic                    late_counted,
  input  logic [5:0]              late_domain,
  output logic                    late_room,
  output logic                    late_done,
  output logic [5:0]              late_done_domain,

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

    count_never_underflows : assert property (@(posedge clk) disable iff (!core_rst_n)
      !decrement || (eack_count[d] != 8'd0) || increment);
  end

  // Late queue
  logic        queue_pop;
  logic [25:0] queue_head;
  logic        queue_valid;
  logic [3:0]  queue_count;

  mha_fifo #(.WIDTH(26), .DEPTH(8)) u_late (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .push       (late_push),
    .push_data  ({late_domain, late_counted, late_tag}),
    .pop        (queue_pop),
    .head       (queue_head),
    .head_valid (queue_valid),
    .second     (),
    .count      (queue_count)
  );

  assign late_room = queue_count <= 4'd5;

  // Acknowledge port
  logic give_early;

  assign give_early = check_commit & early;
  assign queue_pop = queue_valid & ~give_early;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mesh_ack_valid <= 1'b0;
      late_done <= 1'b0;
    end else begin
      mesh_ack_valid <= give_early | queue_valid;
      late_done <= queue_pop & queue_head[19];
    end
  end

  always_ff @(posedge clk) begin
    if (give_early) begin
      mesh_ack_tag <= {1'b0, check_tag};
    end else if (queue_valid) begin
      mesh_ack_tag <= queue_head[18:0];
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      late_done_domain <= queue_head[25:20];
    end
  end

endmodule
