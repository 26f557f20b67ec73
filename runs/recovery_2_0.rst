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
