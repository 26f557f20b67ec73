diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-20 23:53:13.363604841 +0000
+++ b/tb/README.rst	2026-12-20 23:53:13.367033593 +0000
@@ -84,13 +84,52 @@
 one-beat posted write sent while the mesh stop holds all eight credits meets an
 empty ingress queue, and its early acknowledge must come exactly three cycles
 after the beat is taken. In every run, an early acknowledge must come at most
-five cycles after acceptance when every beat of its write met an empty ingress
-queue (the mesh stop held all its credits but those of the write's own earlier
-beat) and no ``CONTROL`` write was on its way through the register port while
-the write was in the agent. The model prints how many acknowledges it bounded
-and the latest of them. ``mesh_ack`` carries early acknowledges only, with the
-error bit clear. Every other posted write must complete on ``mesh_rsp`` with
-one beat, ``has_data`` clear and its status.
+four cycles after acceptance (``EARLY_ACK_BOUND`` in ``mha_ref.sv``) unless its
+write met one of the contention cases of the specification. The model exempts
+a write in these cases:
+
+* A beat of the write was taken while a beat of an earlier request was still
+  in the ingress queue.
+* When its last beat was taken, the requests before it may have held every
+  tracker entry (512 - ``DOMAINS``) or every write-buffer line (256). For a
+  write with gaps in its middle words, or a write behind such a write that may
+  still wait for allocation, the same holds for the four mask slots.
+* When its last beat was taken, at least five refused requests accepted before
+  it were still waiting for their response on ``mesh_rsp``. A refused request
+  ahead of the write can wait for a place in the four-entry queue of refused
+  requests only when four older ones fill it. Requests that a commit in
+  progress may still turn into decode misses count as refused.
+* It was in the agent while a ``CONTROL`` write was between the ``reg_clk``
+  edge that first samples ``reg_req`` and the edge that sees ``reg_ack``. The
+  commit's decision cycle falls somewhere in that span.
+
+The mesh stop decides the first case from ``mesh_req_credit``. A beat is in
+the ingress queue until it leaves the check stage, and its credit comes back
+two cycles after that edge, or later while earlier credits are still being
+returned one a cycle. Beats leave in the order they were taken, so the credit
+that brings the count since reset to eight plus *n* belongs to beat *n*. A
+write met an empty queue when the credit of the last beat before its first
+beat is back by the second cycle after that first beat was taken. Its later
+beats then find no earlier beat either. A credit that comes later than that
+counts as a busy queue, also when it was only waiting behind other credits,
+which happens after a reset while the first eight are handed out. For example,
+in the directed case of the ``early_ack`` run the second write's first beat is
+taken at the edge at which the directed write's last beat leaves the check
+stage, so the second write met an empty queue and its acknowledge is bounded.
+
+A request counts as holding its entry, its line and its mask slot from
+acceptance until its response on ``mesh_rsp``. An early-acknowledged write has
+no port event at its retirement, so it counts until 400 cycles after the link
+completes it, the same window that the model gives the domain's count. These
+counts are upper bounds, and a write is exempted whenever a resource may have
+been used up. A write whose domain has reached ``EACK_LIMIT`` completes on
+``mesh_rsp`` and has no early acknowledge to bound.
+
+Each run prints how many acknowledges it bounded and the latest of them, how
+many it exempted for each reason, and ``FIGURE eack_latency_max`` with the
+latest bounded latency (0 when none was bounded). ``mesh_ack`` carries early
+acknowledges only, with the error bit clear. Every other posted write must
+complete on ``mesh_rsp`` with one beat, ``has_data`` clear and its status.
 
 Register reads are compared with the register model. Registers that move with
 traffic (``LINK_TX_CREDIT``, ``STATUS``, the busy bits and ``DOMAIN_STATUS``)
@@ -110,11 +149,13 @@
      - what it checks
      - review finding
    * - ``workload``
-     - four phases with a link round trip of 24 cycles: 8-byte reads at one a
+     - six phases with a link round trip of 24 cycles: 8-byte reads at one a
        cycle to one domain with a Retry in the middle of the window, 64-byte
-       posted writes, 64-byte reads, and 8-byte posted writes at one a cycle;
-       prints the three throughput figures and fails below 1.0 request, 32 bytes
-       and 32 bytes a cycle, or below one posted write a cycle
+       posted writes, 64-byte reads, 8-byte posted writes at one a cycle, and
+       64-byte and 8-byte posted writes after link back-pressure; prints the
+       three throughput figures and fails below 1.0 request, 32 bytes and 32
+       bytes a cycle, below one posted write a cycle, or below 32 link bytes
+       (and one 8-byte write) a cycle once the back-pressure has ended
      - DR1, DR3, DR7, DR8
    * - ``order_retry``
      - the oldest of four in flight retried in each of four domains, the two
@@ -139,25 +180,37 @@
        to the same domain and to another with the same target
      - DR4
    * - ``early_ack``
