top-28: setup and hold repaired one corner at a time, make signoff from a clean clone
=====================================================================================

Run top-28 is ``make signoff`` in the clean clone of run top-24, moved to
commit a87e3fb and then to acec263. The top's synthesis and floorplan of
that clone were kept (the RTL, the constraints and the floorplan scripts
are the same as at top-24), and its results from the placement on were
removed, so that the placement, the tree, the route, the GDS, the views and
both sign-offs were built again there. The top ran at six threads up to the
tree and twelve from the global route on; the lane's sign-off ran beside it
at three.

What changed since top-24:

- Column 0's 384-bit window is buffered at the east end of column 1's upper
  channel before the design repair (c670b1f, trial top-26).
- Every leaf net of the tree is padded up to the ``clk`` registers' 90th
  percentile, and the lanes' ``clk_div2`` gate up to their ``clk`` pins
  (402db92, trial top-25).
- Setup and hold are repaired after the tree in sessions with one corner
  and one mode each (``flow/deveron_tr/repair.tcl``, ``make top-repair``),
  in place of one repair with both corners loaded (5078e78, acec263). See
  below.
- The detailed router runs seven passes instead of four.

The run first started on a87e3fb, whose tree session still repaired setup
with both corners loaded and whose later sessions repaired hold only. That
start reached the detailed route, and was stopped there once the trial
top-29 had shown what its hold sessions cost in setup (below). The run was
then moved to acec263 and restarted from the tree: with acec263 the tree's
session ends where a87e3fb's wrote ``4_1_tree.odb`` before its repair, so
that database of the first start stood as the tree stage's result
(``4_1_cts.odb``), and the repair sessions, the route and everything after
them ran anew.

Placement
---------

Setup at SS after placement (``3_3_place_gp``), ideal clocks, from
``flow/deveron_tr/report.tcl``, the same as top-24's::

  stage type                         endpoints    WNS ps  failing     TNS ps
  across the lane boundary                 384     128.5        0        0.0
  broadcast to row A                      1152     379.7        0        0.0
  broadcast to row B, the farthest        1152     354.9        0        0.0
  broadcast to row S                       768     456.1        0        0.0
  coefficient read                        2048     412.1        0        0.0
  inside the top                         17560       1.1        0        0.0
  ports                                    411      45.2        0        0.0
  position loop (inside u_phase)          1263       4.4        0        0.0

Cells: 40,276 of the top's own, 8,359 flops, 147 clock gates, SLVT 14.5%.
The 384 window buffers were aimed at 208.3, 218.4 um (``FLW-0942``).

