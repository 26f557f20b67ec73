Cell growth from synthesis to the layout of record
==================================================

Release 2.0
-----------

``make cell-growth`` (``scripts/cell_growth.py``) on release 2.0's layout
(flow of commit 823255f, run 6 of ``runs.rst``), with the synthesized
netlist of the RTL of commit db8b6dd: 68,455 synthesis cells, 10,132.7 um2,
become 93,192 routed logic cells, 13,636.7 um2, with 7,710 taps and 582,984
fillers apart. The report dates each added cell by the first stage database
that lists it. Power per cause was not run on this layout.

.. list-table::
   :header-rows: 1

   * - cause
     - cells
     - area um2
     - SLVT
     - stage added
   * - synthesis cells kept
     - 65,764
     - 11,175.4
     - 2,430
     - synthesis
   * - rebuffering (setup repair and the limit repair's buffering)
     - 5,195
     - 328.8
     - 875
     - placement repair 2,742, tree repair 1,485, global route 968
   * - slew, capacitance and fanout repair
     - 13,895
     - 1,284.8
     - 1,309
     - placement repair 9,135, tree repair 885, global route 3,806, detailed
       route 69
   * - long wire repeaters
     - 8
     - 2.1
     - 0
     - detailed route
   * - route ECO buffers on long routed wires
     - 7
     - 1.8
     - 0
     - route ECO
   * - hold, functional paths to flops and logic
     - 2,745
     - 245.3
     - 0
     - placement repair 3, tree repair 2,185, global route 557
   * - hold, functional paths to SRAM inputs
     - 1,958
     - 169.5
     - 0
     - tree repair 1,290, global route 668
   * - hold, scan hops from flop to flop
     - 18
     - 1.4
     - 0
     - tree repair 8, global route 10
   * - hold, scan input port to first flop
     - 16
     - 1.3
     - 0
     - tree repair 4, global route 12
   * - clock tree buffers
     - 1,991
     - 262.4
     - 0
     - clock tree
   * - SRAM clock buffers
     - 18
     - 3.1
     - 0
     - clock tree
   * - rebuilt logic cones
     - 1,285
     - 140.9
     - 510
     - placement repair 229, tree repair 879, global route 177
   * - tie cells, port buffers, scan output gates
     - 174, 70, 48
     - 7.6, 7.1, 4.9
     - 0, 0, 1
     - placement repair, global route, scan stitch
   * - all logic cells
     - 93,192
     - 13,636.7
     - 5,125
     -

Against release 1.0's layout, as the same script counted it (112,239 logic
cells, 15,190.6 um2; release 1.1 added 582 and removed 25): rebuffering fell
from 19,337 to 5,195, because the setup repairs now run under a slew limit of
their own; hold buffers on scan hops fell from 4,459 to 18, because the
chains are ordered by clock leaf after the tree (1,671 of 16,511 hops now
cross leaves, 18 of them with a hold buffer). The slew repair grew from
11,505 to 13,895, and hold at the SRAM inputs from 981 to 1,958, because the
gated macros are clocked later than their registers (``clock_tree.rst``,
release 2.0). 2,691 synthesis cells (227.9 um2) were removed in the repairs,
over half of them inverters and buffers. Utilization of the core with taps
and macros: 52.88% at synthesis, 54.96% at the final masters of the kept
cells, 59.87% routed.

Layout of the flow of commit 6192dd1, before release 1.0
--------------------------------------------------------

Synthesis gives 72,200 standard cells and 18 macros (build/synth/
mha.cells.txt, 72,218 in all). The routed layout of the flow of commit
6192dd1 holds 112,552 logic cells, so the layout adds 40,352 net: 42,430
cells are added and 2,078 synthesis cells are removed. Taps and fillers are
counted apart and are not logic cells.

The causes below were read from the routed database's DEF with a throw-away
script, not a committed check. Each added cell is told by the name that its
step gives it, and each hold buffer by where it sits: its loads are followed
forward and its driver back through buffers and inverters. A hold buffer is
on a scan hop when all its loads are scan inputs (SI) and its driver is a
flop. The stage is the first stage database that lists the cell. Power is
per instance from the whole sign-off run on the same layout, at TT in the
functional mode on the ``workload`` run, which is the corner and mode of
sign-off's power figure.

Cells by cause
--------------

