Release 2.0: power and area recovery
====================================

Release 2.0 is a new layout of release 1.1's function that spends less power
and fewer cells, with the same targets and margins. This record holds the
measurements that the changes are drawn from, each change with its cause
and gain, and the comparison with 1.1.

Measurements on release 1.1
---------------------------

The figures below were read from release 1.1's sign-off run in the fresh
clone of commit a97a208 (``runs/release.rst``, release 1.1): its power
report per instance (``power/instances.tsv``, TT, functional mode, the
``workload`` run's first 14,333.2 ns) and the activity that sign-off
annotated from that run (``activity/activity.tcl``). They were summed by
instance name and cell with a short throw-away script, not a committed
check.

Power by group (96.60 mW in all):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
   * - SRAM macros, as charged by the Liberty views
     - 18
     - 43.85
   * - SRAM macros, added by sign-off (1.5 mW each)
     - 18
     - 27.00
   * - clock tree buffers and nets (sign-off ``clock_power_mw``)
     - 1,030 buffers, 44 gates
     - 5.67
   * - flops (sign-off ``sequential_power_mw``)
     - 16,559
     - 12.89
   * - other logic (sign-off ``combinational_power_mw``)
     - 95,163
     - 7.20

Each macro view charges 2.29 mW at 850 MHz, which is 1.345 pJ an edge on the
clock pin, in every cycle. Internal power is 41.26 of the macros' 43.85 mW.
Access rates are the share of the window's cycles with ``ce_in`` high:

.. list-table::
   :header-rows: 1

   * - macros
     - access rate
     - Liberty mW, as run
     - Liberty mW, clock scaled by access
   * - order banks (2 x ``fakeram_256x64``)
     - 0.250
     - 4.85
     - 1.41
   * - read buffer 0 and 2 (``fakeram7_64x256``)
     - 0.326, 0.325
     - 4.99
     - 1.89
   * - read buffer 1 and 3 (``fakeram7_64x256``)
     - 0.094, 0.094
     - 4.87
     - 0.72
   * - tracker banks (8 x ``fakeram7_128x64``)
     - 0.368 to 0.370
     - 19.40
     - 7.83
   * - write buffer pairs (4 x ``fakeram_256x128``)
     - 0.269, 0.270
     - 9.73
     - 3.04
   * - all 18
     -
     - 43.85
     - 14.89

Flops and their clock gates. The 44 gates of 1.1 sit in front of the
ingress queue's entries (8 gates), the link receive queue's entries (32) and
the byte-mask slots (4). An ungated flop cost about 1.0 uW in the run and a
gated one 0.08 uW.

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - mW
   * - behind a gate
     - 4,392
     - 0.33
   * - no gate, no enable
     - 946
     - 1.04
   * - no gate, with an enable: configuration registers (``u_config``)
     - 2,858
     - 2.93
   * - no gate, with an enable: the packer's slot store
     - 1,032
     - 1.05
   * - no gate, with an enable: the tracker's allocation buffer data
     - 1,024
     - 1.02
   * - no gate, with an enable: the read buffer's waiting beats
     - 512
     - 0.52
   * - no gate, with an enable: stores of the three wide FIFOs
     - 1,248
     - 1.26
   * - no gate, with an enable: all others
     - 4,547
     - 4.74

Cells by cause on 1.1's routed layout are in ``runs/cell_growth.rst``
(112,796 logic cells on a 73,112-cell netlist; 19,136 rebuffering, 12,474
slew, capacitance and fanout repair, 4,351 hold buffers on scan hops). The
specification's Power section derives from these tables the saving that
each change should give.

Changes
-------

Each change below names its cause in the reports and what it gained. The
layout runs are in the run table (``runs/runs.rst``): run 1 is the first
layout of the gated RTL, run 2 was stopped at detailed routing, and run 3,
on the flow of commit 4806cc7 and the RTL of commit db8b6dd, is the layout
of release 2.0.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper now clocks its macro through its own ``mha_clock_gate``,
enabled by the macro's access, the same signal as ``ce_in``. The cause is the
first table above: 43.85 mW of Liberty power, 41.26 of it clock-pin energy
charged on every edge, for macros accessed in 9% to 37% of the cycles. The
gate sits beside the macro's clock pin, ahead of the macro's own clock
buffer. In run 1 the gates hung on the parent of a leaf of the macro's
registers, one gate deeper than those registers, and the macros were clocked
about 80 ps after the mean flop at SS_aged, so hold at the SRAM inputs took
1,910 buffers. They now hang on the grandparent, except where that net
cannot drive them within the slew aim (run 3: seven gates on one trunk net,
152 ps with its largest buffer, went back to their parents). The SRAM model
changes ``rd_out`` only on an access, and the design reads it only in the
cycle after the read, so the gated clock changes nothing that the design
sees (a probe that spoiled the read data in every other cycle still passed
the bench).

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The configuration registers (a gate for each domain's shadow set and one for
its active copy, 32 gates, 2,656 flops; the enables include the synchronous
reset), the tracker's allocation buffer slots (8 gates, 1,080 flops) and the
read buffer's waiting beats (2 gates, 512 flops) now sit behind gates, 42 in
all. Synthesis drops the enable multiplexer of each gated flop: 68,884 cells
and 25,870.1 um2 against 73,130 and 26,260.9 on the same flow (all area,
macros included). Two groups of the list were left as they were. The packer's
slot store (1,032 flops) behind gates makes the claim rule's formal harness,
which the lock holds, stop at its preparation ("derived clocks are only
supported with clk2fflogic"); the harness would need the slots cut as it cuts
the ingress queue entries. The wide FIFOs' stores (1,248 flops) would need
``test_mode`` through every FIFO instance, and were not done.

Scan chains ordered by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new stage, ``scan_order``, runs after the tree is built and before its
repair. It cuts every chain loose and rebuilds it by walking each clock
domain's leaves depth first through the tree, nearest subtree next, nearest
flop first within a leaf, with the same ports, chain count, lengths and end
rule as the stitch after placement. The cause was in the cell growth record:
every hold buffer on a scan hop sat between flops on different leaves. On
release 1.0's placement the new order left 10 hold buffers on scan hops
after routing, against 4,459. A first version that visited leaves by
location alone cut the hops between leaves from 6,233 to 851 and still left
653 buffers; hops between leaves that share a parent or grandparent needed
none, which is why the walk follows the tree. Scan wire grew from 22,539 to
31,293 um (origin to origin).

Placement repair
~~~~~~~~~~~~~~~~

The repair's log shows the cause. After sizing, the setup repair at
placement had 50 failing endpoints, and its first buffering pass still
inserted 15,782 buffers; with a setup margin of -300 ps, where nothing
failed, it inserted 15,990. The timing repair buffers every net that it
rebuilds to about two thirds of the slew limit in force, whatever the net's
slack: before it 8,216 cell outputs lay between 60 and 90 ps at SS_aged,
after it 29, and 6,259 of its 16,693 buffers sat on nets with 600 ps of slack
or none at all (4,504 scan inputs among them). The setup repairs at
placement, after the tree and on the global routes now run under a slew
limit of their own, 135 ps (90 ps divided by two thirds), and a slew repair
at the constraints' 90 ps follows each. On 1.0's placement the placement
repair then added 14,574 cells instead of 26,885. At 150 ps and above the
slew repair that follows had to add thousands of buffers and setup fell
(+57.1 ps at placement for 150, +13.1 for 165, -4.4 for 180), so 135 leaves
room below that point. The tree stage needed the same: in run 1 its setup
repair, with the constraints' limit, inserted 21,452 buffers after sizing
had left one endpoint 1.2 ps short; in run 3 it inserted 1,556.

Register-port acknowledge in a port reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's record left a ``resets`` failure of a discarded patch
untraced. It comes from the register port, not from the packer: when a
register-port reset cuts a write whose answer reaches ``reg_clk`` at the
reset's second edge, the port raised ``reg_ack`` for one cycle with
``reg_req`` already low, one edge before its synchronized reset held. Every
release has it. The bench's ``resets`` run fails at 27 of random seeds 1 to
200 on the mainline and at 25 on release 1.0, seed 3 first, and the
discarded patch only moved the timing of the bench's own seed. The failing
tests came first (commit e216fde: a directed case with 30 reset times, and a
proof of no late and no unasked acknowledge), then the fix (commit db8b6dd):
``reg_ack`` rises only while ``reg_req`` is high. With it the bench's
``resets`` run passes at seeds 1 to 1,000. The seed-3 run could not stay in
the bench's list, which sign-off caps at 12 runs; the case and the proof run
in CI.

Routed slew limits
~~~~~~~~~~~~~~~~~~

Run 3's whole sign-off failed ``electrical`` on two pins: a register clock
pin of the ingress queue (121.5 ps) and a buffer input on chain 10's scan
output path (117 ps), both over the 90 ps that sign-off holds every pin to.
The flow's own detailed-route report on the same layout showed more: 24
clock pins over the constraints' 60 ps clock limit at SS_aged, up to
126.5 ps, and that scan output net at 112 ps. Run 4 (flow of commit f27e1a2)
fixed three causes, each in the stage that made it:

* The tree builder had left a register 23 um from its leaf's driver, a BUFx4
  whose other four registers sat within 3 um; the leaf wire went round the
  queue's busiest channel with 117 um of M5. A register farther than the leaf
  span (15 um) from its leaf's driver now moves to the nearest leaf behind the
  same gate whose driver lies within the span: 31 moved, and 111 stayed where
  no such leaf lies, most of them on the link receive queue's gated nets,
  which have no buffer below their gate (``cts_far_registers.rpt``).
* Seven SRAM gates that their grandparent could not drive (152.1 ps with the
  largest buffer) had all gone to one parent net, which with its largest
  buffer still estimated 65.1 ps and read up to 83.4 ps extracted. Each such
  gate now takes the nearest parent net that meets the 50 ps aim with it: the
  seven went to three nets, at 22.2 to 49.3 ps estimated
  (``cts_sram_gates_lowered.rpt``).
* The global-route stage's last full reroute took the scan output net the
  long way (133 um for buffers 40 um apart, up to 47 um into the block on
  M7), after the repair with case lifted had run and where no later repair
  sees it, since only ``scan_en`` opens the scan output gates. The test trees,
  now with the scan output paths, are repaired once more on the final
  global routes and rerouted incrementally (4 buffers and 6 resized cells in
  run 4).

Run 4's detailed-route report has no slew, capacitance or fanout violation.
Sign-off's ``slack`` and ``electrical`` on run 4 passed slack (setup
+29.7 ps, hold +10.3 ps) and failed one pin, ``load_slew34003/A`` at
93.3 ps. Its net runs round read-buffer SRAM 1 at the south edge, 183 um for
a 56 um span, and the flow read it at 88.7 ps: the repair on extracted
parasitics holds pins to the limit and only aims at its 12% margin. A route
ECO stage (``flow/route_eco.tcl``, commit 5aeac01) now follows the detailed
route. Each load pin above 80 ps at SS_aged whose wire adds at least 15 ps to
its driver's slew gets a BUFx12f at the middle of its routed path, and only
those nets are routed again. A first version put the buffers midway between
the pins, which on these nets lies inside the SRAM's outline: legalized away
from the route, the buffers drove their half at up to 124 ps. On the route,
seven nets of 90 to 183 um were buffered and no such pin stayed above
80 ps. Sign-off's ``slack`` and ``electrical`` on that layout (run 5) passed:
setup +30.7 ps, hold +10.4 ps, every pin within its limits.

Clock trunk layers
~~~~~~~~~~~~~~~~~~

The project's clock layer check failed on run 5: 36.3 um of trunk wire on
M2 to M5 beyond pin access, on 42 nets (99.18% on M6 and M7, against all
but vias and pin access). Release 1.1 had passed it. Most of the wire was
half-micron jogs down to M4 where an M6 trunk track runs into a supply via
stack from M5 to M8, on the trees of the new configuration gates, which
crowd the trunk tracks of one region. Three were the 1.3 to 1.6 um hops on
M2 from an SRAM gate to the clock buffer beside it, nets that were no clock
nets to the layer rules. Routed again alone, the jogging nets kept 27.9 um
with their double-width rule and 13.1 um without it. The route ECO stage
(commit 823255f) gives the SRAM gates' nets the trunk layers and routes the
straying trunk nets again, up to six rounds, taking the trunk's
double-width, double-spacing rule off a net that still strays after the
first. Run 6 went from 42 nets to 27, 14, 2 and 0 in four rounds; 30 of the
422 trunk nets now route without the rule. The check passes at 99.37%
(23,143.8 of 23,291.6 um), the rest pin access.

Before and after
----------------

Release 1.1 is the ECO layout of commit 4458f28 (its sign-off figures in
``runs/signoff.csv`` of that commit and in ``release.rst``, release 1.1).
Release 2.0 is run 6 (flow of commit 823255f), with sign-off's figures from
the run with ``--record`` on the working build (``runs/signoff.csv``) and the
release run from a fresh clone (``release.rst``, release 2.0), which rebuilt
the same layout with SIGNOFF PASS. Cells by cause come from ``make cell-growth``; for 1.1 they
are release 1.0's layout as the same script counted it, since 1.1's ECO
added 582 cells and removed 25 of it and was not counted by cause.

Against the specification's expected savings (Power): the SRAM gates were
expected to take 29.0 mW off the macros' Liberty power, and took 28.89 mW
(43.85 to 14.96); the register gates about 5 mW, and flops and clock tree
together fell by 5.30 mW (18.56 to 13.26). The scan order by leaf was
expected to save about 290 um2 of hold buffers, and the scan-hop hold
buffers went from 335.8 um2 (4,351 on the layout of the flow of commit
6192dd1) to 1.4 um2. Cell area fell 1,605.2 um2, of which the setup repair's
own slew limit took the largest part (rebuffering 19,337 to 5,195 cells),
while hold at the SRAM inputs doubled, since the gated macros are clocked
later than their registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 2.0
   * - power on the workload window (TT, sign-off)
     - 96.60 mW
     - 61.61 mW (-36.2%)
   * - power: SRAM macros as the Liberty views charge them
     - 43.85 mW
     - 14.96 mW
   * - power: SRAM macros, added by sign-off (1.5 mW each)
     - 27.00 mW
     - 27.00 mW
   * - power: clock tree buffers and nets (``clock_power_mw``)
     - 5.67 mW
     - 4.45 mW
   * - power: flops (``sequential_power_mw``)
     - 12.89 mW
     - 8.81 mW
   * - power: other logic (``combinational_power_mw``)
     - 7.20 mW
     - 6.38 mW
   * - cell area (sign-off)
     - 15,241.9 um2
     - 13,636.7 um2 (-10.5%)
   * - routed logic cells, taps and fillers apart
     - 112,796 (1.0: 112,239)
     - 93,192
   * - cells: synthesis cells
     - 73,112
     - 68,455
   * - cells: rebuffering (setup and limit repair)
     - 19,337 (1.0)
     - 5,195
   * - cells: slew, capacitance and fanout repair
     - 11,505 (1.0)
     - 13,895
   * - cells: clock tree and SRAM clock buffers, clock gates
     - 1,030 buffers, 44 gates
     - 2,009 buffers, 104 gates
   * - utilization of the core, routed (sign-off)
     - 63.07%
     - 59.87%
   * - setup at SS_aged, func (sign-off)
     - +36.9 ps
     - +33.2 ps
   * - hold at FF, func and shift (sign-off)
     - +12.9 and +12.9 ps
     - +11.0 and +11.0 ps
   * - wire (sign-off)
     - 901,774 um; not split by layer
     - 932,171 um: M2 135,117, M3 194,616, M4 203,462, M5 135,434, M6 195,823, M7 67,719
   * - clock trunk wire on M6 and M7
     - 99.38% (9,832.5 of 9,894.0 um)
     - 99.37% (23,143.8 of 23,291.6 um)
   * - router DRC, kit DRC judged markers
     - 0; 0 (65,327 of stock classes)
     - 0; 0 (71,221 of stock classes, on 104 of 520 windows)
   * - hold buffers: scan hops from flop to flop
     - 4,459 (1.0)
     - 18
   * - hold buffers: functional paths to SRAM inputs
     - 981 (1.0)
     - 1,958
   * - hold buffers: functional paths to flops and logic, scan input ports
     - not counted by this script on 1.0
     - 2,745 and 16
   * - static drop, VDD and VSS (sign-off)
     - 0.75%, 1.01%
     - 0.65%, 0.63%
   * - SLVT share
     - 3.35% of 112,796 cells
     - 5.50% of 93,192 cells

What failed or went unchecked
-----------------------------

* Gating the packer's slot store (1,032 flops) makes the locked claim-rule
  harness stop at its preparation ("derived clocks are only supported with
  clk2fflogic"), so the store stays ungated; the FIFO stores (1,248 flops)
  were not gated either. Together they cost about 2.3 mW by 1.1's
  measurement.
* The SRAM gates' saving rests on views that charge clock energy on every
  edge; it is an estimate, and the macro figure of sign-off adds 1.5 mW a
  macro whatever the gate does.
* No equivalence run compares 2.0's RTL with 1.1's. The equivalence check
  of the flow proves the placed netlist equal to 2.0's RTL.
* The resets run at seed 3 is out of the bench's list (sign-off caps it at
  12 runs); the directed case and the proof run in CI.
* Two scan-only mutants in the SRAM wrappers survive (numbers 20 and 94 of
  the release run's draw); its other survivors, 6, 10 and 109, were not
  reviewed on 2.0's RTL.
* The tracker read, whose bank mux and state compare finish in the SRAM
  read cycle, is the path that the SRAM gates' depth moves most (DR27);
  sign-off's slack covers it among all paths, and no report of that path
  alone was written for 2.0's layout.
* The first route ECO version put its buffers midway between the pins,
  inside an SRAM's outline, and made the slews worse (up to 172.7 ps); it
  was replaced before any sign-off run.
* The first release run from a fresh clone of commit 5aeac01 was stopped in
  its sign-off, once the clock layer check was seen to fail on the same
  layout; the second, of commit 823255f, was stopped at its tree repair stage once
  the record check was seen to compare against release 1.0's figures in
  ``runs/signoff.csv``, before any record run on 2.0's layout.
