lane-3: first global placement of the lane
==========================================

This was the first run to reach global placement, with scan flops swapped in
at the floorplan and four chains stitched after the first placement. It
decided four changes.

SLVT share
----------

Synthesis and repair made 36.2% of the cells SLVT, over the 35% allowed,
while the paths inside the lane had 235 ps to spare. SLVT was taken out of
``ASAP7_USE_VT``, which is now RVT and LVT. In lane-4 the paths inside the
lane kept 184 ps, and the cells are 84.9% RVT and 15.1% LVT.

Scan enable budget
------------------

All 1,020 failing endpoints were SE pins, reached from ``scan_en``::

  575.0  575.0 v input external delay
   43.8  621.6 v input660/Y (BUFx12_ASAP7_75t_R)
   ...
   84.6  793.8 v place2325/Y (BUFx2_ASAP7_75t_L)
  -94.8  767.4   library setup time
                 -30.7   slack (VIOLATED)

The flow constraints had given scan enable and test mode the reset's budget,
which leaves 250 ps for a tree of 2,455 SE pins with a 95 ps setup time. Both
change only between shift and capture, so they now arrive at the clock edge
and get the whole cycle. They stay free of case analysis in the flow, so that
shift paths are still repaired for hold.

Supplies of new cells
---------------------

The new flow check found 2,818 supply pins on no net: the port buffers and
placement repair cells that global placement adds after the grid is built.
``placed.tcl`` now runs ``global_connect`` at the end of global placement.

Supply pins
-----------

The floorplan check found VDD and VSS pins on M1 and M2 besides M6: pdngen
made pins of the rails' ends where the core met the die's west and east
edges. The core now stops four sites short of both edges. The first floorplan
also had the core flush with the south edge, where pdngen dropped the bottom
rail's vias (PDN-0195), so the core leaves one row free at the top and the
bottom of the 312-row die.

.. list-table::
   :header-rows: 1

   * - path type
     - lane-3 WNS (ps)
     - lane-4 WNS (ps)
   * - inside the lane
     - 235.0
     - 184.0
   * - from the inputs
     - -30.7
     - 6.4
   * - coefficient and bank select
     - 8.9
     - 11.7
   * - to the outputs
     - 76.3
     - 72.2

Lane-4 then stopped at the shift-mode check: with test mode's case analysis
lifted, test mode had no input delay. The shift constraints now give test mode
and scan enable one as well.
