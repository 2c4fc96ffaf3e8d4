top-39 to top-42: trunks to the lanes' clock pins, column 0's window by pin
===============================================================================

Trials top-39a to top-41b placed the top again from its RTL in work folders
of their own and took it through the tree, the repair and the global route,
on the lane views of a lane rebuilt from its RTL on the same day (the lane
flow unchanged, its figures as in run lane-9). They ran at six threads,
except trial top-41a at three (its global route at six). Trials top-42
and top-42g took trial top-41b's tree through the repair again, with the
changes of commit 8d43140, and top-42g through the global route at eight
threads. Their databases were not kept. The changes that they support are
in commits 2ab31aa (the trunks, the lane cap, the gates, the window, the
scan input buffers) and 8d43140 (the balance session, the guard).

What changed
------------

* Lane clock pins (``clock.tcl``). Each lane's gate pair hung on the root of
  ``clk_g``, because the lanes' aim at the slow corner lay below it, and the
  lane registers stood near 800 ps at placement and at 996.6 ps once routed
  (run top-36). Each lane's gate pair now takes its clock from the ``clk``
  port through a trunk of its own: one BUFx16f at the port, then BUFx12f
  (LVT) buffers at most 60 um apart along the spine, one in each channel
  that the climb crosses, and along the pair's channel; the climb over a
  row of lanes is one wire. Column 0's trunks climb just east of the notch.
  Lanes nearer the port get delay buffers at their pair until all lane pins
  arrive together.