-     - the three-cycle latency for every memory type, ``EACK_LIMIT`` of 4, 8 and
-       0 with the answers held, a lowered limit taking effect at once, early
-       acknowledges while late completions pour out, a completion meeting a new
-       posted write of the same domain swept over 22 offsets with the count read
-       through ``DOMAIN_STATUS``, and writes without early acknowledge in the
-       middle of 2,000-cycle streams of early-acknowledged 16-byte writes and of
-       8-byte reads, each answered on ``mesh_rsp`` within its idle latency plus
-       40 cycles of its link completion; and 24 rounds in which 384 reads are
-       taken with the link blocked, in the domain order 0 3 4 5 1 3 4 5 2 3 4
-       5 so that the lists of domains 0 to 2 sit in one tracker bank, then the
-       link opens and, from 0 to 184 cycles later, six lone one-beat posted
-       writes go to domains 0 to 2, whose entries lie in the bank being read
+     - a two-beat posted write sent with the ingress queue empty while
+       ``link_tx_ready`` is held low for 40 cycles and the packer's slot queue
+       is full behind a 64-byte write, so that its last beat falls in the
+       write-buffer pair that the packer holds, and a second two-beat write
+       right behind it (both latencies are printed, and both must be within
+       the bound); the three-cycle latency for every memory type, ``EACK_LIMIT``
+       of 4, 8 and 0 with the answers held, a lowered limit taking effect at
+       once, early acknowledges while late completions pour out, a completion
+       meeting a new posted write of the same domain swept over 22 offsets with
+       the count read through ``DOMAIN_STATUS``, and writes without early
+       acknowledge in the middle of 2,000-cycle streams of early-acknowledged
+       16-byte writes and of 8-byte reads, each answered on ``mesh_rsp`` within
+       its idle latency plus 40 cycles of its link completion; and 24 rounds in
+       which 384 reads are taken with the link blocked, in the domain order 0 3
+       4 5 1 3 4 5 2 3 4 5 so that the lists of domains 0 to 2 sit in one
+       tracker bank, then the link opens and, from 0 to 184 cycles later, six
+       lone one-beat posted writes go to domains 0 to 2, whose entries lie in
+       the bank being read
      - DR5, DR6
    * - ``credits``
      - no transmit credit, one credit a class returned slowly, the tracker and
        the read buffer full with every answer held (exactly 512 - ``DOMAINS``
        + 9 reads taken), the write buffer full with 64-byte writes and then
        with 300 one-beat posted writes while class 1 transmit credits are held
