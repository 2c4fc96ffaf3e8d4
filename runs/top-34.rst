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

Detailed route
--------------

Seven passes at twelve threads, 73 minutes in all (top-28: 2 hours 22
minutes)::

  [INFO DRT-0199]   Number of violations = 47443.
  [INFO DRT-0199]   Number of violations = 22681.
  [INFO DRT-0199]   Number of violations = 19174.
  [INFO DRT-0199]   Number of violations = 10501.
  [INFO DRT-0199]   Number of violations = 8809.
  [INFO DRT-0199]   Number of violations = 7988.
  [INFO DRT-0199]   Number of violations = 7612.

Top-28's seven passes had left 10,685. By area in the router's report (the
scratch count of ``top-28.rst``): 1,598 in the lower channel, 1,006 over
lane A1, 796 in the north strip (3,502 in top-28), 615 over lane S2, 610
over column 1's macros in row A, 485 over lane A2, 425 over lane A0's
macros, 415 in the spine, 404 over lane B1. By kind: 1,698 shorts on M6,
1,433 on M3, 582 on M2 and 522 on M4, and end-of-line keep-outs from M2 to
M6.

Sign-off
--------

The top's sign-off (``signoff run signoff/deveron_tr.toml -j 8``) read every
input and ran every check::

  SIGNOFF FAIL deveron_tr (not signed off): 21 passed; failed: ir; open: rtl,
  routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
  antenna, rebuilt, faults, record

The lane's, beside the top's flow, passed again: ``SIGNOFF PASS
deveron_lane: 26 passed``.

The ir check failed only on its pending row: both drops pass (VDD 1.22%,
8.53 mV at ``clkbuf_4_8_0_clk_g``; VSS 1.46%, 10.2 mV, against 2.5%), and
the check asks for the row to go (``nothing fails under the pending row
deveron_tr:ir: remove the row``). The row was taken out (b5a8468), and a
``--only ir`` run with its own output folder then read the check as passed
(below).

.. list-table::
   :header-rows: 1

   * - figure
     - top-28
     - top-34
   * - setup, function, SS
     - -284.1 ps, 603 endpoints
     - -227.0 ps, 649 endpoints (TNS -35.8 ns; top-28: -65.1 ns)
   * - setup, function, TT / FF
     - -21.8 ps / +42.9 ps
     - -119.6 ps / -73.2 ps
   * - hold, function, SS / TT / FF
     - -29.9 / -46.5 / -53.7 ps
     - -31.4 / -64.5 / -86.7 ps (1,363 endpoints at FF)
   * - hold, shift, SS / FF
     - -48.1 / -56.0 ps
     - -24.9 / -86.7 ps
   * - port skew at SS (``clk``)
     - 59.6 ps, 4 of 402 registers over
     - 79.3 ps, 4 of 403 over
   * - clock slew at TT
     - 154.6 ps, 57 pins
     - 167.4 ps, 59 pins
   * - pins over the slew limit at SS
     - 1,750
     - 1,638
   * - lvs shorts
     - 112
     - 85
   * - drc markers in failing items
     - 26,540, 25,717 of them V6 spacing in the grid
     - 467, none in the grid
   * - static drop, VDD / VSS
     - 3.67% / 1.74%
     - 1.22% / 1.46%
   * - power (workload, TT)
     - 250.2 mW
     - 250.5 mW

Setup at all three corners: the clock unit's reset synchronizer
(``u_clk.u_rst_sync.stable``) into the detector's ``frm_est_o`` registers,
a ``clk`` to ``clk_div4`` path across the die to the north strip, -227.0 ps
at SS and still -73.2 ps at FF. Hold at FF: the compactor's drop count into
its ``clk_div4`` output registers, -86.7 ps. The ``clk_div4`` tree reaches
the compactor from a buffer in the lower channel (``wire49063`` at 243.2,
117.7 um), whose net runs across lane S2, where the top has only M7, to two
leaf buffers at 285 and 286 um, 13 and 14 um up the spine. That repeater
reads 128 ps at FF in the routed database; at placement parasitics the
same pair had been repaired to +9.7 ps. The platform routes clock nets on
M4 to M7.

The rtl check's random comparison was tried again, as its ``tool:`` row
asks, and differed the same way (4,096 differences on ``u_lane7/bcast_i``
in cycle 0); its proof and the other items passed, as did equiv and
gatesim on the final netlist.

``runs/signoff.csv`` comes from this run (``--record``).

With the ir row taken out, ``signoff run signoff/deveron_tr.toml --only ir
--out build/signoff_only_ir34`` read ``PASS ir 2 of 2 items passed``.

Own checks
----------

The lane's checks and the four-state reset simulation ran by hand in the
clone while the detailed route ran, the top's floorplan check and flat
timing as soon as their inputs stood (the same make targets, with
``TOP_CHECK_ODB`` on ``6_final.odb``), and ``make signoff`` then ran them
all again after the top's sign-off. These passed, each with its fail test:
the lane's floorplan and scan check, the lane's scan shift (4 chains), the
four-state reset simulation, and the top's floorplan and scan check on the
routed top (``check_top: all targets met``, SLVT 13.1% of 48,420 cells).
The hand-run top scan shift ran at the same time as ``make signoff``'s own
in the same folder and stopped (``FAIL scan_shift: the simulation ended
with status 0``); ``make signoff``'s own run of it then passed: all 41
chains shift their length on the final netlist (1,291 cycles, 27,995 scan
flops with the lanes'), and a top with one chain's enable damaged fails
(``FAIL scan_shift: 1 of 41 chains wrong``).

Flat timing of both levels' final netlists and SPEFs, function mode::

  INSERTION, SS
  clk       lanes      19368    710.2    791.4    899.3    600.0  fail
  clk_div2  lanes        272    726.8    802.0    875.9    710.0  fail
  clk_div4  top          613    734.5    767.0    832.8    710.0  fail
  DOMAIN SKEW, SS
  clk           26498    617.5    899.3    281.7    100.0  fail
  ring_clk         83    382.1    447.7     65.6    100.0  pass
  clk_div2        805    726.8    875.9    149.1    100.0  fail
  clk_div4        613    734.5    832.8     98.2    100.0  pass
  CROSSING SKEW, SS
  clk       clk_div2       2993    -18.8    258.3    258.3    100.0  fail
  clk       clk_div4        665      0.8    213.4    213.4    100.0  fail
  clk_div2  clk             345    -90.4     13.9    -90.4    100.0  pass
  clk_div4  clk             460   -141.6    -29.4   -141.6    100.0  fail

The hold of ``clk`` into ``clk_div2``, which holds the lanes' own
crossings, reads +1.2 ps at SS (top-28: -144.9 ps, lane 7's ``hold_q``
into ``sym_o``) and -16.2 ps at FF, from lane 4's ``result_q`` into its
``sym_o`` scan input. The fail test held (``MISS watched skew clk ->
clk_div2: +677.6 ps ... to u_lane0/sym_o[0]``, with the watched registers
delayed by 400 ps), and ``doc/clock_pairs.rst`` comes from
this run's reports.
