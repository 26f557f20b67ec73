// Testbench types, field helpers and check counters
`timescale 1ns/1ps
package mha_tb_pkg;

  localparam int MAX_DOMAINS = 64;

  // opcodes
  localparam int REQ_READ = 0;
  localparam int REQ_POSTED = 1;
  localparam int REQ_NONPOSTED = 2;
  localparam int REQ_RESERVED = 3;

  localparam bit [3:0] MSG_EMPTY = 4'd0;
  localparam bit [3:0] MSG_READ = 4'd1;
  localparam bit [3:0] MSG_POSTED = 4'd2;
  localparam bit [3:0] MSG_NONPOSTED = 4'd3;
  localparam bit [3:0] MSG_CANCEL = 4'd4;
  localparam bit [3:0] MSG_COMPLETION = 4'd8;
  localparam bit [3:0] MSG_COMPLETION_DATA = 4'd9;
  localparam bit [3:0] MSG_RETRY = 4'd10;

  // response status
  localparam int RSP_OK = 0;
  localparam int RSP_DEVICE_ERROR = 1;
  localparam int RSP_DECODE_MISS = 2;
  localparam int RSP_REQUEST_ERROR = 3;
  localparam int RSP_CANCELLED = 4;

  // STATUS bits
  localparam int ST_POSTED_ERROR = 0;
  localparam int ST_DECODE_MISS = 1;
  localparam int ST_REQUEST_ERROR = 2;
  localparam int ST_CANCELLED = 3;
  localparam int ST_COMMIT_REFUSED = 4;
  localparam int ST_UNEXPECTED = 5;

  // register addresses
  localparam bit [9:0] REG_ID = 10'h000;
  localparam bit [9:0] REG_AGENT_ID = 10'h001;
  localparam bit [9:0] REG_RETRY_LIMIT = 10'h002;
  localparam bit [9:0] REG_LINK_TX_CREDIT = 10'h003;
  localparam bit [9:0] REG_STATUS = 10'h004;
  localparam bit [9:0] REG_BUSY_LOW = 10'h005;
  localparam bit [9:0] REG_BUSY_HIGH = 10'h006;
  localparam int DOM_BASE_LOW = 0;
  localparam int DOM_BASE_HIGH = 1;
  localparam int DOM_LIMIT_LOW = 2;
  localparam int DOM_LIMIT_HIGH = 3;
  localparam int DOM_TARGET = 4;
  localparam int DOM_EACK_LIMIT = 5;
  localparam int DOM_CONTROL = 6;
  localparam int DOM_STATUS = 7;

  function automatic bit [9:0] dom_reg(int domain, int offset);
    return 10'(10'h100 + 8 * domain + offset);
  endfunction

  // Message header slot
  typedef struct packed {
    bit [15:0] reserved;
    bit        byte_mask;
    bit [1:0]  status;
    bit [47:0] address;
    bit [7:0]  poison;
    bit [5:0]  domain;
    bit [3:0]  qos;
    bit [1:0]  memory_type;
    bit [3:0]  last_be;
    bit [3:0]  first_be;
    bit [4:0]  length;
    bit [11:0] transaction;
    bit [5:0]  source;
    bit [5:0]  target;
    bit [3:0]  opcode;
  } msg_header_t;

  // A whole message, with data slot j at its chunk's place in the line
  typedef struct {
    msg_header_t header;
    bit          has_mask;
    bit [127:0]  mask_slot;
    bit [511:0]  line;
    longint      cycle;
    bit          bogus;
  } link_msg_t;

  // check counters
  int unsigned checks = 0;
  int unsigned errors = 0;
  int unsigned max_printed = 25;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= max_printed)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit pass(bit ok);
    checks++;
    return ok;
  endfunction

  // message helpers
  function automatic int msg_class(bit [3:0] opcode);
    return (opcode == MSG_POSTED || opcode == MSG_NONPOSTED || opcode == MSG_COMPLETION_DATA) ? 1 : 0;
  endfunction

  function automatic bit msg_known(bit [3:0] opcode);
    return opcode inside {MSG_READ, MSG_POSTED, MSG_NONPOSTED, MSG_CANCEL,
                          MSG_COMPLETION, MSG_COMPLETION_DATA, MSG_RETRY};
  endfunction

  function automatic int msg_first_chunk(msg_header_t h);
    return int'(h.address[5:4]);
  endfunction

  function automatic int msg_last_word(msg_header_t h);
    int words = (h.length == 0) ? 1 : int'(h.length);
    return int'(h.address[5:2]) + words - 1;
  endfunction

  function automatic int msg_data_slots(msg_header_t h);
    if (msg_class(h.opcode) == 0)
      return 0;
    return (msg_last_word(h) >> 2) - msg_first_chunk(h) + 1;
  endfunction

  // A write whose middle words are not all fully enabled carries a mask slot
  function automatic bit needs_mask_slot(bit [63:0] enables, int w0, int w1);
    for (int w = w0 + 1; w < w1; w++)
      if (enables[4*w +: 4] != 4'hf)
        return 1;
    return 0;
  endfunction

  function automatic bit msg_mask_slot(msg_header_t h);
    return h.byte_mask && (h.opcode == MSG_POSTED || h.opcode == MSG_NONPOSTED);
  endfunction

  // Byte mask of a line from word range and edge enables
  function automatic bit [63:0] word_mask(int w0, int w1, bit [3:0] first_be, bit [3:0] last_be);
    bit [63:0] mask = '0;
    for (int w = w0; w <= w1 && w < 16; w++) begin
      if (w == w0)
        mask[4*w +: 4] = first_be;
      else if (w == w1)
        mask[4*w +: 4] = last_be;
      else
        mask[4*w +: 4] = 4'hf;
    end
    return mask;
  endfunction

  function automatic bit [63:0] msg_mask(msg_header_t h);
    return word_mask(int'(h.address[5:2]), msg_last_word(h), h.first_be, h.last_be);
  endfunction

  // First byte that differs under a mask, or -1
  function automatic int line_diff(bit [511:0] a, bit [511:0] b, bit [63:0] mask);
    for (int i = 0; i < 64; i++)
      if (mask[i] && a[8*i +: 8] != b[8*i +: 8])
        return i;
    return -1;
  endfunction

  // Request header
  function automatic bit [127:0] request_header(bit [47:0] address, int opcode, int memory_type,
                                                int qos, int length, bit [3:0] first_be,
                                                bit [3:0] last_be, bit [11:0] transaction,
                                                bit [5:0] source, bit [7:0] poison);
    bit [127:0] h = '0;
    h[47:0] = address;
    h[49:48] = 2'(opcode);
    h[51:50] = 2'(memory_type);
    h[55:52] = 4'(qos);
    h[59:56] = 4'(length);
    h[63:60] = first_be;
    h[67:64] = last_be;
    h[79:68] = transaction;
    h[85:80] = source;
    h[93:86] = poison;
    return h;
  endfunction

  // Deterministic generator, so a run repeats whatever the simulator seeds
  class mha_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int range(int low, int high);
      bit [63:0] span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [511:0] line();
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // One mesh request as sent, with what the reference model derives from it
  class mha_request;
    int         id = 0;
    bit [127:0] header = '0;
    bit [255:0] beat_data[$];
    bit [31:0]  beat_be[$];
    bit         isolated = 0;
    bit         ingress_empty = 0;
    bit         queue_decided = 0;
    longint     beats_before = 0;
    longint     queue_decided_cycle = 0;
    bit         commit_met = 0;
    longint     accept_cycle = 0;
    longint     ack_cycle = 0;

    // fields
    bit [47:0]  address = '0;
    int         opcode = 0;
    int         memory_type = 0;
    int         qos = 0;
    int         length = 0;
    int         w0 = 0;
    int         w1 = 0;
    bit [3:0]   first_be = '0;
    bit [3:0]   last_be = '0;
    bit [11:0]  transaction = '0;
    bit [5:0]   source = '0;
    bit [7:0]   poison = '0;
    bit [511:0] line_data = '0;
    bit [63:0]  line_be = '0;

    // reference state
    int         ingress_status = 0;
    int         domain = 0;
    int         position = 0;
    bit [5:0]   target = '0;
    bit [5:0]   agent_id = '0;
    bit         bound = 0;
    int         entry = 0;
    int         sends = 0;
    int         matched_retries = 0;
    bit         cancel_sent = 0;
    int         performs = 0;
    bit         answered = 0;
    int         final_status = 0;
    bit [511:0] read_data = '0;
    bit [7:0]   read_poison = '0;
    bit         mesh_done = 0;
    bit         retired = 0;
    bit         eack_open = 0;
    int         eack_low = 0;
    int         eack_high = 0;
    int         eack_limit = 0;
    bit         early = 0;
    longint     answer_cycle = 0;
    longint     response_cycle = 0;
    bit         ambiguous = 0;
    bit         must_miss = 0;
    bit         converted = 0;

    // resources that the request may hold, and the contention it met
    bit         holds_entry = 0;
    bit         holds_line = 0;
    bit         holds_slot = 0;
    bit         placed = 0;
    bit         refused_waiting = 0;
    string      contention = "";

    function bit [17:0] tag();
      return {header[85:80], header[79:68]};
    endfunction

    function void decode();
      address = header[47:0];
      opcode = int'(header[49:48]);
      memory_type = int'(header[51:50]);
      qos = int'(header[55:52]);
      length = int'(header[59:56]);
      first_be = header[63:60];
      last_be = header[67:64];
      transaction = header[79:68];
      source = header[85:80];
      poison = header[93:86];
      w0 = int'(address[5:2]);
      w1 = w0 + length;
    endfunction

    function int first_half();
      return w0 >> 3;
    endfunction

    function int halves();
      return (w1 >> 3) - (w0 >> 3) + 1;
    endfunction

    // Line-aligned data and enables of a write, from its beats
    function void gather_line();
      int h0 = first_half();
      line_data = '0;
      line_be = '0;
      for (int b = 0; b < beat_data.size(); b++) begin
        if (h0 + b > 1)
          break;
        line_data[256*(h0+b) +: 256] = beat_data[b];
        line_be[32*(h0+b) +: 32] = beat_be[b];
      end
    endfunction

    function bit [63:0] read_mask();
      return word_mask(w0, w1, first_be, (w0 == w1) ? first_be : last_be);
    endfunction

    function string describe();
      return $sformatf("request %0d (tag %05h op %0d addr %012h len %0d)",
                       id, tag(), opcode, address, length + 1);
    endfunction
  endclass

  // Request builders for the tests
  function automatic mha_request build_read(bit [47:0] address, int words, bit [3:0] first_be,
                                            bit [3:0] last_be, int memory_type, int qos,
                                            bit [17:0] tag);
    mha_request r = new;
    r.header = request_header(address, REQ_READ, memory_type, qos, words - 1, first_be, last_be,
                              tag[11:0], tag[17:12], 8'h00);
    r.beat_data.push_back({8{32'hdead_beef}});
    r.beat_be.push_back(32'h0);
    return r;
  endfunction

  // Writes: data and enables are given line-aligned and cut into halves
  function automatic mha_request build_write(bit posted, bit [47:0] address, int words,
                                             bit [511:0] data, bit [63:0] enables,
                                             int memory_type, int qos, bit [7:0] poison,
                                             bit [17:0] tag);
    mha_request r = new;
    int w0 = int'(address[5:2]);
    int w1 = w0 + words - 1;
    r.header = request_header(address, posted ? REQ_POSTED : REQ_NONPOSTED, memory_type, qos,
                              words - 1, 4'h0, 4'h0, tag[11:0], tag[17:12], poison);
    for (int h = (w0 >> 3); h <= (w1 >> 3) && h < 2; h++) begin
      r.beat_data.push_back(data[256*h +: 256]);
      r.beat_be.push_back(enables[32*h +: 32]);
    end
    return r;
  endfunction

endpackage