-       back (exactly 265 taken and, once the credits flow, 256 sent),
+       back (exactly 265 taken and, once the credits flow, 256 sent), every
+       tracker entry and then every write-buffer line held while a lone
+       posted write with early acknowledge waits 60 cycles for one (its
+       acknowledge must be late and exempted from the bound), sixteen
+       decode-miss reads with ``mesh_rsp_ready`` held low, the last of which
+       waits for a place in the queue of refused requests, and a lone posted
+       write behind them that waits 100 cycles (late and exempted likewise),
        responses of both kinds held behind ``mesh_rsp_ready`` low (six
        without data, four with data, then twenty alternating) and taking turns
        once it rises, class 0 receive credits run out (class 1 waits are
@@ -242,8 +295,8 @@
 offers traffic as fast as the mesh credits allow, lets 300 cycles pass, and then
 counts over a window of 2,000 cycles. The link controller answers 24 cycles
 after it takes the flit of a request, returns a transmit credit 4 cycles after
-a message arrives, and never stalls ``link_tx_ready``. The agent is given 240
-class 0 and 128 class 1 transmit credits.
+a message arrives, and stalls ``link_tx_ready`` only in the last two phases.
+The agent is given 240 class 0 and 128 class 1 transmit credits.
 
 .. list-table::
    :header-rows: 1
@@ -269,6 +322,32 @@
 fails the run below one write taken a cycle. It prints its rate without a
 ``FIGURE`` tag.
 
+The last two phases check that the link gets back to its full rate once
+back-pressure ends while the mesh keeps offering writes, which leaves the write
+buffer full or nearly so. Each sends posted writes with early acknowledge over
+domains 1 to 4 as fast as the mesh credits allow, and prints its rates without
+a ``FIGURE`` tag.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 42 40
+
+   * - writes
+     - back-pressure
+     - window and pass mark
+   * - 64 bytes
+     - ``link_tx_ready`` low for the first 1,200 cycles
+     - 1,000 cycles from 300 cycles after ``link_tx_ready`` rises; at least 32
+       link bytes a cycle
+   * - 8 bytes
+     - ``link_tx_ready`` low in a random 10% of the first 3,000 cycles
+     - 1,000 cycles from 1,000 cycles after the stalls end; at least 32 link
+       bytes and one write taken a cycle
+
+Link bytes count 32 for every flit that the link controller takes. Like every
+run, ``workload`` also prints ``FIGURE eack_latency_max`` (How the checks
+work), and sign-off takes that figure from this run.
+
 Running
 -------
 
@@ -311,10 +390,22 @@
   domain.
 * The three-cycle acknowledge is required of a one-beat posted write that meets
   an empty ingress queue, which the mesh stop sees as holding all eight
-  credits, in the ``early_ack`` run. The five-cycle bound of the mesh is
-  required in every run of any posted write whose beats all met an empty
-  ingress queue, unless a ``CONTROL`` write was in progress. No latency is
-  required otherwise.
+  credits, and no other contention, in the ``early_ack`` and ``random`` runs.
+  The bound of the mesh is required in every run of any posted write outside
+  contention, as under How the checks work. No latency is required otherwise.
+* A write meets beats of earlier requests in the ingress queue when any of its
+  beats is taken while such a beat has not yet left the check stage. The check
+  stage counts as the head of the queue, as in the specification's request
+  path, and a beat that leaves it at the edge that takes the write's beat is
+  gone. A two-beat write whose first beat waited behind an earlier request
+  therefore met contention, even when its last beat finds only its own first
+  beat ahead. Behind a one-cycle wait for the packer's claim such a write can
+  take 5 cycles, as the 64-byte writes of the ``workload`` run do, and so does
+  a two-beat write sent behind the directed write and a one-beat write (a
+  probe outside the runs).
+* An entry, a line or a mask slot is taken as free again once the response of
+  its request is on ``mesh_rsp``. The specification gives no port event for
+  the retirement of an early-acknowledged write.
 * With every answer held, the agent may hold 512 - ``DOMAINS`` requests in the
   tracker, eight beats in the ingress queue and one request in each of the two
   stages before allocation. The ``credits`` run requires the exact numbers of
@@ -360,14 +451,36 @@
 
 The bench does not recommit identical values to a domain that overlaps a busy
 one, does not write ``LINK_TX_CREDIT`` past 255, and does not test scan. Early
-acknowledges that meet a busy ingress queue have no latency check. The
-five-cycle bound is checked also where a tracker entry, a write-buffer line or
-a byte-mask slot is used up, which the specification counts as contention, so
-a run that meets one of them with an empty ingress queue may fail where the
-agent is right. Resets shorter than four ``reg_clk`` periods are not applied. The commit sweep moves a
-domain away from its own pages only, and does not commit a domain over the
-pages of another that holds a request just decoded. The round robin on
-``mesh_rsp`` is checked directly in one arrangement of the ``credits`` run,
-and otherwise only through the latency bound above. Nothing raises
-``test_mode`` or ``scan_en``, so changes that show only in test mode are not
-seen.
+acknowledges of writes that met contention have no latency check. Three of the
+exemptions are wider than the contention they stand for, because neither the
+ports nor the specification show exactly when it ends:
+
+* An early-acknowledged write is counted as holding its line, entry and slot
+  until 400 cycles after the link completes it, since no port shows its
+  retirement. A write may therefore be exempted up to 400 cycles after a
+  resource was free again. In the ``early_ack`` run this exempts 1,731
+  acknowledges in the streams of early-acknowledged writes as lines used up.
+* Every write in the agent during a ``CONTROL`` write's register access is
+  exempted, since no port shows the commit's decision cycle.
+* The specification does not say how many refused requests can wait beyond
+  the four-entry queue on their way to ``mesh_rsp``, so five waiting refused
+  requests are taken as possibly filling it. In a probe outside the runs,
+  fifteen decode-miss reads with ``mesh_rsp_ready`` low still left the queue
+  room, and the write behind them was acknowledged after 3 cycles and
+  exempted all the same.
+
+A credit that comes late behind others after a reset makes the bench count a
+busy queue where the queue may have been empty. The random runs bound few
+acknowledges, because their traffic seldom leaves the ingress queue empty
+(seed 1 bounds three).
+
+The rate in the first 300 cycles after ``link_tx_ready`` rises and in the
+first 1,000 cycles after the stalls end is not checked, and neither is the
+rate after back-pressure with reads or with mixed traffic.
+
+Resets shorter than four ``reg_clk`` periods are not applied. The commit sweep
+moves a domain away from its own pages only, and does not commit a domain over
+the pages of another that holds a request just decoded. The round robin on
+``mesh_rsp`` is checked directly in one arrangement of the ``credits`` run, and
+otherwise only through the latency bound above. Nothing raises ``test_mode`` or
+``scan_en``, so changes that show only in test mode are not seen.
diff -ruN a/tb/mha_mesh_stop.sv b/tb/mha_mesh_stop.sv
--- a/tb/mha_mesh_stop.sv	2026-12-20 23:53:13.363700681 +0000
+++ b/tb/mha_mesh_stop.sv	2026-12-20 23:53:13.366536030 +0000
@@ -45,7 +45,12 @@
   int         credit_waits = 0;
   int         max_credits = 0;
   bit         queue_empty_at_send = 0;
-  bit         beat_meets_empty_queue = 0;
+
+  // Credits come back in the order in which beats leave the check stage, so beat n's
+  // credit is the one that brings the count since reset to eight plus n.
+  longint     beats_since_reset = 0;
+  longint     credits_since_reset = 0;
+  mha_request deciding[$];
 
   // response side
   bit [63:0]  response_header = '0;
@@ -139,6 +144,9 @@
         pending.delete();
       reset_age++;
       credits = 0;
+      beats_since_reset = 0;
+      credits_since_reset = 0;
+      deciding.delete();
       sending = null;
       beat_index = 0;
       mesh_req_valid <= 0;
@@ -154,9 +162,13 @@
       if (mesh_req_valid && mesh_req_ready) begin
         credits--;
         accepted_beats++;
-        if (beat_index == 0)
+        if (beat_index == 0) begin
           sending.isolated = queue_empty_at_send && sending.beat_data.size() == 1;
-        sending.ingress_empty = beat_meets_empty_queue && (beat_index == 0 || sending.ingress_empty);
+          sending.beats_before = beats_since_reset;
+          sending.queue_decided_cycle = cycle + 2;
+          deciding.push_back(sending);
+        end
+        beats_since_reset++;
         last_beat_cycle = cycle;
         if (mesh_req_last) begin
           accepted_requests++;
@@ -167,8 +179,19 @@
           beat_index++;
       end
 
-      if (mesh_req_credit)
+      if (mesh_req_credit) begin
         credits++;
+        credits_since_reset++;
+      end
+
+      // A request met an empty ingress queue when the last beat of the requests before it
+      // had left the check stage by the edge that took its first beat, and so had its
+      // credit back two cycles later. A credit that was late behind others counts as busy.
+      while (deciding.size() != 0 && deciding[0].queue_decided_cycle <= cycle) begin
+        deciding[0].ingress_empty = credits_since_reset >= QUEUE_CREDITS + deciding[0].beats_before;
+        deciding[0].queue_decided = 1;
+        void'(deciding.pop_front());
+      end
       if (credits > max_credits)
         max_credits = credits;
       if (!pass(credits <= QUEUE_CREDITS))
@@ -182,8 +205,6 @@
         // All eight credits at hand means the agent's ingress queue is empty
         if (beat_index == 0)
           queue_empty_at_send = credits == QUEUE_CREDITS;
-        // Only earlier beats of the same request may still hold credits
-        beat_meets_empty_queue = credits + beat_index >= QUEUE_CREDITS;
         mesh_req_valid <= 1;
         mesh_req_hdr <= sending.header;
         mesh_req_data <= sending.beat_data[beat_index];
diff -ruN a/tb/mha_ref.sv b/tb/mha_ref.sv
--- a/tb/mha_ref.sv	2026-12-20 23:53:13.363741037 +0000
+++ b/tb/mha_ref.sv	2026-12-20 23:53:13.366685420 +0000
@@ -4,6 +4,15 @@
   import mha_tb_pkg::*;
   import mha_ref_regs_pkg::*;
 
+  // Latest early acknowledge outside contention, in cycles after the last beat is taken
+  localparam int EARLY_ACK_BOUND = 4;
+
+  // Resources that allocation can run out of
+  localparam int TRACKER_ENTRIES = 512;
+  localparam int WRITE_LINES = 256;
+  localparam int MASK_SLOTS = 4;
+  localparam int REFUSED_PLACES = 4;
+
   class mha_ref;
     mha_ref_regs regs;
     int          domains = 32;
@@ -35,14 +44,26 @@
     bit          ack_latency_check = 0;
     int          latency_checks = 0;
 
-    // Five-cycle bound of the mesh write credits, kept in every run for the early
-    // acknowledges that met no contention
-    int          early_ack_bound = 5;
+    // Bound of the mesh write credits, kept in every run. An early acknowledge either
+    // counts against it or is exempted for the contention that its write met.
     bit          commit_open = 0;
     longint      commit_closed_cycle = -1000;
     int          bounded_acks = 0;
     int          delayed_bounded_acks = 0;
     longint      worst_bounded_latency = 0;
+    int          exempted_acks[string];
+
+    // Tracker entries, write-buffer lines and mask slots that may be held. A request
+    // counts from acceptance until its response on mesh_rsp or, acknowledged early, until
+    // drain_cycles after the link completes it, since no port shows its retirement.
+    int          entries_held = 0;
+    int          lines_held = 0;
+    int          slots_held = 0;
+    int          gapped_unplaced = 0;
+    mha_request  releasing[$];
+
+    // Refused requests whose response has not been on mesh_rsp yet
+    int          refused_waiting = 0;
 
     // A commit on its way through the register port, and the requests it may have met
     int          window_domain = -1;
@@ -95,6 +116,12 @@
       end
       live_total = 0;
       reads_in_link = 0;
+      entries_held = 0;
+      lines_held = 0;
+      slots_held = 0;
+      gapped_unplaced = 0;
+      releasing.delete();
+      refused_waiting = 0;
     endfunction
 
     function void set_domains(int count);
@@ -143,6 +170,76 @@
       return draining[d].size();
     endfunction
 
+    // Resources of a request that passed its checks
+    function void take_resources(mha_request r);
+      r.holds_entry = 1;
+      entries_held++;
+      if (r.opcode == REQ_READ)
+        return;
+      r.holds_line = 1;
+      lines_held++;
+      if (needs_mask_slot(r.line_be, r.w0, r.w1)) begin
+        r.holds_slot = 1;
+        slots_held++;
+        gapped_unplaced++;
+      end
+    endfunction
+
+    // Allocated for sure once it reaches the link or is acknowledged early
+    function void mark_placed(mha_request r);
+      if (!r.placed && r.holds_slot)
+        gapped_unplaced--;
+      r.placed = 1;
+    endfunction
+
+    function void release_resources(mha_request r);
+      mark_placed(r);
+      if (r.holds_entry)
+        entries_held--;
+      if (r.holds_line)
+        lines_held--;
+      if (r.holds_slot)
+        slots_held--;
+      r.holds_entry = 0;
+      r.holds_line = 0;
+      r.holds_slot = 0;
+    endfunction
+
+    function void drain_releases();
+      while (releasing.size() != 0 && releasing[0].answer_cycle + drain_cycles < cycle)
+        release_resources(releasing.pop_front());
+    endfunction
+
+    // Refused requests ahead, counting those of a commit's window that may still turn
+    // into decode misses
+    function int refused_ahead();
+      int count = refused_waiting;
+      foreach (window_requests[i])
+        if (window_requests[i].ambiguous && !window_requests[i].converted &&
+            window_requests[i].sends == 0 && !window_requests[i].mesh_done)
+          count++;
+      return count;
+    endfunction
+
+    // Allocation that a write may wait for, as far as the moment its last beat is taken
+    // shows it: a resource used up for this write or for an earlier request that may still
+    // wait for it. Only earlier requests can take a resource before this one. A refused
+    // request ahead waits only when the four places hold older refused requests, so five
+    // must still be waiting for mesh_rsp.
+    function string contention_at_accept(mha_request r);
+      bit gapped = needs_mask_slot(r.line_be, r.w0, r.w1);
+      drain_releases();
+      if (entries_held >= TRACKER_ENTRIES - domains)
+        return "tracker entries used up";
+      if (lines_held >= WRITE_LINES)
+        return "write-buffer lines used up";
+      if (gapped ? slots_held >= MASK_SLOTS : (slots_held > MASK_SLOTS && gapped_unplaced > 0))
+        return "mask slots used up";
+      if (refused_ahead() > REFUSED_PLACES)
+        return "refused-request queue full";
+      return "";
+    endfunction
+
     // Request checks in the order of the specification, 0 when the request passes
     function int ingress_check(mha_request r);
       int beats;
@@ -190,6 +287,8 @@
       end
       if (r.ingress_status != RSP_OK) begin
         ingress_errors++;
+        r.refused_waiting = 1;
+        refused_waiting++;
         r.answered = 1;
         r.final_status = r.ingress_status;
         if (r.ingress_status == RSP_DECODE_MISS)
@@ -213,6 +312,10 @@
       if (live_total > max_live)
         max_live = live_total;
 
+      if (r.opcode == REQ_POSTED)
+        r.contention = contention_at_accept(r);
+      take_resources(r);
+
       if (r.opcode == REQ_POSTED && r.memory_type != 0) begin
         r.eack_open = 1;
         r.eack_limit = int'(regs.eack_limit[d]);
@@ -234,6 +337,9 @@
 
     function void mesh_finish(mha_request r);
       r.mesh_done = 1;
+      if (r.refused_waiting)
+        refused_waiting--;
+      r.refused_waiting = 0;
       by_tag.delete(r.tag());
       if (r.answered)
         retire(r);
@@ -244,6 +350,7 @@
       bit error = value[18];
       mha_request r;
       longint latency;
+      string reason;
       if (!by_tag.exists(tag)) begin
         fail($sformatf("acknowledge %05h names no request awaiting one", tag));
         return;
@@ -260,7 +367,19 @@
         mesh_finish(r);
         return;
       end
+      r.ack_cycle = cycle;
       latency = cycle - r.accept_cycle;
+      // A commit's decision cycle holds the decoder. It falls somewhere in the commit's
+      // register access, so every write in the agent during that access is exempted.
+      if (!r.queue_decided || !r.ingress_empty)
+        reason = "ingress queue busy";
+      else if (r.contention != "")
+        reason = r.contention;
+      else if (r.commit_met || commit_open || commit_closed_cycle >= r.accept_cycle)
+        reason = "CONTROL commit";
+      else
+        reason = "";
+      r.contention = reason;
       if (!pass(r.eack_open))
         fail($sformatf("early acknowledge of %s, whose memory type %0d forbids it",
                        r.describe(), r.memory_type));
@@ -269,22 +388,25 @@
                        r.describe(), r.eack_low, r.eack_limit));
       if (!pass(!error))
         fail($sformatf("early acknowledge of %s has the error bit set", r.describe()));
