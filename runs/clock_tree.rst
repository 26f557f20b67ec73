Clock tree of the layout of record
==================================

Release 2.0
-----------

Release 2.0's trees, from ``make clock-tree-report`` on its layout (flow of
commit 823255f, run 6 of ``runs.rst``): the route ECO stage's database and
the parasitics that the flow extracted there, timed in both modes at SS_aged
and FF with the flow's constraints. Arrivals are midway between early and
late, on the rising edge; the two modes give the same arrivals.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``reg_clk``
   * - buffers, clock gates
     - 2,003 (18 of them beside the SRAMs), 104 gates
     - 6, none
   * - trunk and leaf nets (the report's count)
     - 420 and 1,688
     - 2 and 5
   * - levels, least and greatest; SRAM clock pins
     - 6 and 8; 6 to 7
     - 2 and 2
   * - flops, arrival at SS_aged (least, mean, greatest)
     - 16,471: 284.3, 307.2, 331.9 ps
     - 88: 84.9, 85.4, 85.8 ps
   * - flops, arrival at FF
     - 166.9, 181.5, 197.0 ps
     - 44.0, 44.5, 44.9 ps
   * - SRAM clock pins, arrival at SS_aged and FF (least, mean, greatest)
     - 294.9, 323.4, 358.1 ps and 170.3, 187.7, 205.7 ps
     - none
   * - port registers: count, skew, widest from the flop mean, SS_aged
     - 4,656 (shift 4,690): 47.6 ps, 24.7 ps
     - 79: 0.9 ps, 0.5 ps
   * - the same at FF
     - 30.1 ps, 15.5 ps
     - 0.9 ps, 0.5 ps
   * - trunk wire (M6, M7, other), um
     - 23,242.7 (11,710.2, 11,385.0, 147.5)
     - 48.9 (2.7, 45.8, 0.4)
   * - leaf wire, um
     - 27,640.6
     - 73.5

Against the tree of the flow of commit 6192dd1 below, the last that this
record held before release 2.0: the gates went from 44 to 104, and each
gated group below a gate has a small tree of its own, so the buffers went
from 1,026 to 2,003, the levels now range over 6 to 8 rather than all 7, and
the trunk wire grew from 9,866 to 23,243 um. The clock layer check finds no
trunk wire off M6 and M7 beyond pin access on the filled layout. The SRAM
clock pins arrive later and wider than the flops (mean 323.4 against
307.2 ps at SS_aged): each macro's gate and buffer take the place of a
parent's and a leaf's buffer, and the seven macros whose grandparent net
could not drive their gates hang one level deeper
(``cts_sram_gates_lowered.rpt``; ``doc/spec.rst``, Clocks). The port
registers' widest offset, 24.7 ps, is within the 58.8 ps that sign-off's
clocks check allows. This report gives no transition; sign-off's
``electrical`` and the flow's own routed report judge it.

Layout of the flow of commit 6192dd1, before release 1.0
--------------------------------------------------------

The block has two clock trees, built by the tree builder at the clock-tree
stage of the flow of commit 6192dd1. ``clk`` enters at the south pin gap and
reaches 16,470 flops and the 18 SRAM clock pins through 1,026 buffers, of
which 18 are the SRAM clock buffers beside the macros. 44 clock gates sit at
the leaves. ``reg_clk`` reaches the 88 flops of the register-port front end
through 9 buffers. Every register of ``clk`` is seven buffers from the port,
and every register of ``reg_clk`` two, so each tree is balanced by depth.

The figures below come from ``make clock-tree-report`` (scripts/
clock_tree_report.tcl) on a copy of the build of that flow: the routed
database with the parasitics that the flow extracted after detailed routing,
timed in both modes at SS_aged and FF with the constraints of the flow. The
filling stage adds only filler cells, and the trunk wire that the clock layer
check measured in the filled DEF (9,921.0 um) is the sum of the two trunks
below. Arrivals are midway between early and late, on the rising edge, as the
flow's own port register figure is taken.

Insertion delay
---------------

Clock arrival in ps. The shift mode gives the same arrivals as the
functional mode at each corner, since both time the same tree on the same
parasitics.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flops, least / mean / greatest
     - SRAM clock pins, least / mean / greatest
   * - clk
     - SS_aged
     - 310.9 / 322.7 / 336.6
     - 325.0 / 334.1 / 339.3
   * - clk
     - FF
     - 182.4 / 188.6 / 204.7
     - 185.8 / 195.9 / 205.4
   * - reg_clk
     - SS_aged
     - 87.4 / 87.8 / 88.4
     - none
   * - reg_clk
     - FF
     - 45.0 / 45.5 / 46.1
     - none

Port registers
--------------

Port registers are those with a timed path from a data input or to an
output, with the clock, reset and test pins left out. The shift mode counts
34 more registers of ``clk`` than the functional mode (4,691 against 4,657),
because the scan inputs and outputs are timed in shift alone, and their
arrivals fall in the same range.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - arrival range, ps
     - skew, ps
     - widest from the mean of all flops, ps
   * - clk
     - SS_aged
     - 4,657
     - 310.9 to 334.3
     - 23.4
     - 11.8
   * - clk
     - FF
     - 4,657
     - 182.4 to 203.1
     - 20.7
     - 14.5
   * - reg_clk
     - SS_aged
     - 79
     - 87.4 to 88.4
     - 1.0
     - 0.5
   * - reg_clk
     - FF
     - 79
     - 45.0 to 46.1
     - 1.0
     - 0.5

The widest offsets agree with the flow's own figure (11.8 ps of the mean
322.7 ps at SS_aged, 14.5 ps of 188.6 ps at FF). The whole sign-off run on
the same layout, which times on its own extraction, gave 14.1 ps of a mean of
327.9 ps at SS_aged and 16.0 ps of 193.0 ps at FF for ``clk``, against the
58.8 ps that its clocks check allows, and a worst clock transition of
38.0 ps at TT against 60 ps.

