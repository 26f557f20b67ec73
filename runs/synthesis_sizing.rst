Synthesis sizing of DOMAINS
===========================

The first synthesis of the whole RTL (commit e416823) was run at the three
ordering-domain counts that the specification accepts, each with the
project's synthesis script at 8 threads, from the same RTL.

.. list-table::
   :header-rows: 1

   * - DOMAINS
     - cells
     - registers
     - area (um2, with macros)
     - estimated spare at 1176 ps
   * - 16
     - 70,935
     - 15,987
     - 25,950
     - 1 ps
   * - 32
     - 89,623
     - 19,317
     - 28,392
     - 7 ps
   * - 48
     - 106,103
     - 22,643
     - 30,786
     - 4 ps

Each domain costs about 1,100 cells (its base and limit comparators, its
shadow and active range registers, its list pointers, epoch and counts), on
top of about 53,000 cells that do not depend on the domain count. No setting
in the accepted range comes near the planned 50,000 cells, and 16 comes
nearest, so ``DOMAINS`` is set to 16. The planned estimate was low because
the completion queue, the allocation write buffers and the wide port and
flit registers hold more flops than it assumed. Throughput does not depend on
the domain count.

The estimated spare is the synthesis tool's own layout estimate and is
replaced by placed timing in the runs table.
