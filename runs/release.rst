Release runs
============

Release 1.0
-----------

Release 1.0 is commit 67bf6df (tag ``v1.0``). Its layout is the flow of
commit ea9685e on the RTL of commit d2713c6. The release run was made from a
fresh clone of that commit, with ``build`` a link to an empty folder::

  git clone ... && git checkout v1.0
  make signoff SIGNOFF_FLAGS=--release

The run rebuilt every stage from the committed files, ran the whole sign-off
with the release bars (nothing may be open, and ``signoff/pending`` is
empty), then the project's own checks, the clock tree report and the views
with their check. ``make`` ended with status 0.

Stages
~~~~~~

Times are from the run's logs, on a machine shared with another sign-off
run.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
   * - grade set-up
     - 15:39:32
     - 17 s
   * - synthesis (72,686 cells)
     - 15:39:50
     - 18 s
   * - set-up to detailed placement
     - 15:40:45
     - 55 s
   * - clock tree
     - 15:43:16
     - 2 min 31 s
   * - global route
     - 15:48:05
     - 4 min 49 s
   * - detailed route and repair
     - 15:55:18
     - 7 min 13 s
   * - fill, GDS merge
     - 15:58:10
     - 2 min 52 s
   * - sign-off, ``-j 4 --release``
     - 17:26:09
     - 88 min
   * - own checks, clock tree report, views and views check
     - 17:28:55
     - 2 min 46 s

The routed DEF (``fill.def``) and the synthesized netlist of the release run
are byte-identical to those of the worktree build on which the third pass
judged the layout.

Verdict
~~~~~~~

::

  PASS  electrical   13 of 13 items passed, 1287 s
  PASS  slack        36 of 36 items passed, 1296 s
  PASS  ir           2 of 2 items passed, 2147 s
  PASS  routing      6 of 6 items passed, 3074 s
  PASS  gatesim      24 of 24 items passed, 3092 s
  PASS  drc          3 of 3 items passed, 4198 s
  PASS  mutants      2 of 2 items passed, 4452 s
  PASS  clocks       16 of 16 items passed, 5274 s
  PASS  sdc          23 of 23 items passed, 5275 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_request_rate=1 bench_link_tx_bytes_per_cycle=32 bench_link_rx_bytes_per_cycle=32
           bench_cycles=12188 synth_cells=72668 die_area_um2=50105 core_area_um2=50105 cell_area_um2=15191
           wire_length_um=8.9375e+05 power_mw=96.39 period_ns=1.176 setup_slack_ns=0.036977
           hold_slack_ns=0.014021 timed_endpoints=55523 exceptions=17 excepted_endpoints=336 max_delays_ns=1.176
  SIGNOFF PASS mha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable, as the run says: nothing is frozen, the kit has no antenna
rules, no view is listed to be rebuilt, no macro is a hardened block, and no
fault is listed. The record check compared the figures with
``runs/signoff.csv`` of the release commit, which a run of the size,
placement, power, IR, slack and electrical checks with ``--record`` had
written on the same layout. Its wire length was still that of the old layout
(910,895 um); the release run's 893,750 um lies 1.9% below it, within the 2%
of the check. The whole run with ``--record`` (``runs/third_pass.rst``)
renews every figure.

The project's own checks::

  clock trunk layers: PASS
  SCAN SHIFT PASS: 48 chains
  XCHECK PASS: no control output unknown in 529 core and 60 register-port cycles after reset
  34 of 34 checks pass, 0 skipped, on build/pnr/detail_place.def
  SLVT SHARE PASS: 3.34% of 112239 cells, limit 28%
  CLOCK TREE REPORT DONE
  views-check: PASS

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release run
   * - setup at SS_aged
     - +37.0 ps
     - +36.977 ps
   * - hold at FF
     - +14.0 ps
     - +14.021 ps
   * - static drop, VDD and VSS
     - 0.75%, 1.01%
     - 0.751%, 1.008%
   * - cell area
     - 15,190.6 um2
     - 15,191 um2
   * - SLVT share
     - 3.34%
     - 3.34% of 112,239 cells
   * - trunk wire on M6 and M7
     - 99.38%
     - 99.38%
   * - power at TT
     - 96.39 mW
     - 96.39 mW

Release 1.1
-----------

Release 1.1 is commit 4458f28 (tag ``v1.1``): the ECO of ``runs/eco_1_1.rst``
on release 1.0's layout.

Release run from a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit aa4487f, with ``build`` an empty folder, ran::

  make -j2 signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.0's layout from the committed files, the patched copy,