Cell density in 10 um bins (cell area over bin area, taps and macros left
out; scratch script on the run's databases), for the densest bins of the
spine's top rows (y 20 to 30 um, just under row S) and of the north strip:

.. list-table::
   :header-rows: 1

   * - bin (x, y um)
     - region
     - global placement
     - placed (3_place)
     - after the tree's repair (4_cts)
   * - 170, 20
     - hub
     - 94%
     - 98%
     - 98%
   * - 200, 20
     - hub
     - 101%
     - 96%
     - 96%
   * - 210, 20
     - pilot buffer
     - 63%
     - 95%
     - 99%
   * - 220, 20
     - pilot buffer
     - 67%
     - 83%
     - 97%
   * - 110, 310
     - north strip
     - 79%
     - 92%
     - 98%
   * - 80, 310
     - north strip
     - 81%
     - 85%
     - 97%
   * - 150, 0 and 150, 10
     - hub, lower rows
     - 50%, 57%
     - 50%, 57%
     - 53%, 59%

The placer's target is 60%, and the spine as a whole holds about 57% after the
tree's repair, but the cells crowd the rows nearest the lanes and the
strip's west half.

A first trial on the density (top-30, work tree, top-28's synthesis and
floorplan): global placement with one site of padding on each side of every
cell (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1``, on make's command line)
diverged (``GPL-0305``, an invalid step length) and wrote no placement. The
flow is unchanged.

Clock tree
----------

After the tree and its padding (``top_4_tree.rpt``), at placement
parasitics, SS::

  registers  clk      slow    7154  arrival  312.8 to  840.7, mean  622.3 ps
  registers  clk_div2 slow     541  arrival  254.2 to  568.0, mean  560.6 ps
  registers  clk_div4 slow     613  arrival  550.2 to  599.9, mean  569.3 ps
  lane pins  clk      slow       8  arrival  312.8 to  404.9, mean  369.8 ps
  lane pins  clk_div2 slow       8  arrival  254.2 to  412.7, mean  358.0 ps
  macro pins clk      slow      16  arrival  597.0 to  840.7, mean  681.2 ps

(The register rows count the lanes' and macros' clock pins too.) 739 leaf
nets got 1,541 delay buffers up to the ``clk`` registers' 90th percentile
of 574.2 ps, and the lanes' ``clk_div2`` gate five.

Repair one corner at a time
---------------------------

With both corners loaded in one session, OpenSTA gives a generated clock the
slow corner's latency up to its source pin at the fast corner too. On
top-24's tree, ``clk_div2`` left its gate at 452 ps at FF with both corners
loaded and at 231 ps with the fast corner alone; a ``clk`` to ``clk_div2``
pair into the compactor that missed hold by 71 ps in the first reading met
it by 73 ps in the second. The flow's hold repair had put up to 400 ps of
delay cells on such paths: in top-24's sign-off the clock unit's stretch
count reached the compactor's 256 output registers through three of them
(398 ps at SS) and missed setup by 70 ps, and the same endpoints had
looked, at the tree, like a pair that neither repair could mend. The slow
corner's setup reads wrong as well: on top-28's tree after the first start's
repair, the worst path from ``clk`` into ``clk_div4`` read -194.5 ps with
both corners loaded and -102.9 ps with SS alone.

Sign-off reads one corner at a time, and so does the repair now: seven
sessions, each from the last one's database (``FLW-0952``, placement
parasitics)::

  setup func  slow before: setup WNS -254.1 ps, TNS  -9508.0 ps, hold WNS -182.2 ps, 45403 instances
  setup func  slow after:  setup WNS  -94.6 ps, TNS   -936.3 ps, hold WNS -182.2 ps, 45479 instances
  hold  func  slow after:  setup WNS  -94.0 ps, TNS   -953.2 ps, hold WNS    9.5 ps, 46638 instances
  hold  func  fast before: setup WNS  116.1 ps,                   hold WNS  -71.6 ps
  hold  func  fast after:  setup WNS  116.2 ps,                   hold WNS    9.4 ps, 49895 instances
  hold  shift slow before:                                        hold WNS  -93.2 ps
  hold  shift slow after:                                         hold WNS   11.6 ps, 49953 instances
  hold  shift fast before:                                        hold WNS  -60.1 ps
  hold  shift fast after:                                         hold WNS    9.5 ps, 50007 instances
  setup func  slow before: setup WNS -184.6 ps, TNS -30096.0 ps, hold WNS   17.9 ps
  setup func  slow after:  setup WNS  -98.3 ps, TNS   -945.4 ps, hold WNS   18.0 ps, 50026 instances
  hold  func  fast before:                                        hold WNS   -9.0 ps
  hold  func  fast after:  setup WNS  116.3 ps,                   hold WNS   10.0 ps, 50030 instances

The function's hold at FF found 3,300 endpoints, most of them the
coefficient macros' write data and the lanes' broadcast inputs, placed 2,332
buffers and stopped at its bound of 5%; the scan inputs' pass after it found
1,023 and placed 925. The FF hold buffers cost setup at SS (-184.6 ps, TNS
-30,096 ps), and the second setup session took that back; the last session
found the eight hold misses that it left and placed four buffers. The shift
sessions reach the ring domain's chain through the clock mux, which the
flow's constraints leave on ``ring_clk`` alone (96 and 56 endpoints). The
instances grew from 45,403 to 50,030 after the tree.

The trial top-29 ran the same seven sessions on this tree in the work tree
first, with the same figures. The first start on a87e3fb had run the five
sessions without the last two, and the trial showed where that left setup
at SS: -184.6 ps with a TNS of -30,096 ps.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              564670        232770           41.22%             5 /  1 / 926
  M3              688859        304075           44.14%             1 / 13 / 469
  M4              570663        276184           48.40%             7 /  1 / 1119
  M5              732418        318707           43.51%             1 /  9 / 633
  M6              762793        191254           25.07%             6 /  0 / 3814
  M7             1422720        502743           35.34%             1 /  3 / 342
  Total          4742123       1825733           38.50%            21 / 27 / 7303
  [INFO GRT-0018] Total wirelength: 1172131 um

7,303 overflow, against top-24's 21,563 (trial top-27: 7,044). In the
congestion report (7,260 in all): 1,383 in the notch, most of it lane A0's
bank (``u_coef2``); 874 over lane B1, from eight of column 0's window
nets that the router took over the lane from its buffers in the channel;
867 over lane A1, broadcast nets; 672 over lane S2 (``u_coef1``); 498 in
the upper channel, 467 in the lower one, 444 in the north strip (the
detector), and 481 and 333 over the macro columns of columns 1 and 0 in
row A (``u_coef2``). Map: ``top-28_congestion.png``.

.. image:: top-28_congestion.png
   :width: 400
   :alt: the global route's overflow in 2 um bins, lanes and macros in grey

Detailed route
--------------

Seven passes at twelve threads, 2 hours 22 minutes::

  [INFO DRT-0199]   Number of violations = 51715.
  [INFO DRT-0199]   Number of violations = 25477.
  [INFO DRT-0199]   Number of violations = 21431.
  [INFO DRT-0199]   Number of violations = 13426.
  [INFO DRT-0199]   Number of violations = 11905.
  [INFO DRT-0199]   Number of violations = 11131.
  [INFO DRT-0199]   Number of violations = 10685.

The passes took 23, 23, 13, 23, 22, 20 and 17 minutes. Top-24's four
passes had left 30,064. By area in the router's report (a scratch count,
the areas as in the congestion report): 3,502 in the north strip, 1,605 in
the lower channel, 1,046 over lane S2, 955 over lane A1, 664 over lane B1,
631 over lane A2, 574 and 553 over the macro columns of columns 0 and 1 in
row A, 429 over lane S1 and 330 in the notch. The spine holds 66, where it held 7,634 of
top-24's 26,326 in the same count. By
kind: 2,038 shorts on M6, 1,146 on M3, 984 on M2 and 800 on M4, and 1,037
end-of-line keep-outs on M4 and 767 on M5.

