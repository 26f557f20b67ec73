Runs
====

One row a run that decided something. Slack in ps at SS_aged for setup and at
FF for hold unless marked; placed rows use ideal clocks and estimated
parasitics, routed rows extracted parasitics. Area is standard-cell and macro
area with the utilization over the core in parentheses. The records beside
this file give the reports and the reasoning.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 9 9 9 11 7 15

   * - run
     - stage reached
     - netlist
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
   * - sizing 16/32/48
     - synthesis
     - e416823
     - +1, +7, +4 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,950 / 28,392 / 30,786
   * - R0 to R6
     - GDS
     - trial, 32 domains
     - +1.2 (R6)
     - 0
     - +11.2
     - 550 to 0 edges
     - 0 (R6)
     - 33,206 (63%)
   * - flow e423741, placed
     - detailed placement
     - 16 domains
     - +57.3
     - 0
     - n/a
     - 2 tracks after 9 extra rounds (trial route)
     - n/a
     - 30,076 (61%)
   * - flow e423741, routed
     - filled GDS
     - 16 domains
     - +34.3
     - 0
     - +10.5 (+39.6 at SS_aged)
     - 0
     - 0
     - 30,957 (63%)
   * - flow 7377744, routed
     - filled GDS
     - 16 domains
     - +8.1
     - 0
     - +10.1 (shift not repaired)
     - 0
     - 0
     - n/a
   * - flow 5985480, routed
     - filled GDS
     - 16 domains, fixed RTL
     - +26.1
     - 0
     - +12.8 (shift not repaired)
     - 0
     - 0
     - 31,186 (62%)
   * - flow 47d4608, placed
     - detailed placement
     - 16 domains, frozen RTL
     - +63.8
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - flow 47d4608, routed
     - filled GDS
     - 16 domains, frozen RTL
     - +2.9
     - 0
     - +13.7 (shift +12.3)
     - 0
     - 0
     - 31,638 (63%)
   * - flow 4de97a5, routed
     - filled GDS
     - 16 domains, frozen RTL
     - +4.6
     - 0
     - +14.5 (shift +12.7)
     - 0
     - 0
     - not kept
   * - flow 6192dd1, routed (layout of record)
     - filled GDS
     - 16 domains, frozen RTL
     - +2.7 (sign-off +6.5)
     - 0
     - +14.5 (sign-off +13.7, shift +12.4)
     - 0
     - 0
     - 31,643 (63%)
   * - flow 6192dd1 changes A1 (``third_pass.rst``), routed
     - filled GDS
     - 16 domains, RTL 5985480
     - +23.6 (sign-off +25.2)
     - 0
     - +16.3 (sign-off +14.3, 4 slew pins over)
     - 0
     - 0
     - not kept
   * - A2, routed
     - filled GDS
     - RTL d2713c6
     - +28.4 (sign-off +38.1)
     - 0
     - +11.0 (sign-off +9.98, 3 slew pins over)
     - 0
     - 0
     - not kept
   * - A3, routed
     - filled GDS
     - RTL d2713c6
     - +23.9 (sign-off +33.1)
     - 0
     - +14.4 (sign-off +13.4, 1 slew pin over)
     - 0
     - 0
     - not kept
   * - flow ea9685e (A5), routed, release 1.0
     - filled GDS
     - RTL d2713c6
     - +29.8 (sign-off +37.0)
     - 0
     - +14.4 (sign-off +14.0 in both modes)
     - 0
     - 0
     - 31,551 (63%)
   * - ECO of release 1.1 on that layout
     - filled GDS
     - RTL d2713c6 with ``eco/rtl.patch``
     - +21.7 (sign-off +36.9)
     - 0
     - +14.3 (sign-off +12.9 in both modes)
     - 8 on the changed nets, rerouted
     - 0
     - 31,378 (63%)
   * - release run of both releases, fresh clones of aa4487f and a97a208
     - filled GDS, both sign-offs
     - RTL d2713c6, and with ``eco/rtl.patch``
     - sign-off +37.0 and +36.9
     - 0
     - sign-off +14.0 and +12.9
     - 0
     - 0
     - as the two rows above
   * - holding register for a new layout (a485f13)
     - synthesis
     - RTL d2713c6 with ``next/rtl.patch``
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,462 (synthesis)
   * - 2.0 run 1: flow 4ff5a26, gated RTL e662269, SRAM gates on the parent
     - filled GDS
     - 68,884 cells (synthesis)
     - not kept
     - n/a
     - not kept
     - n/a
     - n/a
     - not kept; the tree stage's setup repair inserted 21,452 buffers, and
       hold at SRAM inputs took 1,910 buffers with the gated macros about
       80 ps after the mean flop
   * - 2.0 run 2: flow 5a3f784, SRAM gates on the grandparent
     - stopped at detailed routing
     - RTL db8b6dd
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped: one trunk net read 152 ps with seven gates on it, and the
       port registers' arrivals spread to 57.5 ps at SS_aged
   * - 2.0 run 3: flow 4806cc7, routed
     - filled GDS, whole sign-off
     - RTL db8b6dd
     - +23.6
     - 0
     - +12.3 (shift +12.3)
     - 0
     - 0
     - 29,786 (59.9%); sign-off failed ``electrical`` only: a clock pin at
       121.5 ps and a scan output net at 117 ps
   * - 2.0 run 4: flow f27e1a2, routed
     - filled GDS, sign-off ``slack`` and ``electrical``
     - RTL db8b6dd
     - +20.8 (sign-off +29.7)
     - 0
     - +12.6 (sign-off +10.3, both modes)
     - 0
     - 0
     - 29,771 (59.9%); ``electrical`` failed on one pin at 93.3 ps
   * - 2.0 run 5: flow 5aeac01 (route ECO stage, slew part), routed
     - filled GDS, sign-off ``slack`` and ``electrical``
     - RTL db8b6dd
     - +22.1 (sign-off +30.7)
     - 0
     - +13.2 (sign-off +10.4, both modes)
     - 0
     - 0
     - 29,773 (59.9%); both checks passed; the clock layer check failed
       (36.3 um of trunk wire off M6 and M7 on 42 nets)
   * - 2.0 run 6: flow 823255f (route ECO stage, trunk part), routed, release 2.0
     - filled GDS, whole sign-off with the release bars
     - RTL db8b6dd
     - +24.6 (sign-off: ``release.rst``, release 2.0)
     - 0
     - +13.0, shift +12.8 (sign-off: ``release.rst``)
     - 0
     - 0
     - see ``recovery_2_0.rst``
   * - mainline: flow 6126e73, routed
     - filled GDS, sign-off of size to goals
     - RTL 1c55626
     - +39.0 (sign-off)
     - 0
     - +12.4, shift +11.5 (sign-off)
     - 0
     - 0
     - 14,652.1 (cells), see ``link_rates.rst``
   * - mainline: flow 6d8e9f4 (delay cells for hold), routed
     - filled GDS, sign-off of size to goals
     - RTL 1c55626
     - +17.2 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 14,568.9 (cells), see ``link_rates_2.rst``
   * - mainline: flow aec8017 (30 ps routed aim), routed
     - filled GDS, sign-off of size, slack, electrical, goals
     - RTL 1c55626
     - +40.5 (sign-off); 5 slew pins over
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 14,582.3 (cells), see ``link_rates_2.rst``
   * - mainline: flow 043fbb3 (route ECO resizes and promotes), routed
     - filled GDS, sign-off of size, placement, slack, electrical, goals
     - RTL 6cf2b22
     - +16.0 (sign-off); 3 slew pins over
     - 0
     - +11.0 (sign-off)
     - 0
     - 0
     - 14,604.8 (cells), see ``link_rates_2.rst``
   * - mainline: RTL and flow 25c8771 (three-entry bank buffers), routed
     - filled GDS, sign-off of size, placement, slack, electrical, goals
     - RTL 25c8771
     - +41.4 (sign-off); 6 clock slew pins over, up to 169 ps
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 15,112 (cells), see ``link_rates_3.rst``
   * - mainline: flow 3871ff0 (SRAM gates at their leaf drivers), routed
     - filled GDS, sign-off of size, placement, slack, electrical, goals
     - RTL 25c8771
     - +37.4 (sign-off); 1 slew pin at 90.11 ps
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 15,007 (cells), see ``link_rates_3.rst``
   * - mainline: flow ea3ac11 (route ECO resizes drivers of slow pins), routed
     - filled GDS, whole sign-off with ``--record``
     - RTL 22e59ca
     - +36.1 (sign-off); no slew pin over
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 15,506.2 (cells), see ``link_rates_3.rst``