* The lanes' aim is capped so that their registers stand at no more than
  560 ps at SS at placement (the lane's own tree takes 296.5 ps), 40 ps
  short of the 600 ps limit, for the route. Aimed at the top's registers
  instead (trial top-39a), the lanes' registers came to their mean, 666 ps.
  At placement the paths into the lanes had 99.9 ps of setup slack or more
  in top-39a (the bank select into lane B0; the window and the coefficients
  150 ps or more), 58.6 ps in top-40a with the cap.
* Load-enable gates (``tree.tcl``): ICGx3 in place of ICGx1. The latest
  ``clk`` register of top-39a, in lane B0's bank in the north strip at
  747.8 ps, stood behind such a gate, which took 66 ps.
* Column 0's window (``placed.tcl``). The lanes' window pins stand in bit
  order along their south edges (x 33.6 to 70.4 um in lane B0). The 160
  north bits are now the 160 whose pins stand furthest west, not bits
  spread over the window's indices, and each has a fourth buffer in the
  north strip straight above its pin, so that it drops onto its place in
  the upper channel and the bits that come along the channel stop short of
  it. The four buffers are LVT BUFx8: as RVT BUFx4 they took 115 to 120 ps
  each at SS, and the north bits met setup by 2.4 ps at placement
  (top-39a; +120.5 ps in top-40a).
* The north bits climb over column 1's west macros (x 105.4 to 123.1 um),
  no longer over lane B1 (x 129.1 to 178.0 um), where column 1's own window
  climbs over lanes S1 and A1 to lane A1's and B1's pins, 384 nets in
  37 um (trial top-41).
* Scan inputs on setup-critical nets (``repair.tcl``). The hold sessions
  leave the setup-critical nets alone, so a scan input on one could not be
  mended: the clock unit's reset register, early on the tree by design,
  fed the scan input of ``u_hist.older[54]``, and hold at SS stayed at
  -70.5 ps through every session (top-39a; -23.5 ps at FF in top-39b).
  Such a scan input now gets a buffer of its own first; one did in each of
  top-40a's two func hold sessions, and hold was met.
* The hold sessions' guard (``repair.tcl``) leaves alone the nets of paths
  within 30 ps of failing setup at SS, not 80 ps: with setup near zero
  after the balance, 80 ps held back the hold repair of the crossings from
  the divided clocks into ``clk`` (trial top-42).
* Divided clocks (``repair.tcl``, ``top.mk``). The tree's session pads each
  divided clock at its gate to ``clk``'s mean with both corners loaded, in
  which the divided clocks' registers read about 100 ps earlier at SS than
  with the slow corner alone, so they came out late (below). A first
  repair session, at the slow corner alone and before any repair, now
  takes delay buffers back from in front of the clock unit's divided-clock
  gates, or adds more, until each divided clock's mean stands within half
  a buffer of ``clk``'s. Trial top-42 is trial top-41b's tree with it.

Trials
------

Repair figures are the last session of the repair after the tree, at
placement parasitics. Overflow is the global router's final total; the
areas are read from its congestion report with a scratch script (not in
the repository). Clock arrivals are at SS after the tree, at placement
parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock at SS
     - after the repair
     - overflow
   * - top-38
     - (reference, run top-38)
     - lane registers near 800 ps
     - setup -57.6 ps (TNS -713 ps), hold +10.0 ps at FF, 47,478 cells
     - 2,545: over A0 567, over S1 420, over A1 338
   * - top-39a
     - trunks, lanes aimed at the top's mean; north bits by pin, fourth
       buffer (BUFx4 RVT)
     - lane pins 352.9 to 381.1 ps (trunks alone 134.9 to 280.1 ps), top
       registers' mean 666.4 ps, latest 747.8 ps
     - setup -84.5 ps (TNS -1,062 ps), hold -70.0 ps at SS (the scan input
       above), -2.2 ps at FF, 48,746 cells
     - 2,146 (M6 1,422): over A1 352, over S1 337, over B0 189, lower
       channel at column 1 339, over A0 103
   * - top-39b
     - 39a with 200 north bits
     - as 39a
     - setup -83.4 ps, hold -23.7 ps at SS and -23.5 ps at FF
     - 2,822: over S1 547, over A1 506, over B1 330
   * - top-40a
     - 39a, root buffer, lane cap, ICGx3, north buffers BUFx8 LVT, scan
       input buffers
     - lane pins 251.6 to 278.1 ps, top registers' mean 637.1 ps, latest
       726.3 ps
     - setup -63.4 ps (TNS -1,361 ps), hold +10.8 ps at SS and +10.0 ps at
       FF, 49,161 cells
     - 2,023 (M6 1,300): over S1 380, over A1 373, lower channel at
       column 1 356, over B1 165
   * - top-40b
     - 40a with 128 north bits
     - as 40a
     - setup -107.6 ps (TNS -5,024 ps), hold met
     - 1,794: over A1 339, over S1 324, lower channel at column 1 301
   * - top-41a
     - 40a, north bits over column 1's west macros; three threads
     - lane pins 251.8 to 278.3 ps, top registers' mean 610.7 ps, latest
       693.9 ps
     - setup -71.0 ps (TNS -1,032 ps), hold +10.2 ps at SS and +10.0 ps at
       FF, 48,624 cells
     - 1,507 (M6 834): the notch's northeast corner 278, over the macros
       247, over S2 139, over B0 133, over A1 132, over A0 129, over S1
       122, over B1 22
   * - top-41b
     - 41a at six threads, as the flow runs it
     - as 41a
     - as 41a: setup -71.0 ps (TNS -1,032 ps), hold +10.2 ps at SS and
       +10.0 ps at FF, 48,624 cells
     - 1,507, as 41a
   * - top-42
     - top-41b's tree, with the balance session before the repair
     - clk_div2 591.7 ps and clk_div4 614.7 ps on the mean at SS, against
       clk's 610.7 ps (before: 718.8 and 678.6 ps)
     - setup -0.6 ps (TNS -0.6 ps); hold -56.0 ps at SS and -33.2 ps at
       FF, into ``u_phase.loop_step[118]`` and ``[117]``, whose fan-in
       stood among the 1,388 nets that the hold sessions' guard (80 ps)
       left alone; 48,431 cells
     - not run (the global route stopped at its start: the database's
       constraints file was missing from the trial's folder)
   * - top-42g
     - top-42 with the guard at 30 ps (8d43140)
     - as 42
     - setup -7.8 ps (TNS -29.3 ps) at SS, hold -5.5 ps at SS after the
       second setup session and +10.0 ps at FF at the end; 48,430 cells
     - 1,528 (M6 844), at eight threads: over the macros 275, the notch's
       northeast corner 263, over B0 141, over S1 133, over A0 132, over
       S2 129, over A1 119

Top-39b's 200 north bits overflowed over lanes S1, A1 and B1, which they
then still climbed; top-40b's 128 left more of column 0's window to the
upper channel and cost 44 ps of setup at SS after the repair, so 160 stays.
Hold at FF after the repair is met in every trial from top-40a on.

Clock tree
----------

Top-39a's tree at SS, read with a scratch trace (not in the repository):
the ``clk`` port, driven by the constraints' BUFx4, reached the output of
the tree's first buffer at 94.5 ps (with the trunks' first buffers on the
port's net, the port's transition there was 107 ps; hence the buffer at the
port from top-40a on), the clock unit's gate's output at 156.9 ps, and
three repair buffers took the branch to the output of the register tree's
root at the middle of the die, 283.5 ps. Its seven levels brought the
leaves to about 500 to 550 ps, and the steps after the
tree (gated branches moved up, early leaves padded, every leaf padded to
the 90th percentile of the ``clk`` registers) put the top's registers at
666.4 ps on the mean. The latest, lane B0's bank registers in the north
strip at 747.8 ps, stood behind a load-enable gate whose output stood at
691.1 ps, fed from the tree's level-4 buffer (481.4 ps) over about 290 um of
wire and three repair buffers.

Lane B2's trunk in top-39a: 91.8 ps at its first buffer in the spine,
153.3 ps at the third, 203.7 ps in the lower channel, then its pair, so
the trunks alone reached the lane pins in 134.9 to 280.1 ps. From top-40a
on the lanes are aimed at the cap (263.5 ps at their pins), which lies
below the latest trunk, so all eight stand at that trunk's arrival.

.. list-table::
   :header-rows: 1

   * - trial
     - lane pins at SS
     - top registers at SS, mean and latest
     - macro pins at SS
   * - top-39a
     - 352.9 to 381.1 ps
     - 666.4 and 747.8 ps
     -
   * - top-40a
     - 251.6 to 278.1 ps
     - 637.1 and 726.3 ps
     - 484.6 to 705.5 ps
   * - top-41a
     - 251.8 to 278.3 ps
     - 610.7 and 693.9 ps
     - 485.1 to 693.9 ps
   * - top-41b
     - 251.8 to 278.3 ps
     - 610.7 and 693.9 ps
     - 485.1 to 693.9 ps

Top-41b's tree came out as top-41a's, figure for figure, though top-41a
placed it at three threads. The means above are the tree session's
report, which counts the macros' pins and the lane pins with the
registers. Read with the slow corner alone (scratch scan of top-41b's
tree), the top's ``clk`` flops stand at 575.3 to 692.4 ps (median
606.7 ps) and the clock unit's own from 483.9 ps; with the lane's own
296.5 ps, the lanes' registers stand at about 548 to 575 ps, within the
600 ps limit at placement, and ``clk`` spreads over about 145 ps, 210 ps
with the clock unit's registers, against the 100 ps limit. These are
estimates at placement parasitics; no trial was routed.

