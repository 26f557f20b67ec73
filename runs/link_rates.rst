Link and issue rates after release 2.0
======================================

The testbench's ``workload`` run gained six phases of mixed traffic, and its
``credits`` run a phase in which one domain's messages wait while another
domain's must go out. On the RTL of release 2.0 nine of them missed their
marks. The mainline now mends the three causes in the packer and the
tracker, and every mark is met at 16 domains (commit 1c55626), the reads over
every domain exactly at it. The layout of that RTL (flow of commit 6126e73)
meets timing, slew, power and IR drop in sign-off but misses the cell area
and cell count goals. Bench figures are from the Verilator bench at 16
domains unless a row says otherwise. Layout figures name the RTL and flow
commits that made them.

Causes and fixes
----------------

The packer's slot queue ran at three to five of its eight slots, because its
room test counted the slots queued and arriving but not the two that a flit
takes in the same cycle. Every read cycle lost to the claim, or to a header
waiting for room, then left the link idle. The room test now compares both
outcomes from registers and lets ``link_tx_ready`` pick one late in the
cycle. That alone brought three of the four write mixes to a flit in every
ready cycle. The fourth, writes with one 8-byte read in three, still lost
cycles where reads came in a row: a read adds one slot against the two that
leave, and the four-message queue was refilled only at two or fewer, so it
ran dry while a stopped issue stream started again. Two messages without
data now put their headers in together, and the message queue holds eight,
refilled at six (commit 0e91be7). A cycle trace with the room test mended
and before the other two changes::

  cycle  slots  arriving  messages  head
  25388      3         0         1  write, header and first read
  25389      2         2         2  write, second read
  25390      2         2         2  read, header
  25391      3         0         2  read, header
  25392      2         0         2  write, header and first read
  25393      1         2         3  write, second read
  25394   no flit: one slot that does not end its message

Only the head of the in-order message queue could push a header, and it
waited there for a transmit credit of its class or a read-buffer line, so one
domain's wait stopped every other domain's messages. A record now enters the
queue only with its credit and line, counted against those already queued.
The packer refuses the rest (``issue_wait``) and shows the tracker which
resources are back (``issue_open``). The tracker keeps the refused domain's
pointer, kills the read its stream had started behind it, restores a refused
Cancel and leaves the domain out of the start choice until the resource is
back.

The tracker chose one start candidate a cycle ahead from work flags that
left out the domain being read and the candidate itself, so with one
request a domain the start pipeline gave empty cycles, and a start gave up
its cycle when the candidate's bank buffer was full. In a 3,000-cycle window
of 4-byte writes over 16 domains the issue read was idle in 584 cycles, 329
without a candidate and 231 with the candidate's buffer full. Each bank now
offers a registered candidate, ranked by the domains waiting in it; the
start takes the first whose bank is free and keeps out of the completion
read's bank while another can go; a stream goes on only while no other
domain can start; and a full buffer keeps the readers out only when an
allocation must push into it (commit 8fdc058). That version left a candidate
out of the next choice only when it started, which put the start decision in
front of the whole choice: synthesis estimated the clock missed by 126 ps.
Commit 0328dfc instead has each bank choose its current candidate again only
when no other domain of the bank has work, and lets a candidate whose domain
is being read wait a cycle. Synthesis then estimates +20 ps.

Bench, before and after
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - phase
     - mark
     - release 2.0 RTL
     - commit 0328dfc
   * - 64-byte and 32-byte posted writes
     - 32
     - 31.07
     - 32.000
   * - 64-byte writes, one 8-byte read in three
     - 32
     - 30.85
     - 32.000
   * - 64-byte writes, ``link_tx_ready`` low one cycle in ten
     - 32 a ready cycle
     - 31.16
     - 32.000
   * - 64-byte writes, one in sixteen gapped
     - 32
     - 31.20
     - 32.000
   * - 4-byte writes over 16 domains, taken and sent
     - 1.0 and 0.999
     - 0.8905 and 0.8955
     - 1.0000 and 0.9990
   * - 16-byte reads over 16 domains, taken and sent
     - 1.0 and 0.999
     - 1.0000 and 0.8495
     - 1.0000 and 0.9980 (missed)
   * - messages of another domain while one waits for class 0, class 1
       credits, read-buffer lines
     - 20, 20, 20
     - 0, 0, 0
     - 20, 20, 20

