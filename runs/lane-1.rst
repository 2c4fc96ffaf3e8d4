lane-1: first synthesis of the lane
===================================

The lane was synthesized at the slow corner with 16 taps, clock gates
inferred from the register enables, the stock adder map left out and RVT,
LVT and SLVT cells allowed.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells
     - 18,676
   * - flops (DFFHQNx1)
     - 2,460
   * - clock gates (ICGx1)
     - 9
   * - area
     - 2,556.6 um2
   * - RVT, LVT, SLVT cells
     - 61.1%, 5.2%, 33.7%

The plan expects about 27,000 cells and 3,500 um2 for the lane. ``TAPS`` is
already 16, the top of its range, so no setting of it comes nearer: the lane
is about 8,300 cells below the estimate. The lane RTL changed once more after
this run: the next synthesis (lane-2) gave 18,234 cells and 2,455 flops, and
the last (lane-5, without SLVT) 18,240 cells.

The SLVT share was already close to the 35% allowed before any repair; see
``lane-3.rst``.