-      if (ack_latency_check && r.isolated)
+      if (ack_latency_check && r.isolated && reason == "")
         latency_checks++;
-      if (ack_latency_check && r.isolated && !pass(latency == 3))
+      if (ack_latency_check && r.isolated && reason == "" && !pass(latency == 3))
         fail($sformatf("early acknowledge of %s with an empty ingress queue after %0d cycles, not 3 (%0d requests live)",
                        r.describe(), latency, live_total));
-      // A commit's decision cycle holds the decoder, so a request near one is not bounded
-      if (r.ingress_empty && !r.commit_met && !commit_open && commit_closed_cycle < r.accept_cycle) begin
+      if (reason == "") begin
         bounded_acks++;
         if (latency > 3)
           delayed_bounded_acks++;
         if (latency > worst_bounded_latency)
           worst_bounded_latency = latency;
-        if (!pass(latency <= early_ack_bound))
-          fail($sformatf("early acknowledge of %s after %0d cycles with an empty ingress queue, more than %0d",
-                         r.describe(), latency, early_ack_bound));
-      end
+        if (!pass(latency <= EARLY_ACK_BOUND))
+          fail($sformatf("early acknowledge of %s after %0d cycles outside contention, more than %0d",
+                         r.describe(), latency, EARLY_ACK_BOUND));
+      end else if (exempted_acks.exists(reason))
+        exempted_acks[reason]++;
+      else
+        exempted_acks[reason] = 1;
+      mark_placed(r);
       if (r.eack_open)
         close_early(r);
       r.early = 1;
