// Mesh request ingress. A beat goes from the pins straight into the check
// stage register when that stage is free and the eight-beat queue is empty,
// and waits in the queue otherwise; a credit goes back to the mesh for every
// beat that leaves the check stage. The check stage (cycle 1) runs the header
// and byte-enable checks while the range decoder looks up the domain, and the
// allocation stage (cycle 2) writes the beat into its write-buffer line and
// hands a finished request to the tracker, or an errored one to the response
// unit. A write with a gap between its first and last word also leaves its
// line enables in the byte-mask store.
module mha_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,

  // mesh request port
  input  logic         mesh_req_valid,
  output logic         mesh_req_ready,
  input  logic [127:0] mesh_req_hdr,
  input  logic [255:0] mesh_req_data,
  input  logic [31:0]  mesh_req_be,
  input  logic         mesh_req_last,
  output logic         mesh_req_credit,
  input  logic         mesh_rsp_ready,

  // range decoder
  input  logic         decode_hold,
  output logic         decode_advance,
  output logic [47:12] decode_address,
  input  logic         decode_hit,
  input  logic [5:0]   decode_domain,

  // write buffer
  output logic         line_take,
  output logic         line_half,
  input  logic         line_ready,
  input  logic [7:0]   line_number,
  // open, and so 0, in the harness of the claim proof
  input  logic         line_swap = 1'b0,
  output logic         beat_write,
  output logic [7:0]   beat_line,
  output logic         beat_half,
  output logic [255:0] beat_data,
  input  logic         beat_ready,
  output logic         next_second,
  output logic         next_second_pair,
  output logic         line_free,
  output logic [7:0]   line_free_number,

  // byte-mask store
  output logic         mask_store,
  output logic [7:0]   mask_line,
  output logic [63:0]  mask_enables,
  input  logic         mask_ready,
  input  logic [1:0]   mask_slot,

  // tracker allocation
  output logic         alloc_valid,
  output logic [5:0]   alloc_domain,
  output logic [127:0] alloc_record,
  input  logic         alloc_ready,

  // early acknowledge
  output logic         eack_request,
  output logic [5:0]   eack_domain,
  output logic [17:0]  eack_tag,
  input  logic         eack_early,

  // errored requests
  output logic         error_valid,
  output logic [30:0]  error_info,
  input  logic         error_ready,

  // status pulses
  output logic         status_decode_miss,
  output logic         status_request_error
);

  localparam int BEAT_BITS = 94 + 256 + 32 + 1;
  localparam int QUEUE_DEPTH = 8;

  logic                 s1_valid;
  logic [BEAT_BITS-1:0] s1_beat;
  logic                 s1_advance;
  logic                 s1_free;
  logic                 incoming;
  logic [BEAT_BITS-1:0] pin_beat;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mesh_req_ready <= 1'b0;
    end else begin
      mesh_req_ready <= 1'b1;
    end
  end

  assign incoming = mesh_req_valid & mesh_req_ready;
  assign pin_beat = {mesh_req_last, mesh_req_be, mesh_req_data, mesh_req_hdr[93:0]};
  assign s1_free = ~s1_valid | s1_advance;

  // Ingress queue
  logic [2:0]           queue_head;
  logic [2:0]           queue_tail;
  logic [3:0]           queue_count;
  logic                 queue_push;
  logic                 queue_pop;
  logic [BEAT_BITS-1:0] queue_store [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_clock;

  assign queue_pop = s1_free & (queue_count != 4'd0);
  assign queue_push = incoming & ~(s1_free & (queue_count == 4'd0));

  // Queue entries load rarely, so each sits behind its own clock gate.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic [BEAT_BITS-1:0] entry;

    mha_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push & (queue_tail == 3'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry <= pin_beat;
    end

    assign queue_store[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  queue_never_overflows : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !queue_push || (queue_count < 4'd8) || queue_pop);

  // Mesh credits. The mesh stop holds mesh_rsp_ready low while it is in
  // reset, and a credit sent then would be lost, so the initial credits wait
  // until that pin has been high once after our own reset.
  logic [3:0] credit_pending;
  logic       credit_open;
  logic       credit_send;

  assign credit_send = credit_open & (credit_pending != 4'd0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_open <= 1'b0;
      credit_pending <= 4'd8;
      mesh_req_credit <= 1'b0;
    end else begin
      credit_open <= credit_open | mesh_rsp_ready;
      mesh_req_credit <= credit_send;
      credit_pending <= credit_pending - 4'(credit_send) + 4'(s1_advance);
    end
  end

  credits_within_queue : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    credit_pending <= 4'd8);

  // Check stage (cycle 1). Its register takes a beat straight from the pins
  // when the queue is empty, so the checks and the range decoder start at a
  // flop.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= (queue_count != 4'd0) | incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_free) begin
      s1_beat <= (queue_count != 4'd0) ? queue_store[queue_head] : pin_beat;
    end
  end

  logic [93:0]          s1_hdr;
  logic [255:0]         s1_data;
  logic [31:0]          s1_be;
  logic                 s1_last;
  logic [1:0]           s1_index;

  assign s1_hdr = s1_beat[93:0];
  assign s1_data = s1_beat[349:94];
  assign s1_be = s1_beat[381:350];
  assign s1_last = s1_beat[382];

  assign decode_address = s1_hdr[47:12];
  assign decode_advance = s1_advance;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_index <= '0;
    end else if (s1_advance) begin
      if (s1_last) begin
        s1_index <= '0;
      end else if (s1_index != 2'd2) begin
        s1_index <= s1_index + 1'b1;
      end
    end
  end

  logic [1:0] s1_opcode;
  logic [3:0] s1_length;
  logic [3:0] s1_word_first;
  logic [4:0] s1_word_last;
  logic       s1_is_write;
  logic       s1_is_read;
  logic       s1_two_beats;
  logic       s1_half;
  logic       s1_count_error;
  logic       s1_read_error;
  logic [7:0] s1_word_error;
  logic [7:0] s1_word_gap;
  logic       s1_beat_error;
  logic [3:0] s1_be_first;
  logic [3:0] s1_be_last;

  assign s1_opcode = s1_hdr[49:48];
  assign s1_length = s1_hdr[59:56];
  assign s1_word_first = s1_hdr[5:2];
  assign s1_word_last = {1'b0, s1_word_first} + {1'b0, s1_length};
  assign s1_is_write = (s1_opcode == 2'd1) | (s1_opcode == 2'd2);
  assign s1_is_read = s1_opcode == 2'd0;
  assign s1_two_beats = s1_is_write & ~s1_word_first[3] & s1_word_last[3];
  assign s1_half = (s1_index == 2'd0) ? s1_word_first[3] : 1'b1;

  assign s1_count_error = s1_last & (s1_two_beats ? (s1_index != 2'd1) : (s1_index != 2'd0));
  assign s1_read_error = s1_is_read & ((s1_hdr[63:60] == 4'd0) | ((s1_length != 4'd0) & (s1_hdr[67:64] == 4'd0)));

  // Byte enables of each word of this beat's half
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [4:0] word;
      logic [3:0] enables;
      logic       outside;
      logic       interior;
      logic       boundary;
      word = {1'b0, s1_half, 3'(k)};
      enables = s1_be[4 * k +: 4];
      outside = (word < {1'b0, s1_word_first}) | (word > s1_word_last);
      interior = (word > {1'b0, s1_word_first}) & (word < s1_word_last);
      boundary = (word == {1'b0, s1_word_first}) | (word == s1_word_last);
      s1_word_error[k] = (outside & (enables != 4'd0)) | (boundary & (enables == 4'd0));
      s1_word_gap[k] = interior & (enables != 4'hF);
    end
  end

  assign s1_beat_error = (s1_opcode == 2'd3) | s1_word_last[4] | s1_count_error | s1_read_error | (s1_is_write & (s1_word_error != 8'd0));
  assign s1_be_first = s1_be[4 * s1_word_first[2:0] +: 4];
  assign s1_be_last = s1_be[4 * s1_word_last[2:0] +: 4];

  // Line enables and gap of the request, gathered beat by beat. They are
  // complete while its last beat sits in the allocation stage.
  logic [63:0] request_enables;
  logic        request_gap;
  logic        s1_first;

  assign s1_first = s1_index == 2'd0;

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      if (s1_half) begin
        request_enables[63:32] <= s1_be;
      end else if (s1_first) begin
        request_enables[63:32] <= '0;
      end
      if (!s1_half) begin
        request_enables[31:0] <= s1_be;
      end else if (s1_first) begin
        request_enables[31:0] <= '0;
      end
      request_gap <= (s1_word_gap != 8'd0) | (~s1_first & request_gap);
    end
  end

  // Allocation stage (cycle 2)
  logic         s2_valid;
  logic         s2_go;
  logic [1:0]   s2_opcode;
  logic [1:0]   s2_memory_type;
  logic [3:0]   s2_qos;
  logic [3:0]   s2_length;
  logic [47:2]  s2_address;
  logic [3:0]   s2_hdr_first_be;
  logic [3:0]   s2_hdr_last_be;
  logic [11:0]  s2_transaction;
  logic [5:0]   s2_source;
  logic [7:0]   s2_poison;
  logic [255:0] s2_data;
  logic [1:0]   s2_index;
  logic         s2_half;
  logic         s2_last;
  logic         s2_beat_error;
  logic [3:0]   s2_be_first;
  logic [3:0]   s2_be_last;

  // The range decoder is held in a commit's decision cycle.
  assign s1_advance = s1_valid & (~s2_valid | s2_go) & ~decode_hold;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else if (s1_advance) begin
      s2_valid <= 1'b1;
    end else if (s2_go) begin
      s2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_opcode <= s1_opcode;
      s2_memory_type <= s1_hdr[51:50];
      s2_qos <= s1_hdr[55:52];
      s2_length <= s1_length;
      s2_address <= s1_hdr[47:2];
      s2_hdr_first_be <= s1_hdr[63:60];
      s2_hdr_last_be <= s1_hdr[67:64];
      s2_transaction <= s1_hdr[79:68];
      s2_source <= s1_hdr[85:80];
      s2_poison <= s1_hdr[93:86];
      s2_data <= s1_data;
      s2_index <= s1_index;
      s2_half <= s1_half;
      s2_last <= s1_last;
      s2_beat_error <= s1_beat_error;
      s2_be_first <= s1_be_first;
      s2_be_last <= s1_be_last;
    end
  end

  // Request state carried from the first beat to the last
  logic       request_error;
  logic [3:0] request_first_be;
  logic [7:0] request_line;
  logic       request_has_line;

  logic       s2_first;
  logic       s2_is_write;
  logic       s2_error;
  logic       s2_ok;
  logic       s2_need_line;
  logic       s2_need_mask;
  logic       need_beat_write;
  logic [7:0] s2_line;

  assign s2_first = s2_index == 2'd0;
  assign s2_is_write = (s2_opcode == 2'd1) | (s2_opcode == 2'd2);
  assign s2_error = s2_beat_error | (~s2_first & request_error);
  assign s2_ok = ~s2_error & decode_hit;
  assign s2_need_line = s2_valid & s2_is_write & s2_first & ~s2_error & decode_hit;
  assign s2_need_mask = s2_valid & s2_last & s2_is_write & s2_ok & request_gap;
  assign s2_line = s2_first ? line_number : request_line;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_error <= 1'b0;
      request_has_line <= 1'b0;
    end else if (s2_go) begin
      request_error <= s2_error & ~s2_last;
      request_has_line <= s2_first ? (s2_need_line & ~s2_last) : (request_has_line & ~s2_last);
    end
  end

  always_ff @(posedge clk) begin
    if (s2_go & s2_first) begin
      request_first_be <= s2_be_first;
      request_line <= line_number;
    end
  end

  // Beat into the write buffer. A one-beat write whose line has the parity
  // of the claimed pair goes into the line's other beat, so it never waits
  // for the claim. After a link stall the lines of one parity can run out
  // for hundreds of cycles while every cycle has a claim.
  logic s2_swap;

  assign s2_swap = s2_first & s2_last & line_swap;
  assign line_take = s2_need_line & s2_go;
  assign line_half = s2_half;
  assign beat_write = s2_go & need_beat_write;
  assign beat_line = s2_line;
  assign beat_half = s2_half ^ s2_swap;
  assign beat_data = s2_data;
  assign line_free = s2_go & s2_last & ~s2_first & request_has_line & ~s2_ok;
  assign line_free_number = request_line;

  assign need_beat_write = s2_is_write & ~s2_error & (s2_first ? s2_need_line : ((s2_index == 2'd1) & request_has_line));

  // Second beat that the packer's claim must leave alone next cycle, with
  // its pair: one that the claim holds now, so that no beat waits for the
  // claim two cycles running, and the one of the write behind a held beat,
  // which has lost that cycle in the check stage already. A first beat is
  // not named: its line is chosen against the claim, so it waits only when
  // the lines of the parity that avoids the claimed pair have run out, and a
  // first beat without a line waits for one, not for the claim.
  logic s2_held;
  logic held_before;
  logic enter_second;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_before <= 1'b0;
    end else if (s2_held) begin
      held_before <= 1'b1;
    end else if (s1_advance & s1_last) begin
      held_before <= 1'b0;
    end
  end

  assign s2_held = s2_valid & need_beat_write & ~beat_ready & (~s2_need_line | line_ready);
  assign enter_second = s1_advance & s1_is_write & (s1_index == 2'd1) & held_before;
  assign next_second = enter_second | (s2_held & ~s2_first);
  assign next_second_pair = s2_held ? (s2_half ^ request_line[0])
                                    : ~((s2_valid & s2_first) ? line_number[0] : request_line[0]);

  second_beat_behind_held_never_held : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !($past(enter_second) && s2_valid && need_beat_write) || beat_ready);
  second_beat_held_at_most_once : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !($past(s2_held & ~s2_first) && s2_valid && need_beat_write) || beat_ready);

  // Stage release
  assign s2_go = s2_valid
               & (~s2_need_line | line_ready)
               & (~need_beat_write | beat_ready)
               & (~s2_need_mask | mask_ready)
               & (~s2_last | (s2_ok ? alloc_ready : error_ready));

  // Enables of a gapped write into the byte-mask store
  assign mask_store = s2_go & s2_need_mask;
  assign mask_line = s2_line;
  assign mask_enables = request_enables;

  // Allocation record
  logic [3:0] record_first_be;
  logic [3:0] record_last_be;

  assign record_first_be = s2_is_write ? (s2_first ? s2_be_first : request_first_be) : s2_hdr_first_be;
  assign record_last_be = s2_is_write ? s2_be_last : ((s2_length == 4'd0) ? s2_hdr_first_be : s2_hdr_last_be);

  assign alloc_valid = s2_go & s2_last & s2_ok;
  assign alloc_domain = decode_domain;

  always_comb begin
    alloc_record = '0;
    alloc_record[1:0] = s2_opcode;
    alloc_record[3:2] = s2_memory_type;
    alloc_record[7:4] = s2_qos;
    alloc_record[11:8] = s2_length;
    alloc_record[57:12] = s2_address;
    alloc_record[61:58] = record_first_be;
    alloc_record[65:62] = record_last_be;
    alloc_record[77:66] = s2_transaction;
    alloc_record[83:78] = s2_source;
    alloc_record[91:84] = s2_is_write ? s2_poison : 8'd0;
    alloc_record[97:92] = decode_domain;
    alloc_record[105:98] = s2_line;
    alloc_record[106] = eack_early;
    alloc_record[116] = s2_is_write & request_gap;
    alloc_record[118:117] = mask_slot;
    alloc_record[119] = s2_is_write & s2_swap;
  end

  // Early acknowledge check
  assign eack_request = s2_valid & s2_last & s2_ok & (s2_opcode == 2'd1) & (s2_memory_type != 2'd0);
  assign eack_domain = decode_domain;
  assign eack_tag = {s2_source, s2_transaction};

  // Errored request
  logic [2:0] error_status;

  assign error_status = s2_error ? 3'd3 : 3'd2;
  assign error_valid = s2_go & s2_last & ~s2_ok;
  assign error_info = {s2_address[5:2], s2_length, s2_source, s2_transaction, error_status, s2_opcode};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_decode_miss <= 1'b0;
      status_request_error <= 1'b0;
    end else begin
      status_decode_miss <= error_valid & ~s2_error;
      status_request_error <= error_valid & s2_error;
    end
  end

endmodule
