Ulithi-MHA hand-off to the chiplet top
======================================

``mha`` is a hard macro of 255.258 x 196.290 um (50,104.6 um2), placed four
times by the top. Its views are written by ``make views`` from the layout of
release 1.1 (commit 4458f28, tag ``v1.1``), a functional ECO on the layout of
release 1.0 (commit 67bf6df, tag ``v1.0``; flow of commit ea9685e, RTL of
commit d2713c6). Each view, its contents and its use are described in
``doc/integration.rst``.

Release 1.1 bounds the early acknowledge of a posted write at 4 cycles after
its last beat outside contention (Ulithi-MHA interface, Mesh acknowledge).
Nothing changes at the ports but timing: the pins, their places, the
outline and the supply straps are those of 1.0, and the models are written
again from the ECO layout.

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

From the release 1.1 sign-off run of the ECO layout (``runs/release.rst``). Every timing
figure rests partly on the SRAMs' typical-only views, derated 10% early and
late, so it is an estimate wherever an SRAM or its clock lies on the path.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - figure
     - value
   * - setup at SS_aged, func and shift
     - +36.9 ps (estimate, SRAM write data) and +860.2 ps
   * - hold at FF, func and shift
     - +12.9 ps and +12.9 ps
   * - SLVT share
     - 3.35% of 112,796 cells
   * - static drop, VDD and VSS
     - 0.75% (5.3 mV) and 1.01% (7.1 mV) of the supply at the workload's
       power, against the block's share of 2.0% (2.5% from the bumps in
       all); an estimate, since the SRAMs' power is only what their views
       state
   * - clock trunk wire on M6 and M7
     - 99.38% (9,832.5 of 9,894.0 um), the rest pin access
   * - scan chains
     - 48, each with its own ``scan_in`` and ``scan_out`` bit; 47 shift on
       ``clk`` and chain 32 on ``reg_clk``

What the top provides
---------------------

* ``clk`` at 850 MHz and ``reg_clk`` at 100 MHz, unrelated. Both run while
  a reset is asserted.
* ``rst_n`` and ``reg_rst_n``, active low, each held for at least four
  cycles of both clocks.
* The mesh stop holds ``mesh_rsp_ready`` low, and the link controller
  ``link_tx_ready``, while each is in its own reset. The block hands out its
  credits only after it has seen them high.
* ``scan_en`` and ``test_mode`` tied low in normal use.
* A grid from the bumps to the M9 straps of each copy that drops at most
  0.5% of the supply (3.5 mV at TT).
* The real drive of every input: the models and ``mha.sdc`` leave out
  ``set_driving_cell``. The top's path outside the block fits the rest of
  the period after the port budgets (mesh 470 ps, link 590 ps).