The north strip's 3,502 lie almost all (3,462) between x = 100 and 120 um,
around the ring node and the ``ring_data_o`` ports, where the bin (110, 310)
stood at 98% after the tree's repair; the nets named most often are lane
B1's bank write data (``u_coef6/u_ram_a.wdata``), the supplies,
``ring_data_o`` and the detector's. The spine's top rows are as dense and
hold few, so density alone does not explain the hot spot. The spot lies in
the strip just above lane B1's bank A macro (x = 104.4 to 121.1 um,
mirrored, its pins on its east edge), where the ring node's registers
(x = 109.8 to 130.6 um in the placement report) and the ``ring_data_o``
ports (x = 110 to 115 um on the north edge) stand too.

Sign-off
--------

The top's sign-off (``signoff run signoff/deveron_tr.toml -j 8``) read every
input and ran every check::

  SIGNOFF FAIL deveron_tr (not signed off): 21 passed; failed: ir; open: rtl,
  routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
  antenna, rebuilt, faults, record

The lane's, beside the top's flow, passed again: ``SIGNOFF PASS
deveron_lane: 26 passed``. The top's levels check found it (``build/
signoff/deveron_lane/report.json says PASS``).

.. list-table::
   :header-rows: 1

   * - figure
     - top-24
     - top-28
   * - setup, function, SS
     - -329.5 ps, 949 endpoints
     - -284.1 ps, 603 endpoints
   * - setup, function, TT / FF
     - -154.3 / -60.1 ps
     - -21.8 ps / +42.9 ps
   * - hold, function, SS / TT / FF
     - -57.8 / -47.4 / -52.1 ps
     - -29.9 / -46.5 / -53.7 ps
   * - hold, shift, SS / FF
     - -86.0 / -80.4 ps
     - -48.1 / -56.0 ps
   * - port skew at SS (``clk``)
     - 113.9 ps, 368 of 402 registers over
     - 59.6 ps, 4 of 402 over
   * - clock slew at TT
     - 309.9 ps, 24 pins
     - 154.6 ps, 57 pins
   * - pins over the slew limit at SS
     - 2,235
     - 1,750
   * - lvs shorts
     - 245
     - 112
   * - drc markers on 212 windows
     - 25,131 of them V6 spacing
     - 26,540, 25,717 of them V6 spacing
   * - static drop, VDD / VSS
     - 1.21% / 1.11%
     - 3.67% / 1.74%
   * - power (workload, TT)
     - 248.8 mW
     - 250.2 mW

