Ulithi-MHA integration notes
============================

``mha`` is delivered as a hard macro of 255.26 by 196.29 um, which the chiplet
top places four times. Each copy is one flat level with its own clock trees,
power grid and scan chains. The top sees it through the views below and
drives it through the ports of the Ulithi-MHA interface, section Ports.

The views of release 2.0 are written from its own layout, the flow of
commit 823255f at ``DOMAINS`` 16 on the RTL of commit db8b6dd: release 1.1's
function with the SRAM clocks and more register groups behind clock gates,
and a register-port fix. At the ports, ``reg_ack`` now rises only while
``reg_req`` is high (Ulithi-MHA interface, Register-port reset), and a scan
shift needs ``test_mode`` high as well as ``scan_en`` (Test, below). The
outline, the supply straps, the pin edges, regions and layers and the port
budgets are those of releases 1.0 and 1.1; the pin places within each
region, the timing models, the netlist and the scan chains are new, so the
top takes every view again. ``doc/handoff.rst`` gives the figures on one
page. Release 1.1's views came from the ECO on release 1.0's layout
(``runs/eco_1_1.rst``).

Views
-----

``make views`` writes the views of the filled layout (``VIEWS_LAYOUT``,
``build/pnr``) into ``build/views``
(``VIEWS_DIR`` moves them). Each corner's timing model comes from its own
session, with that corner's libraries alone loaded. The target ends with
the views check (``scripts/check_views.py``), which fails unless the LEF's
outline and pins agree with the GDS and the netlist's ports, every port of
each model has its arcs and the outline's area, and the SDC reads against
the netlist with every object found.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``mha.gds``
     - layout of the block, streamed with the kit's cell layouts; the four
       fakeram masters stay empty cells, because the kit has no layout of
       them, and the top's merge must allow that
   * - ``mha.lef``
     - abstract with the signal and supply pins; every layer that the block
       uses is blocked over the whole outline
   * - ``mha_SS_aged.lib``, ``mha_TT.lib``, ``mha_FF.lib``
     - timing models of the functional mode, one a corner, with the clock
       tree delays inside the block; the area is the outline's
   * - ``mha.v``
     - routed netlist, fill and tap cells included
   * - ``mha.spef``
     - parasitics extracted from the routed layout, for flat timing with the
       netlist
   * - ``mha.sdc``
     - the functional constraints as the timer read them, for timing the
       block alone; the port delays name a register clock pin inside the
       block as their reference
   * - ``func_no_driving_cell.sdc``
     - the functional constraints that the models and ``mha.sdc`` come from
   * - ``grade_setup.tcl``
     - the set-up script that makes the aged slow libraries from the kit

The models and ``mha.sdc`` are written from the functional constraints
without their ``set_driving_cell`` line. The model would otherwise count the
driver of each input, the clocks included, into its arcs, and the top would
count its own driver again. The top supplies the real drive of every input.

The models leave out the path exceptions of the constraints that name
``-through`` or ``-to`` points, so they may be tighter than the block's own
timing. Those exceptions are the bounds between the two clocks' registers,
which are inside the block.

The SRAM macros of the block have one typical timing view, derated by 10%
early and late at every corner. Every figure that rests on that view is
therefore an estimate, at each corner. This holds for the block's slack and
for the models' clock latency and port arcs wherever an SRAM or its clock
leaf lies on the path.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south
edge, where they sit in the 20 um gap between the two southern SRAM pairs.

.. list-table::
   :header-rows: 1
   :widths: 18 44 10 28

   * - edge
     - ports
     - pins
     - faces
   * - west, upper half
     - ``mesh_req_*``
     - 420
     - mesh stop
   * - west, lower half
     - ``mesh_rsp_*``, ``mesh_ack_*``
     - 343
     - mesh stop
   * - east, upper half
     - ``link_tx_*``
     - 260
     - link controller
   * - east, lower half
     - ``link_rx_*``
     - 259
     - link controller
   * - south, middle
     - ``reg_*``, ``scan_*``, ``test_mode``, ``clk``, ``reg_clk``,
       ``rst_n``, ``reg_rst_n``
     - 180
     - top

Clocks and resets
-----------------

``clk`` runs at 850 MHz (1176 ps) and clocks the whole block except the
register-port front end. ``reg_clk`` runs at 100 MHz and is asynchronous to
``clk``. Both enter on the south edge. The register port crosses between
the two inside the block, so the top need not relate the clocks.

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pin. Each
is synchronized inside, in both clock domains, and the registers take the
synchronized reset synchronously, so both clocks must run while a reset is
asserted. Each reset must be held for at least four cycles of both clocks.

The mesh stop must hold ``mesh_rsp_ready`` low, and the link controller
``link_tx_ready``, while each is in its own reset. The block hands out its
initial mesh request credits only once it has seen ``mesh_rsp_ready`` high
after its core reset, and its initial receive credits once it has seen
``link_tx_ready`` high, so the neighbours may leave reset in any order. A
neighbour that raises its ready while still in reset loses credits. Posted
writes that are not acknowledged early complete on ``mesh_rsp``, and
``mesh_ack`` carries early acknowledges only (Ulithi-MHA interface, Mesh
acknowledge).

Port budgets
------------

Every data and control port is registered at the boundary. Each budget below
is the share of the clock period that the block takes on the path inside it,
counted from the mean clock arrival at the block's port registers, for setup
and in both directions. The top's path outside the block must fit in the
rest of the period. For hold, the block is timed as if the top added no
delay outside it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - budget
     - clock
   * - mesh (``mesh_*``)
     - 470 ps
     - ``clk``
   * - link (``link_*``)
     - 590 ps
     - ``clk``
   * - register port (``reg_*``)
     - 3.5 ns
     - ``reg_clk``
   * - scan and test (``scan_*``, ``test_mode``)
     - 3.5 ns
     - ``clk``

The README's table of targets and results gives the block's worst slack at
``SS_aged`` and its SLVT share for this layout.

Power
-----

The supply pins of the block are its M9 straps, of ``VDD`` and ``VSS``. The
top connects its grid to them, and the block needs no other supply
connection. The abstract also lists the rail ends on M1 and M2 and the M8
straps under the supply pins, but the top connects on M9 only.

The specification allows a static drop of 2.5% of the supply on each rail,
counted from the bumps to the cells. The block takes 2.0% of it inside, from
its M9 pins down. The chiplet top's grid, from the bumps to the M9 pins of
each copy, must keep within the other 0.5% (3.5 mV of 0.7 V at TT).

Test
----

``test_mode`` holds every clock gate open, the SRAMs' gates included, and
the synchronized resets inactive. ``scan_en`` selects scan shift and holds
the SRAMs idle. A shift needs both high, since a flop behind a closed gate
does not shift. Both are tied low in normal use, and the timing models are
of that mode only.

The block has 48 scan chains, one ``scan_in`` and one ``scan_out`` bit each.
47 chains shift on ``clk`` and one on ``reg_clk`` (chain 33 in this layout).
Each ``scan_out`` bit is gated by ``scan_en`` and stays 0 while it is low.
The chains are built from scan flops with an inverted output, and every flop
of a chain inverts, so a chain of odd length returns its data inverted. The
layout run lists each chain with its clock, its length and its flops in
``scan_chains.rpt``.
