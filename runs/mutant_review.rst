Mutant review: draws 1 and 2
============================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and its ``--seed`` option gives other draws. We ran draws 1
and 2 against the bench of commit f06544c, answered every survivor with a
bench case or a reason, and ran both draws again with the new cases. The
survivors that the second pass listed as open were answered the same way.
Every run was made on a copy of the tree at commit f06544c (RTL and bench,
with the bench changes below for the second runs), because the work tree
held other edits at the time. Simulations ran on 4 threads.

::

  signoff run signoff/mha.toml --only mutants --seed 1 -j 2 --out build/mutants1
  signoff run signoff/mha.toml --only mutants --seed 2 -j 2 --out build/mutants2

The runs with the new cases used the same commands with the output folders
``build/mutants1-after`` and ``build/mutants2-after``. A single mutant of a draw is repeated with
``+signoff_mutant=NUMBER`` on the bench that the check builds, as in
``mutants/runs/NUMBER.log.cmd``.

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all modules (26 needed)
     - control logic (14 needed)
   * - 1
     - commit f06544c
     - 27 of 30
     - 17 of 20
   * - 1
     - with the new cases
     - 28 of 30
     - 19 of 20
   * - 2
     - commit f06544c
     - 26 of 30
     - 15 of 20
   * - 2
     - with the new cases
     - 29 of 30
     - 15 of 20

Draw 2 set aside two mutants (``~scan_en`` in two SRAM wrappers) and drew
others in their place. Each killed survivor below was also run alone with
sign-off's own mutant build of its draw and the new bench, and failed in the
run named.

