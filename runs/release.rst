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
