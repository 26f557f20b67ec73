// Link controller: unpacks the agent's flits, performs them on a device memory and answers
`timescale 1ns/1ps
module mha_link_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         link_tx_valid,
  output logic         link_tx_ready,
  input  logic [255:0] link_tx_flit,
  output logic [1:0]   link_tx_credit,

  output logic         link_rx_valid,
  output logic [255:0] link_rx_flit,
  input  logic [1:0]   link_rx_credit
);
  import mha_tb_pkg::*;
  import mha_ref_pkg::*;

  localparam int RX_CREDITS = 16;
  localparam longint NEVER = 64'h0fff_ffff_ffff_ffff;

  typedef struct {
    link_msg_t msg;
    longint    ready;
  } answer_t;

  // settings
  int         round_trip = 24;
  int         jitter = 0;
  int         batch = 1;
  int         credit_delay = 4;
  bit         credit_hold[2] = '{0, 0};
  int         ready_stall_percent = 0;
  bit         block_tx = 0;
  int         gap_percent = 0;
  int         skip_percent = 0;
  int         retry_percent = 0;
  int         error_percent = 0;
  int         poison_percent = 0;
  bit         any_domain_order = 0;
  bit         hold_retry[MAX_DOMAINS];
  bit         hold_answers[MAX_DOMAINS];
  byte        plan[MAX_DOMAINS][$];
  mha_random  rng = new(64'h71c3);

  // device memory, filled from the address where never written
  bit [7:0]   memory[bit [47:0]];

  // protocol state
  bit         retry_state[MAX_DOMAINS];
  bit [8:0]   retry_entry[MAX_DOMAINS];
  bit [2:0]   retry_epoch[MAX_DOMAINS];
  int         retry_entries[MAX_DOMAINS];
  bit         retry_odd = 0;
  answer_t    answers[$];
  longint     last_ready[MAX_DOMAINS];

  // flit assembly both ways
  link_msg_t  incoming;
  bit         incoming_mask_due = 0;
  int         incoming_left = 0;
  int         incoming_chunk = 0;
  link_msg_t  outgoing;
  int         outgoing_left = 0;
  int         outgoing_chunk = 0;

  // credits
  int         tx_avail[2] = '{0, 0};
  longint     credit_due[2][$];
  int         rx_held[2] = '{0, 0};
  int         reset_age = 0;
  int         answer_reset_age = 0;
  int         awake_cycles = 0;

  // counts
  int         flits_taken = 0;
  int         flits_sent = 0;
  int         messages_taken = 0;
  int         answers_sent = 0;
  int         retries_sent = 0;
  int         cancels_taken = 0;
  int         masked_messages = 0;
  int         double_retry_flits = 0;
  int         rx_credit_waits[2] = '{0, 0};
  int         tx_stalled_cycles = 0;
  bit         tx_held = 0;
  logic [255:0] tx_held_flit = '0;

  initial begin
    link_tx_ready = 0;
    link_tx_credit = 0;
    link_rx_valid = 0;
    link_rx_flit = '0;
    for (int d = 0; d < MAX_DOMAINS; d++) begin
      hold_retry[d] = 0;
      hold_answers[d] = 0;
      retry_state[d] = 0;
      retry_entry[d] = 0;
      retry_epoch[d] = 0;
      retry_entries[d] = 0;
      last_ready[d] = 0;
    end
  end

  function automatic void seed(int value);
    rng = new(64'(value) * 64'h5bd1 + 64'h71c3);
  endfunction

  function automatic void plan_actions(int d, string actions);
    for (int i = 0; i < actions.len(); i++)
      plan[d].push_back(actions[i]);
  endfunction

  function automatic void grant(int class0, int class1);
    tx_avail[0] += class0;
    tx_avail[1] += class1;
  endfunction

  function automatic void release_answers(int d);
    hold_answers[d] = 0;
    foreach (answers[i])
      if (int'(answers[i].msg.header.domain) == d && answers[i].ready == NEVER)
        answers[i].ready = cycle;
  endfunction

  function automatic bit idle();
    return answers.size() == 0 && incoming_left == 0 && !incoming_mask_due && outgoing_left == 0 &&
           credit_due[0].size() == 0 && credit_due[1].size() == 0 && !link_rx_valid;
  endfunction

  function automatic bit [7:0] read_byte(bit [47:0] address);
    if (memory.exists(address))
      return memory[address];
    return address[7:0] ^ address[15:8] ^ {address[19:16], address[23:20]} ^ 8'h5a;
  endfunction

  function automatic bit [511:0] read_line(bit [47:0] address);
    bit [511:0] line;
    for (int i = 0; i < 64; i++)
      line[8*i +: 8] = read_byte({address[47:6], 6'(i)});
    return line;
  endfunction

  // answers

  function automatic void answer(link_msg_t request, bit [3:0] opcode, bit [1:0] status,
                                 bit [511:0] line);
    answer_t a;
    int d = int'(request.header.domain);
    a.msg.header = '0;
    a.msg.header.opcode = opcode;
    a.msg.header.target = request.header.source;
    a.msg.header.source = request.header.target;
    a.msg.header.transaction = request.header.transaction;
    a.msg.header.length = request.header.length;
    a.msg.header.first_be = request.header.first_be;
    a.msg.header.last_be = request.header.last_be;
    a.msg.header.memory_type = request.header.memory_type;
    a.msg.header.qos = request.header.qos;
    a.msg.header.domain = request.header.domain;
    a.msg.header.address = request.header.address;
    a.msg.header.status = status;
    a.msg.has_mask = 0;
    a.msg.mask_slot = '0;
    a.msg.line = line;
    a.msg.cycle = cycle;
    a.msg.bogus = 0;
    if (opcode == MSG_COMPLETION_DATA && rng.chance(poison_percent)) begin
      bit [63:0] mask = msg_mask(request.header);
      for (int g = 0; g < 8; g++)
        a.msg.header.poison[g] = (mask[8*g +: 8] != 0) && rng.chance(50);
    end
    a.ready = cycle + round_trip + ((jitter > 0) ? rng.range(0, jitter) : 0);
    if (a.ready < last_ready[d])
      a.ready = last_ready[d];
    if (batch > 1)
      a.ready = ((a.ready + batch - 1) / batch) * batch;
    last_ready[d] = a.ready;
    if (hold_answers[d])
      a.ready = NEVER;
    answers.push_back(a);
  endfunction

  // A completion for an entry that names no live request
  function automatic void inject_unexpected(int entry);
    answer_t a;
    a.msg.header = '0;
    a.msg.header.opcode = MSG_COMPLETION;
    a.msg.header.transaction = {3'd0, 9'(entry)};
    a.msg.header.length = 5'd1;
    a.msg.has_mask = 0;
    a.msg.mask_slot = '0;
    a.msg.line = '0;
    a.msg.cycle = cycle;
    a.msg.bogus = 1;
    a.ready = cycle;
    answers.push_back(a);
  endfunction

  function automatic byte next_action(int d, bit [8:0] entry);
    if (hold_retry[d])
      return "R";
    if (retry_entries[d] > 0 && entry[0] == retry_odd) begin
      retry_entries[d]--;
      return "R";
    end
    if (plan[d].size() != 0)
      return plan[d].pop_front();
    if (rng.chance(retry_percent))
      return "R";
    if (rng.chance(error_percent))
      return "E";
    return "P";
  endfunction

  // The link's rules for one message
  function automatic void message_in(link_msg_t m);
    int d = int'(m.header.domain);
    bit [8:0] entry = m.header.transaction[8:0];
    bit [2:0] epoch = m.header.transaction[11:9];
    byte action;
    messages_taken++;
    model.link_message(m);
    if (d >= MAX_DOMAINS)
      return;

    // The retry state matches on domain and entry, and the epoch only has to follow
    if (m.header.opcode == MSG_CANCEL) begin
      cancels_taken++;
      if (!pass(retry_state[d] && retry_entry[d] == entry))
        fail($sformatf("cancel of entry %0d in domain %0d, which the link is not retrying", entry, d));
      else if (!pass(epoch == retry_epoch[d] + 3'd1))
        fail($sformatf("cancel of entry %0d in domain %0d has epoch %0d, the retried one had %0d",
                       entry, d, epoch, retry_epoch[d]));
      retry_state[d] = 0;
      answer(m, MSG_COMPLETION, 2'd2, '0);
      return;
    end
    if (retry_state[d] && retry_entry[d] != entry) begin
      retries_sent++;
      answer(m, MSG_RETRY, 2'd0, '0);
      return;
    end
    if (retry_state[d] && !pass(epoch == retry_epoch[d] + 3'd1))
      fail($sformatf("resend of entry %0d in domain %0d has epoch %0d, the retried one had %0d",
                     entry, d, epoch, retry_epoch[d]));
    retry_state[d] = 0;

    action = next_action(d, entry);
    if (action == "R") begin
      retry_state[d] = 1;
      retry_entry[d] = entry;
      retry_epoch[d] = epoch;
      retries_sent++;
      answer(m, MSG_RETRY, 2'd0, '0);
      return;
    end

    model.link_perform(m);
    if (m.header.opcode == MSG_READ) begin
      bit [511:0] line = read_line(m.header.address);
      bit [511:0] data = '0;
      int first = msg_first_chunk(m.header);
      int last = msg_last_word(m.header) >> 2;
      for (int c = first; c <= last && c < 4; c++)
        data[128*c +: 128] = line[128*c +: 128];
      answer(m, MSG_COMPLETION_DATA, (action == "E") ? 2'd1 : 2'd0, data);
    end else begin
      if (action != "E") begin
        bit [63:0] mask = m.has_mask ? m.mask_slot[63:0] : msg_mask(m.header);
        for (int i = 0; i < 64; i++)
          if (mask[i])
            memory[{m.header.address[47:6], 6'(i)}] = m.line[8*i +: 8];
      end
      answer(m, MSG_COMPLETION, (action == "E") ? 2'd1 : 2'd0, '0);
    end
  endfunction

  function automatic void slot_in(bit [127:0] slot);
    msg_header_t h;
    int c;
    int slots;
    if (incoming_mask_due) begin
      incoming.mask_slot = slot;
      incoming_mask_due = 0;
      if (incoming_left == 0)
        message_in(incoming);
      return;
    end
    if (incoming_left > 0) begin
      if (incoming_chunk < 4)
        incoming.line[128*incoming_chunk +: 128] = slot;
      incoming_chunk++;
      incoming_left--;
      if (incoming_left == 0)
        message_in(incoming);
      return;
    end
    h = msg_header_t'(slot);
    if (h.opcode == MSG_EMPTY)
      return;
    if (!pass(msg_known(h.opcode) && h.opcode < MSG_COMPLETION)) begin
      fail($sformatf("agent sent a slot with opcode %0d", h.opcode));
      return;
    end
    c = msg_class(h.opcode);
    if (!pass(tx_avail[c] > 0))
      fail($sformatf("agent sent a class %0d message without a transmit credit", c));
    else
      tx_avail[c]--;
    credit_due[c].push_back(cycle + credit_delay);
    incoming.header = h;
    incoming.has_mask = msg_mask_slot(h);
    incoming.mask_slot = '0;
    incoming.line = '0;
    incoming.cycle = cycle;
    incoming.bogus = 0;
    incoming_mask_due = incoming.has_mask;
    if (incoming.has_mask)
      masked_messages++;
    slots = msg_data_slots(h);
    if (!pass(msg_last_word(h) <= 15 && h.length != 0 && h.length <= 16))
      fail($sformatf("agent message with address %012h and length %0d leaves its line",
                     h.address, h.length));
    if (slots == 0 && !incoming_mask_due)
      message_in(incoming);
    else begin
      incoming_left = slots;
      incoming_chunk = msg_first_chunk(h);
    end
  endfunction

  // Oldest answer that may go now, keeping each domain's answers in order. With
  // any_domain_order the first ready answer of a domain drawn at random goes instead,
  // since answers of different domains are unordered.
  function automatic int pick();
    bit blocked[MAX_DOMAINS];
    bit [1:0] waiting_credit = 2'b00;
    int ready_heads[$];
    for (int d = 0; d < MAX_DOMAINS; d++)
      blocked[d] = 0;
    foreach (answers[i]) begin
      int d = int'(answers[i].msg.header.domain);
      int c = msg_class(answers[i].msg.header.opcode);
      if (answers[i].msg.bogus) begin
        if (rx_held[c] > 0)
          return i;
        continue;
      end
      if (blocked[d])
        continue;
      if (answers[i].ready <= cycle && rx_held[c] > 0) begin
        if (!any_domain_order)
          return i;
        ready_heads.push_back(i);
      end else if (answers[i].ready <= cycle)
        waiting_credit[c] = 1;
      blocked[d] = 1;
    end
    if (ready_heads.size() > 0)
      return ready_heads[rng.range(0, ready_heads.size() - 1)];
    for (int c = 0; c < 2; c++)
      if (waiting_credit[c])
        rx_credit_waits[c]++;
    return -1;
  endfunction

  // Both directions draw from one generator, so they run in one process to keep the
  // order of the draws, and with it every seeded run, fixed.
  always @(posedge clk) begin
    // receive side: flits from the agent
    if (!rst_n) begin
      reset_age++;
      incoming_left = 0;
      incoming_mask_due = 0;
      tx_avail[0] = 0;
      tx_avail[1] = 0;
      credit_due[0].delete();
      credit_due[1].delete();
      tx_held = 0;
      for (int d = 0; d < MAX_DOMAINS; d++)
        retry_state[d] = 0;
      link_tx_ready <= 0;
      link_tx_credit <= 2'b00;
      if (reset_age >= 4 && !pass(!link_tx_valid))
        fail("link_tx_valid during core reset");
    end else begin
      bit [1:0] returned;
      returned = 2'b00;
      reset_age = 0;
      if (tx_held && !pass(link_tx_valid === 1'b1 && link_tx_flit === tx_held_flit))
        fail("transmit flit changed while link_tx_ready was low");
      if (link_tx_valid && link_tx_ready) begin
        flits_taken++;
        slot_in(link_tx_flit[127:0]);
        slot_in(link_tx_flit[255:128]);
      end
      if (link_tx_valid && !link_tx_ready)
        tx_stalled_cycles++;
      tx_held = link_tx_valid && !link_tx_ready;
      tx_held_flit = link_tx_flit;
      link_tx_ready <= !block_tx && !rng.chance(ready_stall_percent);

      for (int c = 0; c < 2; c++)
        if (!credit_hold[c] && credit_due[c].size() != 0 && credit_due[c][0] <= cycle) begin
          void'(credit_due[c].pop_front());
          tx_avail[c]++;
          returned[c] = 1;
        end
      link_tx_credit <= returned;
    end

    // transmit side: answers to the agent
    if (!rst_n) begin
      answers.delete();
      outgoing_left = 0;
      rx_held[0] = 0;
      rx_held[1] = 0;
      link_rx_valid <= 0;
      link_rx_flit <= '0;
      awake_cycles = 0;
      answer_reset_age++;
      if (answer_reset_age >= 4 && !pass(link_rx_credit == 2'b00))
        fail("link_rx_credit during core reset");
      // a credit granted while the link controller is still in reset would be lost
      if (core_rst_n && !pass(link_rx_credit == 2'b00))
        fail($sformatf("link_rx_credit %b while the link controller is in reset", link_rx_credit));
    end else begin
      bit [127:0] slots[2];
      bit any;
      int retry_domain[2];
      any = 0;
      retry_domain = '{-1, -1};
      answer_reset_age = 0;
      awake_cycles++;
      if (awake_cycles > 8 && !pass(!$isunknown({link_tx_valid, link_rx_credit})))
        fail("link control output unknown after reset");
      for (int c = 0; c < 2; c++)
        if (link_rx_credit[c]) begin
          rx_held[c]++;
          if (!pass(rx_held[c] <= RX_CREDITS))
            fail($sformatf("agent granted %0d receive credits of class %0d", rx_held[c], c));
        end
      if (rng.chance(gap_percent)) begin
        link_rx_valid <= 0;
      end else begin
        for (int s = 0; s < 2; s++) begin
          int index;
          slots[s] = '0;
          if (outgoing_left > 0) begin
            slots[s] = outgoing.line[128*outgoing_chunk +: 128];
            outgoing_chunk++;
            outgoing_left--;
            any = 1;
            continue;
          end
          if (rng.chance(skip_percent))
            continue;
          index = pick();
          if (index < 0)
            continue;
          outgoing = answers[index].msg;
          answers.delete(index);
          rx_held[msg_class(outgoing.header.opcode)]--;
          slots[s] = outgoing.header;
          any = 1;
          answers_sent++;
          model.link_answer(outgoing);
          if (outgoing.header.opcode == MSG_RETRY)
            retry_domain[s] = int'(outgoing.header.domain);
          outgoing_left = msg_data_slots(outgoing.header);
          outgoing_chunk = msg_first_chunk(outgoing.header);
        end
        if (retry_domain[0] >= 0 && retry_domain[0] == retry_domain[1])
          double_retry_flits++;
        link_rx_valid <= any;
        link_rx_flit <= {slots[1], slots[0]};
        if (any)
          flits_sent++;
      end
    end
  end

endmodule