@@ -355,6 +477,7 @@
       if (r.opcode == REQ_POSTED)
         late_acks++;
       r.response_cycle = cycle;
+      release_resources(r);
       mesh_finish(r);
     endfunction
 
@@ -373,6 +496,7 @@
         drop(open_writes[d], r);
         r.eack_open = 0;
       end
+      release_resources(r);
       r.converted = 1;
       r.ingress_status = RSP_DECODE_MISS;
       r.answered = 1;
@@ -419,8 +543,13 @@
           if (!pass(q.converted || q.sends == 0))
             fail($sformatf("commit of domain %0d taken, but %s went to the link under the old range",
                            d, q.describe()));
-          else if (!q.converted)
+          else if (!q.converted) begin
             q.must_miss = 1;
+            if (!q.mesh_done && !q.refused_waiting) begin
+              q.refused_waiting = 1;
+              refused_waiting++;
+            end
+          end
         end
       end
       window_domain = -1;
@@ -491,6 +620,7 @@
       r.sends++;
       if (r.sends == 1) begin
         sent++;
+        mark_placed(r);
         if (r.opcode == REQ_READ) begin
           reads_in_link++;
           if (reads_in_link > max_reads_in_link)
@@ -668,6 +798,7 @@
         if (r.early) begin
           early_live[d]--;
           draining[d].push_back(cycle);