Survivors and their answers
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - draw, number
     - change
     - answer
   * - 1, 10
     - ``mha_range_decode.sv:70``, ``pending`` stuck at 1 for domain 4, so
       the domain reads busy whenever the decoder last decoded it
     - killed by the ``registers`` run: each domain in turn decodes the last
       request and must then read idle and take a disable
       (``register read 127 = 00000001, expected 00000000``)
   * - 1, 95
     - ``mha_config.sv:208``, a domain write also writes domain 10
     - killed by the ``registers`` run: every field of every domain is read
       back only after all are written
       (``register read 155 = 0000009b, expected 00000053``)
   * - 1, 97
     - ``mha_config.sv:231``, every commit also sets the non-empty flag of
       domain 2
     - killed by the ``range_change`` run: an empty range committed beside
       busy domain 2 is now followed by a commit inside domain 2's range,
       which must be refused (``register write 12e = 00000001: reg_error 0,
       expected 1``)
   * - 2, 6
     - ``mha_config.sv:199``, shadow limit bit 44 of domain 3 stuck at 0
     - killed by the ``registers`` run, all ones into every field
       (``register read 11b = 0000efff, expected 0000ffff``)
   * - 2, 11
     - ``mha_find_first.sv:27`` in a tracker free list, a subtree never
       offered
     - killed by the ``credits`` run, which now requires exactly
       512 - ``DOMAINS`` + 9 reads taken with every answer held
       (``489 reads held with every answer held, expected 505``)
   * - 2, 12
     - ``mha_write_buffer.sv:75``, ``odd_found`` inverted in ``alloc_ready``
     - killed by the ``credits`` run's write-buffer phase
       (``169 one-beat posted writes accepted with every line held, expected
       265``)
   * - 1, 4
     - ``mha_order.sv:154``, a retry-count step lost when the entry's word
       still waits in its bank's write buffer
     - not reached. A word leaves the buffer within about eight cycles,
       because a Retry read waits while the bank holds two words. The same
       entry is stepped again, or allocated again, only after a resend and
       an answer, or a completion and a retirement. A throw-away probe of
       1,200 requests to two domains with 40% retries and link round trips
       of 0, 2 and 6 cycles gave the same retries and Cancels with and
       without this mutant and mutant 1, 92. The probe of the default draw
       below later found a step of a word still in the buffer (twice in
       ``random`` seed 1, once in the new phase of ``retry_limit``), so this
       reason is incomplete. Draw 1 on the bench of commit f287bb0 still
       leaves this mutant, and why the lost step is not seen at the ports
       at those points was not traced; it stays open
   * - 1, 92
     - ``mha_order.sv:107``, an allocation word replaces a word that is
       leaving the buffer in that cycle
     - not reached, for the same reason: the entry would have to be retired
       and allocated again within a few cycles of its own Retry
   * - 1, 11 and 2, 18
     - ``mha_clock_gate.sv:9``, ``test_mode`` stuck at 0 at the test pin of
       one clock gate
     - shows only in test mode. The interface gives ``test_mode`` no
       function besides scan, and the RTL has no scan chain to observe it
   * - 2, 107
     - ``mha_sram_256x128.sv:14``, ``scan_en`` stuck at 0 at one SRAM
     - shows only while ``scan_en`` is high, which holds the SRAMs idle;
       ``scan_en`` is 0 in normal use
   * - 2, 93
     - ``mha_reg_port.sv:147``, ``reg_rdata`` loads the answer register in
       every cycle
     - ``reg_rdata`` changes only while ``reg_ack`` is low, where the
       interface defines no value. The answer register holds from its
       toggle until the access is answered
   * - 2, 100
     - ``mha_tracker.sv:333``, the issue stream's entry register loads in
       every cycle
     - no port sees it: every reader of that register (the bank select of the
       record, the bypass and the packer's entry number) is qualified by the
       stream's valid flag, which is low after a cycle without an issue read
   * - 2, 101
     - ``mha_tracker.sv:512``, domain 0's work flag cleared on a rewind
     - timing only: the flag is recomputed from the pointers in the next
       cycle, so domain 0 starts its resend one cycle later. No latency of a
       resend is specified, and the ``workload`` rate held
   * - 2, 104
     - ``mha_link_rx.sv:277``, the completion queue marks its tail place live
       in every cycle
     - no port sees it: the live flag is read only for the place behind the
       head while the queue holds two messages or more, and every place past
       the count is written, and marked live, by its push before it is read

Listed survivors of earlier draws
---------------------------------

The write-buffer allocator mutant of the second pass (lines 104 and 106
never handed out) was made by hand in a copy of ``mha_write_buffer.sv``,
with both lines masked out of the even free list. The ``credits`` run now
fills the write buffer with 300 one-beat posted writes while the link holds
every answer and class 1 transmit credits are held back. The specification
now states the numbers (Memories): with every line held the mesh stop runs
out of credits after 265 writes, and once the credits flow exactly 256 reach
the link. On the mutant::

  ERROR cycle 7607: 263 one-beat posted writes accepted with every line held, expected 265
  write buffer: 263 writes accepted and 254 sent with every answer held
  ERROR cycle 8207: 254 writes reached the link with every answer held, expected 256

The read-buffer pair read was made a constant 0 in a copy of
``mha_read_buffer.sv`` and compared with the RTL in a throw-away probe run of
reads at full rate, with ``mesh_rsp_ready`` stalled in 0%, 10% and 30% of
cycles. The beats a cycle on ``mesh_rsp``, RTL against the copy:

.. list-table::
   :header-rows: 1

   * - reads
     - no stall
     - 10% stalled
   * - 64 bytes
     - 0.7999, 0.7999
     - 0.7967, 0.7935
   * - 64 bytes, mesh blocked 200 of every 400 cycles
     - 0.4034, 0.4034
     - 0.3818, 0.3858
   * - 32 bytes across the middle of the line
     - 0.9712, 0.9760
     - 0.8828, 0.8904

The ``workload`` figures stayed at 1.0000, 32.000 and 32.000. No case was
found in which the pair read sets a rate, so the specification now says what
it is for and why no stated rate depends on it (Memories).

Turns on mesh_rsp
-----------------

A new phase of the ``credits`` run holds ``mesh_rsp_ready`` low while the link
answers six requests without data, then four two-beat reads, then twenty that
alternate, so that both response queues fill and each class stays within its
16 receive credits. Once the mesh takes responses again, the three beats
already in the port register and the two places in front of it go first, and
from then on no two responses of one kind may follow each other while one of
the other kind waits. A copy of ``mha_read_buffer.sv`` with a single
response queue (every response into the data queue) fails the ``credits``
run and passes the other eleven::

  mesh_rsp order after the stall (D with data, n without): nnnnnnDDDDnDnDnDnDnDnDnDnDnDnD
  ERROR cycle 9330: request 1173 (tag 16012 op 2 addr 0102000000c0 len 4) went out right after another response of its kind while 14 of the other waited

The RTL gives ``nnnDnDnDnDnDnDnDnDnDnDnDnDnDnD``.

An earlier arrangement of this phase, in which the link answered the
alternating part in groups, failed on the RTL: a read went out right after
another read while four responses without data, answered by the link about
200 cycles before, were still waiting. They had not yet left the completion
queue, because the response unit stops taking completions of either kind
while either response queue has fewer than three free places. The turn rule
of the specification holds at the heads of the queues and was met. The
interface's wording (a waiting response goes out after at most one of the
other kind) is stronger than the design for a response still in the
completion queue. The specification now states the longer wait, and the
bench keeps the bound of 32 answers through its latency check in the
``early_ack`` run. The interface wording is left as an open point.