Levels and wire
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - buffers
     - clock gates
     - trunk nets
     - leaf nets
     - levels, least and greatest
     - trunk wire, um (M6, M7, other)
     - leaf wire, um
   * - clk
     - 1,026
     - 44
     - 196
     - 875
     - 7 and 7
     - 9,866.3 (4,359.6, 5,445.4, 61.2)
     - 21,962.3
   * - reg_clk
     - 9
     - 0
     - 2
     - 8
     - 2 and 2
     - 54.7 (7.9, 46.3, 0.5)
     - 73.0

Levels count the buffers from the port to a clock pin, and clock gates are
not counted. The clock layer check finds all of the trunk wire off M6 and M7
(61.8 um in its sum, on M2 to M5) to be pin access. The SRAM clock pins are at level 7, as the
registers are, because each hangs from the parent of a leaf through its own
buffer.

Why the tree builder's topology stayed
--------------------------------------

The plan drew a hand-placed H-tree on M6 and M7, but the tree builder's own
topology, with its trunk nets held to M6 and M7 by net (routing trial R5),
already kept 99.38% of the trunk wire on those layers and passed every item
of sign-off's clocks check on the layout of record. Its port registers arrive
within 14.1 ps of the mean against the 58.8 ps allowed, so the H-tree was
not needed for sign-off and was not built.

Self-test
---------

``make clock-tree-report-selftest`` runs the script on
tests/cases/clock_tree_absent.def, a small layout whose flops and one SRAM
hang straight on the clock ports, with tests/cases/clock_tree_absent.spef
for its clock nets. It failed as it must (status 1)::

  cannot compute levels for clk: 3 clock pins hang on the port's own net, with no buffer
  cannot compute trunk for clk: no trunk net: the port drives only leaves
  cannot compute trunk for clk: 1 clock nets have no wire, such as clk
  cannot compute levels for reg_clk: 1 clock pins hang on the port's own net, with no buffer
  cannot compute trunk for reg_clk: no trunk net: the port drives only leaves
  cannot compute trunk for reg_clk: 1 clock nets have no wire, such as reg_clk

With the clock net ``clk`` left out of the SPEF, the same case also failed
the parasitics section (``clock net clk has no parasitics``). That variant
is not part of the self-test. A missing SPEF ends the run with status 2.

Not checked
-----------

The report covers SS_aged and FF only, not TT, and the rising edge only.
It gives no clock transition, which sign-off's clocks check judges. The
arrivals rest on the flow's extraction. Sign-off's mean arrivals are 1 to
5 ps later, and it times on its own extraction, but the cause of the
difference was not looked into. The script ran on a copy of the build and was not
run in CI.