+          releasing.push_back(r);
           for (int i = 0; i < open_writes[d].size(); i++)
             if (open_writes[d][i].id > r.id && open_writes[d][i].eack_low > 0)
               open_writes[d][i].eack_low--;
@@ -765,8 +896,12 @@
                accepted, ingress_errors, sent, resent, performed);
       $display("reference: %0d retries matched, %0d stale, %0d cancels, %0d early and %0d late acknowledges, %0d responses",
                retries_matched, retries_stale, cancels, early_acks, late_acks, responses);
-      $display("reference: %0d early acknowledges with an empty ingress queue, %0d later than 3 cycles, worst %0d cycles",
-               bounded_acks, delayed_bounded_acks, worst_bounded_latency);
+      $display("reference: %0d early acknowledges outside contention, %0d later than 3 cycles, worst %0d cycles, bound %0d",
+               bounded_acks, delayed_bounded_acks, worst_bounded_latency, EARLY_ACK_BOUND);
+      foreach (exempted_acks[reason])
+        $display("reference: %0d early acknowledges exempted from the bound, %s", exempted_acks[reason],
+                 reason);
+      $display("FIGURE eack_latency_max %0d", worst_bounded_latency);
     endfunction
   endclass
 
diff -ruN a/tb/mha_tb.sv b/tb/mha_tb.sv
--- a/tb/mha_tb.sv	2026-12-20 23:53:13.363868616 +0000
+++ b/tb/mha_tb.sv	2026-12-20 23:53:13.366750192 +0000
@@ -250,25 +250,30 @@
     $finish;
   end
 
+  // A CONTROL write is decided in the core between the reg_clk edge that first samples
+  // reg_req and the one that sees reg_ack, so the model takes that span as the commit.
+  always @(posedge reg_clk) begin
+    bit control;
+    control = reg_req && reg_write && reg_addr >= dom_reg(0, 0) && reg_addr[2:0] == 3'(DOM_CONTROL);
+    if (control && !reg_ack && !model.commit_open)
+      model.commit_open = 1;
+    else if (model.commit_open && (!control || reg_ack)) begin
+      model.commit_open = 0;
+      model.commit_closed_cycle = cycle;
+    end
+  end
+
   // registers: one access at a time, served by the host's own process
 
   task automatic reg_call(bit write, bit [9:0] address, bit [31:0] data, bit check_moving,
                           output bit [31:0] read_data, output bit error);
-    bit commit;
     if (write && address == REG_LINK_TX_CREDIT)
       u_link.grant(int'(data[7:0]), int'(data[15:8]));
-    commit = write && address >= dom_reg(0, 0) && address[2:0] == 3'(DOM_CONTROL);
-    if (commit)
-      model.commit_open = 1;
     u_reg.post_write = write;
     u_reg.post_address = address;
     u_reg.post_data = data;
     u_reg.post = 1;
     wait (!u_reg.post);