The same reading puts the top's ``clk_div2`` registers at 721.1 to
731.5 ps and ``clk_div4``'s at 660.0 to 692.3 ps, about 100 ps later than
the tree's session, with both corners loaded, reads them (623.8 and
617.6 ps on the mean). The delay buffers at the divided clocks' gates are
counted in that session, so they are too many: the count needs the slow
corner alone, as the repair sessions have it, and the balance session
(What changed) takes them back: in trial top-42, 4 of clk_div2's 9 and 2
of clk_div4's 4, which brought the two to 591.7 and 614.7 ps on the mean
against clk's 610.7 ps, and setup at SS before the repair from -235.7 to
-168.2 ps (TNS -17,055 to -5,689 ps).

Global route
------------

Trial top-41b's global route (six threads), the same as top-41a's::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              476261        178517           37.48%             4 /  0 / 105
  M3              686927        287270           41.82%             1 /  9 / 137
  M4              635295        294378           46.34%             7 /  0 / 236
  M5              833148        355908           42.72%             0 /  6 / 158
  M6              865299        165879           19.17%             5 /  0 / 834
  M7             1610571        492750           30.59%             1 /  2 / 37
  Total          5107501       1774702           34.75%            18 / 17 / 1507

Against run top-38 (2,545) M6 fell from 1,791 to 834 and M4 from 357 to
236; M3 and M5, the vertical layers over the macros, rose from 93 to 137
and 158.

Trial top-42g's global route (eight threads), on the flow that the commit
adding this record holds, left 1,528 (M2 146, M3 141, M4 182, M5 178, M6
844, M7 37). The map (``top-42_congestion.png``, from
``scripts/congestion_map.py`` on the trial's report) reads 1,499 in 331
bins of 2 um, the worst bin 90, at the notch's northeast corner.

.. image:: top-42_congestion.png
   :width: 400
   :alt: trial top-42g's global route overflow in 2 um bins, lanes and macros in grey

The notch's northeast corner, at x about 100 to 110 um and y about 122 to
130 um, is where every route from the hub to column 0 and the north strip
turns: in top-41a 226 nets had guides in the 8 by 6 um around it, 63 of
them north window bits, 56 of lane A0's bank, 23 of the detector.

Timing at the global route
--------------------------

Trial top-41a's routed guides were read in a scratch session with the
router's parasitics (``estimate_parasitics -global_routing``). Setup at SS
read -214.9 ps, on paths that the repair at placement parasitics had met:

* the divider's ``clk_div2`` enable (``u_clk.sync_q``) into lane B2's and
  lane A2's gate pairs, -214.9 and -162.6 ps: one buffer drives the last
  287 ps of wire, and the pairs' clock now arrives early on their trunks;
* the synchronized reset into lanes B0's and A0's ``rst_n``, -199.1 and
  -178.1 ps (a buffer driving 282 ps of wire);
* the phase controller's ``hit`` and ``armed`` (-128.8 and -111.9 ps) and
  the compactor's drop count (-112.1 ps), as in earlier runs.

Hold at SS read -41.1 ps into ``u_coef3/word_a[51]``'s scan input. The
flow repairs nothing after the global route (``SKIP_INCREMENTAL_REPAIR``),
so these are next: the long enable and reset nets to the far lanes need
buffers placed for the route that they take, or a repair after the global
route.

Not done
--------

* No trial was routed in detail, and the top's sign-off was not run on
  this flow; the figures in the README's table for routed timing and the
  clock targets stay run top-36's. The global route's figure is trial
  top-42g's, a route of the trial's placement only.
* The rtl check's ``tool:`` row could not be tried again: the check reads
  the routed top's database, and none was built in this round.
