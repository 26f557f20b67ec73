Link and issue rates, second round
==================================

The testbench of commit 26b8384 runs the workload's mixed phases longer and
adds five: 8-byte writes over two, three and four domains, and 16-byte reads
over three domains and over every domain with the link controller answering
the domains in random order. On the RTL of commit 1c55626 five phases missed
their marks. This record covers the causes we found, the changes to the RTL
and to the layout flow, and the layout of the result. The bench figures are
from Verilator at 16 domains with the bench's default seed unless a seed is
named (``+seed=N``).

Causes and fixes
----------------

*Issue side over two to four domains.* The start candidates are chosen a
cycle ahead without the domain being read. With two to four domains the only
domain with work was often the one whose stream had just stopped, at the end
of its list, to give way to a start, or at a bank whose full allocation
buffer had to write, and no read happened in the next cycle. The tracker now
keeps the stream's next entry, domain and epoch for one cycle when its domain
still has records, and starts the domain from it when no candidate can
(commit 02a4d2e). 8-byte writes over 2, 3 and 4 domains went from 0.985 to
0.987 taken to 1.0000, and are sent at 0.9998 to 1.0000.

*Completion reads over several domains.* The issue read took the bank of both
answers on offer, the response unit offered only its two oldest answers, and
the read buffer's sequencer waited while its holding register wrote the
macro it needed. Each lost cycle kept a receive credit and a read-return line
longer, until reads were refused at the packer. The response unit now parks
up to two answers beside its queue and offers one in another bank, a start
that reads its bank keeps out of the bank the completion needs, the second
answer holds its bank from a waiting allocation write only when it can be
granted, and the holding register waits for the sequencer (commits 52a0148
and 05b601a). Reads over three domains in any domain order are answered at
1.0000 a cycle (0.8965 before), over every domain in any order at 0.9990
(0.9637). Over every domain with oldest-first answers they reach 0.9965
(0.9700), which still misses 0.999: in the remaining lost cycles every answer
on offer lies in the one bank whose full two-entry buffer must write, and a
third answer or a third buffer slot would be needed. Both were tried in
scratch copies and cost too much (1,038 cells and the worst path for a third
offer).

*The packer's slot queue.* A probe showed the packer's message queue empty
before each missing flit: the mesh input stalled in about 700 of 8,000 cycles
because its beat fell in the write-buffer pair that the packer had claimed, 92
of them claims made while the slot queue was full. A flit now takes data slots
straight from the beat arriving in its cycle (commit b1bde7a), and the packer
makes no claim for a read that will find no room in the slot queue
(commits d62e9c0 and 6cf2b22). 64-byte writes with one 8-byte read in three
move 32.000 link bytes a cycle on seeds 1 to 10 (31.996 before), and the
random run keeps every early acknowledge outside contention within 4 cycles
on seeds 1 to 30; seed 15 had waited 5 cycles on the RTL of commit 1c55626.

Bench, before and after
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - phase (taken / sent / answered a cycle)
     - mark
     - commit 1c55626
     - commit 6cf2b22
   * - 64-byte writes and one 8-byte read in three, link bytes
     - 32
     - 31.996
     - 32.000
   * - 8-byte writes after ``link_tx_ready`` stalls, taken
     - 1.0
     - 1.0000
     - 0.9990 (miss)
   * - 4-byte writes over 16 domains
     - 1.0 / 0.999
     - 1.0000 / 0.9990
     - 1.0000 / 0.9980 (miss)
   * - 16-byte reads over 16 domains
     - 1.0 / 0.999 / 0.999
     - 1.0000 / 0.9990 / 0.9700
     - 1.0000 / 0.9975 / 0.9965 (miss)
   * - 8-byte writes over 2, 3, 4 domains
     - 1.0 / 0.999
     - 0.986 to 0.987 / 0.986 to 0.987
     - 1.0000 / 0.9998 to 1.0000
   * - 16-byte reads over 3 domains, any domain order
     - 1.0 / 0.999 / 0.999
     - 1.0000 / 0.9177 / 0.8965
     - 1.0000 / 1.0000 / 1.0000
   * - 16-byte reads over 16 domains, any domain order
     - 1.0 / 0.999 / 0.999
     - 1.0000 / 0.9858 / 0.9637
     - 1.0000 / 0.9992 / 0.9990

