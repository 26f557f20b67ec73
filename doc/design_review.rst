Ulithi-MHA design review
========================

Before design work the plan was worked through with concrete cases, and each
fault that could be shown by a failing case is listed below with its severity,
the fix that the design now carries and the test or run that covers it. The
runs named are those of the testbench, the Murphi models, the placed timing
report, the CI floorplan check and the sign-off drop analysis. DR1 to DR12
come from the review of the plan. DR13 to DR17 come from a second reading of
the plan and the requirements, made after the RTL existed. DR14 to DR16
failed bench cases on the design of that time and were then fixed. DR17
failed only in a simulation probe with core resets of 25 ns, shorter than
the specification's minimum of four ``reg_clk`` cycles, at which the old
design held by about two core cycles. DR13 is a rule of the link protocol.
DR18 to DR21 come from the review of release 1.1's change to the
write-buffer claim (Ulithi-MHA specification, Early acknowledge), made by
working cases through the patch cycle by cycle and by simulation probes of
the patched RTL against release 1.0; each failed on a version of the patch
before the one released. DR22 to DR25 come from the review of the holding
register planned for a new layout (``next/rtl.patch``), made the same way on
the patched copy with a probe on the write buffer and random seeds 1 to 60.
DR26 to DR29 come from the review of release 2.0's clock gating, made with
monitors in every SRAM wrapper through forced changes of ``scan_en`` and
``test_mode``, a lock-step comparison with the RTL before the change, a SAT
proof on the synthesized netlist, the project's scan shift check and static
timing of the first routed layout of the gated RTL. DR30 comes from tracing
the ``resets`` failure that release 1.1's record had left untraced.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - DR1
     - With data carried in whole flits, an 8-byte read completion takes one
       and a half receive flits, so reads run at two every three cycles
       (request rate 0.67). Small posted writes meet the same limit on
       transmit.
     - high
     - Data follows its header in 16-byte slots, and a message may run on
       into the next flit. A completion or write of up to 16 bytes inside one
       chunk is one flit, and a read request is one slot.
     - ``workload`` (8-byte reads at one a cycle to one domain,
       ``request_rate`` at least 1.0), ``early_ack`` (8-byte posted writes at
       one a cycle)
   * - DR2
     - Domain 3 has A, B and C in flight, and Retry(A) and Retry(B) arrive in
       one flit. Without a fresh tag after the first rewind, Retry(B) still
       matches and starts a second go-back-N from B (or is taken first), so B
       and C are performed twice or A is never sent again.
     - high
     - A 3-bit replay epoch per domain, in flops. The first matching Retry
       steps it, which makes every later attempt of the domain stale at once,
       and sets the restart entry. A Retry and any other answer of its domain
       keep their order in the completion queue.
     - ``model/messages.m`` (two Retries in one flit), ``order_retry`` (the
       link model retries the oldest of four in flight and counts how often
       each transaction is performed, once each and in order)
   * - DR3
     - With the attempt tag kept in the write-once tracker record, the
       completion of a resent request fails the compare and never retires.
       Rewriting the record would take a fourth tracker access a cycle, and
       three order-memory accesses a cycle where the two banks give two.
     - high
     - The epoch is in flops and the tracker record is written only at
       allocation. Replay rewinds the packer and follows the next fields of
       the records. The order record is rewritten only for the entry that a
       Retry names, through a write buffer.
     - ``order_retry`` (a Retry followed by an OK completion of the resend),
       ``workload`` (a Retry injected in the read phase, ``request_rate``
       held at 1.0), ``model/pipeline.m`` (accesses per bank and cycle)
   * - DR4
     - At the retry limit the request was completed with an error and never
       sent again, but the link waits for it and keeps answering Retry to
       every later request of the domain, and of every domain with the same
       target.
     - high
     - Past the limit the agent sends a Cancel for the transaction under the
       new epoch. The link completes it without performing it and leaves its
       Retry state, and the request completes as cancelled (an
       early-acknowledged write sets ``POSTED_ERROR``). The message header
       carries the domain number.
     - ``model/messages.m`` (limit 1), ``retry_limit`` (one request retried
       past the limit, then later requests to that domain and to another
       domain with the same target complete)
   * - DR5
     - The last entry of domain 2 retires in the cycle in which the next
       request of the domain is allocated. The entry goes back to the free
       list while a request still links to it, and a later allocation
       overwrites it.
     - high
     - Every domain holds one reserved free entry at all times (entries 0 to
       ``DOMAINS``-1 after reset), so at most 512 - ``DOMAINS`` entries carry
       requests.
     - ``model/pipeline.m`` (retire and allocate to one domain in one cycle),
       ``early_ack`` (each request arrives in the cycle in which its
       predecessor completes), with the testbench assertion that no entry is
       both free and live
   * - DR6
     - An early-acknowledged write retires in the cycle in which a new posted
       write to the same domain updates the count. One of the +1 and -1 is
       lost, and the count drifts until the domain sits at its limit.
     - high
     - One merged update a cycle (count plus increment minus decrement) in the
       one-cycle count path.
     - ``model/pipeline.m``, ``early_ack`` (a completion lined up with a new
       posted write to one domain, the count read back through
       ``DOMAIN_STATUS``)
   * - DR7
     - One domain issues at half rate, because the next field of each record
       is registered before it can address the next read, so records come out
       in cycles 0, 2 and 4.
     - high
     - The next field drives the tracker address inputs from the bank mux
       without a register (about 670 ps at ``SS_aged``). A domain whose issue
       pointer has caught up takes its next entry from its own registers.
     - ``workload`` (one domain, ``request_rate`` at least 1.0), placed timing
       report (tracker read data to tracker address pins)
   * - DR8
     - Eight receive credits against a credit loop of 10 to 14 cycles through
       the link controller hold completions to 0.57 to 0.8 a cycle.
     - high
     - A 32-message completion queue of about 40 bits a message, with 16
       receive credits for each class.
     - ``workload`` (link model round trip about 24 cycles)
   * - DR9
     - A core reset clears the acknowledge toggle while the request toggle
       keeps its value. A register write during the reset is acknowledged
       while the core is in reset and then lost, or the previous command is
       performed again.
     - high
     - The crossing is reset as one unit. Each reset is synchronized into
       both clock domains, either reset clears both toggles and their
       synchronizers, an access waits while the core is in reset, and the
       command holding register has no reset. See also DR17.
     - ``resets`` (after an odd number of accesses, a write during the core
       reset and another in the first ``reg_clk`` cycle after it, both read
       back, and the same for the register-port reset)
   * - DR10
     - An address is moved from domain 5 to domain 2 while a write to it
       waits in domain 5 on a Retry. A new write to that address goes out
       first on the idle domain 2, and the device ends with the older value.
     - high
     - Base, limit and target are shadow registers that take effect when
       ``CONTROL`` is written. Each domain has a busy bit, and a commit that
       would move addresses of a busy domain is refused with ``reg_error``.
       The busy bit counts a request from its decode, not its allocation,
       and the decoder is held in the commit's decision cycle, which closes
       a gap in which a decoded but not yet allocated request was not
       counted.
     - ``range_change`` (a range moved while a Retry holds a write to it,
       checking the write order at the device and the ``reg_error``; a
       commit swept over 24 cycles against a request in decode)
   * - DR11
     - The block took the whole 2.5% drop budget, but the chiplet grid from
       the bumps to the M9 pins of the block adds its own drop, and 17 mV in
       the block plus 5 mV in the top exceed the 17.5 mV allowed.
     - medium
     - The block takes 2.0% (14 mV of 0.7 V), which is its sign-off limit,
       and leaves 0.5% to the chiplet top. The integration notes state the
       split.
     - sign-off ``ir`` at 2.0%
   * - DR12
     - The floorplan figures did not add up. Four tiers of tracker macros with
       4 um gaps are 98.4 um tall, not 84, the north row needed 245.8 um of a
       243 um outline, and the aged clock to output of an SDFH flop is 131
       ps, not 100.
     - low
     - The tracker macros stand in two tiers of two face-to-face pairs (90.9
       um wide) with the order-link pair under them, the row widths are
       recomputed, and the flop overhead is 131 ps plus 35 ps of setup.
     - CI floorplan check after global placement, placed timing report at
       ``SS_aged``
   * - DR13
     - Entry 37 is retried at epoch 0 and resent as ``{1, 37}``. A link
       controller that matches the whole 12-bit transaction keeps waiting
       for ``{0, 37}`` and answers Retry to the domain for ever, and a
       Cancel with an undefined epoch may not match either.
     - high
     - The interface states that the link matches a resend or a Cancel on
       domain and entry only and echoes the epoch, and that a Cancel
       carries the domain's new epoch. No design change.
     - every run: the bench's link controller matches on domain and entry
       and checks the resend's and the Cancel's epoch
   * - DR14
     - The mesh stop leaves its reset two cycles after the agent and misses
       two of the eight credit pulses, so only six credits exist until the
       next reset; eight or more cycles later it has none and the port
       hangs. ``link_rx_credit`` has the same fault.
     - high
     - The neighbours hold ``mesh_rsp_ready`` and ``link_tx_ready`` low in
       their resets, and the agent hands out its initial credits only after
       it has seen each of them high.
     - ``resets`` (mesh stop, link controller or both released 2, 9 and 20
       cycles after the agent, all credits counted, then full-rate traffic)
   * - DR15
     - A write with bytes 0 to 3 and 8 to 11 enabled, as a write-combining
       buffer makes, is refused as a request error, because the header
       carries only the first and last words' enables.
     - high
     - Such a write is legal. Its 64 enables wait in one of four slots of a
       byte-mask store, and its message carries a mask slot flagged by
       header bit 111, also when it is resent after a Retry.
     - ``errors`` (three gapped writes compared at the device byte by byte,
       one resent after a Retry), ``random`` seeds 1 and 2 (gaps in a
       quarter of the writes)
   * - DR16
     - Core A waits for the late acknowledge of a write while core B streams
       early-acknowledged posted writes at one a cycle. Early acknowledges
       have priority on the single ``mesh_ack`` port, so A waits as long as
       the stream lasts.
     - medium
     - ``mesh_ack`` carries only early acknowledges. A late one completes on
       ``mesh_rsp`` as a response without data, and responses with and
       without data take turns there.
     - ``early_ack`` (a late write inside 2,000-cycle streams of early
       acknowledges and of reads, answered within a bound)
   * - DR17
     - With the port idle and its request toggle at 1, ``rst_n`` is low for
       a few core cycles just after a ``reg_clk`` edge. The core side leaves
       reset before the ``reg_clk`` side has cleared its toggle, sees a new
       request and performs the last command again, for example a transmit
       credit write.
     - high
     - A reset handshake across the crossing: the ``clk`` side takes no
       command until the ``reg_clk`` side has confirmed through a
       synchronizer that its toggle is cleared.
     - ``resets`` (shortest core reset at five ``reg_clk`` phases, a write
       pending through the reset taking effect once, and a register-port
       reset alone)
   * - DR18
     - 64-byte posted writes with 10% ``link_tx_ready`` stalls for 3,000
       cycles, then none: the link stays at 22 bytes a cycle (1.0: 32), and
       8-byte writes at a 140-cycle link round trip at 0.36 requests a cycle.
       The packer dropped its claim for a first beat whenever a parity read
       as unsafe, and the test for a second free line (one in each half of a
       parity) failed with many lines free, since the allocator empties the
       low half first. With the buffer full, every entering first beat and
       every first beat waiting for a line cost a claim too.
     - high
     - The packer no longer gives way to first beats. A first beat waits for
       the claim only while the lines that keep it out of the claimed pair
       have run out, which the specification counts as contention, and a
       first beat without a line is not counted as held. A later version
       that still gave way to first beats under a sure-line test was left at
       25.8 bytes a cycle after the link was held low.
     - ``workload`` (64-byte writes after ``link_tx_ready`` was low for
       1,200 cycles, 8-byte writes after 3,000 cycles of 10% stalls, each
       at full rate in a window after); the review's other stress runs
       (longer link round trips) were repeated on the version before the
       released one, where they met the full rate (``runs/eco_1_1.rst``)
   * - DR19
     - A two-beat posted write right behind one whose last beat the claim
       held: its first beat waits a cycle in the check stage, then its last
       beat is held too, and its acknowledge comes after 5 cycles with the
       ingress queue empty, over the bound of 4.
     - high
     - The ingress keeps a flag from a held beat until the next last beat
       moves on, and the packer leaves every beat of that write unheld.
     - ``early_ack`` (directed write behind a claim held by link
       back-pressure, and the write right behind it, both within 4 cycles),
       the formal check of the claim rule (``make eco-formal``)
   * - DR20
     - ``mesh_rsp_ready`` held low and 16 refused requests sent, then a
       posted write with the ingress queue empty: a refused request waits in
       the allocation stage for a place in the four-entry queue toward
       ``mesh_rsp``, and the write's acknowledge comes after 107 cycles. The
       same holds for release 1.0.
     - medium
     - None in the design: a refused request needs a place toward the mesh.
       The case is listed as contention (Ulithi-MHA specification, Early
       acknowledge).
     - ``credits`` (the case, exempted and counted, with the run passing)
   * - DR21
     - A first beat waiting for a free line maps, through the allocator's
       unused choice, into the claimed pair, is counted as held, and the
       packer drops its next claim: with the write buffer full, claims and
       reads alternate.
     - medium
     - A first beat is counted as held only while a line is free for it.
     - the formal check of the claim rule (its cover of a held beat),
       ``workload`` (DR18's phases)
   * - DR22
     - One parity of lines held, a beat in the holding register for pair H,
       and a one-beat posted write whose only free lines put it in H: it
       waits a cycle although a line that avoids the claimed pair is free,
       and its acknowledge comes after 4 cycles (random seed 9). The
       change's contention list still named the claimed pair.
     - medium
     - None in the logic: the beat may not use the register (a stream of
       such beats would take the packer's cycles). The planned change's
       contention case is the lines that keep a first beat out of the pair
       that the register writes, or else the claimed pair (Ulithi-MHA
       specification, Early acknowledge).
     - the formal check of the holding register (a first beat waits only
       with that parity used up, taken from the design's own flag); the
       bench exempts it only within its wider 128-line case (DR23)
   * - DR23
     - The bench of the planned change exempts every write once half the
       lines may be held (329 of 1,485 early acknowledges in ``workload``),
       so it could not see DR22 or a second beat waiting in that regime.
     - low
     - None in the design. The ports do not show a line's parity; the case
       is listed as wider than the specification.
     - the formal check of the holding register (a second beat never waits)
   * - DR24
     - Three terms of the holding register's logic can never change a
       result, because the packer never claims the register's pair in a
       cycle in which it holds a beat.
     - low
     - Removed: the register writes whenever it holds a beat, and the
       packer's read of its pair is an assertion.
     - the formal check of the holding register
       (``held_beat_written_next_cycle`` proven; its self-test fails at
       step 7)
   * - DR25
     - Random seed 41 (not among the bench's seeds) fails on the planned
       change: no early acknowledge with at most one write outstanding for
       ``EACK_LIMIT`` 2. ``mesh_rsp_ready`` is low for about 1,000 cycles, the
       agent's count falls 541 cycles after the link completed the write,
       and the reference model forgets the write after 400. Release 1.0
       passes the seed.
     - low
     - None in the design: the count falls as the specification says. The
       model's 400-cycle window is a listed weakness of the bench.
     - none; listed as a miss of the bench model
   * - DR26
     - With ``scan_en`` high and ``test_mode`` low, every flop behind a clock
       gate follows its functional enable and does not shift: the scan shift
       check with ``test_mode`` low fails 34 of 48 chains on the first 2.0
       layout and 23 of 48 on release 1.1's. The interface had said the
       chains shift whatever ``test_mode`` is.
     - medium
     - None in the logic. The interface and the specification (Test) say
       that a shift needs ``test_mode`` high.
     - scan shift check with ``test_mode`` high, 48 of 48 chains
   * - DR27
     - The specification said each SRAM gate takes its buffer's place in
       the tree. The first 2.0 layout hung the gate ahead of the buffer, one
       gate deeper than the macro's registers (21.1 ps at FF, 43.2 ps at
       SS_aged), and the tracker read, whose bank mux and state compare
       finish in the SRAM read cycle, fell from +61.4 to +39.7 ps.
     - low
     - The gate hangs on the grandparent where that net can drive it within
       the slew aim, and otherwise one level deeper, on the nearest net that
       drives an ungated leaf's buffer and meets the aim with it (from
       commit f27e1a2; before, on its own parent, where seven gates on one
       net read up to 83.4 ps); the specification's Clocks section says so.
     - layout timing (sign-off ``slack``), ``cts_sram_clocks.rpt`` and
       ``cts_sram_gates_lowered.rpt`` of the layout
   * - DR28
     - Random seeds outside the bench's set (21, 24, 36 and 51 in Verilator,
       6, 12 and 15 in the four-state simulator) give early acknowledges 5
       or 6 cycles after the last beat, which the bench counts as outside
       contention. In seed 36 the even write-buffer lines are used up from
       cycle 5004 to 5014 and the held beat waits in four of those cycles.
       Release 1.1's RTL behaves the same.
     - low
     - None: a used-up parity is contention in the specification (Early
       acknowledge). The bench cannot see a line's parity, as DR23 notes.
     - none; listed as a miss of the bench
   * - DR29
     - Under ``test_mode`` high the gated registers load on every edge, so
       the configuration, the tracker's held slots and the read buffer's
       waiting beats are not kept through a test, as they were in 1.1.
     - low
     - None: ``test_mode`` is 0 in normal use. The interface (Test) says the
       configuration is not kept through a test.
     - the review's lock-step probe with the test pins forced
   * - DR30
     - A register-port reset that cuts a write whose answer reaches
       ``reg_clk`` at the reset's second edge raised ``reg_ack`` for one
       cycle with ``reg_req`` already low, an edge before the synchronized
       reset held. Every release has it: the bench's ``resets`` run fails at
       27 of random seeds 1 to 200 on the mainline (seed 3 first), 25 on 1.0.
     - medium
     - ``reg_ack`` rises only while ``reg_req`` is high, so such an answer is
       dropped; the write it answers has taken full effect, which the
       specification allows.
     - bench ``resets`` at seed 3, ``make reg-port-case`` (30 reset times)
       and ``make reg-port-formal`` (proof of no late and no unasked
       acknowledge), each failing without the fix