The other eleven runs pass, and the claim rule's proof passes. The reads
phase loses its messages where every domain with work has its next record in
one tracker bank whose full allocation buffer must write in that cycle. The
version of commit 8fdc058 reached 0.9990 there and 0.9995 for the writes,
but only with the start decision on the choice path. A trial that let a
start take its record from the bank's write buffer without the SRAM lowered
the reads to 0.9700 and was dropped, and the reason was not traced.

The signoff run of the lock, bench, coverage and mutant checks on commit
0328dfc lists the miss as open; coverage and the mutants need every run to
pass, so they did not run::

  OPEN  bench        15 of 16 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  mutants      0 of 1 items passed

At 48 domains (the top's default changed in a copy, not in CI) the four
write mixes and the credit-wait phases pass, the phases over every domain
give 1.0000 and 0.9980 for the writes and 1.0000 and 0.9930 for the reads,
and the earlier phase of 8-byte writes after ``link_tx_ready`` stalls takes
0.9970 a cycle against 1.0000 on release 2.0's RTL at 48 domains. All three
are misses at 48 domains.

Layout of commit 0328dfc
------------------------

The flow of commit 823255f ran to a filled GDS in about 35 minutes. Its
own figures and a signoff run of the size, placement, slack, electrical and
goals checks::

  global_route: SS_aged  setup worst  -50.0 ps
  detail_route: SS_aged  setup worst  +23.9 ps
  route_eco:    SS_aged  setup worst   +7.0 ps, FF hold +14.3 ps, shift_FF hold +13.0 ps
  PASS  slack        33 of 33 items passed
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS_aged: 1 pins over; worst slew_eco52076/A 0.09226 ns (at most 0.09)
  FAIL  goals        6 of 14 items passed
          fail cell_area_um2: 15098 (at most 14480)
          fail placed_cells: 1.0828e+05 (at most 1e+05)
          fail setup_slack_func_SS_aged_ns: 0.016043 (at least 0.02)

The goals without a figure were those of checks that this run left out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - commit 0328dfc
   * - synthesized cells
     - 68,455
     - 73,309
   * - routed logic cells
     - 93,192
     - 108,284
   * - cell area
     - 13,636.7 um2
     - 15,097.8 um2
   * - setup at SS_aged, sign-off
     - +33.2 ps
     - +16.0 ps
   * - hold at FF, sign-off
     - +11.0 ps
     - +12.6 ps
   * - rebuffering cells
     - 5,195
     - 13,098

The worst paths at every stage run from the link receiver's port registers
to the write-data pins of the read buffer's SRAMs, as in release 2.0, but at
global route they read -50 ps against release 2.0's met paths, and the
global-route repair added 7,894 rebuffering cells on them. The synthesis
growth (4,854 cells: the eight-message queue, the queue counters, the second
header and the four start candidates) moved the placement. Why these paths
got longer was not traced. The route ECO stage's slew buffers took 17 ps
from the worst path and left one of their own inputs at 92.3 ps in sign-off.

A third allocation-buffer slot, taken back
------------------------------------------

The tracker of commit aa42cc3 added a third allocation-buffer slot per bank.
At 16 domains it met both marks over every domain (writes 1.0000 and
0.9995, reads 1.0000 and 0.9990 a cycle), and sign-off's function checks
passed on it (bench 16 of 16, coverage 3 of 3, mutants 2 of 2). Its layout,
with the flow of commit 823255f, missed setup by 4.3 ps at one endpoint (the
link receiver to a read-buffer macro's ``wd_in``), had 61 route ECO buffer
inputs above 90 ps (worst 154.1 ps), and came to 15,032 um2 and 104,100
cells. On a clean clone, CI then failed twice: the floorplan check read the
netlist, taps and macros at 57.34 % of the frozen core against 56 +/- 1 %,
and the equivalence run gave no answer within its budget (944 s). The
tracker, its specification text and this record went back to commit
a882866's content, so the 16-byte read phase stays a listed miss.

The read mark, commit 1c55626
-----------------------------

In the read phase over 16 domains the issue read of commit 0328dfc was idle
in 4 cycles of the 2,000-cycle window. In each, the only open start candidate
lay in a bank whose full allocation buffer took a push and so had to write,
and in 2 of the 4 that candidate's record was still in the buffer. Such a
start already read its record from the buffer slot, but it still counted as
a read of the bank's SRAM and was kept out. Commit 1c55626 lets a buffered
start go in any bank, also while that buffer must write, and gives the SRAM
to the completion read or the drain in that cycle. Each bank checks only its
own buffer hit: written with the hit selected by the start bank, the same
logic was estimated 92 ps short of the clock in synthesis. The trial of that
idea recorded above (0.9700) was a different version and is not traced
further.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - mark
     - commit 0328dfc
     - commit 1c55626
   * - 4-byte writes over 16 domains, taken and sent
     - 1.0 and 0.999
     - 1.0000 and 0.9990
     - 1.0000 and 0.9990
   * - 16-byte reads over 16 domains, taken and sent
     - 1.0 and 0.999
     - 1.0000 and 0.9980
     - 1.0000 and 0.9990
   * - synthesized standard-cell area
     -
     - 10,833.1 um2
     - 10,810.7 um2
   * - synthesis estimate of the clock
     - met
     - +20 ps
     - +33 ps

The signoff run of the lock, design, bench, coverage and mutant checks on
commit 1c55626 passed all five: bench 16 of 16, coverage 99.50 % of lines
and 98.38 % of branches, mutants 26 of 30 over all modules (the bar) and 18
of 20 in control logic. The survivors are in the register port, the read
buffer's find-first, two SRAM wrappers' scan gates, the tracker's reset value
of ``cancel_pending`` and its ``refused_here`` term for domain 6. None lies in
the changed lines, and the locked bench has no test that kills them.

The read phase meets its mark exactly, with no margin. In a copy of the
bench outside the repository with seeds 1 to 20, 6 seeds of the read phase
and 10 of the write phase fell below 0.999 (18 and 14 on commit 0328dfc),
where the three-slot tracker of commit aa42cc3 missed in 1 of 20 for each.
At 48 domains, in a copy with the top's default changed, the read and write
phases give 0.9980 and 0.9995 sent, and the phase of 8-byte writes after
``link_tx_ready`` stalls 0.9970; the first and the last stay misses there.
Equivalence of the placed netlist with the RTL passed in 15 s.

Layout flow after commit 0328dfc
--------------------------------

The layout of commit 0328dfc missed cell area, cell count and the setup
margin. Its global-route repair added about 11,800 cells against -128 ps
that the estimate on global routes read. That estimate used the platform's
wire values alone. On the routes that the repair left it read -48.0 ps,
where the extraction after detailed routing read +52.2 ps on the same
layout. With the kit's extraction rules read, the same routes read -12.0 ps
and the placement +28.0 ps. The flow now changes four things, each from
that cause or from what the next run showed:

- every stage estimates wires with the extraction rules, the global-route
  repair aims at -40 ps and the repair behind the clock tree at +10 ps, and
  the repair on extracted parasitics after detailed routing keeps the
  +20 ps margin;
- the global-route repair runs one round, since each full reroute moved the
  estimate by up to 40 ps while the round added 800 to 2,000 buffers;
- every repair pays at most 2 % of area for 1 % of the period, also for a
  near miss. Behind the clock tree the repair had resized 30,654 cells (6,532
  up) to close near misses, and took the block from 13,307.6 to 14,740.0 um2;
  now it leaves 14,241.0 um2;
- the route ECO takes its points from the route before it splits the net,
  puts a BUFx6f at the midpoint or, where no place is free within 3 um, at
  0.35, 0.65, 0.25 or 0.75 of the route, takes back a buffer with no place
  near any of them, and runs a second round on its own extraction. Its
  midpoint buffers had gone up to 39.4 um off their route where no place was
  free, lengthened their drivers' wires, and taken setup from +21.4 to
  -2.0 ps with pins at up to 176 ps.

Runs, all at 8 threads to a filled GDS, figures from the flow's own
extraction after the route ECO:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - RTL and flow
     - setup
     - cells
     - cell area
     - slew over 90 ps
   * - 0328dfc, flow of commit 823255f
     - +7.0 ps
     - 108,284
     - 15,097.8 um2
     - 1
   * - 0328dfc, extraction rules, margins, one round
     - -9.8 ps
     - 101,285
     - 14,605.7 um2
     - 20
   * - 1c55626, the same with the reworked route ECO
     - +21.5 ps
     - 99,379
     - 14,899.8 um2
     - 1
   * - 1c55626, the same at 2 % of area for 1 % of period
     - +38.0 ps
     - 101,308
     - 14,652.1 um2
     - 3, at 91.3 and 91.4 ps, each from its driver's own slew

Cell area and cell count moved by up to 300 um2 and 2,000 cells between runs
that changed only a margin, so neither goal is met by a margin that a run
can hold. The options of the router that were tried and dropped are named
in ``tools/README.rst``.

Layout of commit 6126e73
------------------------

The RTL of commit 1c55626 with the flow of commit 6126e73 ran to a filled
GDS in about 17 minutes at 8 threads, and gave the same netlist as the trial
run of that flow. A signoff run of the size, placement, slack, electrical,
power, IR and goals checks on it::

  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        33 of 33 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  FAIL  goals        8 of 14 items passed
          fail cell_area_um2: 14652 (at most 14480)
          fail placed_cells: 1.0131e+05 (at most 1e+05)

The goals without a figure were those of the bench, which this run left
out. ``runs/layout_mainline.png`` is the routed layout (``make
routed-picture``), with its 104 clock gates in red.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.0
     - commit 0328dfc
     - commit 6126e73
   * - setup at SS_aged, sign-off
     - +33.2 ps
     - +16.0 ps
     - +39.0 ps
   * - hold at FF, sign-off (func, shift)
     - +11.0, +11.0 ps
     - +12.6 ps (func)
     - +12.4, +11.5 ps
   * - worst data slew at SS_aged
     - 82.2 ps
     - 92.3 ps
     - 84.9 ps
   * - power on the workload window (TT)
     - 61.61 mW
     - not run
     - 64.95 mW
   * - static IR drop
     - 0.65 %
     - not run
     - 0.69 % (4.81 mV)
   * - synthesized cells
     - 68,455
     - 73,309
     - 73,041
   * - routed logic cells
     - 93,192
     - 108,284
     - 101,308
   * - cell area
     - 13,636.7 um2
     - 15,097.8 um2
     - 14,652.1 um2

What was not run
----------------

A second signoff run on the same layout, of the routing, antenna, DRC, LVS,
clocks, corners and parasitics checks, ran under a 50-minute limit::

  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed

The limit stopped it before the antenna and clock checks ended, so they
have no verdict. No gate-level simulation or record check and no whole
sign-off run was made, since the layout misses the area and cell goals; nor
were the
project's own checks after the layout (scan shift, four-state run, clock
trunk layers, SLVT share, clock tree report, cell growth, views) or a
release run. The equivalence of the placed netlist with the RTL passed in
CI. ``runs/signoff.csv`` still holds release 2.0's figures, and the
workload run's ``bench_cycles`` figure has changed since the last
``--record`` run.
