top-34: the north strip without the banks' boxes, routed and signed off from a trial's global route
=====================================================================================================

Trial top-34 placed, built the tree, repaired and routed globally in the
work tree at three threads, on top-33's synthesis and floorplan (commit
378c7f7 with row B's coefficient banks left to the placer, as then
committed in 91a9750). Its global route had 5,571 overflow, the lowest yet,
so run top-33 was stopped in its detailed route, the clean clone moved to
91a9750, its results from the placement on replaced by the trial's, and
``make signoff`` went on there from the global route: the detailed route,
the GDS, the views, both sign-offs and the own checks. The placement, the
tree, the repair and the global route of this run therefore ran at three
threads, where ``make signoff`` runs them at six; a rebuild from the
commit repeats the flow but not these figures exactly.

Placement
---------

Cell area in 10 um bins after legalization (``3_place``; scratch script)::

  north strip        94% (220, 310), 93% (80, 310), 91% (180, 310), 86% (110, 310)
  spine's top rows   99% (170, 20), 96% (200, 20), 95% (210, 20)

The first global placement reverted to its step at 24.8% overflow, as in
every run (``GPL-0999``); the regions converged at 5%. Without the banks'
boxes, row B's write registers stand in the north strip beside the
detector again, which now spans the strip: the strip is dense along its
length, with no spot like top-28's above lane B1's bank A.

Clock tree
----------

After the tree and its padding (``top_4_tree.rpt``), placement parasitics,
SS::

  registers  clk      slow    7154  arrival  350.1 to  744.5, mean  615.4 ps
  registers  clk_div4 slow     613  arrival  578.3 to  619.6, mean  595.4 ps
  lane pins  clk      slow       8  arrival  350.1 to  403.5, mean  380.4 ps
  macro pins clk      slow      16  arrival  623.8 to  744.5, mean  684.8 ps

770 leaf nets got 1,763 delay buffers up to the ``clk`` registers' 90th
percentile of 599.4 ps. The gate pairs hang on the root of ``clk_g``
(aim 302.2 ps); each lane's ``clk_div2`` pin stands within 15.2 ps of its
``clk`` pin at SS and 11.5 ps at FF, read one corner at a time.

Repair
------

::

  setup func  slow before: setup WNS -181.5 ps, TNS -10747.3 ps, hold WNS -105.7 ps, 45967 instances
  setup func  slow after:  setup WNS  -95.1 ps, TNS   -367.6 ps
  hold  func  slow after:                                         hold WNS    9.3 ps, 47315 instances
  hold  func  fast before:                                        hold WNS  -86.4 ps
  hold  func  fast after:                                         hold WNS    9.5 ps, 49909 instances
  hold  shift slow after:                                         hold WNS   12.0 ps, 49927 instances
  hold  shift fast after:                                         hold WNS   10.0 ps, 49963 instances
  setup func  slow before: setup WNS -104.6 ps, TNS  -1624.7 ps
  setup func  slow after:  setup WNS  -57.3 ps, TNS   -227.2 ps, hold WNS 9.3 ps, 49993 instances
  hold  func  fast after:                                         hold WNS    9.7 ps, 49994 instances

Setup at SS ends at -57.3 ps (top-28: -98.3 ps), and hold at +9.3 ps at
SS and +9.7 ps at FF. The hold sessions left 1,341 and then 1,356
setup-critical nets alone. The function's hold repair at FF placed 2,136
buffers and then 458 on the scan inputs.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              564718        237437           42.05%             6 /  0 / 558
  M3              686927        312359           45.47%             1 / 12 / 403
  M4              570209        280150           49.13%             6 /  1 / 762
  M5              728020        320564           44.03%             1 /  5 / 447
  M6              762276        185165           24.29%             5 /  1 / 3141
  M7             1405982        493842           35.12%             1 /  5 / 260
  Total          4718132       1829517           38.78%            20 / 24 / 5571
  [INFO GRT-0018] Total wirelength: 1175667 um

5,571 overflow (top-28: 7,303; top-33: 11,440). By area in the congestion
report (5,543 in all): 1,045 in the notch, most of it lane A0's bank
(``u_coef2``); 694 over lane A1; 608 over lane B1, two of column 0's
window nets and some broadcast nets; 572 in the upper channel; 420 over
lane S2 (``u_coef1``); 368 over lane A2; 367 over column 1's macros in
row A; the north strip is not among the twelve largest. Map:
``top-34_congestion.png``.

.. image:: top-34_congestion.png
   :width: 400
   :alt: the global route's overflow in 2 um bins, lanes and macros in grey
