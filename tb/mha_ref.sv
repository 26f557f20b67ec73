// Reference model: what the mesh and the link must see for the requests accepted
`timescale 1ns/1ps
package mha_ref_pkg;
  import mha_tb_pkg::*;
  import mha_ref_regs_pkg::*;

  // Latest early acknowledge outside contention, in cycles after the last beat is taken
  localparam int EARLY_ACK_BOUND = 4;

  // Resources that allocation can run out of
  localparam int TRACKER_ENTRIES = 512;
  localparam int WRITE_LINES = 256;
  localparam int MASK_SLOTS = 4;
  localparam int REFUSED_PLACES = 4;

  class mha_ref;
    mha_ref_regs regs;
    int          domains = 32;
    int          next_id = 0;

    // live requests
    mha_request  by_tag[bit [17:0]];
    mha_request  by_entry[int];
    mha_request  in_domain[MAX_DOMAINS][$];
    int          next_position[MAX_DOMAINS];
    int          live[MAX_DOMAINS];
    int          live_total = 0;

    // transmit order per domain
    bit [2:0]    pass_epoch[MAX_DOMAINS];
    bit [2:0]    agent_epoch[MAX_DOMAINS];
    int          next_send[MAX_DOMAINS];
    bit          rewind[MAX_DOMAINS];
    int          rewind_position[MAX_DOMAINS];
    bit          cancel_due[MAX_DOMAINS];
    bit          cancel_allowed[MAX_DOMAINS];

    // Early-acknowledge count per domain, bounded from what the ports show
    int          early_live[MAX_DOMAINS];
    mha_request  open_writes[MAX_DOMAINS][$];
    longint      draining[MAX_DOMAINS][$];
    int          drain_cycles = 400;

    bit          ack_latency_check = 0;
    int          latency_checks = 0;

    // Bound of the mesh write credits, kept in every run. An early acknowledge either
    // counts against it or is exempted for the contention that its write met.
    bit          commit_open = 0;
    longint      commit_closed_cycle = -1000;
    int          bounded_acks = 0;
    int          delayed_bounded_acks = 0;
    longint      worst_bounded_latency = 0;
    int          exempted_acks[string];

    // Tracker entries, write-buffer lines and mask slots that may be held. A request
    // counts from acceptance until its response on mesh_rsp or, acknowledged early, until
    // drain_cycles after the link completes it, since no port shows its retirement.
    int          entries_held = 0;
    int          lines_held = 0;
    int          slots_held = 0;
    int          gapped_unplaced = 0;
    mha_request  releasing[$];

    // Refused requests whose response has not been on mesh_rsp yet
    int          refused_waiting = 0;

    // A commit on its way through the register port, and the requests it may have met
    int          window_domain = -1;
    mha_request  window_requests[$];
    int          commits_refused = 0;
    int          commits_taken = 0;
    longint      matched_cycles[$];

    // counts
    int          accepted = 0;
    int          ingress_errors = 0;
    int          sent = 0;
    int          resent = 0;
    int          performed = 0;
    int          retries_matched = 0;
    int          retries_stale = 0;
    int          cancels = 0;
    int          stale_completions = 0;
    int          early_acks = 0;
    int          late_acks = 0;
    int          responses = 0;
    int          reads_in_link = 0;
    int          max_reads_in_link = 0;
    int          max_live = 0;

    function new();
      regs = new;
      core_reset();
    endfunction

    function void core_reset();
      regs.reset();
      regs.domains = domains;
      by_tag.delete();
      by_entry.delete();
      for (int d = 0; d < MAX_DOMAINS; d++) begin
        in_domain[d].delete();
        open_writes[d].delete();
        draining[d].delete();
        next_position[d] = 0;
        live[d] = 0;
        pass_epoch[d] = 0;
        agent_epoch[d] = 0;
        next_send[d] = 0;
        rewind[d] = 0;
        rewind_position[d] = 0;
        cancel_due[d] = 0;
        cancel_allowed[d] = 0;
        early_live[d] = 0;
      end
      live_total = 0;
      reads_in_link = 0;
      entries_held = 0;
      lines_held = 0;
      slots_held = 0;
      gapped_unplaced = 0;
      releasing.delete();
      refused_waiting = 0;
    endfunction

    function void set_domains(int count);
      domains = count;
      regs.domains = count;
    endfunction

    function bit quiet();
      if (by_tag.size() != 0 || by_entry.size() != 0 || live_total != 0)
        return 0;
      for (int d = 0; d < MAX_DOMAINS; d++)
        if (in_domain[d].size() != 0)
          return 0;
      return 1;
    endfunction

    function int outstanding();
      return by_tag.size() + live_total;
    endfunction

    function bit [MAX_DOMAINS-1:0] busy();
      bit [MAX_DOMAINS-1:0] value = '0;
      for (int d = 0; d < MAX_DOMAINS; d++)
        value[d] = live[d] != 0;
      return value;
    endfunction

    function mha_request find(int d, int position);
      for (int i = 0; i < in_domain[d].size(); i++)
        if (in_domain[d][i].position == position)
          return in_domain[d][i];
      return null;
    endfunction

    function void drop(ref mha_request list[$], mha_request r);
      foreach (list[i])
        if (list[i] == r) begin
          list.delete(i);
          return;
        end
    endfunction

    function int draining_count(int d);
      while (draining[d].size() != 0 && draining[d][0] + drain_cycles < cycle)
        void'(draining[d].pop_front());
      return draining[d].size();
    endfunction

    // Resources of a request that passed its checks
    function void take_resources(mha_request r);
      r.holds_entry = 1;
      entries_held++;
      if (r.opcode == REQ_READ)
        return;
      r.holds_line = 1;
      lines_held++;
      if (needs_mask_slot(r.line_be, r.w0, r.w1)) begin
        r.holds_slot = 1;
        slots_held++;
        gapped_unplaced++;
      end
    endfunction

    // Allocated for sure once it reaches the link or is acknowledged early
    function void mark_placed(mha_request r);
      if (!r.placed && r.holds_slot)
        gapped_unplaced--;
      r.placed = 1;
    endfunction

    function void release_resources(mha_request r);
      mark_placed(r);
      if (r.holds_entry)
        entries_held--;
      if (r.holds_line)
        lines_held--;
      if (r.holds_slot)
        slots_held--;
      r.holds_entry = 0;
      r.holds_line = 0;
      r.holds_slot = 0;
    endfunction

    function void drain_releases();
      while (releasing.size() != 0 && releasing[0].answer_cycle + drain_cycles < cycle)
        release_resources(releasing.pop_front());
    endfunction

    // Refused requests ahead, counting those of a commit's window that may still turn
    // into decode misses
    function int refused_ahead();
      int count = refused_waiting;
      foreach (window_requests[i])
        if (window_requests[i].ambiguous && !window_requests[i].converted &&
            window_requests[i].sends == 0 && !window_requests[i].mesh_done)
          count++;
      return count;
    endfunction

    // Allocation that a write may wait for, as far as the moment its last beat is taken
    // shows it: a resource used up for this write or for an earlier request that may still
    // wait for it. Only earlier requests can take a resource before this one. A refused
    // request ahead waits only when the four places hold older refused requests, so five
    // must still be waiting for mesh_rsp.
    function string contention_at_accept(mha_request r);
      bit gapped = needs_mask_slot(r.line_be, r.w0, r.w1);
      drain_releases();
      if (entries_held >= TRACKER_ENTRIES - domains)
        return "tracker entries used up";
      if (lines_held >= WRITE_LINES)
        return "write-buffer lines used up";
      if (gapped ? slots_held >= MASK_SLOTS : (slots_held > MASK_SLOTS && gapped_unplaced > 0))
        return "mask slots used up";
      if (refused_ahead() > REFUSED_PLACES)
        return "refused-request queue full";
      return "";
    endfunction

    // Request checks in the order of the specification, 0 when the request passes
    function int ingress_check(mha_request r);
      int beats;
      bit [63:0] allowed;
      if (r.opcode == REQ_RESERVED || r.w1 > 15)
        return RSP_REQUEST_ERROR;
      beats = (r.opcode == REQ_READ) ? 1 : r.halves();
      if (r.beat_data.size() != beats)
        return RSP_REQUEST_ERROR;
      if (r.opcode == REQ_READ) begin
        if (r.first_be == 0 || (r.length > 0 && r.last_be == 0))
          return RSP_REQUEST_ERROR;
        return RSP_OK;
      end
      allowed = word_mask(r.w0, r.w1, 4'hf, 4'hf);
      if ((r.line_be & ~allowed) != 0)
        return RSP_REQUEST_ERROR;
      if (r.line_be[4*r.w0 +: 4] == 0 || r.line_be[4*r.w1 +: 4] == 0)
        return RSP_REQUEST_ERROR;
      return RSP_OK;
    endfunction

    // Mesh side

    function void accept(mha_request r);
      bit [17:0] tag;
      int d;
      r.id = next_id++;
      r.accept_cycle = cycle;
      r.commit_met = commit_open;
      r.decode();
      r.gather_line();
      accepted++;
      tag = r.tag();
      if (by_tag.exists(tag))
        fail($sformatf("testbench reused live tag %05h", tag));
      by_tag[tag] = r;

      r.ingress_status = ingress_check(r);
      d = -1;
      if (r.ingress_status == RSP_OK) begin
        d = regs.decode(r.address[47:12]);
        if (d < 0)
          r.ingress_status = RSP_DECODE_MISS;
      end
      if (r.ingress_status != RSP_OK) begin
        ingress_errors++;
        r.refused_waiting = 1;
        refused_waiting++;
        r.answered = 1;
        r.final_status = r.ingress_status;
        if (r.ingress_status == RSP_DECODE_MISS)
          regs.status[ST_DECODE_MISS] = 1;
        else
          regs.status[ST_REQUEST_ERROR] = 1;
        return;
      end

      if (d == window_domain) begin
        r.ambiguous = 1;
        window_requests.push_back(r);
      end
      r.domain = d;
      r.target = regs.active_target[d];
      r.agent_id = regs.agent_id;
      r.position = next_position[d]++;
      in_domain[d].push_back(r);
      live[d]++;
      live_total++;
      if (live_total > max_live)
        max_live = live_total;

      if (r.opcode == REQ_POSTED)
        r.contention = contention_at_accept(r);
      take_resources(r);

      if (r.opcode == REQ_POSTED && r.memory_type != 0) begin
        r.eack_open = 1;
        r.eack_limit = int'(regs.eack_limit[d]);
        r.eack_low = early_live[d];
        r.eack_high = early_live[d] + open_writes[d].size() + draining_count(d);
        open_writes[d].push_back(r);
      end
    endfunction

    function void retire(mha_request r);
      if (r.retired)
        return;
      r.retired = 1;
      if (r.ingress_status == RSP_OK) begin
        live[r.domain]--;
        live_total--;
      end
    endfunction

    function void mesh_finish(mha_request r);
      r.mesh_done = 1;
      if (r.refused_waiting)
        refused_waiting--;
      r.refused_waiting = 0;
      by_tag.delete(r.tag());
      if (r.answered)
        retire(r);
    endfunction

    function void mesh_ack(bit [18:0] value);
      bit [17:0] tag = value[17:0];
      bit error = value[18];
      mha_request r;
      longint latency;
      string reason;
      if (!by_tag.exists(tag)) begin
        fail($sformatf("acknowledge %05h names no request awaiting one", tag));
        return;
      end
      r = by_tag[tag];
      if (!pass(r.opcode == REQ_POSTED || r.opcode == REQ_RESERVED))
        fail($sformatf("acknowledge of %s, which is not a posted write", r.describe()));

      // mesh_ack carries early acknowledges only
      if (!pass(r.ingress_status == RSP_OK && !r.answered)) begin
        fail($sformatf("acknowledge on mesh_ack of %s after it %s, so not an early one",
                       r.describe(), r.ingress_status != RSP_OK ? "failed its checks" :
                       "completed on the link"));
        mesh_finish(r);
        return;
      end
      r.ack_cycle = cycle;
      latency = cycle - r.accept_cycle;
      // A commit's decision cycle holds the decoder. It falls somewhere in the commit's
      // register access, so every write in the agent during that access is exempted.
      if (!r.queue_decided || !r.ingress_empty)
        reason = "ingress queue busy";
      else if (r.contention != "")
        reason = r.contention;
      else if (r.commit_met || commit_open || commit_closed_cycle >= r.accept_cycle)
        reason = "CONTROL commit";
      else
        reason = "";
      r.contention = reason;
      if (!pass(r.eack_open))
        fail($sformatf("early acknowledge of %s, whose memory type %0d forbids it",
                       r.describe(), r.memory_type));
      else if (!pass(r.eack_low < r.eack_limit))
        fail($sformatf("early acknowledge of %s with at least %0d outstanding, EACK_LIMIT %0d",
                       r.describe(), r.eack_low, r.eack_limit));
      if (!pass(!error))
        fail($sformatf("early acknowledge of %s has the error bit set", r.describe()));
      if (ack_latency_check && r.isolated && reason == "")
        latency_checks++;
      if (ack_latency_check && r.isolated && reason == "" && !pass(latency == 3))
        fail($sformatf("early acknowledge of %s with an empty ingress queue after %0d cycles, not 3 (%0d requests live)",
                       r.describe(), latency, live_total));
      if (reason == "") begin
        bounded_acks++;
        if (latency > 3)
          delayed_bounded_acks++;
        if (latency > worst_bounded_latency)
          worst_bounded_latency = latency;
        if (!pass(latency <= EARLY_ACK_BOUND))
          fail($sformatf("early acknowledge of %s after %0d cycles outside contention, more than %0d",
                         r.describe(), latency, EARLY_ACK_BOUND));
      end else if (exempted_acks.exists(reason))
        exempted_acks[reason]++;
      else
        exempted_acks[reason] = 1;
      mark_placed(r);
      if (r.eack_open)
        close_early(r);
      r.early = 1;
      early_acks++;
      mesh_finish(r);
    endfunction

    function void close_early(mha_request r);
      int d = r.domain;
      drop(open_writes[d], r);
      r.eack_open = 0;
      early_live[d]++;
      for (int i = 0; i < open_writes[d].size(); i++)
        if (open_writes[d][i].id > r.id)
          open_writes[d][i].eack_low++;
    endfunction

    function void mesh_response(bit [63:0] header, bit [255:0] data[$]);
      bit [17:0] tag = {header[17:12], header[11:0]};
      mha_request r;
      bit has_data;
      int expected_beats;
      int byte_index;
      responses++;
      if (!by_tag.exists(tag)) begin
        fail($sformatf("response %05h names no request awaiting one", tag));
        return;
      end
      r = by_tag[tag];
      if (!r.answered && r.ambiguous && header[20:18] == 3'(RSP_DECODE_MISS) && r.sends == 0)
        resolve_miss(r);
      if (!pass(!(r.opcode == REQ_POSTED && r.early)))
        fail($sformatf("response to %s, which was acknowledged early", r.describe()));
      if (!pass(r.answered)) begin
        fail($sformatf("response to %s before the link completed it", r.describe()));
        return;
      end
      has_data = r.opcode == REQ_READ && r.final_status == RSP_OK;
      if (!pass(int'(header[20:18]) == r.final_status))
        fail($sformatf("response to %s has status %0d, expected %0d", r.describe(),
                       header[20:18], r.final_status));
      if (!pass(header[21] == has_data))
        fail($sformatf("response to %s has has_data %0d", r.describe(), header[21]));
      if (!pass(int'(header[25:22]) == r.length && int'(header[29:26]) == r.w0))
        fail($sformatf("response to %s has length %0d first_word %0d", r.describe(),
                       header[25:22], header[29:26]));
      if (!pass(header[63:38] == 0))
        fail($sformatf("response to %s has reserved bits %h", r.describe(), header[63:38]));
      expected_beats = has_data ? r.halves() : 1;
      if (!pass(data.size() == expected_beats))
        fail($sformatf("response to %s has %0d beats, expected %0d", r.describe(), data.size(),
                       expected_beats));
      else if (has_data) begin
        bit [63:0] mask = r.read_mask();
        bit [511:0] seen = '0;
        for (int b = 0; b < data.size(); b++)
          seen[256*(r.first_half()+b) +: 256] = data[b];
        byte_index = line_diff(seen, r.read_data, mask);
        if (!pass(byte_index < 0))
          fail($sformatf("response to %s: byte %0d is %02h, the link returned %02h", r.describe(),
                         byte_index, seen[8*byte_index +: 8], r.read_data[8*byte_index +: 8]));
        if (!pass(header[37:30] == r.read_poison))
          fail($sformatf("response to %s has poison %02h, the link returned %02h", r.describe(),
                         header[37:30], r.read_poison));
      end
      if (r.opcode == REQ_READ && r.sends > 0)
        reads_in_link--;
      if (r.opcode == REQ_POSTED)
        late_acks++;
      r.response_cycle = cycle;
      release_resources(r);
      mesh_finish(r);
    endfunction

    // A request met a commit that moved its address away, and the agent decoded it
    // under the new ranges: it was never in the domain.
    function void resolve_miss(mha_request r);
      int d = r.domain;
      drop(in_domain[d], r);
      foreach (in_domain[d][i])
        if (in_domain[d][i].position > r.position)
          in_domain[d][i].position--;
      next_position[d]--;
      live[d]--;
      live_total--;
      if (r.eack_open) begin
        drop(open_writes[d], r);
        r.eack_open = 0;
      end
      release_resources(r);
      r.converted = 1;
      r.ingress_status = RSP_DECODE_MISS;
      r.answered = 1;
      r.final_status = RSP_DECODE_MISS;
      ingress_errors++;
      regs.status[ST_DECODE_MISS] = 1;
    endfunction

    // Requests decoded into domain d from now until the commit is answered may meet it
    function void open_commit(int d);
      window_domain = d;
      window_requests.delete();
    endfunction

    // The commit's answer: refused only if a request held the domain, and taken
    // only if every request that met it was decoded under the new ranges
    function void close_commit(int d, bit enable, bit error);
      bit [MAX_DOMAINS-1:0] strict = busy();
      int met = 0;
      foreach (window_requests[i])
        if (!window_requests[i].retired)
          met++;
      if (live[d] == met)
        strict[d] = 0;
      if (error) begin
        if (!pass(regs.commit_refused(d, enable, busy())))
          fail($sformatf("commit of domain %0d refused with no request in the domain", d));
        regs.status[ST_COMMIT_REFUSED] = 1;
        commits_refused++;
        foreach (window_requests[i]) begin
          if (!pass(!window_requests[i].converted))
            fail($sformatf("commit of domain %0d refused, but %s was decoded under the new ranges",
                           d, window_requests[i].describe()));
          window_requests[i].ambiguous = 0;
        end
      end else begin
        if (!pass(!regs.commit_refused(d, enable, strict)))
          fail($sformatf("commit of domain %0d taken while a request accepted before the commit held it",
                         d));
        void'(regs.commit(d, enable, '0));
        commits_taken++;
        foreach (window_requests[i]) begin
          mha_request q = window_requests[i];
          if (!pass(q.converted || q.sends == 0))
            fail($sformatf("commit of domain %0d taken, but %s went to the link under the old range",
                           d, q.describe()));
          else if (!q.converted) begin
            q.must_miss = 1;
            if (!q.mesh_done && !q.refused_waiting) begin
              q.refused_waiting = 1;
              refused_waiting++;
            end
          end
        end
      end
      window_domain = -1;
      window_requests.delete();
    endfunction

    // Link side

    function void link_message(link_msg_t m);
      msg_header_t h = m.header;
      int d = int'(h.domain);
      if (!pass(d < domains)) begin
        fail($sformatf("link message with domain %0d", d));
        return;
      end
      if (h.opcode == MSG_CANCEL)
        link_cancel(m);
      else if (h.opcode inside {MSG_READ, MSG_POSTED, MSG_NONPOSTED})
        link_request(m);
      else
        fail($sformatf("agent sent link opcode %0d", h.opcode));
    endfunction

    function void link_request(link_msg_t m);
      msg_header_t h = m.header;
      int d = int'(h.domain);
      bit [2:0] epoch = h.transaction[11:9];
      int entry = int'(h.transaction[8:0]);
      mha_request r;

      if (rewind[d] && epoch == agent_epoch[d] && epoch != pass_epoch[d]) begin
        r = find(d, rewind_position[d]);
        if (r != null && !pass(!cancel_due[d]))
          fail($sformatf("%s sent again where RETRY_LIMIT called for a cancel", r.describe()));
        pass_epoch[d] = epoch;
        next_send[d] = rewind_position[d];
        rewind[d] = 0;
      end else if (!pass(epoch == pass_epoch[d])) begin
        fail($sformatf("domain %0d message for entry %0d has epoch %0d, expected %0d%s", d,
                       entry, epoch, pass_epoch[d], rewind[d] ? " or a restart" : ""));
        return;
      end

      r = find(d, next_send[d]);
      if (r == null) begin
        fail($sformatf("domain %0d message for entry %0d with no accepted request left to send",
                       d, entry));
        return;
      end
      next_send[d]++;
      if (!pass(!r.must_miss))
        fail($sformatf("%s went to the link under the old range of domain %0d after its commit was taken",
                       r.describe(), d));
      if (!pass(!r.cancel_sent))
        fail($sformatf("%s sent after its cancel", r.describe()));
      if (!r.bound) begin
        if (by_entry.exists(entry))
          fail($sformatf("entry %0d given to %s while it holds %s", entry, r.describe(),
                         by_entry[entry].describe()));
        r.bound = 1;
        r.entry = entry;
        by_entry[entry] = r;
      end else if (!pass(r.entry == entry)) begin
        fail($sformatf("domain %0d: expected %s (entry %0d) next, got entry %0d", d,
                       r.describe(), r.entry, entry));
        return;
      end
      r.sends++;
      if (r.sends == 1) begin
        sent++;
        mark_placed(r);
        if (r.opcode == REQ_READ) begin
          reads_in_link++;
          if (reads_in_link > max_reads_in_link)
            max_reads_in_link = reads_in_link;
        end
      end else
        resent++;
      check_fields(r, m);
    endfunction

    function void check_fields(mha_request r, link_msg_t m);
      msg_header_t h = m.header;
      bit [3:0] opcode = (r.opcode == REQ_READ) ? MSG_READ :
                         (r.opcode == REQ_POSTED) ? MSG_POSTED : MSG_NONPOSTED;
      bit [3:0] first_be;
      bit [3:0] last_be;
      int byte_index;
      if (r.opcode == REQ_READ) begin
        first_be = r.first_be;
        last_be = (r.length == 0) ? r.first_be : r.last_be;
      end else begin
        first_be = r.line_be[4*r.w0 +: 4];
        last_be = r.line_be[4*r.w1 +: 4];
      end
      if (!pass(h.opcode == opcode && h.target == r.target && h.source == r.agent_id &&
                h.domain == 6'(r.domain)))
        fail($sformatf("%s: message opcode %0d target %0d source %0d domain %0d, expected %0d %0d %0d %0d",
                       r.describe(), h.opcode, h.target, h.source, h.domain, opcode, r.target,
                       r.agent_id, r.domain));
      if (!pass(int'(h.length) == r.length + 1 && h.first_be == first_be && h.last_be == last_be))
        fail($sformatf("%s: message length %0d enables %h/%h, expected %0d %h/%h", r.describe(),
                       h.length, h.first_be, h.last_be, r.length + 1, first_be, last_be));
      if (!pass(int'(h.memory_type) == r.memory_type && int'(h.qos) == r.qos))
        fail($sformatf("%s: message memory type %0d qos %0d", r.describe(), h.memory_type, h.qos));
      if (!pass(h.address == {r.address[47:2], 2'b00}))
        fail($sformatf("%s: message address %012h", r.describe(), h.address));
      if (!pass(h.poison == ((r.opcode == REQ_READ) ? 8'h00 : r.poison)))
        fail($sformatf("%s: message poison %02h", r.describe(), h.poison));
      if (!pass(h.reserved == 0))
        fail($sformatf("%s: message reserved bits %h", r.describe(), h.reserved));
      if (r.opcode == REQ_READ) begin
        if (!pass(!h.byte_mask))
          fail($sformatf("%s: read message with byte_mask set", r.describe()));
      end else if (!pass(h.byte_mask == needs_mask_slot(r.line_be, r.w0, r.w1)))
        fail($sformatf("%s: byte_mask %0d, but the middle words are %s", r.describe(), h.byte_mask,
                       h.byte_mask ? "fully enabled" : "not fully enabled"));
      else if (h.byte_mask && !pass(m.mask_slot == {64'h0, r.line_be}))
        fail($sformatf("%s: mask slot %032h, the request enables %016h", r.describe(), m.mask_slot,
                       r.line_be));
      if (r.opcode != REQ_READ) begin
        byte_index = line_diff(m.line, r.line_data, r.line_be);
        if (!pass(byte_index < 0))
          fail($sformatf("%s: message data byte %0d is %02h, expected %02h", r.describe(),
                         byte_index, m.line[8*byte_index +: 8], r.line_data[8*byte_index +: 8]));
      end
    endfunction

    function void link_cancel(link_msg_t m);
      msg_header_t h = m.header;
      int d = int'(h.domain);
      bit [2:0] epoch = h.transaction[11:9];
      int entry = int'(h.transaction[8:0]);
      mha_request r;
      if (!pass(rewind[d])) begin
        fail($sformatf("cancel of entry %0d in domain %0d with no retry to answer", entry, d));
        return;
      end
      r = find(d, rewind_position[d]);
      if (r == null || !pass(r.entry == entry)) begin
        fail($sformatf("cancel of entry %0d in domain %0d, the retried entry is %0d", entry, d,
                       r == null ? -1 : r.entry));
        return;
      end
      if (!pass(epoch == agent_epoch[d]))
        fail($sformatf("cancel of %s with epoch %0d, the domain's new epoch is %0d", r.describe(),
                       epoch, agent_epoch[d]));
      if (!pass(cancel_allowed[d]))
        fail($sformatf("cancel of %s after %0d sends, RETRY_LIMIT %0d", r.describe(), r.sends,
                       regs.retry_limit));
      if (!pass(h.target == r.target && h.source == r.agent_id))
        fail($sformatf("cancel of %s has target %0d source %0d", r.describe(), h.target,
                       h.source));
      r.cancel_sent = 1;
      cancels++;
      pass_epoch[d] = agent_epoch[d];
      next_send[d] = rewind_position[d] + 1;
      rewind[d] = 0;
    endfunction

    // The link performs a request: it must be the oldest of its domain not yet done
    function void link_perform(link_msg_t m);
      msg_header_t h = m.header;
      int d = int'(h.domain);
      int entry = int'(h.transaction[8:0]);
      mha_request r;
      if (!by_entry.exists(entry)) begin
        fail($sformatf("link performs entry %0d, which holds no request", entry));
        return;
      end
      r = by_entry[entry];
      for (int i = 0; i < in_domain[d].size(); i++) begin
        mha_request q = in_domain[d][i];
        if (q == r)
          break;
        if (q.performs == 0 && !q.cancel_sent)
          fail($sformatf("domain %0d performs %s before the older %s", d, r.describe(),
                         q.describe()));
      end
      r.performs++;
      performed++;
      if (!pass(r.performs == 1))
        fail($sformatf("%s performed %0d times", r.describe(), r.performs));
    endfunction

    // An answer leaves the link, in slot order
    function void link_answer(link_msg_t a);
      msg_header_t h = a.header;
      int d = int'(h.domain);
      bit [2:0] epoch = h.transaction[11:9];
      int entry = int'(h.transaction[8:0]);
      mha_request r;
      if (a.bogus) begin
        if (by_entry.exists(entry))
          fail($sformatf("testbench injected an answer for live entry %0d", entry));
        regs.status[ST_UNEXPECTED] = 1;
        return;
      end
      if (!by_entry.exists(entry)) begin
        fail($sformatf("link answers entry %0d, which holds no request", entry));
        return;
      end
      r = by_entry[entry];

      if (h.opcode == MSG_RETRY) begin
        if (epoch == agent_epoch[d]) begin
          r.matched_retries++;
          retries_matched++;
          matched_cycles.push_back(cycle);
          agent_epoch[d] = epoch + 3'd1;
          rewind[d] = 1;
          rewind_position[d] = r.position;
          cancel_due[d] = r.matched_retries > int'(regs.retry_limit);
          cancel_allowed[d] = cancel_due[d];
        end else
          retries_stale++;
        return;
      end

      if (h.status == 2'd2) begin
        if (!pass(r.cancel_sent && r.performs == 0))
          fail($sformatf("cancelled completion for %s, which was not cancelled", r.describe()));
        regs.status[ST_CANCELLED] = 1;
        finish_link(r, RSP_CANCELLED);
        return;
      end
      if (epoch != agent_epoch[d]) begin
        stale_completions++;
        return;
      end
      if (!pass(r.performs == 1))
        fail($sformatf("completion of %s, performed %0d times", r.describe(), r.performs));
      r.read_data = a.line;
      r.read_poison = h.poison;
      finish_link(r, (h.status == 0) ? RSP_OK : RSP_DEVICE_ERROR);
    endfunction

    function void finish_link(mha_request r, int status);
      int d = r.domain;
      r.answered = 1;
      r.answer_cycle = cycle;
      r.final_status = status;
      by_entry.delete(r.entry);
      drop(in_domain[d], r);
      if (r.opcode == REQ_POSTED) begin
        if (r.early) begin
          early_live[d]--;
          draining[d].push_back(cycle);
          releasing.push_back(r);
          for (int i = 0; i < open_writes[d].size(); i++)
            if (open_writes[d][i].id > r.id && open_writes[d][i].eack_low > 0)
              open_writes[d][i].eack_low--;
          if (status != RSP_OK)
            regs.status[ST_POSTED_ERROR] = 1;
        end else if (r.eack_open) begin
          if (!pass(r.eack_high >= r.eack_limit))
            fail($sformatf("no early acknowledge for %s with at most %0d outstanding, EACK_LIMIT %0d",
                           r.describe(), r.eack_high, r.eack_limit));
          drop(open_writes[d], r);
          r.eack_open = 0;
          for (int i = 0; i < open_writes[d].size(); i++)
            if (open_writes[d][i].id > r.id)
              open_writes[d][i].eack_high--;
        end
      end
      if (r.mesh_done)
        retire(r);
    endfunction

    // Register accesses, checked when the port acknowledges them
    function void register_access(bit write, bit [9:0] address, bit [31:0] write_data,
                                  bit [31:0] read_data, bit error, bit [15:0] tx_credit,
                                  bit check_moving);
      bit [7:0] counts[MAX_DOMAINS];
      bit [31:0] expected;
      bit moving;
      for (int d = 0; d < MAX_DOMAINS; d++)
        counts[d] = 8'(early_live[d]);
      if (write && window_domain >= 0 && address == dom_reg(window_domain, DOM_CONTROL)) begin
        close_commit(window_domain, write_data[0], error);
        return;
      end
      if (write) begin
        bit expected_error = regs.write(address, write_data, busy());
        if (!pass(error == expected_error))
          fail($sformatf("register write %03h = %08h: reg_error %0d, expected %0d", address,
                         write_data, error, expected_error));
        return;
      end
      if (!pass(error == !regs.exists(address)))
        fail($sformatf("register read %03h: reg_error %0d", address, error));
      expected = regs.read_value(address, busy(), counts, tx_credit);
      moving = address inside {REG_LINK_TX_CREDIT, REG_STATUS, REG_BUSY_LOW, REG_BUSY_HIGH} ||
               (address >= 10'h100 && int'(address) % 8 == DOM_STATUS);
      if (moving && !check_moving && regs.exists(address))
        return;
      if (!pass(regs.settle(address, read_data, expected)))
        fail($sformatf("register read %03h = %08h, expected %08h", address, read_data, expected));
    endfunction

    // A register access as the port answered it. A cut write may or may not have landed.
    function void register_result(bit write, bit [9:0] address, bit [31:0] write_data,
                                  bit [31:0] read_data, bit error, bit cut, bit [15:0] tx_credit,
                                  bit check_moving);
      bit [7:0] counts[MAX_DOMAINS];
      if (cut) begin
        for (int d = 0; d < MAX_DOMAINS; d++)
          counts[d] = 8'(early_live[d]);
        if (write)
          regs.write_cut(address, write_data, busy(), counts);
        return;
      end
      register_access(write, address, write_data, read_data, error, tx_credit, check_moving);
    endfunction

    // Most matched retries leaving the link within any span of cycles
    function int densest_retries(int span);
      int best = 0;
      int first = 0;
      for (int i = 0; i < matched_cycles.size(); i++) begin
        while (matched_cycles[i] - matched_cycles[first] >= span)
          first++;
        if (i - first + 1 > best)
          best = i - first + 1;
      end
      return best;
    endfunction

    function void stuck(int limit, int queued, int answers);
      fail($sformatf("traffic not finished after %0d cycles: %0d awaiting the mesh, %0d live entries, %0d queued at the mesh stop, %0d answers at the link",
                     limit, by_tag.size(), by_entry.size(), queued, answers));
      foreach (by_tag[tag]) begin
        $display("  waiting: %s domain %0d sent %0d answered %0d", by_tag[tag].describe(),
                 by_tag[tag].domain, by_tag[tag].sends, by_tag[tag].answered);
        break;
      end
    endfunction

    function void report();
      if (!pass(quiet()))
        fail($sformatf("%0d requests still awaiting the mesh, %0d entries live on the link",
                       by_tag.size(), by_entry.size()));
      $display("reference: %0d accepted (%0d refused at ingress), %0d sent, %0d resent, %0d performed",
               accepted, ingress_errors, sent, resent, performed);
      $display("reference: %0d retries matched, %0d stale, %0d cancels, %0d early and %0d late acknowledges, %0d responses",
               retries_matched, retries_stale, cancels, early_acks, late_acks, responses);
      $display("reference: %0d early acknowledges outside contention, %0d later than 3 cycles, worst %0d cycles, bound %0d",
               bounded_acks, delayed_bounded_acks, worst_bounded_latency, EARLY_ACK_BOUND);
      foreach (exempted_acks[reason])
        $display("reference: %0d early acknowledges exempted from the bound, %s", exempted_acks[reason],
                 reason);
      $display("FIGURE eack_latency_max %0d", worst_bounded_latency);
    endfunction
  endclass

  mha_ref model;

endpackage