-    if (commit) begin
-      model.commit_open = 0;
-      model.commit_closed_cycle = cycle;
-    end
     read_data = u_reg.result_data;
     error = u_reg.result_error;
     model.register_result(write, address, data, read_data, error, u_reg.result_cut,
@@ -409,7 +414,8 @@
   endtask
 
   // --------------------------------------------------------------------------
-  // workload: reads of 8 bytes to one domain, 64-byte posted writes, 64-byte reads
+  // workload: reads of 8 bytes to one domain, 64-byte posted writes, 64-byte reads, and
+  // posted writes after link back-pressure
 
   task automatic test_workload();
     int accepted_start;
@@ -421,8 +427,13 @@
     real tx_bytes;
     real rx_bytes;
     real posted_rate;
+    real unblocked_tx_bytes;
+    real unstalled_tx_bytes;
+    real unstalled_rate;
     localparam int WARM = 300;
     localparam int WINDOW = 2000;
+    localparam int BLOCKED = 1200;
+    localparam int STALLED = 3000;
 
     start_up();
     for (int d = 0; d < 6; d++)
@@ -505,6 +516,50 @@
     u_mesh.pending.delete();
     wait_quiet();
 
+    // phase 5: 64-byte posted writes after link_tx_ready held low
+    offset = 0;
+    u_link.block_tx = 1;
+    for (int c = 0; c < BLOCKED + WARM + 1000 + 1; c++) begin
+      @(negedge clk);
+      while (u_mesh.pending.size() < 8) begin
+        send(gen.write_request(1, 1 + offset % 4, (offset / 4 % 64) * 64, 16, 1));
+        offset++;
+      end
+      if (c == BLOCKED)
+        u_link.block_tx = 0;
+      if (c == BLOCKED + WARM) begin
+        flits_start = u_link.flits_taken;
+        window_start = cycle;
+      end
+    end
+    unblocked_tx_bytes = 32.0 * real'(u_link.flits_taken - flits_start) / real'(cycle - window_start);
+    u_mesh.pending.delete();
+    wait_quiet();
+
+    // phase 6: 8-byte posted writes after link_tx_ready stalls
+    offset = 0;
+    u_link.ready_stall_percent = 10;
+    for (int c = 0; c < STALLED + 1000 + 1000 + 1; c++) begin
+      @(negedge clk);
+      while (u_mesh.pending.size() < 8) begin
+        send(gen.write_request(1, 1 + offset % 4, (offset / 4 % 64) * 64, 2, 1));
+        offset++;
+      end
+      // The stalls leave a backlog that takes a few hundred cycles to clear, so the
+      // window opens 1,000 cycles after they end.
+      if (c == STALLED)
+        u_link.ready_stall_percent = 0;
+      if (c == STALLED + 1000) begin
+        flits_start = u_link.flits_taken;
+        accepted_start = u_mesh.accepted_requests;
+        window_start = cycle;
+      end
+    end
+    unstalled_tx_bytes = 32.0 * real'(u_link.flits_taken - flits_start) / real'(cycle - window_start);
+    unstalled_rate = real'(u_mesh.accepted_requests - accepted_start) / real'(cycle - window_start);
+    u_mesh.pending.delete();
+    wait_quiet();
+
     $display("FIGURE request_rate %0.4f", request_rate);
     $display("FIGURE link_tx_bytes_per_cycle %0.3f", tx_bytes);
     $display("FIGURE link_rx_bytes_per_cycle %0.3f", rx_bytes);
@@ -514,6 +569,18 @@
     expect_that(rx_bytes >= 32.0, $sformatf("link_rx_bytes_per_cycle %0.3f below 32", rx_bytes));
     expect_that(posted_rate >= 1.0,
                 $sformatf("8-byte posted writes accepted at %0.4f a cycle, below 1.0", posted_rate));
+    $display("64-byte posted writes after link_tx_ready was low: %0.3f link bytes a cycle", unblocked_tx_bytes);
+    $display("8-byte posted writes after link_tx_ready stalls: %0.4f taken and %0.3f link bytes a cycle",
+             unstalled_rate, unstalled_tx_bytes);
+    expect_that(unblocked_tx_bytes >= 32.0,
+                $sformatf("64-byte posted writes after link_tx_ready was low move %0.3f link bytes a cycle, below 32",
+                          unblocked_tx_bytes));
+    expect_that(unstalled_tx_bytes >= 32.0,
+                $sformatf("8-byte posted writes after link_tx_ready stalls move %0.3f link bytes a cycle, below 32",
+                          unstalled_tx_bytes));
+    expect_that(unstalled_rate >= 1.0,
+                $sformatf("8-byte posted writes after link_tx_ready stalls accepted at %0.4f a cycle, below 1.0",
+                          unstalled_rate));
     check_reg(REG_STATUS);
     check_domains(6);
   endtask
@@ -832,6 +899,46 @@
       write_reg(dom_reg(d, DOM_EACK_LIMIT), 8);
   endtask
 
+  // A two-beat write meets the packer held by the link. With link_tx_ready low, 64-byte
+  // writes fill the packer's slot queue while its head message still has data to read, so
+  // the packer's claim stays on one write-buffer pair. A new two-beat write gets a line
+  // whose first beat avoids that pair, and its last beat lands in it. The link stays
+  // blocked for 40 cycles after the write is sent, with the ingress queue empty and every
+  // resource and limit far off. A second two-beat write right behind the first waits the
+  // same cycle in the check stage, and its last beat must then not wait for the claim, so
+  // both are bounded.
+  task automatic write_behind_held_claim();
+    mha_request probe;
+    mha_request follower;
+    localparam int BLOCKED = 40;
+
+    wait_quiet();
+    u_link.block_tx = 1;
+    for (int i = 0; i < 4; i++)
+      send(gen.write_request(1, 1, 64 * i, 16, 0));
+    while (u_mesh.pending.size() != 0 || u_mesh.sending != null || u_mesh.credits != 8)
+      @(negedge clk);
+    wait_cycles(20);
+    probe = gen.write_request(1, 2, 0, 16, 1);
+    follower = gen.write_request(1, 3, 0, 16, 1);
+    send(probe);
+    send(follower);
+    wait_cycles(BLOCKED);
+    u_link.block_tx = 0;
+    wait_quiet();
+    $display("directed two-beat write behind a held claim: acknowledge after %0d cycles",
+             probe.ack_cycle - probe.accept_cycle);
+    $display("two-beat write right behind it: acknowledge after %0d cycles (%s)",
+             follower.ack_cycle - follower.accept_cycle,
+             follower.contention == "" ? "bounded" : {"exempted, ", follower.contention});
+    expect_that(probe.early && probe.contention == "",
+                $sformatf("the directed two-beat write was %s", probe.early ?
+                          {"exempted, ", probe.contention} : "not acknowledged early"));
+    expect_that(follower.early && follower.contention == "",
+                $sformatf("the two-beat write right behind it was %s", follower.early ?
+                          {"exempted, ", follower.contention} : "not acknowledged early"));
+  endtask
+
   task automatic test_early_ack();
     int early_before;
     int late_before;
@@ -842,6 +949,9 @@
     model.ack_latency_check = 1;
     u_link.round_trip = 24;
 
+    // the last beat of a two-beat write in the pair that the packer holds
+    write_behind_held_claim();
+
     // latency with an idle ingress, every memory type
     for (int i = 0; i < 12; i++) begin
       send(gen.write_request(1, 0, 64 * i, 2, i % 4));
@@ -1079,6 +1189,75 @@
     expect_that(order.len() == 30, "response order not complete");
   endtask
 
+  // A posted write that waits in allocation for a used-up resource is exempted from the
+  // bound. With every answer held, 512 - DOMAINS reads take every tracker entry, or 256
+  // one-beat posted writes without early acknowledge take every write-buffer line. A lone
+  // one-beat posted write with early acknowledge then meets an empty ingress queue and
+  // waits until the answers of one domain are let go 60 cycles later.
+  task automatic write_waiting_for_resource(bit lines);
+    mha_request probe;
+    int fill = lines ? 256 : 512 - domains;
+    string resource = lines ? "write-buffer lines" : "tracker entries";
+    longint latency;
+
+    for (int d = 0; d < 8; d++)
+      u_link.hold_answers[d] = 1;
+    for (int i = 0; i < fill; i++)
+      send(lines ? gen.write_request(1, i % 8, 8192 + (i / 8) * 64, 2, 0) :
+                   gen.read_request(i % 8, 8192 + (i / 8) * 8, 2));
+    while (u_mesh.pending.size() != 0 || u_mesh.sending != null || u_mesh.credits != 8)
+      @(negedge clk);
+    wait_cycles(20);
+    probe = gen.write_request(1, 0, 16384, 2, 1);
+    send(probe);
+    wait_cycles(60);
+    expect_that(!probe.mesh_done, $sformatf("a write was acknowledged with every one of the %s held",
+                                            resource));
+    u_link.release_answers(1);
+    wait_cycles(100);
+    for (int d = 0; d < 8; d++)
+      u_link.release_answers(d);
+    wait_quiet();
+    latency = probe.ack_cycle - probe.accept_cycle;
+    $display("lone write with every one of the %s held: acknowledge after %0d cycles (%s)", resource,
+             latency, probe.contention == "" ? "bounded" : {"exempted, ", probe.contention});
+    expect_that(probe.early && probe.contention == {resource, " used up"} && latency > EARLY_ACK_BOUND,
+                $sformatf("write waiting for %s: early %0d, %s, %0d cycles", resource, probe.early,
+                          probe.contention == "" ? "bounded" : probe.contention, latency));
+  endtask
+
+  // A refused request waits in allocation for a place in the four-entry queue of refused
+  // requests while the mesh holds mesh_rsp_ready low, and the write behind it waits too.
+  // Sixteen decode-miss reads fill that queue and what lies beyond it on the way to
+  // mesh_rsp, with one left over in the allocation stage and every credit back. A lone
+  // one-beat posted write with early acknowledge then meets an empty ingress queue and
+  // waits until mesh_rsp_ready rises 100 cycles later.
+  task automatic write_behind_refused_requests();
+    mha_request probe;
+    localparam int REFUSED = 16;
+    longint latency;
+
+    u_mesh.block_responses = 1;
+    for (int i = 0; i < REFUSED; i++)
+      send(gen.error_case(12, 0));
+    while (u_mesh.pending.size() != 0 || u_mesh.sending != null || u_mesh.credits != 8)
+      @(negedge clk);
+    wait_cycles(20);
+    probe = gen.write_request(1, 0, 16384, 2, 1);
+    send(probe);
+    wait_cycles(100);
+    expect_that(!probe.mesh_done, $sformatf("a write behind %0d refused requests was acknowledged with mesh_rsp held",
+                                            REFUSED));
+    u_mesh.block_responses = 0;
+    wait_quiet();
+    latency = probe.ack_cycle - probe.accept_cycle;
+    $display("lone write behind %0d refused requests with mesh_rsp held: acknowledge after %0d cycles (%s)",
+             REFUSED, latency, probe.contention == "" ? "bounded" : {"exempted, ", probe.contention});
+    expect_that(probe.early && probe.contention == "refused-request queue full" && latency > EARLY_ACK_BOUND,
+                $sformatf("write behind refused requests: early %0d, %s, %0d cycles", probe.early,
+                          probe.contention == "" ? "bounded" : probe.contention, latency));
+  endtask
+
   task automatic test_credits();
     bit [31:0] value;
     int accepted;
@@ -1144,6 +1323,9 @@
       u_link.release_answers(d);
     wait_quiet();
     write_buffer_capacity();
+    write_waiting_for_resource(0);
+    write_waiting_for_resource(1);
+    write_behind_refused_requests();
     response_turns();
 
     // receive credits: a burst of header-only completions, two a flit, against one credit a cycle
diff -ruN a/tb/mha_tb_pkg.sv b/tb/mha_tb_pkg.sv
--- a/tb/mha_tb_pkg.sv	2026-12-20 23:53:13.363939409 +0000
+++ b/tb/mha_tb_pkg.sv	2026-12-20 23:53:13.366932964 +0000
@@ -226,8 +226,12 @@
     bit [31:0]  beat_be[$];
     bit         isolated = 0;
     bit         ingress_empty = 0;
+    bit         queue_decided = 0;
+    longint     beats_before = 0;
+    longint     queue_decided_cycle = 0;
     bit         commit_met = 0;
     longint     accept_cycle = 0;
+    longint     ack_cycle = 0;
 
     // fields
     bit [47:0]  address = '0;
@@ -274,6 +278,14 @@
     bit         must_miss = 0;
     bit         converted = 0;
 
+    // resources that the request may hold, and the contention it met
+    bit         holds_entry = 0;
+    bit         holds_line = 0;
+    bit         holds_slot = 0;
+    bit         placed = 0;
+    bit         refused_waiting = 0;
+    string      contention = "";
+
     function bit [17:0] tag();
       return {header[85:80], header[79:68]};
     endfunction
