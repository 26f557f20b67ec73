First full pass: flow of commit e423741 and the first whole sign-off run
=========================================================================

The flow of commit e423741 took the RTL of commit a83f8c3 (16 domains) from
synthesis to a filled, routed database and a merged GDS in 10 min 44 s on 8
threads. The whole sign-off run then ran on that layout with the
configuration and bench of commit dbb11e4 (``signoff run signoff/mha.toml -j
4``). The layout is one RTL commit behind ``main``: commit 101a9ff later
changed the register port, configuration and range decoder.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS_aged
     - TNS
     - hold
     - overflow
     - router DRC
     - area um2
   * - detailed placement (ideal clock)
     - +57.3
     - 0
     - n/a
     - 2 tracks (trial route)
     - n/a
     - 30,076 (61%)
   * - detailed route, extracted
     - +34.3
     - 0
     - +39.6 SS_aged, +10.5 FF
     - 0
     - 0
     - 30,957 (63%)

Other figures of the same layout: core 253.6 x 195.2 um (aspect 1.299) at
56.0% utilization of netlist, taps and macros; port registers within 7.5 ps
(SS_aged) and 11.2 ps (FF) of their mean clock arrival; 0 antenna
violations; SLVT 2.24% of 105,787 cells; 99.35% of the clock trunk wire on
M6 and M7, the other 74.6 um pin access.

Sign-off
--------

These lines are from the run's log, in the order they finished.

::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  FAIL  structure    5 of 6 items passed
          fail unread_input: 36 unread inputs not listed under [[allow]] what = "unread_input": mesh_req_hdr[0], ...
  PASS  design       14 of 14 items passed
  PASS  placement    4 of 4 items passed
  FAIL  crossings    5 of 6 items passed
          fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  ERROR coverage     1 of 2 items passed
          error run: run test=workload of mha_tb does not pass
  PASS  lvs          7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  slack        34 of 36 items passed
          fail hold/shift/TT: -0.001965 ns, scan_in[31] to u_reg_port.reg_rdata[17]/SI; 2 of 34209 endpoints miss
          fail hold/shift/FF: -0.012079 ns, scan_in[34] to u_ingress.g_queue[1].entry[77]/SI; 32 of 34209 endpoints miss
  PASS  corners      13 of 13 items passed
  FAIL  bench        0 of 11 items passed
          fail run/test=workload: ERROR cycle 113: register read 000 = 00000110, expected 00000120
  ERROR mutants      0 of 1 items passed
  PASS  macros       19 of 19 items passed
  PASS  routing      6 of 6 items passed
  FAIL  gatesim      0 of 22 items passed
  FAIL  drc          3 of 5 items passed
          fail rule/M6.W.2: 383 of 'Max. vertical width of M6 : 640nm' at (70.69, 39.80), (76.09, 39.80), (70.50, 45.20) and 380 more; stock blocks have none
          fail rule/V7.M7.EN.1: 66 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (76.09, 39.02), (70.69, 39.02) and 64 more
          note: the deck ran on 104 of the die's 520 windows

When this record was written the timing audits of ``func`` and ``shift`` at
SS_aged had run for an hour on one thread each and had not finished, so
``electrical``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``power``, ``ir``, ``goals`` and ``record`` have no result from this run.

Causes and fixes
----------------

structure: the 36 unread inputs are ``mesh_req_hdr`` bits 1:0 and 127:94,
which the interface ignores. They are now listed under ``[[allow]]`` with
that reason (commit cd05588); no run has judged the entry yet.

crossings: the configuration had a second reset entry for the ``shift``
mode, but sign-off searches only ``func`` for crossings, so that entry
matched nothing. It was removed (commit 812444f); no whole run has judged
the configuration since.

slack: every ``func`` check passes at all three corners. In ``shift`` mode
the paths from the ``scan_in`` ports to the first scan input of each chain
miss hold by up to 12.1 ps at FF, because the flow repairs hold with the
functional constraints only, where ``scan_en`` is held at 0 and the scan
input arcs are disabled. The fix is a hold repair with the shift
constraints loaded as a second scene before routing. It is not made yet and
stands in ``signoff/pending``.

drc: the markers sit on a 5.4 um grid, which is that of the power grid's
via stacks from the M5 straps to the M8 straps. pdngen gives the stack's M6
and M7 pads the full 1.6 um width of the M8 strap, wider than M6 may be
across its track, and the V7 cuts then lack enclosure on two sides. The fix is
a via stack with pads no wider than the rule, for example M8 straps of at most
0.64 um where they cross M5, or a limit on the rows of cuts of that connection.
It needs a new flow run and DRC, which took 85 minutes in this run, and is
not made yet.

gatesim: every run failed on the bench fault below.

bench, coverage, mutants: the bench of commit dbb11e4 compared the ID
register with a default of 32 domains before reading the count, so every run
stopped at its first register read. Commit 19678dd fixed that; on the RTL of
``main`` eight of eleven runs then pass and the workload measures 1.0
requests a cycle and 32 flit bytes a cycle each way. Coverage and mutants
need every run to pass, and three still fail (``signoff/pending``).
