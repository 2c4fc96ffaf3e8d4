top-24: the pilot buffer in the spine, make signoff from a clean clone
=======================================================================

Run top-24 is ``make signoff`` in the clean clone of run top-22, moved to
commit cf130ac. The top's synthesis and floorplan of that clone were kept
(the RTL, the constraints and the floorplan scripts are the same as at
964d20d), and its results from the placement on were removed, so that the
placement, the tree, the route, the GDS, the views and both sign-offs were
built again there. The top ran at six threads up to the tree and twelve
from the global route on; the lane's sign-off ran beside it at three.

What changed since top-22 and top-23:

- The pilot buffer stands in the spine against the hub's east edge, as the
  plan has it, in a region of its own; its read mux and its flags go with
  it. In the north strip its 2,048 registers had filled the strip at 57%
  before repair, and most of top-23's overflow lay in the strip (8,591) and
  over lane 5 below it (10,673).
- Lane A0's write registers join column 0's channel region, at the north
  ends of their macros.
- The scan chains take each clock gate's registers in one run (f43940c).
- The hold repair treats the function's endpoints first (bound 5%), then
  the scan inputs (bound 2%).
- The tree's delay buffers and their nets have different names (b252705).
- The detailed router runs four passes.

Placement
---------

The regions (``FLW-0905``)::

  region hub: 10973 cells, 1506 um2, box 104.328 0.270 208.332 31.860 um
  region pilot: 4802 cells, 970 um2, box 208.332 0.270 264.222 31.860 um
  region comp: 2506 cells, 394 um2, box 284.958 0.270 312.174 31.860 um
  region north: 9424 cells, 1106 um2, box 0.405 308.880 208.251 320.490 um
  region column0: 1129 cells, 268 um2, box 0.000 212.760 103.376 224.100 um
  region column2: 772 cells, 157 um2, box 264.222 0.270 284.958 31.860 um
  spine: 3584 um2 of cells in 6566 um2 (55%), 66% with 20% growth

Setup at SS after placement (``3_3_place_gp``), ideal clocks, from
``flow/deveron_tr/report.tcl``::

  stage type                         endpoints    WNS ps  failing     TNS ps
  across the lane boundary                 384     128.5        0        0.0
  broadcast to row A                      1152     379.7        0        0.0
  broadcast to row B, the farthest        1152     354.9        0        0.0
  broadcast to row S                       768     456.1        0        0.0
  coefficient read                        2048     412.1        0        0.0
  inside the top                         17560       1.1        0        0.0
  ports                                    411      45.2        0        0.0
  position loop (inside u_phase)          1263       4.4        0        0.0
  worst in clk             3.9 ps
  worst in clk_div2       12.5 ps
  worst in clk_div4        1.1 ps

No endpoint fails: the placed top meets the plan's -44 ps with 1.1 ps to
spare (top-22: -119.6 ps). The worst path is the reset synchronizer's
output into the detector's correction register. Cells: 39,948 of the top's
own, 8,359 flops, 147 clock gates, SLVT 14.6%.

Clock tree
----------

After the tree's own repairs (``top_4_cts.rpt``), at the placement's
parasitics::

  slow  setup WNS  -222.0  TNS    -57431.9  hold WNS   10.4 ps
  fast  setup WNS   115.1  TNS         0.0  hold WNS  -90.0 ps
  registers  clk      slow    7154  arrival  257.6 to  782.6, mean  573.7 ps
  registers  clk_div2 slow     541  arrival  131.5 to  505.8, mean  498.9 ps
  registers  clk_div4 slow     613  arrival  491.2 to  597.3, mean  532.5 ps
  lane pins  clk      slow       8  arrival  257.6 to  382.2, mean  335.5 ps
  lane pins  clk_div2 slow       8  arrival  131.5 to  290.1, mean  235.1 ps
  macro pins clk      slow      16  arrival  581.6 to  782.6, mean  652.0 ps

(The register rows count the lanes' and macros' clock pins too.) The hold
repair found 3,810 endpoints of the function and placed 66 buffers, then
506 with the scan inputs and placed 10; both stopped on the setup cost
(``RSZ-0064``). The worst setup paths after the repair are crossings into
the divided clocks, which the tree leaves 75 ps (``clk_div2``) and 41 ps
(``clk_div4``) ahead of ``clk``::

  -222.0 ps  u_pilot.taken -> u_det/count (9 endpoints), clk to clk_div4
  -206.3 ps  u_clk.stretch_len -> u_comp/sym_data_o (256), clk to clk_div2
  -147.5 ps  u_set.inv_ratio -> u_det/step (5)
  -136.1 ps  u_phase.write_a -> u_phase.addr_a (4)

The top's own ``clk`` registers lie from 475 to 700 ps, most of them
below 650 ps.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              564585        231436           40.99%             8 /  1 / 2839
  M3              688859        321698           46.70%             2 / 13 / 4951
  M4              570663        275734           48.32%             7 /  1 / 1860
  M5              732418        315068           43.02%             1 /  8 / 3730
  M6              762793        178232           23.37%             6 /  1 / 6009
  M7             1422720        482422           33.91%             1 /  4 / 2174
  Total          4742038       1804590           38.06%            25 / 28 / 21563
  [INFO GRT-0018] Total wirelength: 1168941 um

The overflow fell from 50,830 (top-22) and 53,796 (top-23) to 21,563. The
north strip and lane 5 are clear (24 over lane 5, against 10,673 in
top-23). Of the 21,536 in the congestion report, 9,687 lie in the notch's
blockage, at its northeast corner, 2,557 over lane A1, 1,797 over lane S1,
1,590 and 1,420 over the macro column of column 1 in rows S and A, and
1,388 in the lower channel. The notch's nets are mostly column 0's window,
384 bits from the hub to column 0's bank in the upper channel: the design
repair put their buffers on the straight line, at the notch's corner, and
the only vertical way up beside the notch in row S is the 16.7 um macro
column over ``u_coef0/u_ram_a``, about 425 tracks on M5 and M7 after the
grid, which the window, lane A0's and B0's write words and controls, and
the detector's signals share.

.. image:: top-24_congestion.png
   :alt: overflow of top-24's global route, at the notch's corner and up column 1's west side