Byte-mask slots held by Retry
-----------------------------

A new phase of the ``errors`` run sends four gapped 64-byte writes to domain
1 while the link answers every attempt of domain 1 with Retry, then a gapped
write to domain 2 and twelve requests to domains 0, 2 and 3. For 150 cycles
none of the thirteen may be sent or completed, and the mesh stop must have
requests it cannot send. The wait then ends in three ways: the link performs
the retried write, the link performs it and retries the next one, so that
resends of domain 1 meet the domain 2 write taking the freed slot, and the
link never lets go, so that each held write ends with a Cancel at
``RETRY_LIMIT`` 15. Every request must complete and every device line is
compared byte by byte. No round hung::

  mask slots held by Retry, round 0: 37 messages with a mask slot, 8 matched retries, 0 cancels
  mask slots held by Retry, round 1: 40 messages with a mask slot, 9 matched retries, 0 cancels
  mask slots held by Retry, round 2: 161 messages with a mask slot, 64 matched retries, 4 cancels

The rule is written in the specification beside the byte-mask store.

Bench changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - new checks
   * - ``credits``
     - exact tracker count with every answer held; the write buffer filled
       with one-beat writes (265 taken, 256 sent); turns on ``mesh_rsp``
   * - ``errors``
     - four gapped writes held by Retry holding every mask slot, in three
       rounds
   * - ``registers``
     - every field of every domain read back after all are written; each
       domain idle after its last request and then disabled
   * - ``range_change``
     - a commit inside a busy domain's range after an empty range was
       committed beside it

The twelve runs took 0.1 s to 2.1 s each on the RTL of commit f06544c. They
also passed on the RTL and bench edits that were in progress when this review
was written, with the same figures in the new phases; the draws were not
repeated there.

Default draw on the changed RTL
-------------------------------

The default draw (no ``--seed``) was run on the RTL of commit d2713c6 with
the bench of commit c6a5c7b. It caught 26 of 30 over all modules with one
equivalent, and 19 of 20 in control logic with one set aside, and left five
survivors::

  signoff run signoff/mha.toml --only mutants -j 3 --out DIR

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - number
     - change
     - answer
   * - 6
     - ``mha_reg_port.sv:72``, ``core_clearing & ~core_confirmed`` stuck at 1
     - no port sees it, as given in the second pass (Mutants)
   * - 11
     - ``mha_find_first.sv:23`` in the read-buffer line allocator, node 10
       found
     - not reached, as given in the second pass (Mutants)
   * - 14
     - ``mha_sram_64x256.sv:14``, read-buffer macro 0 enabled in every cycle
     - no port sees it, as given in the second pass (Mutants)
   * - 25
     - ``mha_order.sv:108``, the step match of slot 2 in order-memory bank 1
       inverted
     - killed by the odd-entry bursts of ``retry_limit``, see below
   * - 104
     - ``mha_read_buffer.sv:218``, ``head[29]`` stuck at 1 in the pair read
       condition, so ``send_pair`` is a constant 0
     - the pair read mutant of the earlier draws (Listed survivors of earlier
       draws), now drawn by sign-off. It changes timing only, see below

Mutant 104 turns off the pair read and nothing else, because the changed
input feeds only ``send_pair``. The sequencer then reads the same beats one
at a time, in the same order, into the same two places. We ran sign-off's
mutant bench of this draw with ``+signoff_mutant=104`` and with no mutant
(``+signoff_mutant=150``) on three runs and compared the logs:

