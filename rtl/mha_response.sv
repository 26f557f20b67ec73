// Response unit. Up to two answers taken from the completion queue wait
// parked here. In its first cycle the unit offers the tracker the oldest
// answer and, beside it, the first of the second parked answer and the two
// queue heads that lies in another bank; the tracker grants whichever finds
// its bank free. A Retry is never parked and is only ever taken as the
// oldest, so it never passes a completion of its own domain. The record comes
// back the next cycle together with the live and epoch compare, and in the
// third cycle the unit retires the entry and sends the mesh response or the
// early-acknowledge release. A posted write that was not acknowledged early
// gets a response without data. Errored requests from the ingress take the
// same path without a tracker read.
module mha_response #(
  parameter int DOMAINS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_rst_n,

  // errored requests
  input  logic               error_valid,
  input  logic [30:0]        error_info,
  output logic               error_ready,

  // completion queue head
  input  logic               head0_valid,
  input  logic [32:0]        head0,
  input  logic               head1_valid,
  input  logic [32:0]        head1,
  output logic               take0,
  output logic               take1,

  // tracker read and compare
  output logic               resp0_valid,
  output logic [8:0]         resp0_entry,
  output logic               resp1_valid,
  output logic [8:0]         resp1_entry,
  input  logic               resp0_grant,
  input  logic               resp1_grant,
  output logic               r1_valid,
  output logic               r1_retry,
  output logic [2:0]         r1_epoch,
  output logic [8:0]         r1_entry,
  input  logic [127:0]       r1_record,
  input  logic               r1_live,
  input  logic               r1_match,

  // retry count read
  output logic               order_read,
  output logic [8:0]         order_entry,

  // retirement
  output logic               retire_valid,
  output logic [8:0]         retire_entry,
  output logic               write_line_free,
  output logic [7:0]         write_line_number,
  output logic               read_line_free,
  output logic [6:0]         read_line_number,
  output logic               reserve_release,

  // mesh response and early-acknowledge release
  input  logic               descriptor_room,
  output logic               descriptor_push,
  output logic [51:0]        descriptor,
  output logic               eack_release,
  output logic [5:0]         eack_release_domain,

  // busy domains
  input  logic               alloc_valid,
  input  logic [5:0]         alloc_domain,
  input  logic               delivered_valid,
  input  logic [5:0]         delivered_domain,
  output logic [DOMAINS-1:0] domain_busy,

  // status pulses
  output logic               status_posted_error,
  output logic               status_cancelled,
  output logic               status_unexpected
);

  localparam logic [1:0] KIND_COMPLETION = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_RETRY = 2'd2;

  // Errored requests wait here
  logic [30:0] error_head;
  logic        error_head_valid;
  logic        error_pop;
  logic [2:0]  error_count;

  mha_fifo #(.WIDTH(31), .DEPTH(4)) u_errors (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .push       (error_valid),
    .push_data  (error_info),
    .pop        (error_pop),
    .head       (error_head),
    .head_valid (error_head_valid),
    .pop_second (1'b0),
    .second     (),
    .third      (),
    .count      (error_count)
  );

  assign error_ready = error_count != 3'd4;

  // First cycle: choose
  logic             room;
  logic             head0_retry;
  logic             head1_retry;
  logic [1:0]       park_valid;
  logic [1:0][32:0] park;
  logic [32:0]      offer0;
  logic [32:0]      offer1;
  logic             park1_apart;
  logic             head0_free;
  logic             head1_free;
  logic [1:0]       second;

  assign room = descriptor_room;
  assign head0_retry = head0[1:0] == KIND_RETRY;
  assign head1_retry = head1[1:0] == KIND_RETRY;
  assign error_pop = error_head_valid & room;

  // Second offer. Message bits [3:2] are the bank of the entry. The first
  // answer behind the oldest that lies in another bank is offered, so that
  // one bank taken by the issue read or a buffer write does not hold both.
  // With every answer in the oldest one's bank the order is as before.
  localparam logic [1:0] FROM_PARK = 2'd0;
  localparam logic [1:0] FROM_HEAD0 = 2'd1;
  localparam logic [1:0] FROM_HEAD1 = 2'd2;

  assign offer0 = park_valid[0] ? park[0] : head0;
  assign head0_free = park_valid[0] & head0_valid & ~head0_retry;
  assign head1_free = head1_valid & ~head1_retry & ~head0_retry;
  assign park1_apart = park[1][3:2] != park[0][3:2];

  logic [1:0] bank0;
  logic       head0_apart;
  logic       head1_apart;

  assign bank0 = offer0[3:2];
  assign head0_apart = head0[3:2] != bank0;
  assign head1_apart = head1[3:2] != bank0;

  always_comb begin
    if (park_valid[1] & park1_apart) begin
      second = FROM_PARK;
    end else if (head0_free & head0_apart) begin
      second = FROM_HEAD0;
    end else if (head1_free & head1_apart) begin
      second = FROM_HEAD1;
    end else if (park_valid[1] & ~head0_free) begin
      second = FROM_PARK;
    end else if (park_valid[0]) begin
      second = FROM_HEAD0;
    end else begin
      second = FROM_HEAD1;
    end
  end

  always_comb begin
    case (second)
      FROM_PARK:  offer1 = park[1];
      FROM_HEAD0: offer1 = head0;
      default:    offer1 = head1;
    endcase
  end

  assign resp0_valid = (park_valid[0] | head0_valid) & room & ~error_pop;
  assign resp0_entry = offer0[10:2];
  assign resp1_valid = (park_valid[1] | head0_free | head1_free) & room & ~error_pop;
  assign resp1_entry = offer1[10:2];

  // Parking. The queue head moves in behind the parked answers whenever it is
  // not read and a place is free after this cycle's grant.
  logic [1:0] park_stays;
  logic       head0_taken;
  logic       park_load;

  assign park_stays[0] = park_valid[0] & ~resp0_grant;
  assign park_stays[1] = park_valid[1] & ~(resp1_grant & (second == FROM_PARK));
  assign head0_taken = (~park_valid[0] & resp0_grant) | (resp1_grant & (second == FROM_HEAD0));
  assign park_load = head0_valid & ~head0_retry & ~head0_taken & ~(park_stays[0] & park_stays[1]);
  assign take0 = head0_taken | park_load;
  assign take1 = resp1_grant & (second == FROM_HEAD1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      park_valid <= '0;
    end else begin
      park_valid[0] <= park_stays[0] | park_stays[1] | park_load;
      park_valid[1] <= (park_stays[0] & park_stays[1]) | ((park_stays[0] | park_stays[1]) & park_load);
    end
  end

  always_ff @(posedge clk) begin
    if (~park_stays[0]) begin
      park[0] <= park_stays[1] ? park[1] : head0;
    end
    if (~(park_stays[0] & park_stays[1])) begin
      park[1] <= head0;
    end
  end

  second_park_behind_first : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !park_valid[1] || park_valid[0]);

  assign order_read = resp0_valid & ~park_valid[0] & head0_retry;
  assign order_entry = head0[10:2];

  // Second cycle: compare in the tracker
  logic        s1_valid;
  logic        s1_error;
  logic [32:0] s1_message;
  logic [30:0] s1_error_info;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= error_pop | resp0_grant | resp1_grant;
    end
  end

  always_ff @(posedge clk) begin
    s1_error <= error_pop;
    s1_message <= resp0_grant ? offer0 : offer1;
    s1_error_info <= error_head;
  end

  assign r1_valid = s1_valid & ~s1_error;
  assign r1_retry = s1_message[1:0] == KIND_RETRY;
  assign r1_epoch = s1_message[13:11];
  assign r1_entry = s1_message[10:2];

  // Third cycle: act
  logic        s2_valid;
  logic        s2_error;
  logic [32:0] s2_message;
  logic [30:0] s2_error_info;
  logic        s2_live;
  logic        s2_match;
  logic [1:0]  s2_opcode;
  logic        s2_early;
  logic [7:0]  s2_write_line;
  logic [5:0]  s2_domain;
  logic [11:0] s2_transaction;
  logic [5:0]  s2_source;
  logic [3:0]  s2_length;
  logic [3:0]  s2_first_word;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_error <= s1_error;
    s2_message <= s1_message;
    s2_error_info <= s1_error_info;
    s2_live <= r1_live;
    s2_match <= r1_match;
    s2_opcode <= r1_record[1:0];
    s2_early <= r1_record[106];
    s2_write_line <= r1_record[105:98];
    s2_domain <= r1_record[97:92];
    s2_transaction <= r1_record[77:66];
    s2_source <= r1_record[83:78];
    s2_length <= r1_record[11:8];
    s2_first_word <= r1_record[15:12];
  end

  logic [1:0] kind;
  logic [1:0] link_status;
  logic [7:0] poison;
  logic [6:0] data_line;
  logic       data_line_valid;
  logic       answer;
  logic       cancel_answer;
  logic       is_read;
  logic       is_posted;
  logic       is_nonposted;
  logic       message;
  logic       complete;
  logic       deliver;
  logic [2:0] mesh_status;
  logic [2:0] read_status;

  assign kind = s2_message[1:0];
  assign link_status = s2_message[15:14];
  assign poison = s2_message[23:16];
  assign data_line = s2_message[31:25];
  assign data_line_valid = s2_message[32];
  assign answer = (kind == KIND_COMPLETION) | (kind == KIND_DATA);
  assign cancel_answer = answer & (link_status == 2'd2);
  assign is_read = s2_opcode == 2'd0;
  assign is_posted = s2_opcode == 2'd1;
  assign is_nonposted = s2_opcode == 2'd2;
  assign message = s2_valid & ~s2_error;
  assign complete = message & s2_live & s2_match & answer;
  assign deliver = complete & is_read & (kind == KIND_DATA) & (link_status == 2'd0) & data_line_valid;

  always_comb begin
    case (link_status)
      2'd0:    mesh_status = 3'd0;
      2'd2:    mesh_status = 3'd4;
      default: mesh_status = 3'd1;
    endcase
  end

  // A read answered OK without its data is reported as a device error.
  assign read_status = deliver ? 3'd0 : ((link_status == 2'd0) ? 3'd1 : mesh_status);

  // Entry and lines
  assign retire_valid = complete;
  assign retire_entry = s2_message[10:2];
  assign write_line_free = complete & ~is_read;
  assign write_line_number = s2_write_line;
  assign read_line_free = message & data_line_valid & ~deliver;
  assign read_line_number = data_line;
  assign reserve_release = message & s2_live & is_read & (kind != 2'd3) & ~deliver & ~cancel_answer;

  // Mesh response
  logic [37:0] header;

  always_comb begin
    if (s2_error) begin
      header = {8'd0, s2_error_info[30:27], s2_error_info[26:23], 1'b0, s2_error_info[4:2], s2_error_info[22:17], s2_error_info[16:5]};
    end else begin
      header = {deliver ? poison : 8'd0, s2_first_word, s2_length, deliver, is_read ? read_status : mesh_status, s2_source, s2_transaction};
    end
  end

  assign descriptor_push = (s2_valid & s2_error) | (complete & ~(is_posted & s2_early));
  assign descriptor = {s2_domain, ~s2_error, data_line, header};

  // Early-acknowledged writes
  assign eack_release = complete & is_posted & s2_early;
  assign eack_release_domain = s2_domain;

  // Status
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_posted_error <= 1'b0;
      status_cancelled <= 1'b0;
      status_unexpected <= 1'b0;
    end else begin
      status_posted_error <= eack_release & (link_status != 2'd0);
      status_cancelled <= complete & cancel_answer;
      status_unexpected <= message & ~s2_live;
    end
  end

  // Busy domains: a request counts from allocation until its response has
  // reached the mesh, or for an early-acknowledged write until the link
  // has completed it.
  for (genvar d = 0; d < DOMAINS; d++) begin : g_busy
    logic [8:0] outstanding;
    logic       increment;
    logic [1:0] decrement;
    logic [8:0] remaining;

    assign increment = alloc_valid & (alloc_domain == 6'(d));
    assign decrement = 2'(eack_release & (s2_domain == 6'(d)))
                     + 2'(delivered_valid & (delivered_domain == 6'(d)));

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        outstanding <= '0;
      end else if (increment) begin
        outstanding <= remaining + 9'd1;
      end else begin
        outstanding <= remaining;
      end
    end

    assign remaining = outstanding - 9'(decrement);
    assign domain_busy[d] = outstanding != 9'd0;

    busy_never_underflows : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      9'(decrement) <= outstanding + 9'(increment));
  end

  record_opcode_known : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !complete || (is_read | is_posted | is_nonposted));

endmodule