Over seeds 2 to 5 on commit 6cf2b22, 16-byte reads over 16 domains are
answered at 0.9965 to 0.9970, 4-byte writes over 16 domains sent at 0.9985
to 0.9990, 8-byte writes after stalls taken at 0.9900 to 1.0000, reads over
every domain in any order answered at 0.9962 to 0.9978, and every other phase
passes. The misses after stalls and of 4-byte writes also showed at some
seeds on commit 26b8384 (0.9930 and 0.9980). At 48 domains (a copy with the
parameter changed, seeds 1 to 3) the write phases over 2 to 4 domains and the
64-byte mixes pass, reads over every domain are answered at 0.9945 to 0.9975,
4-byte writes sent at 0.9985 to 0.9995, and writes after stalls taken at
0.9930 to 1.0000. The random run passes on seeds 1 to 30.

A sign-off run of the lock, design, bench, coverage and mutant checks on
commit 6cf2b22::

  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  OPEN  bench        15 of 16 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  mutants      0 of 1 items passed

Coverage and mutants need a bench whose runs all pass, so they were not
measured on this RTL. Synthesis gives 74,317 cells and 10,934.7 um2 of
standard cells, against 73,041 and 10,810.7 on commit 1c55626, and the
equivalence of the placed netlist with the RTL passed in 24 s.

Layout flow
-----------

Four changes, each judged on a layout of commit 1c55626's RTL, where every
stage upstream of the change was identical.

* Hold repair may use the kit's RVT delay cells (commit 6d8e9f4). The repair
  behind the tree inserted 3,757 hold cells against 4,320, and the routed
  block came to 14,568.9 um2 and 100,581 cells against 14,652.1 and 101,308.
* The route ECO had taken a path from +22.1 to +10.4 ps (flow extraction):
  a slew buffer at a quarter of a 113.5 um route to a read-buffer SRAM.
  Sign-off read +17.2 ps. The repair on extracted parasitics now aims at
  30 ps (commit aec8017), and sign-off read +40.5 ps for 143 more cells.
* On that layout sign-off found five pins above the 90 ps limit, up to
  108 ps, three of them from drivers whose own slew the ECO had only listed.
  The route ECO now gives such a driver the next size where it fits within
  3 um, and runs up to four rounds (commit 33621d8); the flow's extraction
  then left one pin at 90.6 ps against four up to 112.3 ps.
* On the detailed route of the integrated RTL a BUFx6f slew buffer on a
  95.7 um net took a path to a read-buffer SRAM from +30.8 to +10.6 ps. A net
  whose load has under 50 ps of setup slack is now first routed again on M5
  to M7 (commit 043fbb3), and the stage ended at +29.6 ps.

Layout of commit 6cf2b22
------------------------

The RTL of commit 6cf2b22 with the flow of commit 043fbb3 (the same sources
as the integration build that ran it) ran to a filled GDS. A sign-off run of
the size, placement, slack, electrical and goals checks::

  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS_aged: 3 pins over; worst slew_eco50999/A 0.09427 ns
          (at most 0.09), u_tracker.g_bank[0].u_high.u_gate.u_icg/CLK 0.09287 ns
  PASS  slack        33 of 33 items passed
  FAIL  goals        6 of 14 items passed
          fail cell_area_um2: 14605 (at most 14480)
          fail placed_cells: 1.0268e+05 (at most 1e+05)
          fail setup_slack_func_SS_aged_ns: 0.016007 (at least 0.02)