.. list-table::
   :header-rows: 1

   * - cause
     - cells
     - area um2
     - SLVT
     - power mW
     - stage added
   * - synthesis cells kept
     - 70,122
     - 11,699.8
     - 3,565
     - 15.27
     - synthesis
   * - cells named as rebuffering (setup repair and the limit repair's buffering)
     - 19,136
     - 1,211.7
     - 1,437
     - 1.48
     - placement repair 14,911, clock tree 3,410, global route 815
   * - slew, capacitance and fanout repair
     - 12,474
     - 1,352.9
     - 1,467
     - 2.94
     - placement repair 11,107, clock tree 99, global route 1,163, detailed route 105
   * - long wire repeaters
     - 15
     - 3.9
     - 0
     - 0.01
     - detailed route
   * - hold, functional paths to flops and logic
     - 3,198
     - 273.7
     - 0
     - 0.31
     - clock tree 2,326, global route 421, detailed route 439, placement repair 12
   * - hold, functional paths to SRAM inputs
     - 988
     - 79.4
     - 0
     - 0.07
     - clock tree 485, global route 274, detailed route 229
   * - hold, scan hops from flop to flop
     - 4,351
     - 335.8
     - 0
     - 0.03
     - clock tree 1,343, global route 1,447, detailed route 1,561
   * - hold, scan input port to first flop
     - 28
     - 2.4
     - 0
     - 0.00
     - clock tree 14, global route 9, detailed route 5
   * - hold, loads of scan and functional paths together
     - 23
     - 2.0
     - 0
     - 0.00
     - clock tree 17, global route 2, detailed route 4
   * - clock tree buffers (no inverters)
     - 1,017
     - 194.8
     - 0
     - 5.42
     - clock tree
   * - SRAM clock buffers
     - 18
     - 3.4
     - 0
     - 0.25
     - clock tree
   * - rebuilt logic cones
     - 952
     - 104.6
     - 266
     - 0.07
     - placement repair 485, clock tree 419, global route 48
   * - tie cells
     - 107
     - 4.7
     - 0
     - 0.00
     - placement repair 102, global route 5
   * - port buffers
     - 77
     - 7.9
     - 0
     - 0.00
     - global route
   * - scan output gates
     - 46
     - 5.5
     - 0
     - 0.00
     - placement repair
   * - all logic cells
     - 112,552
     - 15,282.4
     - 6,735
     - 25.85
     -

The 2,078 synthesis cells that are gone (183.8 um2 at their synthesis sizes)
are over half inverters and buffers (727 INVx1, 178 BUFx2, 150 BUFx8), taken
out during the repairs. Apart from the logic cells the layout
holds 18 macros (16,136.0 um2, 43.85 mW by Liberty, to which sign-off adds
1.5 mW each), 7,710 taps (224.8 um2) and 527,394 fillers (14,963.8 um2). It
holds no decap.

The kept synthesis cells grew by 1,336.1 um2, about 1,207 um2 of it from the
scan flop swap. Their changes of master:

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - none
     - 41,057
   * - plain flop to scan flop
     - 16,558
   * - size only
     - 5,433
   * - Vt only, RVT to LVT
     - 1,571
   * - Vt only, LVT to RVT
     - 667
   * - Vt only, RVT to SLVT
     - 1,416
   * - Vt only, LVT to SLVT
     - 1,133
   * - size and Vt
     - 2,287

Area, utilization, SLVT and power
---------------------------------

Utilization counts standard cells, taps and macros over the core of
50,104.6 um2.

.. list-table::
   :header-rows: 1

   * - cells
     - standard cell area um2
     - utilization
   * - synthesis netlist as synthesized
     - 10,547.4
     - 53.70%
   * - synthesis cells at their final masters, nothing added
     - 11,699.8
     - 56.00%
   * - routed layout, with the repair cells
     - 15,282.4
     - 63.15%

The added cells take 3,582.6 um2, 7.15 points of utilization. The routed
figures agree with sign-off's (cell area 15,282 um2, utilization 63.15%).
SLVT cells are 6,735 of 112,552 (5.98%, against the 28% limit). Synthesis
used no SLVT, so every one came from a Vt swap or a repair.

Sign-off's power is 96.69 mW, of which 70.85 mW is the macros and 25.85 mW
the standard cells. The clock tree takes 5.67 mW of the latter, and all
hold buffers together 0.41 mW.

What a flow change could remove
-------------------------------

Hold buffers on scan hops are the one large cause that the flow itself
creates. 4,402 hold buffers (340.2 um2, 0.68 points of utilization, half of
all 8,588 hold buffers) serve the scan paths alone, and every one on a hop
between flops sits where the two flops hang on different clock leaves.

.. list-table::
   :header-rows: 1

   * - scan hop, flop to flop
     - hops
     - hops with hold buffers
   * - both flops on one leaf
     - 10,216
     - 0
   * - flops on different leaves
     - 6,294
     - 3,541

The chains are stitched by location after global placement, before the
tree exists, so the stitch order does not know the leaves. A reorder of
each chain after the clock tree that walks its flops leaf by leaf would need
about 820 hops between leaves at least (865 leaves of flops, 48 chains). At
today's rate (56% of such hops padded, 1.23 buffers each) that is some 570
buffers in place of 4,351. This is an estimate, and no such run was made.
The flow also gives the shift mode the same 10 ps hold margin as the
functional mode, where the margin covers flat timing at the chiplet top.
The scan hops are inside the block, so a smaller margin in shift would
remove more of these buffers, but how many was not measured. Each routed
stage added more of them, 1,561 at detailed routing alone.

The other causes are not shown to be removable. The setup and limit repairs
at placement added most of their cells (26,018 of 31,625), and the placed
slack of +63.8 ps came after them. 2,251 of those cells (1,303 slew repair
and 948 rebuffering) and 25 more on ``test_mode`` drive the scan enable and
test mode trees, which fan out to every scan flop and must meet the slew
limit. Functional hold buffers (4,186) follow from the 10 ps margin and the
fakerams' 50 ps of hold at each input. Clock tree, port, tie and scan output
cells are required.

Not checked
-----------

The cause of a cell rests on its name. The setup repair and the buffering
of the limit repair both name cells as rebuffering, and were not told
apart. Power was not run by the project, and its figures are sign-off's.
The scan stitch stage database was not in the build copy, so cells that it
adds are dated to the placement repair. The estimate for a leaf-aware
stitch order was not tried in a flow run.
