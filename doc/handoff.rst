Ulithi-MHA hand-off to the chiplet top
======================================

``mha`` is a hard macro of 255.258 x 196.290 um (50,104.6 um2), placed four
times by the top. Its views are written by ``make views`` from the layout of
release 2.0 (commit 7a13140, tag ``v2.0``): a new layout of release 1.1's
function, built by the flow of commit 823255f on the RTL of commit db8b6dd,
that spends less power and fewer cells. Each view, its contents and its use
are described in ``doc/integration.rst``. Release 1.1 (commit 4458f28, tag
``v1.1``) was a functional ECO on the layout of release 1.0 (commit 67bf6df,
tag ``v1.0``).

What changed at the ports since release 1.1:

* ``reg_ack`` rises only while ``reg_req`` is high. On every earlier
  release, a register-port reset that cut a write whose answer reached
  ``reg_clk`` at the reset's second edge could raise ``reg_ack`` for one
  cycle with ``reg_req`` already low (Ulithi-MHA interface, Register-port
  reset).
* Each SRAM's clock passes a gate of its own, and more registers sit behind
  clock gates. With ``test_mode`` high every gate is open, so a scan shift
  needs ``test_mode`` high as well as ``scan_en``, and the configuration is
  not kept through a test (Ulithi-MHA interface, Test).
* The pins keep their edges, regions and layers, the outline and the
  supply straps are those of 1.0 and 1.1, and the port budgets are
  unchanged. The pin places within each region, which the pin placer
  chooses, the timing models and the scan chains (chain 33 now shifts on
  ``reg_clk``) come from the new layout, so the top takes all views again.

Pins and views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - pins
   * - west, M4
     - ``mesh_req_*`` in the upper half, ``mesh_rsp_*`` and ``mesh_ack_*``
       in the lower half
   * - east, M4
     - ``link_tx_*`` in the upper half, ``link_rx_*`` in the lower half
   * - south, M5
     - ``reg_*``, ``scan_*``, ``test_mode``, ``clk``, ``reg_clk``,
       ``rst_n``, ``reg_rst_n``, in the gap between the read-buffer pairs
   * - M9 straps
     - ``VDD`` and ``VSS``, the only supply connection

Views: ``mha.gds``, ``mha.lef``, ``mha_SS_aged.lib``, ``mha_TT.lib``,
``mha_FF.lib`` (one session a corner), ``mha.v``, ``mha.spef``, ``mha.sdc``
and ``grade_setup.tcl``. ``make views`` ends with the views check, which
compares the LEF, GDS, netlist, the three models and the SDC.

Figures
-------

From the release 2.0 sign-off run from a fresh clone (``runs/release.rst``,
release 2.0). Every timing figure rests partly on the SRAMs' typical-only
views, derated 10% early and late, so it is an estimate wherever an SRAM or
its clock lies on the path.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - figure
     - value
   * - setup at SS_aged, func and shift
     - +33.2 ps (estimate, SRAM paths) and +720.0 ps
   * - hold at FF, func and shift
     - +11.0 ps and +11.0 ps
   * - power on the workload window (TT)
     - 61.61 mW (96.60 in release 1.1); the SRAM part is an estimate,
       since their views charge clock energy on every edge whatever
       ``ce_in`` is, and only the gates stop the edges
   * - SLVT share
     - 5.50% of 93,192 cells
   * - static drop, VDD and VSS
     - 0.65% (4.56 mV) on VDD, 0.63% (4.43 mV) on VSS of the supply at the workload's power, against the block's
       share of 2.0% (2.5% from the bumps in all); an estimate, since the
       SRAMs' power is only what their views state
   * - clock trunk wire on M6 and M7
     - 99.37% (23,143.8 of 23,291.6 um), the rest pin access
   * - scan chains
     - 48, each with its own ``scan_in`` and ``scan_out`` bit; 47 shift on
       ``clk`` and chain 33 on ``reg_clk``

What the top provides
---------------------

* ``clk`` at 850 MHz and ``reg_clk`` at 100 MHz, unrelated. Both run while
  a reset is asserted.
* ``rst_n`` and ``reg_rst_n``, active low, each held for at least four
  cycles of both clocks.
* The mesh stop holds ``mesh_rsp_ready`` low, and the link controller
  ``link_tx_ready``, while each is in its own reset. The block hands out its
  credits only after it has seen them high.
* ``scan_en`` and ``test_mode`` tied low in normal use; both high for a
  scan shift.
* A grid from the bumps to the M9 straps of each copy that drops at most
  0.5% of the supply (3.5 mV at TT).
* The real drive of every input: the models and ``mha.sdc`` leave out
  ``set_driving_cell``. The top's path outside the block fits the rest of
  the period after the port budgets (mesh 470 ps, link 590 ps).