Setup at SS: the sample valid register into the phase controller's loop
step (-284.1 ps), whose capture clock arrives 100 ps before the launch's.
Hold at FF: the phase controller's address registers into lane A0's macro
(-53.7 ps, 306 endpoints); at SS and TT the sample ports (-29.9 and
-46.5 ps). Hold in shift: the ring node's chain into the settings' chain
(``u_ring.write_addr[2]`` to ``u_set.cw_part[2]``). The setup at FF and
the clock unit's stretch count into the compactor (-70 ps in top-24) no
longer fail.

The ir check fails, which top-24 passed: 25.7 mV at ``clkbuf_4_3_0_clk_g``
(104.9, 117.7 um), one of two tree buffers of ``clk_g`` at the west end of
the lower channel, where its rows end at the notch. It had no pending row,
so it counted as failed; the row now stands in ``signoff/pending``, and a
``--only ir`` run with it (its own output folder) reads it as open.

The drc check: 25,717 of its 26,540 markers are V6 spacing, which the
check reports as lying in the grid's via arrays; the top grid's connect
from the M2 rails to the M7 straps is the one connect through V6 that sets
no cut pitch (``flow/deveron_tr/pdn.tcl``), and has not yet been changed.
The rest are M4 to M6 spacing and bends, most of them in the north strip's
hot spot around the ring node.

The rtl check's random comparison was tried again, as its ``tool:`` row
asks, and differed the same way (4,096 differences on ``u_lane7/bcast_i``
in cycle 0); its proof and the other items passed, as did equiv and
gatesim on the final netlist.

``runs/signoff.csv`` comes from this run (``--record``).

Own checks
----------

``make signoff`` then runs the project's own checks after the top's
sign-off. Here they were started by hand in the same clone as soon as
their inputs stood (the same make targets, with ``TOP_CHECK_ODB`` on
``6_final.odb`` as ``make signoff`` passes it): the lane's and the top's
checks beside the top's sign-off once the final database was written, and
the flat timing once the sign-off's parasitics were written.

These passed, each with its fail test: the lane's floorplan and scan check,
the lane's scan shift (4 chains), the four-state reset simulation, the
top's floorplan and scan check on the routed top (``check_top: all targets
met``, SLVT 12.6% of 48,456 cells, 41 chains, 8,355 scan flops), and the
top's scan shift on the final netlist (41 chains shift their length, 1,291
cycles, 27,995 scan flops with the lanes'; a top with one chain's enable
damaged fails).

Flat timing of both levels' final netlists and SPEFs, function mode::

  INSERTION, SS
  clk       lanes      19368    681.3    761.4    897.4    600.0  fail
  clk_div2  lanes        272    665.0    826.2    918.6    710.0  fail
  clk_div4  top          613    668.5    709.9    751.2    710.0  fail
  DOMAIN SKEW, SS
  clk           26498    569.1    897.4    328.3    100.0  fail
  ring_clk         83    268.4    386.4    118.0    100.0  fail
  clk_div2        805    665.0    918.6    253.6    100.0  fail
  clk_div4        613    668.5    751.2     82.7    100.0  pass
  CROSSING SKEW, SS
  clk       clk_div2       2993    -53.0    345.5    345.5    100.0  fail
  clk       clk_div4        665    -26.3    178.1    178.1    100.0  fail
  clk_div2  clk             345   -148.9     48.1   -148.9    100.0  fail
  clk_div4  clk             459    -71.1    107.0    107.0    100.0  fail

At FF the insertion targets pass (574.3, 563.0 and 504.9 ps), and so do
the skews within ``ring_clk`` and ``clk_div4``; within ``clk`` it is
218.1 ps. Against top-24 at SS: the latest lane ``clk`` flop rose from
883.9 to 897.4 ps and the lanes' ``clk_div2`` flops from 760.4 to
918.6 ps, the skew within ``clk`` from 281.9 to 328.3 ps; ``clk_div4``
came down from 813.1 to 751.2 ps and now meets its skew target. The
lanes' ``clk_div2`` gate stood with five delay buffers up to their ``clk``
pins after the tree; the latest ``clk_div2`` flop is lane 5's.

The flat timing's fail test held (``MISS watched skew clk -> clk_div2:
+512.6 ps ... to u_lane0/sym_o[0]``). ``make clock-pairs`` stopped on the
report's watched-pairs section, which its script did not read; the script
reads it since b363883, and ``doc/clock_pairs.rst`` comes from this run's
reports.
