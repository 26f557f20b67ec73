Link and issue rates, third round
=================================

The testbench of commit c76022d adds two long phases to the workload run:
4-byte posted writes over every domain for 10,000 cycles and 16-byte reads
over domains 1 to 4 for 40,000 cycles, both counting the answers that the
link controller sends. On the RTL of commit 6cf2b22 both failed at every
seed, because the completion read of the tracker lost a cycle in 0.1 to
0.3 % of the cycles and never made it up. This record covers the causes, the
changes to the RTL and the flow, and the layout of the result. Bench figures
are from the simulator at 16 domains, seeds 1 to 5 (seed 1 is the bench's
default), unless a run is named.

Causes and fixes
----------------

We counted the cycles in which an answer waited and no completion read was
granted, by kind, in scratch copies of the RTL. Over every domain nearly all
were cycles in which both offered answers lay in one bank, which the issue
read or a full allocation buffer took. The response unit now offers as second
answer the first of the second parked answer and the two queue heads that
lies in another bank (commit fadc0cf). Missed marks over the five seeds fell
from 26 to 18.

Counted again, most of what was left were cycles in which the two offered
answers lay in two banks, one taken by the issue read and the other by a full
two-entry allocation buffer that had to write. The buffer of a bank that both
reads keep busy fills within a few allocations. A third entry per bank
(commit 9c7eae7) lets it wait out such runs, and more starts then find their
record still in the buffer and take no SRAM read. Missed marks fell to 12,
and both long phases passed at every seed. It costs 552 registers; the slots
hold only the 120 record bits in use (commit 25c8771), which gave 96 of them
back. A completion that reads its record from the buffer instead of waiting
for it was kept: without that read port the choice of grant moved onto the
path from the completion queue to the tracker's clock gates, which synthesis
then missed by 8 ps.

With the third entry the random run at seed 3 waited 5 cycles for an early
acknowledge. A first beat had met the packer's claim twice, because the free
write-buffer lines of its parity had run out. The same cause had held the
8-byte writes after ``link_tx_ready`` stalls below one a cycle: after the
stalls each line is freed about 28 cycles after it is read, runs of reads of
one parity drain that parity, and with the mesh at full rate every wait cost
an accepted request. A one-beat write whose parity has run out now goes into
the unused other beat of its line, marked by record bit 119 (commit
facf50d). That phase is taken at 1.0000 at every seed (0.9900 to 0.9990
before), and the random run passes at seeds 1 to 30.

The rest of the reads' losses over four domains came from the read buffer.
Its macros take one access a cycle, and a new receiver write into the macro
of the held write, while the sequencer read it, cost the sequencer a cycle
that it never made up; once the descriptor queue had filled, the response
unit lost answers. The allocator now offers a line of each parity in every
cycle, and the receiver takes the parity that the held write is not in
(commit f619eda). In cycles 80,000 to 119,000 the sequencer's waits fell
from 9 to 31 to 0 to 1.

On the first layout of this RTL the path from ``link_tx_ready`` to the
packer's claim was again the worst at +14.4 ps by the flow's extraction, with
the claim clocked 51 ps before the input budget's reference register. The
packer now forms the next claim once with the link ready and once stalled,
and ``link_tx_ready`` only picks the result (commit 634b81b). The bench
prints exactly what it printed before at every seed and in every run, and
synthesis met the clock by 1 ps instead of missing it by 17.

Bench, before and after
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - phase (figures a cycle)
     - commit 6cf2b22, seeds 1 to 5
     - commit 25c8771, seeds 1 to 5
   * - 4-byte writes over every domain, 10,000 cycles: answered on the link
     - 0.9980 to 0.9991
     - 0.9996 to 0.9999
   * - 16-byte reads over domains 1 to 4, 40,000 cycles: answered on the
       link, on ``mesh_rsp``
     - 0.9968 to 0.9977, 0.9964 to 0.9974
     - 0.9996 to 1.0000, 0.9993 to 1.0000
   * - 8-byte writes after ``link_tx_ready`` stalls: taken
     - 0.9900 to 1.0000 (four seeds miss)
     - 1.0000
   * - 16-byte reads over 16 domains, 2,000 cycles: sent, answered
     - 0.9975 to 0.9995, 0.9965 to 0.9970 (five seeds miss)
     - 0.9985 to 0.9995, 0.9980 to 0.9995 (three seeds miss)
   * - 4-byte writes over 16 domains, 2,000 cycles: sent
     - 0.9980 to 0.9990 (four seeds miss)
     - 0.9985 to 1.0000 (two seeds miss)
   * - 16-byte reads over 16 domains in any domain order: answered
     - 0.9962 to 0.9990 (four seeds miss)
     - 0.9988 to 0.9998 (one seed misses)
   * - missed marks over the five seeds
     - 26
     - 6