Records:

* ``synthesis_sizing.rst``: the domain count from the first synthesis.
* ``routing_trials.rst``: the read-pair turn, the 16 um read channels, the
  SRAM clock buffers and the trunk layer holding, on the trial netlist.
* ``first_full_pass.rst``: the flow of commit e423741 to GDS and its first
  whole sign-off run.
* ``second_pass.rst``: the RTL fixes and freeze, the narrow M8 straps, the
  shift-mode repair, slew margin and port buffers, and the second whole
  sign-off run on the flow of commit 47d4608.
* ``worst_paths.rst``, ``clock_tree.rst``, ``cell_growth.rst``: the worst
  paths, clock trees and added cells of the layout of the flow of commit
  6192dd1.
* ``mutant_review.rst``: mutant draws 1 and 2 and the default draw on the
  RTL of commit d2713c6, with each survivor's test or reason.
* ``third_pass.rst``: the setup loss and its fixes (A1 to A5), the early
  acknowledge fix, the DRC draws, cell growth before and after, and the
  whole sign-off run of release 1.0.
* ``release.rst``: release 1.0's run from a fresh clone, and the run of
  both releases from a fresh clone.
* ``eco_1_1.rst``: release 1.1, the worst case before, the rules tried, the
  patch, the ECO and its size, and the figures before and after; the
  holding register planned for a new layout.
* ``recovery_2_0.rst``: release 2.0, the measurements on 1.1, each change
  with its cause and gain, and the figures before and after.
* ``link_rates.rst``: the first round of link and issue rates after release
  2.0, the layout flow's estimate gap and the layout of commit 6126e73.
* ``link_rates_2.rst``: the second round, its causes and fixes, the four
  layout flow changes and the layout of commit 6cf2b22.
* ``link_rates_3.rst``: the third round, the answers taken below one a
  cycle, the equivalence check's lost answer, and the layouts of commits
  25c8771 and 22e59ca.
