top-33: gate pairs at the lanes, the north strip spread, the hold repair kept off setup paths
==============================================================================================

Run top-33 is ``make signoff`` in the clean clone of run top-28, moved to
commit 378c7f7. The top's synthesis of that clone was kept (the RTL and the
synthesis settings are unchanged), and its results from the floorplan on
were removed, so that the floorplan, the placement, the tree, the route, the
GDS, the views and both sign-offs were built again. A first start on
242c3b3 (top-32) was stopped in its placement once the trial top-31 had
shown the gate pairs and the grid's new pitch (``top-31.rst``). The top ran
at six threads up to the tree and twelve from the global route on; the
lane's sign-off ran beside it at three and passed (``SIGNOFF PASS
deveron_lane: 26 passed``).

What changed since top-28:

- The grid's M2-to-M7 connect has a cut pitch of 0.078 um, so that its V6
  arrays keep the deck's 45 nm (46 nm; 34 nm before), and the M7 straps
  have a pitch of 10.272 um, which puts a pair just inside the notch's east
  edge (VSS at 104.448 um, VDD at 105.536 um).
- The ring pins stand over lane B1's west end (from 128.1 um) instead of
  over its bank A macro, and the detector's box spans the whole north strip.
- Row B's coefficient banks had boxes in the upper channel
  (``coef_b1``, ``coef_b2``; B0's in column 0's box).
- The placement in regions runs to 5% overflow.
- A gate pair beside each lane drives its ``clk`` and ``clk_div2`` pins.
- The hold sessions leave alone the nets of paths within 80 ps of failing
  setup at SS.

Placement
---------

Cell area in 10 um bins (scratch script, as in ``top-28.rst``), after
legalization (``3_place``)::

  region              densest bins                           top-28
  north strip         64% (130, 310), 60% (220, 310)         92% (110, 310), 85% (80, 310)
  spine's top rows    100% (170, 20), 96% (200, 20), 94% (210, 20)   98%, 96%, 95%
  upper channel       55% (10, 210), 47% (90, 210)

The north strip no longer crowds; the spine's top rows are as dense as
before, with the design repair's buffers on the broadcast nets.

Clock tree
----------

After the tree and its padding (``top_4_tree.rpt``), placement parasitics,
SS (the ``clk_div2`` rows read with both corners loaded; see
``top-31.rst``)::

  registers  clk      slow    7154  arrival  324.2 to  834.1, mean  578.2 ps
  registers  clk_div4 slow     613  arrival  525.5 to  582.4, mean  547.3 ps
  lane pins  clk      slow       8  arrival  324.2 to  417.7, mean  372.0 ps
  macro pins clk      slow      16  arrival  601.5 to  834.1, mean  675.5 ps

701 leaf nets got 1,052 delay buffers up to the ``clk`` registers' 90th
percentile of 554.3 ps. The eight gate pairs hang on ``clknet_0_clk_g``,
since the lanes' aim (251.7 ps at SS) lies below every branch. Read one
corner at a time in the repair's sessions, each lane's ``clk_div2`` pin
stands within 9.6 ps of its ``clk`` pin at SS and 5.9 ps at FF
(``FLW-0929``).

Repair
------

The seven sessions (``FLW-0952``, placement parasitics)::

  setup func  slow before: setup WNS -132.1 ps, TNS -4654.9 ps, hold WNS -158.7 ps, 45145 instances
  setup func  slow after:  setup WNS  -23.5 ps, TNS   -62.3 ps
  hold  func  slow after:                                         hold WNS  -39.3 ps, 46109 instances
  hold  func  fast before:                                        hold WNS  -85.0 ps
  hold  func  fast after:                                         hold WNS  -31.9 ps, 49384 instances
  hold  shift slow after:                                         hold WNS  -38.8 ps, 49401 instances
  hold  shift fast after:                                         hold WNS  -31.9 ps, 49725 instances
  setup func  slow before: setup WNS -110.8 ps, TNS -1199.3 ps
  setup func  slow after:  setup WNS   -2.9 ps, TNS     -6.7 ps, hold WNS  -38.8 ps, 49737 instances
  hold  func  fast after:                                         hold WNS   -1.7 ps, 49745 instances

Setup at SS ends at -2.9 ps, against -98.3 ps in top-28. The first setup
session wrote 1,041 nets of 341 endpoints within 80 ps of failing, the
second 1,024 nets of 336 endpoints, and the hold sessions left them alone.
Hold ends short: -38.8 ps at SS and -1.7 ps at FF, where top-28's ended at
+10.0 ps. At SS one endpoint misses (a probe on ``4_2_6_setup_func_slow.odb``
with SS alone): the scan input of ``u_hist.newer[16]``, launched by the
clock unit's ``reset_q``, its clock 176 ps after the launch's. Whether the
guard kept the repair off that net was not traced. The function's hold
repair at FF stopped at its bound of 5% (2,306 buffers, then 969 on the
scan inputs, ``RSZ-0060``).

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              564782        229431           40.62%             5 /  1 / 1057
  M3              686927        313739           45.67%             1 / 10 / 362
  M4              570209        272231           47.74%             7 /  0 / 1523
  M5              728020        345004           47.39%             1 /  8 / 519
  M6              762276        196082           25.72%             5 /  0 / 7740
  M7             1405982        559648           39.80%             1 /  3 / 239
  Total          4718196       1916135           40.61%            20 / 22 / 11440

11,440 overflow, against top-28's 7,303. By area in the congestion report
(11,411 in all; the same scratch count as top-28's): 3,223 over lane B1, almost
all of it column 0's window nets from their buffers at the east end of
column 1's upper channel; 2,044 over lane A1; 1,605 in the upper channel,
whose entries name row B's coefficient banks most often after the
unnamed nets (``u_coef6`` 1,242, ``u_coef5`` 638); 1,075 over lane B0;
909 in the notch (1,383 in top-28); the north strip no longer appears
among the twelve largest (444 in top-28). Map: ``top-33_congestion.png``.

.. image:: top-33_congestion.png
   :width: 400
   :alt: the global route's overflow in 2 um bins, lanes and macros in grey

The upper channel is where column 0's 384 window nets run west from their
buffers, and the banks' boxes filled it with their registers and their
write nets. The boxes were taken out again (91a9750): the trial top-34, the
same commit without them, read 5,571 at its global route (``top-34.rst``).

Detailed route, stopped
-----------------------

The detailed route ran at twelve threads::

  [INFO DRT-0199]   Number of violations = 77718.
  [INFO DRT-0199]   Number of violations = 40731.
  [INFO DRT-0199]   Number of violations = 27698.
  [INFO DRT-0199]   Number of violations = 18985.
  [INFO DRT-0199]   Number of violations = 17047.

Top-28's first five passes had left 51,715, 25,477, 21,431, 13,426 and
11,905. The run was stopped there, after 66 minutes of detailed route, and
the clone's results from the placement on were replaced by trial top-34's,
whose global route had 5,571 overflow; ``make signoff`` then went on from
that global route (run top-34). This run has no sign-off.
