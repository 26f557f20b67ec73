Third pass: margins, DRC draws and the open list
================================================

The layout of record of the second pass (flow of commit 6192dd1, RTL of
commit 5985480) passed sign-off with +6.5 ps of setup at SS_aged and +12.4
ps of hold at FF. This pass found where the placed margin went, changed the
flow at those causes, fixed one design miss in the RTL, judged more of the
die with the DRC deck and answered the mutants and weaknesses left open. The
new layout is the flow of commit ea9685e on the RTL of commit d2713c6.

Where the setup margin went
---------------------------

``runs/worst_paths.rst`` traces the ten worst setup paths of the old layout.
All ten run from the link receiver on the east edge into the write data of
the read buffer's SRAMs, 130 to 190 um to the west. The route itself cost
little: routed and extracted without repair, the layout still had +54.4 ps.
The loss came from two repairs that added small buffers to those long nets.
The last slew repair of the global-route stage kept 20% of the limit in hand
on every net, which left -92 ps at that stage against -38 ps after its last
repair round, and the
repair on extracted parasitics after detailed routing spent two more rounds
on the slew limit with a 5% margin and aimed at 0 ps of setup, so it stopped
at +2.7 ps. Clock skew costs 33 ps on these paths at every stage (the SRAM
clock arrives 32 ps before the launch register's), but it was not the loss.

The fixes, in the order they were tried (flow slack from the flow's own
extraction, sign-off slack from ``signoff run signoff/mha.toml --only
slack,electrical``):

.. list-table::
   :header-rows: 1
   :widths: 8 38 10 10 10 10 14

   * - run
     - change
     - RTL
     - flow setup
     - sign-off setup
     - sign-off hold
     - electrical
   * - record
     - flow of commit 6192dd1
     - 5985480
     - +2.7
     - +6.5
     - +12.4
     - pass
   * - A1
     - the 20% slew margin of the global-route stage only on the scan_en
       and test_mode trees, every other net held by dont_touch during it;
       repair rounds there and the routed repair aim at 20 ps of setup; 30 ps
       at the clock tree
     - 5985480
     - +23.6
     - +25.2
     - +14.3
     - 4 pins over, 94.8 ps worst
   * - A2
     - A1, eight rounds for the routed repair, outline kept frozen
     - d2713c6
     - +28.4
     - +38.1
     - +9.98
     - 3 pins over, 94.4 ps
   * - A3
     - A2 with a hold margin of 12 ps
     - d2713c6
     - +23.9
     - +33.1
     - +13.4
     - 1 pin over, 90.9 ps
   * - A4
     - A3 with the cut resistances set in the technology for extraction
     - d2713c6
     - +23.9
     - not run
     - not run
     - identical DEF to A3
   * - A5
     - A3 with 12% of the slew limit in hand in the routed repair
     - d2713c6
     - +29.8
     - +37.0
     - +14.0
     - pass, 13 of 13

A2's hold came out 0.02 ps under the aim of +10 ps at sign-off, so A3 repairs
hold with 12 ps. The slews that sign-off read over the limit were on long
nets that the flow's timer put at 85.2 ps where sign-off's read 94.4. A4 was
a guess that the cut resistances made the difference, since sign-off sets
them before it extracts and the technology LEF has none. It changed no byte
of the layout, so the flow's extraction already had them, and the change was
dropped. A5 keeps 12% of the limit in hand in the routed repair instead,
which covers the largest difference seen (11%). A5 is the new layout.

The ten worst setup paths of A5 (``scripts/worst_paths.tcl``, flow
extraction) still start with three from the link receiver into read-buffer
SRAM write data, at +29.8 to +45.6 ps, followed by the range decoder's
``group_select`` to ``overlap`` cone at +50.1 ps and read-buffer and tracker
paths up to +59.3 ps. The worst hold paths at FF are now port inputs
(``link_rx_flit`` and ``reg_wdata`` to their port registers) at +14.4 to
+16.4 ps in func.

What still limits setup is the same cone: the write data of the read-buffer
SRAMs comes from registers 130 to 190 um east of them, behind a 3:1 select,
with about 33 ps of clock against it. Moving those SRAMs or the select would
change the floorplan, which is frozen.

A design miss: early acknowledge while a tracker bank drains
------------------------------------------------------------

The requirements bound the early acknowledge of a posted write at five
cycles after acceptance without contention. A directed phase of the
``early_ack`` run sends lone posted writes into a tracker bank that the
issue read keeps busy with one-bank lists. On the RTL of commit 5985480 the
acknowledge came up to 43 cycles late with the ingress queue empty: a full
allocation buffer waited for a cycle in which the issue read left its bank.
Commit d2713c6 keeps both readers out of a bank whose buffer is full, so the
buffer always drains at once and allocation never waits. The same phase
then gives 3 cycles, random seeds 1 to 30 give at most 5 (seed 26, the last
beat of a two-beat write waiting for its write-buffer pair), and every run
checks the five-cycle bound wherever the specification's definition of
contention (Early acknowledge) does not apply. Synthesis gives 72,686 cells,
468 more.

The same commit disables the assertions of eleven units on the pin reset as
well as the synchronized one. From a random two-state start they fired in 9
of 20 seeds before and in none after. The synthesized netlist of the edited
RTL is byte-identical to that before the edits, and the equivalence checker
proved that netlist equal to the edited RTL.

DRC draws
---------

The deck judges 104 of the die's 520 windows in a run, and ``--seed`` draws
others. ``scripts/drc_windows.py`` tells the windows of each run by the grid
cell that holds its clip and counts the distinct ones. It ends with status 2
on a run folder that it cannot read, as a try on a folder without a report
showed.

.. list-table::
   :header-rows: 1

   * - layout
     - draws
     - distinct windows
     - judged markers
   * - record (flow 6192dd1)
     - default, 1, 2, 3, 4
     - 279 of 520
     - 0
   * - release (flow ea9685e)
     - default (release run), 1, 2, 3, 4, 5
     - 288 of 520
     - 0

Every draw found only markers in the 13 or 14 rules that stock blocks break
too (62,447 to 66,494 a draw), which sign-off does not judge. No other class
was found, so nothing needed a fix.

Mutants and weaknesses
----------------------

``runs/mutant_review.rst`` gives draws 1 and 2 and the default draw on the
changed RTL, with the test that kills each survivor or the reason that no
port can observe it. The weaknesses of the second pass now have tests: the
write-buffer capacity (256 lines, 265 one-beat writes before the mesh
credits run out), the turns on ``mesh_rsp`` with both response queues
backlogged (fails on a copy with a single queue), and mask slots held by a
domain in Retry (acceptance resumes once the link answers, with a resend and
a new gapped write meeting). Two statements of the interface and the
specification were corrected to what the design does: the turn rule counts
from the head of a response queue, and a response still in the completion
queue can wait behind up to 32 answers.

Scan shift
----------

The scan shift through all 48 chains now runs on the team's simulator
(``tools/README.rst``, Scan shift) and passes on the new layout in 13 s, with
16,558 flops on chains. Its three bad inputs still fail.

Cell growth
-----------

``make cell-growth`` on both layouts (``runs/cell_growth.rst`` for the
causes and how they are told apart):

.. list-table::
   :header-rows: 1

   * - figure
     - record (flow 6192dd1)
     - A5 (flow ea9685e)
   * - cells after synthesis
     - 72,218
     - 72,686
   * - logic cells routed
     - 112,552
     - 112,239
   * - setup and limit repair buffers
     - 31,610
     - 30,842
   * - hold buffers (scan hops)
     - 8,588 (4,351)
     - 8,952 (4,459)
   * - cell area, um2
     - 15,282.4
     - 15,190.6
   * - utilization with repair cells
     - 63.15%
     - 62.97%
   * - SLVT share
     - 5.98%
     - 3.34%

The repair at global route no longer chains buffers onto every long net, and
the aimed setup repair gives back SLVT cells where it has slack. Hold buffers
rose by 364 with the 12 ps margin. Hold buffers on scan hops come from
stitching the chains by location before the clock tree exists: no hop within
one leaf has a buffer, and 3,815 of the 6,233 hops between leaves have some.
Ordering the chains by leaf after the tree would remove most of them, but the
scan-shift check simulates the netlist of the stitch stage with zero delays,
where a clock tree in front of the flops makes the shift race, so that change
was not made.

Whole sign-off run
------------------

``signoff run signoff/mha.toml -j 3 --record`` on the release layout, in a
worktree of commit f287bb0, took 155 minutes beside the release run, most of
it in the timing audits of the shift mode::

  PASS  slack        36 of 36 items passed, 2125 s
  PASS  ir           2 of 2 items passed, 2360 s
  PASS  gatesim      24 of 24 items passed, 3165 s
  PASS  routing      6 of 6 items passed, 3279 s
  PASS  drc          3 of 3 items passed, 4812 s
  PASS  mutants      2 of 2 items passed, 5037 s
  PASS  clocks       16 of 16 items passed, 9301 s
  PASS  sdc          23 of 23 items passed, 9302 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mha: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the release run (``runs/release.rst``), and
``runs/signoff.csv`` now holds all of them, the wire length (893,752 um)
among them. ``runs/layout.png`` is the routed layout, drawn by
``scripts/layout_picture.tcl`` from ``fill.def`` and scaled to 600 pixels
wide.
