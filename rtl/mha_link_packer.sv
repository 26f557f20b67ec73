// Link packer. Records issued by the tracker wait in an eight-message queue,
// and each one enters it holding a transmit credit of its class (and, for a
// read, a read-buffer line), so the head never waits for them. The head puts
// its header slot into an eight-slot queue, then reads its write data one
// beat a cycle and adds the 16-byte chunks that the message covers. A write
// with a gap between its first and last word sends its 64 line enables in
// one more slot right after the header. Each flit takes the next two slots,
// from the queue or straight from the beat arriving, so messages run on from
// one flit into the next without gaps.
module mha_link_packer #(
  parameter int DOMAINS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,

  // issue from the tracker
  output logic                    issue_enable,
  output logic [2:0]              issue_open,
  output logic [2:0]              issue_wait,
  input  logic                    issue_valid,
  input  logic [127:0]            issue_record,
  input  logic [8:0]              issue_entry,
  input  logic [2:0]              issue_epoch,
  input  logic                    issue_cancel,

  // write data; the claim names the pair that a read may use this cycle
  output logic                    data_claim,
  output logic                    data_claim_pair,
  output logic                    data_read,
  output logic [7:0]              data_line,
  output logic                    data_half,
  input  logic [255:0]            data_beat,

  // second beat of the ingress that next cycle's claim must leave alone
  input  logic                    ingress_second,
  input  logic                    ingress_second_pair,

  // byte masks of gapped writes
  output logic                    mask_read,
  output logic [1:0]              mask_slot,
  input  logic [63:0]             mask_enables,

  // link transmit port
  output logic                    link_tx_valid,
  input  logic                    link_tx_ready,
  output logic [255:0]            link_tx_flit,
  input  logic [1:0]              link_tx_credit,

  // transmit credits
  input  logic                    credit_add_valid,
  input  logic [1:0][7:0]         credit_add,
  output logic [1:0][7:0]         credit_count,

  // read-buffer line reservations
  input  logic                    reserve_release_response,
  input  logic                    reserve_release_buffer,

  // configuration
  input  logic [5:0]              agent_id,
  input  logic [DOMAINS-1:0][5:0] domain_target
);

  localparam int MESSAGE_BITS = 105;
  localparam int SLOT_DEPTH = 8;

  // Message queue
  logic [MESSAGE_BITS-1:0] message_in;
  logic [MESSAGE_BITS-1:0] message;
  logic [MESSAGE_BITS-1:0] message_second;
  logic [MESSAGE_BITS-1:0] message_third;
  logic                    pair_pop;
  logic                    message_valid;
  logic                    message_pop;
  logic [3:0]              message_count;

  logic                    message_push;

  assign message_in = {issue_record[119:116], issue_cancel, issue_epoch, issue_entry, issue_record[105:84], issue_record[65:0]};
  assign message_push = issue_valid & (issue_wait == 3'd0);

  mha_fifo #(.WIDTH(MESSAGE_BITS), .DEPTH(8)) u_messages (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .push       (message_push),
    .push_data  (message_in),
    .pop        (message_pop),
    .pop_second (pair_pop),
    .head       (message),
    .head_valid (message_valid),
    .second     (message_second),
    .third      (message_third),
    .count      (message_count)
  );

  // A read issued now lands one cycle later, so a place is kept free for it
  // and for the record that lands now.
  assign issue_enable = (message_count <= 4'd6) | ((message_count == 4'd7) & ~issue_valid);

  // Admission. Each queued message already holds a credit of its class and,
  // for a read, a read-buffer line, so the head never waits for them and one
  // domain's wait cannot stop another domain's messages. An offered record
  // whose class or line is used up is refused, and the tracker offers that
  // domain again once issue_open shows the resource back.
  logic       offer_has_data;
  logic       offer_is_read;
  logic [2:0] offer_needs;
  logic [1:0][7:0] queued_class;
  logic [7:0]      queued_reads;

  assign offer_has_data = ~issue_cancel & (issue_record[1:0] != 2'd0);
  assign offer_is_read = ~issue_cancel & (issue_record[1:0] == 2'd0);
  assign offer_needs = {offer_is_read, offer_has_data, ~offer_has_data};
  assign issue_wait = issue_valid ? (offer_needs & ~issue_open) : 3'd0;

  // Head message fields
  logic [1:0]  request_opcode;
  logic [1:0]  memory_type;
  logic [3:0]  qos;
  logic [3:0]  length;
  logic [47:2] address;
  logic [3:0]  first_be;
  logic [3:0]  last_be;
  logic [7:0]  poison;
  logic [5:0]  domain;
  logic [7:0]  line;
  logic [8:0]  entry;
  logic [2:0]  epoch;
  logic        cancel;
  logic        byte_mask;
  logic        swap;

  assign request_opcode = message[1:0];
  assign memory_type = message[3:2];
  assign qos = message[7:4];
  assign length = message[11:8];
  assign address = message[57:12];
  assign first_be = message[61:58];
  assign last_be = message[65:62];
  assign poison = message[73:66];
  assign domain = message[79:74];
  assign line = message[87:80];
  assign entry = message[96:88];
  assign epoch = message[99:97];
  assign cancel = message[100];
  assign byte_mask = message[101] & ~cancel;
  assign mask_slot = message[103:102];
  assign swap = message[104];

  logic       has_data;
  logic       is_read;
  logic [3:0] link_opcode;
  logic [3:0] last_word;
  logic [1:0] first_chunk;
  logic [1:0] last_chunk;

  assign has_data = ~cancel & (request_opcode != 2'd0);
  assign is_read = ~cancel & (request_opcode == 2'd0);
  assign last_word = address[5:2] + length;
  assign first_chunk = address[5:4];
  assign last_chunk = last_word[3:2];

  always_comb begin
    if (cancel) begin
      link_opcode = 4'd4;
    end else begin
      case (request_opcode)
        2'd0:    link_opcode = 4'd1;
        2'd1:    link_opcode = 4'd2;
        default: link_opcode = 4'd3;
      endcase
    end
  end

  // Header slot
  logic [5:0]   target_view [64];
  logic [127:0] header;

  for (genvar d = 0; d < 64; d++) begin : g_target
    if (d < DOMAINS) begin : g_used
      assign target_view[d] = domain_target[d];
    end else begin : g_spare
      assign target_view[d] = '0;
    end
  end

  always_comb begin
    header = '0;
    header[3:0] = link_opcode;
    header[9:4] = target_view[domain];
    header[15:10] = agent_id;
    header[27:16] = {epoch, entry};
    header[32:28] = {1'b0, length} + 5'd1;
    header[36:33] = first_be;
    header[40:37] = last_be;
    header[42:41] = memory_type;
    header[46:43] = qos;
    header[52:47] = domain;
    header[60:53] = has_data ? poison : 8'd0;
    header[108:61] = {address, 2'b00};
    header[111] = byte_mask;
  end

  // Header of the second message, used when it has no data
  logic         second_plain;
  logic         second_is_read;
  logic [127:0] second_header;

  assign second_plain = (message_count >= 4'd2) & (message_second[100] | (message_second[1:0] == 2'd0));
  assign second_is_read = ~message_second[100] & (message_second[1:0] == 2'd0);

  always_comb begin
    second_header = '0;
    second_header[3:0] = message_second[100] ? 4'd4 : 4'd1;
    second_header[9:4] = target_view[message_second[79:74]];
    second_header[15:10] = agent_id;
    second_header[27:16] = message_second[99:88];
    second_header[32:28] = {1'b0, message_second[11:8]} + 5'd1;
    second_header[36:33] = message_second[61:58];
    second_header[40:37] = message_second[65:62];
    second_header[42:41] = message_second[3:2];
    second_header[46:43] = message_second[7:4];
    second_header[52:47] = message_second[79:74];
    second_header[108:61] = {message_second[57:12], 2'b00};
  end

  // Slot queue state; each slot carries a flag that its message goes on
  logic [128:0] slot_store [SLOT_DEPTH];
  logic [2:0]   slot_read;
  logic [2:0]   slot_write;
  logic [3:0]   slot_count;
  logic [1:0]   slot_in_count;
  logic [1:0]   slot_out_count;

  // Data beat read last cycle
  logic       pending_valid;
  logic       pending_last;
  logic [1:0] pending_mask;
  logic [1:0] pending_slots;

  assign pending_slots = pending_valid ? (2'(pending_mask[0]) + 2'(pending_mask[1])) : 2'd0;

  // Credits, reservations and the claimed pair
  logic [1:0][9:0] credit_sum;
  logic [1:0]      credit_pin;
  logic            claim;
  logic            claim_pair;
  logic [7:0] reservations;
  logic       class_credit;
  logic       header_allowed;
  logic       header_done;
  logic       next_beat;
  logic       push_header;
  logic       read_now;
  logic       read_beat;
  logic       last_read;
  logic [4:0] room_needed;

  assign class_credit = has_data ? (credit_count[1] != 8'd0) : (credit_count[0] != 8'd0);
  assign header_allowed = class_credit & (~is_read | (reservations != 8'd0));
  assign room_needed = 5'(slot_count) + 5'(pending_slots) + (header_done ? 5'd2 : (has_data ? 5'd3 + 5'(byte_mask) : 5'd1));

  // Room counts the slots that leave in this cycle. link_tx_ready arrives
  // late, so both outcomes are compared early and it only picks one.
  logic       flit_load;
  logic       flit_possible;
  logic [1:0] flit_slots;
  logic       room_without_flit;
  logic       room_with_flit;
  logic       room;

  assign room_without_flit = room_needed <= 5'(SLOT_DEPTH);
  assign room_with_flit = room_needed <= 5'(SLOT_DEPTH) + 5'(flit_slots);
  assign room = flit_load ? room_with_flit : room_without_flit;

  // Messages without data add one slot each against the two that a flit
  // takes, so two of them in a row put their headers in together.
  logic push_pair;
  logic pair_room;

  assign pair_room = flit_load ? (room_needed < 5'(SLOT_DEPTH) + 5'(flit_slots)) : (room_needed < 5'(SLOT_DEPTH));
  assign push_pair = push_header & ~has_data & second_plain & (pending_slots <= 2'd1) & pair_room;
  assign pair_pop = push_pair;

  // A header with a mask slot waits for a cycle without data of the previous
  // message, so that at most three slots enter the queue in one cycle.
  assign push_header = message_valid & ~header_done & header_allowed & room
                     & ~(byte_mask & pending_valid);
  assign read_beat = header_done ? next_beat : first_chunk[1];
  assign read_now = message_valid & has_data & (header_done | push_header) & room
                  & claim & (claim_pair == (read_beat ^ swap ^ line[0]));
  assign last_read = read_beat == last_chunk[1];

  // A header may go out in a cycle without its first read, so the beat to
  // read next is then the first one.
  logic beat_after;

  assign beat_after = read_now ? ~read_beat : (push_header ? first_chunk[1] : next_beat);
  assign message_pop = (push_header & ~has_data) | (read_now & last_read);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      header_done <= 1'b0;
      next_beat <= 1'b0;
    end else begin
      if (message_pop) begin
        header_done <= 1'b0;
      end else if (push_header) begin
        header_done <= 1'b1;
      end
      next_beat <= beat_after;
    end
  end

  // Write-data read. The claim names, from registers, the pair that the
  // head message may read this cycle, and a read happens only inside it.
  // It is formed a cycle ahead from the message that will be at the head,
  // so the ingress can test it early in the cycle. link_tx_ready arrives
  // late and steers the whole step through the room test, so the step is
  // formed for both of its values and link_tx_ready only picks the result.
  //
  // A message counts as having data to read only while its read will find
  // room next cycle, so no claim keeps a pair from the ingress for nothing.
  // A flit is counted unless the link holds the one it has, so a link stall
  // does not keep the claim. No claim is made in a cycle in which the
  // ingress writes, into the pair we want, a second beat that our claim held
  // last cycle or one of the write behind it.
  logic [1:0] claim_after;
  logic [1:0] claim_pair_after;

  for (genvar r = 0; r < 2; r++) begin : g_ready
    logic                    flit_out;
    logic                    head_room;
    logic                    head_pair_room;
    logic                    header_in;
    logic                    pair_in;
    logic                    read_in;
    logic                    beat_then;
    logic                    pop;
    logic [MESSAGE_BITS-1:0] next_message;
    logic                    next_valid;
    logic                    next_header_done;
    logic                    next_read_beat;
    logic                    next_pair;
    logic [1:0]              slots_in;
    logic [4:0]              next_fill;
    logic [4:0]              next_need;
    logic                    next_room;
    logic                    next_has_data;
    logic [9:0]              data_credits;
    logic [7:0]              next_credit_data;
    logic                    ingress_wants_pair;

    assign flit_out = (~link_tx_valid | 1'(r)) & flit_possible;
    assign head_room = flit_out ? room_with_flit : room_without_flit;
    assign head_pair_room = flit_out ? (room_needed < 5'(SLOT_DEPTH) + 5'(flit_slots)) : (room_needed < 5'(SLOT_DEPTH));
    assign header_in = message_valid & ~header_done & header_allowed & head_room
                     & ~(byte_mask & pending_valid);
    assign pair_in = header_in & ~has_data & second_plain & (pending_slots <= 2'd1) & head_pair_room;
    assign read_in = message_valid & has_data & (header_done | header_in) & head_room
                   & claim & (claim_pair == (read_beat ^ swap ^ line[0]));
    assign beat_then = read_in ? ~read_beat : (header_in ? first_chunk[1] : next_beat);
    assign pop = (header_in & ~has_data) | (read_in & last_read);

    always_comb begin
      next_header_done = 1'b0;
      if (message_valid & ~pop) begin
        next_message = message;
        next_valid = 1'b1;
        next_header_done = header_done | header_in;
      end else if ((message_count >= 4'd2) & pop & ~pair_in) begin
        next_message = message_second;
        next_valid = 1'b1;
      end else if ((message_count >= 4'd3) & pair_in) begin
        next_message = message_third;
        next_valid = 1'b1;
      end else begin
        next_message = message_in;
        next_valid = message_push;
      end
    end

    assign next_read_beat = next_header_done ? beat_then : next_message[15];
    assign next_pair = next_read_beat ^ next_message[104] ^ next_message[80];

    assign slots_in = 2'(pending_valid & pending_mask[0]) + 2'(pending_valid & pending_mask[1])
                    + 2'(header_in) + 2'(header_in & byte_mask) + 2'(pair_in);
    assign next_fill = 5'(slot_count) + 5'(slots_in) - (flit_out ? 5'(flit_slots) : 5'd0)
                     + (read_in ? 5'(({read_beat, 1'b0} >= first_chunk)) + 5'(({read_beat, 1'b1} <= last_chunk)) : 5'd0);
    assign next_need = next_header_done ? 5'd2 : 5'd3 + 5'(next_message[101]);
    assign next_room = next_fill + next_need <= 5'(SLOT_DEPTH) + ((link_tx_valid & ~1'(r)) ? 5'd0 : 5'd2);
    assign next_has_data = ~next_message[100] & (next_message[1:0] != 2'd0) & next_room;

    assign data_credits = 10'(credit_count[1]) + (credit_add_valid ? 10'(credit_add[1]) : 10'd0)
                        + 10'(credit_pin[1]) - 10'(header_in & has_data);
    assign next_credit_data = (data_credits > 10'd255) ? 8'd255 : data_credits[7:0];

    assign ingress_wants_pair = ingress_second & (ingress_second_pair == next_pair);
    assign claim_after[r] = next_valid & next_has_data & (next_header_done | (next_credit_data != 8'd0))
                          & ~ingress_wants_pair;
    assign claim_pair_after[r] = next_pair;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      claim <= 1'b0;
    end else begin
      claim <= link_tx_ready ? claim_after[1] : claim_after[0];
    end
  end

  always_ff @(posedge clk) begin
    claim_pair <= link_tx_ready ? claim_pair_after[1] : claim_pair_after[0];
  end

  assign data_claim = claim;
  assign data_claim_pair = claim_pair;
  assign data_read = read_now;
  assign data_line = line;
  assign data_half = read_beat ^ swap;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      pending_last <= last_read;
      pending_mask[0] <= {read_beat, 1'b0} >= first_chunk;
      pending_mask[1] <= {read_beat, 1'b1} <= last_chunk;
    end
  end

  // Slots entering this cycle, data before the next header
  logic [2:0][128:0] slot_in;

  always_comb begin
    slot_in = '0;
    slot_in_count = '0;
    if (pending_valid & pending_mask[0]) begin
      slot_in[slot_in_count] = {~pending_last | pending_mask[1], data_beat[127:0]};
      slot_in_count = slot_in_count + 2'd1;
    end
    if (pending_valid & pending_mask[1]) begin
      slot_in[slot_in_count] = {~pending_last, data_beat[255:128]};
      slot_in_count = slot_in_count + 2'd1;
    end
    if (push_header) begin
      slot_in[slot_in_count] = {has_data, header};
      slot_in_count = slot_in_count + 2'd1;
    end
    if (push_header & byte_mask) begin
      slot_in[1] = {1'b1, 64'd0, mask_enables};
      slot_in_count = 2'd2;
    end
    if (push_pair) begin
      slot_in[slot_in_count] = {1'b0, second_header};
      slot_in_count = slot_in_count + 2'd1;
    end
  end

  assign mask_read = push_header & byte_mask;

  // Flit output. A lone slot goes out only when it ends its message,
  // because the receiver takes the slots after a header as its data. A flit
  // that the queue cannot fill takes the data slots of the beat arriving now.
  // The first of them goes beside a lone queued slot, and a whole beat goes
  // out when the queue is empty.
  logic         lone_slot_ends;
  logic         slot_arriving;
  logic         beat_arriving;
  logic [127:0] arriving_first;

  assign lone_slot_ends = ~slot_store[slot_read][128];
  assign slot_arriving = (slot_count == 4'd1) & pending_valid;
  assign beat_arriving = (slot_count == 4'd0) & (pending_slots == 2'd2);
  assign arriving_first = pending_mask[0] ? data_beat[127:0] : data_beat[255:128];
  assign flit_possible = (slot_count >= 4'd2) | ((slot_count == 4'd1) & (lone_slot_ends | pending_valid)) | beat_arriving;
  assign flit_slots = ((slot_count >= 4'd2) | slot_arriving | beat_arriving) ? 2'd2 : 2'd1;
  assign flit_load = (~link_tx_valid | link_tx_ready) & flit_possible;
  assign slot_out_count = flit_load ? flit_slots : 2'd0;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (2'(j) < slot_in_count) begin
        slot_store[3'(slot_write + 3'(j))] <= slot_in[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_read <= '0;
      slot_write <= '0;
      slot_count <= '0;
      link_tx_valid <= 1'b0;
    end else begin
      slot_write <= slot_write + 3'(slot_in_count);
      slot_read <= slot_read + 3'(slot_out_count);
      slot_count <= slot_count + 4'(slot_in_count) - 4'(slot_out_count);
      if (flit_load) begin
        link_tx_valid <= 1'b1;
      end else if (link_tx_ready) begin
        link_tx_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flit_load) begin
      link_tx_flit[127:0] <= (slot_count == 4'd0) ? data_beat[127:0] : slot_store[slot_read][127:0];
      if (slot_count >= 4'd2) begin
        link_tx_flit[255:128] <= slot_store[3'(slot_read + 3'd1)][127:0];
      end else if (slot_count == 4'd0) begin
        link_tx_flit[255:128] <= data_beat[255:128];
      end else if (pending_valid) begin
        link_tx_flit[255:128] <= arriving_first;
      end else begin
        link_tx_flit[255:128] <= 128'd0;
      end
    end
  end

  slots_within_depth : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    slot_count <= 4'(SLOT_DEPTH));

  // Transmit credits

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_pin <= '0;
    end else begin
      credit_pin <= link_tx_credit;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_credit
    logic [1:0] used;

    assign used = 2'(push_header & (has_data == 1'(c))) + 2'(push_pair & (c == 0));
    assign credit_sum[c] = 10'(credit_count[c]) + (credit_add_valid ? 10'(credit_add[c]) : 10'd0) + 10'(credit_pin[c]) - 10'(used);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        credit_count[c] <= '0;
      end else begin
        credit_count[c] <= (credit_sum[c] > 10'd255) ? 8'd255 : credit_sum[c][7:0];
      end
    end
  end

  // Read-buffer reservations
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reservations <= 8'd128;
    end else begin
      reservations <= reservations - 8'(push_header & is_read) - 8'(push_pair & second_is_read)
                    + 8'(reserve_release_response) + 8'(reserve_release_buffer);
    end
  end

  // Queued messages not yet sent, by class and reads
  logic [1:0] offer_class;
  logic [1:0] sent_class;

  assign offer_class = {message_push & offer_has_data, message_push & ~offer_has_data};
  assign sent_class = {push_header & has_data, push_header & ~has_data};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queued_class <= '0;
      queued_reads <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        queued_class[c] <= queued_class[c] + 8'(offer_class[c]) - 8'(sent_class[c]) - 8'(push_pair & (c == 0));
      end
      queued_reads <= queued_reads + 8'(message_push & offer_is_read) - 8'(push_header & is_read) - 8'(push_pair & second_is_read);
    end
  end

  assign issue_open = {reservations > queued_reads, credit_count[1] > queued_class[1], credit_count[0] > queued_class[0]};

  head_holds_its_credit : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !message_valid || header_done || header_allowed);
  credits_cover_queue : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    (credit_count[0] >= queued_class[0]) && (credit_count[1] >= queued_class[1]) && (reservations >= queued_reads));

  read_within_claim : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !read_now || data_claim);
  reservations_within_buffer : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    reservations <= 8'd128);

endmodule