.. list-table::
   :header-rows: 1

   * - run
     - cycles, no mutant
     - cycles, mutant 104
     - rate figures
   * - ``workload``
     - 12,188
     - 12,196
     - 1.0000, 32.000 and 32.000 in both
   * - ``credits``
     - 14,696
     - 14,713
     - none
   * - ``early_ack``
     - 35,521
     - 35,521
     - none

Every other line of the three logs matched. No rate that the specification
states depends on the pair read (Memories), so no bench check can kill this
mutant without inventing one.

Mutant 25 is reached only when bank 1 of the order memory steps a retry count
while its write buffer holds a word in slot 2 that is not leaving in that
cycle. With the mutant that word is taken for the stepped entry's own, so the
other entry's count is overwritten and the stepped entry loses its step, or a
second word of one entry is queued. The buffer drains a word a cycle except in
a cycle with a Retry read of that bank, so this needs odd entries retried in
three consecutive cycles, or in two beside allocations of odd entries. A
throw-away probe (the RTL with a display of that condition and the mutant
behind a plusarg, not in the bench) found the condition twice in the
``random`` run with seed 1 and never in ``order_retry``, ``retry_limit``,
``errors`` or ``credits`` of bench c6a5c7b, so the odd Retry bursts of ``order_retry`` are not
dense enough. With the mutant, the ``random`` run stopped on the RTL assertion
``one_word_per_entry`` about 850 cycles after the first one. Sign-off's mutant
bench runs the netlist, which holds no assertions, and every run passed there,
so the corrupted counts never reached the Cancel check of the reference model.

The ``retry_limit`` run now ends with 32 rounds of one request in each of
eight domains. The link model retries every odd entry up to its Cancel at a
``RETRY_LIMIT`` of 3 and lets the held answers go every 30 cycles, so the
matched Retries of all domains with an odd entry arrive in consecutive flits.
The run gives 127 Cancels in these rounds. The probe saw the condition once in
it (``same=0``), so the stepped entry loses its step and is sent a fifth
time. We rebuilt sign-off's mutant bench of this draw (its own build
command, with the new bench) and ran ``retry_limit`` on it::

  obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=retry_limit +period_ns=1.176 +signoff_mutant=25
  ERROR cycle 3791: request 22 (tag 17000 op 1 addr 010700000008 len 2) sent again where RETRY_LIMIT called for a cancel
  checks 60177, errors 1
  BENCH FAIL

With ``+signoff_mutant=150`` the same bench passes with 60,170 checks and no
error. The twelve runs of sign-off's bench check all pass with the phase
(``retry_limit`` now takes 10,113 cycles, 4,586 before).

Draws 1 and 2 on the release bench
----------------------------------

Both draws were run again on commit f287bb0, with the RTL of commit d2713c6
and every bench change above::

  signoff run signoff/mha.toml --only mutants --seed 1 -j 2 --out build/mutants1-release
  signoff run signoff/mha.toml --only mutants --seed 2 -j 2 --out build/mutants2-release

Draw 1 caught 28 of 30 and 19 of 20 in control logic, with survivors 4, 11
and 92 as above. Draw 2 caught 29 of 30 and 15 of 20, with survivors 18
(``test_mode`` at one clock gate), 93 (``reg_rdata`` loaded in every
cycle), 100, 101, 103 (the completion queue's live flag) and 106
(``scan_en`` at one SRAM), each the same change as a survivor answered
above under the line numbers of the earlier RTL.

Not checked
-----------

The pair read and the order-memory mutants were judged with throw-away
probes, which are not in the bench. The single-queue and write-buffer
mutants were made by hand in copies and are not part of sign-off's draws.
The interface's wording of the turn rule on ``mesh_rsp`` is still stronger
than the design (see Turns on mesh_rsp). Mutant 25 is killed by a single
occurrence of its condition in ``retry_limit``, and the run's traffic does not
change with ``+seed`` (in the probe, seeds 2 to 6 gave the same single
occurrence and the same failing line), so a change in the agent's timing could move it out of
reach again. The full mutants check was not rerun with the new bench, and
mutant 104 was judged by comparing three runs only.