The goals without a figure were those of the bench, which this run left out.
The worst setup path runs from ``link_tx_ready`` to ``u_link_packer.claim``,
whose room test now counts the flit that the link takes in the same cycle;
synthesis had estimated 43.5 ps there. The repair behind the tree ended at
-104.8 ps on the range decoder's path from the ingress, and the global-route
estimate at -95.1 ps, while the detailed route read +26.5 ps and the route
ECO +14.1 ps by the flow's extraction. The cells and wires of that path are
the same after the detailed route and after the route ECO; what moved is the
launch of the input delay, 310.4 ps after the detailed route and 322.0 ps
after the ECO. The constraints count port budgets from the register whose
clock arrives nearest the mean, so the reference jumps when the ECO's clock
trunk reroute and sized cells move arrivals by a few picoseconds, while the
mean at the port registers stayed at 300.0 and 299.9 ps. The repair on
extracted parasitics aims at 30 ps and ended at 26.5 ps on this path, which
leaves no room for such a jump. ``runs/layout_mainline.png`` is the
routed layout, with its 104 clock gates in red.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - commit 1c55626, flow 6126e73
     - commit 1c55626, flow aec8017
     - commit 6cf2b22, flow 043fbb3
   * - setup at SS_aged, sign-off
     - +39.0 ps
     - +40.5 ps
     - +16.0 ps
   * - hold at FF, sign-off
     - +11.5 ps
     - +11.1 ps
     - +11.0 ps
   * - pins above the 90 ps slew limit
     - 0
     - 5 (up to 108 ps)
     - 3 (up to 94.3 ps)
   * - routed logic cells
     - 101,308
     - 100,724
     - 102,684
   * - cell area
     - 14,652.1 um2
     - 14,582.3 um2
     - 14,604.8 um2

Between two layouts of nearly the same RTL during this work (before and
after one tracker change of 44 cells) the repair behind the tree left
14,236.2 and 14,914.4 um2, so a single layout says little about the area
of a change.

A second sign-off run on the same layout, of the routing, DRC, LVS, corners
and parasitics checks::

  PASS  lvs          7 of 7 items passed, 235 s
  PASS  drc          3 of 3 items passed, 472 s
  PASS  parasitics   3 of 3 items passed, 658 s
  PASS  corners      13 of 13 items passed, 670 s
  PASS  routing      6 of 6 items passed, 852 s

A sign-off run of the gate-level simulation on the synthesized and routed
netlists::

  FAIL  gatesim      22 of 24 items passed, 301 s
          fail synth/test=workload: ... 8-byte posted writes after
          link_tx_ready stalls accepted at 0.9990 a cycle, below 1.0
          fail final/test=workload: (the same, cycle 20561 as in the RTL run)

Every other run passes on both netlists, and the workload run fails at the
same cycle and figure as on the RTL; both rows are in ``signoff/pending``.

A sign-off run of the antenna and clock checks on the same layout::

  N/A   antenna      the kit has no antenna rules
  PASS  clocks       16 of 16 items passed, 4957 s

The project's own checks after the layout, run on the same build: clock
trunk layers (99.32 % of trunk wire on M6 and M7), floorplan check (34 of
34), SLVT share (5.06 % of 102,684 cells against 28 %), the four-state run
(no control output unknown after reset), scan shift through all 48 chains
(17,199 flops), the clock tree report, cell growth (31 hold buffers on scan
hops against the 1,000 bound) and the views with their check all pass.

What was not run
----------------

Power and IR drop need a workload run that passes, and were not run on the
layout of commit 6cf2b22, nor the record check, a whole sign-off or a
release run, since the layout misses setup, slew, area
and cell goals. On an earlier layout of the integration, before commits 05b601a,
d62e9c0 and 6cf2b22, with the route ECO of commit 33621d8, a sign-off run of
the antenna and clock checks gave::

  N/A   antenna      the kit has no antenna rules
  PASS  clocks       16 of 16 items passed, 5105 s

The clock checks had not ended within the 50-minute limit of the run on the
layout of commit 6126e73; here they took 85 minutes. ``runs/signoff.csv``
still holds release 2.0's figures.