its synthesis and the ECO, then ran both sign-off configurations with the
release bars side by side, the project's own checks on both layouts, the
ECO's equivalence proof and the views with their check. ``make`` ended with
status 0 after 99 min 32 s (started 02:52:06, ended 04:31:39; the largest
process held 15.4 GB). Commit aa4487f differs from 4458f28 only in
documents and in the Makefile's sign-off targets (the two releases as
targets of their own, so that ``-j2`` runs them side by side), and the
filled DEFs and synthesized netlists of both releases are byte-identical to
those of the working build on which release 1.1 was signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check or figure
     - release 1.0 (``mha``)
     - release 1.1 (``mha-eco``)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - not applicable
     - lock, frozen, antenna, rebuilt, levels, faults
     - lock, antenna, rebuilt, levels, faults
   * - setup at SS_aged, hold at FF
     - +37.0 ps, +14.0 ps
     - +36.9 ps, +12.9 ps
   * - cell area, power, wire
     - 15,190.6 um2, 96.39 mW, 893,752 um
     - 15,241.9 um2, 96.60 mW, 901,774 um
   * - IR drop VDD, VSS
     - 0.751%, 1.008%
     - 0.751%, 1.009%
   * - DRC judged markers (stock-class markers)
     - 0 (64,884)
     - 0 (65,327)
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.64%, 98.66%
     - 99.64%, 98.67%
   * - record, goals
     - 19 of 19, 7 of 7
     - 20 of 20, 12 of 12
   * - clock trunk on M6 and M7
     - 99.38%
     - 99.38%
   * - scan shift, four-state run
     - 48 chains, 16,558 flops; pass
     - 48 chains, 16,559 flops; pass
   * - floorplan check, SLVT share
     - 34 of 34; 3.34% of 112,239 cells
     - 34 of 34; 3.35% of 112,796 cells
   * - equivalence, views check
     - (release 1.0's own run)
     - EQUIVALENT in 19 s; views check PASS

The last lines of the two runs::

  figures: bench_request_rate=1 bench_link_tx_bytes_per_cycle=32 bench_link_rx_bytes_per_cycle=32
           bench_cycles=12188 synth_cells=72668 die_area_um2=50105 core_area_um2=50105 cell_area_um2=15191
           wire_length_um=8.9375e+05 power_mw=96.39 period_ns=1.176 setup_slack_ns=0.036977
           hold_slack_ns=0.014021 timed_endpoints=55523 exceptions=17 excepted_endpoints=336 max_delays_ns=1.176
  SIGNOFF PASS mha: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  figures: bench_request_rate=1 bench_link_tx_bytes_per_cycle=32 bench_link_rx_bytes_per_cycle=32
           bench_eack_latency_max=4 bench_cycles=20351 synth_cells=73112 die_area_um2=50105
           core_area_um2=50105 cell_area_um2=15242 wire_length_um=9.0177e+05 power_mw=96.6 period_ns=1.176
           setup_slack_ns=0.03688 hold_slack_ns=0.012941 timed_endpoints=55526 exceptions=17
           excepted_endpoints=336 max_delays_ns=1.176
  SIGNOFF PASS mha-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Lock was not applicable in that run: sign-off compares the limits with a
locked copy in a folder beside the project, and the clone had none beside
it. The run was therefore made again from a fresh clone of commit a97a208
placed beside the locked limits, with ``build`` a link to an empty folder,
by the same command. It ended with status 0 after 103 min 3 s (started
04:32:06, ended 06:15:09, beside a CI run for part of the time), with lock
passing in both configurations::

  SIGNOFF PASS mha-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other figure of the table above came out the same, and the filled
DEFs, the ECO's routed netlist and the synthesized netlist are again
byte-identical to those of the working build. Commit a97a208 adds to aa4487f
only documents and the holding register's files in ``next/``, which
``make signoff`` does not build.

The runs that stood in before it remain: a fresh clone of commit 7d27c6e
rebuilt both layouts with ``make eco-gds`` in 16 min 36 s, and on the
working build a record run of the mha-eco configuration wrote its rows of
``runs/signoff.csv`` (commit 7d27c6e; sign-off refuses ``--record`` with
``--release``), and a whole mha-eco run with the release bars gave the
verdict below, in 75 minutes.

Verdict
~~~~~~~

::

  PASS  frozen       10 of 10 items passed, 442 s
  PASS  lvs          7 of 7 items passed, 604 s
  PASS  coverage     3 of 3 items passed, 972 s
  PASS  bench        16 of 16 items passed, 1139 s
  PASS  electrical   13 of 13 items passed, 1291 s
  PASS  slack        36 of 36 items passed, 1296 s
  PASS  ir           2 of 2 items passed, 2291 s
  PASS  gatesim      24 of 24 items passed, 2811 s
  PASS  routing      6 of 6 items passed, 3253 s
  PASS  drc          3 of 3 items passed, 4109 s
  PASS  mutants      2 of 2 items passed, 4310 s
  PASS  sdc          23 of 23 items passed, 4472 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_request_rate=1 bench_link_tx_bytes_per_cycle=32 bench_link_rx_bytes_per_cycle=32
           bench_eack_latency_max=4 bench_cycles=20351 synth_cells=73112 die_area_um2=50105
           core_area_um2=50105 cell_area_um2=15242 wire_length_um=9.0177e+05 power_mw=96.6
           period_ns=1.176 setup_slack_ns=0.03688 hold_slack_ns=0.012941 timed_endpoints=55526
           exceptions=17 excepted_endpoints=336 max_delays_ns=1.176
  SIGNOFF PASS mha-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 75 minutes with ``-j 4``. Not applicable, as the run says: the
kit has no antenna rules, no view is listed to be rebuilt, no macro is a
hardened block and no fault is listed. The record check compared 20
figures with the ``mha-eco`` rows that the record run wrote. IR drop: 0.751%
on VDD and 1.009% on VSS (estimate). DRC: 0 judged markers in the default
draw, 65,327 markers of the classes that stock blocks break (release 1.0's
release run: 64,884). Mutants: 27 of 30 and 19 of 20 caught; coverage 99.6%
of lines and 98.7% of branches. The frozen check counts 582 cells added, 25
removed, none resized or moved, and 1,270 nets routed again.

The project's own checks on the ECO layout (``make eco-checks``), the
views and their check (``make views``), the ECO's equivalence proof and
the formal check::

  trunk wire on M6 and M7: 9832.5 of 9894.0 um (99.38 %)
  clock trunk layers: PASS
  SCAN SHIFT PASS: 48 chains
  scan-shift: 48 chains, 16559 scan flops in the netlist, 16559 on chains
  XCHECK PASS: no control output unknown in 529 core and 60 register-port cycles after reset
  34 of 34 checks pass, 0 skipped, on build/eco/route.def
  SLVT SHARE PASS: 3.35% of 112796 cells, limit 28%
  CLOCK TREE REPORT DONE
  views-check: PASS
  equiv: PASS (EQUIVALENT, 18 s)
  eco-formal: PASS (proof PASS, covers PASS)
  eco-formal-selftest: PASS (proof FAIL, second_beat_held_at_most_once fails at step 7)

Release 2.0
-----------

Release 2.0 is commit 7a13140 (tag ``v2.0``): the flow of commit 823255f on
the RTL of commit db8b6dd, with release 1.1's function, and the figures of
the run with ``--record`` on the same layout in ``runs/signoff.csv``
(``recovery_2_0.rst`` gives the changes and the comparison with 1.1).

Record run on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record check of a release run compares its figures with
``runs/signoff.csv`` of the commit, which still held release 1.0's
(96.39 mW, 55,523 timed endpoints). A run with ``--record`` of the size,
placement, bench, power, electrical, slack, IR, routing, exceptions,
constrained and goals checks on the working build of the layout of commit
823255f renewed them, in 115 minutes, most of it in the exceptions and
constrained audit::

  PASS  size         2 of 2 items passed, 72 s
  PASS  placement    4 of 4 items passed, 166 s
  PASS  bench        16 of 16 items passed, 736 s
  PASS  power        4 of 4 items passed, 1392 s
  PASS  electrical   13 of 13 items passed, 1416 s
  PASS  slack        33 of 33 items passed, 1418 s
  PASS  ir           2 of 2 items passed, 2131 s
  PASS  routing      6 of 6 items passed, 2408 s
  PASS  exceptions   3 of 3 items passed, 6891 s
  PASS  constrained  19 of 19 items passed, 6891 s
  PASS  goals        14 of 14 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_request_rate=1 bench_link_tx_bytes_per_cycle=32 bench_link_rx_bytes_per_cycle=32
           bench_eack_latency_max=4 bench_cycles=20351 synth_cells=68455 die_area_um2=50105
           core_area_um2=50105 cell_area_um2=13637 wire_length_um=9.3217e+05 power_mw=61.611
           period_ns=1.176 setup_slack_ns=0.033217 hold_slack_ns=0.010976 timed_endpoints=53282
           exceptions=17 excepted_endpoints=336 max_delays_ns=1.176
  SIGNOFF PARTIAL mha (not signed off): 11 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, lvs, corners, parasitics, clocks, sdc, rebuilt, levels, faults

Commit 7a13140 adds that file to 823255f, beside the cell growth script's
reading of the route ECO stage (commit 756ab0e) and nothing else that the
build reads. A run of the remaining checks on the working build was started
beside it and stopped when the release run reached its sign-off, to keep
the two within memory; it had passed lock, structure, design, crossings,
grid, equiv, lvs, coverage, rtl, parasitics, corners and macros.

Release run from a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit 7a13140 in a folder beside the locked limits, with
``build`` a link to an empty folder, ran::

  make -j2 signoff SIGNOFF_FLAGS=--release

It ended with status 0 after 150 minutes (16:22:50 to 18:53:37), about 30
of them in synthesis and layout and 117 in the sign-off run, whose longest
checks were the constraint audits (6,995 s). Sign-off with the release bars,
lock included::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 77 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 104 s
  PASS  design       14 of 14 items passed, 148 s
  PASS  placement    4 of 4 items passed, 164 s
  PASS  crossings    5 of 5 items passed, 302 s
  PASS  equiv        6 of 6 items passed, 305 s
  PASS  grid         7 of 7 items passed, 524 s
  PASS  lvs          7 of 7 items passed, 708 s
  PASS  coverage     3 of 3 items passed, 929 s
  PASS  rtl          6 of 6 items passed, 1461 s
  PASS  bench        16 of 16 items passed, 1474 s
  PASS  power        4 of 4 items passed, 1848 s
  PASS  parasitics   3 of 3 items passed, 1969 s
  PASS  electrical   13 of 13 items passed, 1969 s
  PASS  slack        33 of 33 items passed, 1973 s
  PASS  corners      13 of 13 items passed, 1975 s
  PASS  macros       19 of 19 items passed, 2312 s
  PASS  ir           2 of 2 items passed, 3024 s
  PASS  routing      6 of 6 items passed, 3835 s
  PASS  gatesim      24 of 24 items passed, 4427 s
  PASS  drc          3 of 3 items passed, 5150 s
  PASS  mutants      2 of 2 items passed, 5540 s
  PASS  exceptions   3 of 3 items passed, 6993 s
  PASS  constrained  19 of 19 items passed, 6994 s
  PASS  clocks       16 of 16 items passed, 6994 s
  PASS  sdc          23 of 23 items passed, 6995 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        14 of 14 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_request_rate=1 bench_link_tx_bytes_per_cycle=32 bench_link_rx_bytes_per_cycle=32
           bench_eack_latency_max=4 bench_cycles=20351 synth_cells=68455 die_area_um2=50105
           core_area_um2=50105 cell_area_um2=13637 wire_length_um=9.3217e+05 power_mw=61.611
           period_ns=1.176 setup_slack_ns=0.033217 hold_slack_ns=0.010976 timed_endpoints=53282
           exceptions=17 excepted_endpoints=336 max_delays_ns=1.176
  SIGNOFF PASS mha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks and the views that ``make signoff`` runs after it::

  trunk wire on M6 and M7: 23143.8 of 23291.6 um (99.37 %)
  clock trunk layers: PASS
  SCAN SHIFT PASS: 48 chains
  XCHECK PASS: no control output unknown in 529 core and 60 register-port cycles after reset
  34 of 34 checks pass, 0 skipped, on build/pnr/cts_repair.def
  SLVT SHARE PASS: 5.50% of 93192 cells, limit 28%
  target: at most 1000 hold buffers on scan hops, 18 in the layout: met
  views-check: PASS
  own checks passed: check-clock-layers scan-shift xcheck check-floorplan slvt-share clock-tree-report cell-growth views
  make exit status 0 after 150 minutes, Mon Dec 21 18:53:37 UTC 2026

DRC ran 258 rules on 104 of the die's 520 windows, with 71,221 markers in 14
rules that stock blocks break too, which are not judged; LVS traced the
metal to the cells' pins, with the SRAMs as black boxes. Mutants: 27 of 30
caught (one proved equivalent), 18 of 20 in control logic (one set aside);
the survivors are numbers 6, 10 and 20 of all and 94 and 109 of control, of
which 20 and 94 act only under ``scan_en``. Coverage: lines 99.64%, branches
98.66%. The record check compared 18 figures with ``runs/signoff.csv`` and
found each within its bound.

The routed DEF (``fill.def``) and the synthesized netlist of the release run
are byte-identical to those of the working build; the GDS files differ,
in 1,698 bytes, every one of them in the date fields of the library's and
the cells' begin records, which the stream writer stamps with the time of
writing.

Two earlier release runs were stopped. The first, of commit 5aeac01, was
stopped at the start of its sign-off once the clock layer check had failed
on the working build of the same layout (``recovery_2_0.rst``, Clock trunk
layers). The second, of commit 823255f, was stopped at its tree repair stage
once it was clear that its record check would compare against release
1.0's figures.