At 48 domains (a copy, seeds 1 to 3) both long phases pass, and the short
phases over every domain miss at two seeds: reads answered at 0.9985 and
0.9980, and at seed 3 also 4-byte writes sent at 0.9985 and reads in any
domain order answered at 0.9988. The eight directed runs and the
random run at seeds 1 to 30 pass at 16 domains, and the random run at seeds
1 to 3 at 48.

What is still missed is the short window over every domain. Each request
takes three accesses of the four single-port tracker banks, and a read that
finds the only bank it can use taken by the other read or by a full
allocation buffer loses its cycle for good. Over every domain few start
candidates are ready, so this happens about once in a thousand cycles, and
the 2,000-cycle windows allow two. We tried letting the stream and the
resumed domain keep out of the bank that the completion read needs, and
claiming that bank only while two answers wait: both moved the losses to the
issue side and missed 21 and 39 marks over the five seeds, against 12.

Weaknesses found on the way
---------------------------

* A mutant that drops the term which keeps a parity's last free read-buffer
  line on offer survived the workload run at seed 1, the random run at seeds
  1 and 2 and the credits run: no run reaches a parity's last free line just
  as data arrives.
* The formal check of the claim rule runs with the write buffer's swap input
  tied low, since its harness does not connect it.

Equivalence
-----------

The equivalence check of CI gave no answer within its budget on the RTL of
commit c8e24c3 (the same had happened to a third buffer slot tried after
release 2.0). Run on the synthesized netlists alone, commit fadc0cf and
commit 6cf2b22 were proved in 17 and 18 s, and commits 9c7eae7 and facf50d
stopped after 395 s with "no relation between the registers was found". The
bank buffer's head and the start's slot are two bits wide for three slots,
so a read past the slots left the RTL undefined in states that the registers
never reach, and the checker, which takes the reset as free, could not pair
such states. Those reads now take slot 0 (commit 22e59ca), and the same check
passes in 18 s; the bench prints exactly what it printed before.

Layout
------

Three layouts of the RTL were made, each read by a sign-off run of the size,
placement, slack, electrical and goals checks.

* RTL and flow of commit 25c8771: setup +41.4 ps, but six
  pins over the slew limit, all on one clock net: two read-buffer SRAM
  gates placed at their macros' clock pins, at the foot of the die, pulled
  their branch down the channel beside the macro; the estimate read
  47.4 ps, the routed net 169 ps at SS_aged. The macros behind them missed
  the hold margin at FF (+7.3 ps against +10). A limit on the distance of
  the gate's net driver (commit 5a4e1bd) changed nothing, since the gates
  then fell back to that same net. The gate now stands beside the driver of
  the leaf chosen for its macro, and its own net of one load runs on to the
  buffer at the clock pin (commit 3871ff0).
* Flow of commit 3871ff0 on the same RTL: setup +37.4 ps, hold +10.23 ps,
  one pin at 90.11 ps against 90, the input of a slew buffer whose driver
  gave 79.9 ps of its 93.6 ps by the flow's extraction. The route ECO had
  only listed it, since its wire part was under 15 ps; such a pin's driver
  now takes the next size too (commit ea3ac11).
* Flow of commit ea3ac11 on the RTL of commit 22e59ca, whose synthesis came
  out at 76,709 cells and 11,306.1 um2 (74,716 and 11,173.8 on commit
  25c8771): whole sign-off run with ``--record``. Setup +36.1 ps, hold
  +12.5 ps (func) and +12.0 ps (shift) at FF, no pin over the slew limit,
  and 21 checks pass, clocks, DRC and LVS among them. Bench, coverage,
  mutants and gate-level simulation are open on the workload miss, power
  and IR drop have no figure because their activity comes from that run,
  and the goals fail on 15,506.2 um2 and 104,481 cells. SIGNOFF FAIL. The
  project's own checks after the layout pass.

::

   PASS  slack        33 of 33 items passed, 938 s
   PASS  electrical   13 of 13 items passed, 934 s
   PASS  clocks       16 of 16 items passed, 5118 s
           fail cell_area_um2: 15506 (at most 14480)
           fail placed_cells: 1.0448e+05 (at most 1e+05)
   SIGNOFF FAIL mha (not signed off): 21 passed; failed: power, ir, goals; open: bench, coverage, mutants, gatesim
