top-22: make signoff from a clean clone
=======================================

Run top-22 is ``make signoff`` in a fresh clone of commit 964d20d, with a
build folder of its own. The lane's stages were not built again there: the
folder got the lane's results from the work tree, whose stage keys are
those that a clean clone of f24d3a6 had built from scratch earlier the same
day (the lane's inputs have not changed since), and the lane's sign-off
passed in both clones. Everything of the top was built in the clone, at six
threads up to the tree and twelve from the global route on.

The first tree and its route did not serve (below). The clone was then
moved to commits f921f2f, 57b89ae and 7657fab, which change only the
detailed router's passes and the tree's hold repair, and each time the tree
and everything after it were removed, so that ``make signoff`` built them
again on the placement of 964d20d.

Placement
---------

Setup at SS after placement (3_place), ideal clocks::

  stage type                         endpoints    WNS ps  failing     TNS ps
  across the lane boundary                 384     116.3        0        0.0
  broadcast to row B, the farthest        1152     404.5        0        0.0
  coefficient read                        2048     412.1        0        0.0
  inside the top                         17613    -119.6       65     -959.2
  ports                                    411      -0.5        1       -0.5
  position loop (inside u_phase)          1210       6.2        0        0.0
  worst in clk           -119.6 ps
  worst in clk_div2       -5.7 ps
  worst in clk_div4      -21.9 ps

The arm decision's round trips of runs top-19 to top-21 are gone. Two kinds
of path miss the -44 ps of the plan:

- One bit of column 0's bank B word register, placed about 250 um from its
  macro, drives the macro's data pin without a buffer (48 fF, 746 ps slew at
  the register) and misses by 119.6 ps. The design repair did not treat the
  net. In top-21's second placement of the same RTL no such path failed.
- The pilot buffer's registered capture flags, in the north strip, reach the
  arm decision in the hub through one long wire (-71.4 ps from
  ``u_pilot.capturing`` to ``u_phase.armed``).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - at SS, placement estimate
     - top-19, after repair
     - top-22, before repair
     - top-22, after repair
   * - setup WNS
     - -755.1
     - -244.0
     - -528.4
   * - setup TNS
     - -920,826
     - -67,726
     - -22,191
   * - hold WNS (SS / FF)
     - -631.2 / -539.5, not repaired
     - -334.6 / -272.5
     - -93.8 / -150.7
   * - ``clk`` registers, mean (range)
     - 947 (352 to 1,180)
     - 573 (211 to 776)
     - 574 (211 to 776)
   * - lanes' ``clk`` / ``clk_div2`` pins, mean
     - 441 / 441
     - 309 / 233
     - 309 / 233
   * - ``clk_div2`` / ``clk_div4`` registers, mean
     - 803 / 813
     - 458 / 514
     - 459 / 515

With the lane's own latency of about 254 ps at SS, the lanes' ``clk``
registers come to about 563 ps, under the plan's 600 ps, as an estimate at
placement. The range of the top's own registers is still 565 ps wide.

The first tree's hold repair placed 3,348 buffers, within its bound of 6% of
the cells. Its worst endpoints were scan inputs, and 1,625 of the buffers
drive a scan input directly and 1,220 another hold buffer. The chains are
stitched by location, so a chain steps between registers of different
branches of the tree, and the shift paths are short. After it, the worst
setup path was the pilot buffer's read into the detector's sample register
(-528.4 ps, 22 endpoints), followed by column 5's word registers into their
macro (-284.3 ps).

Global route with the first tree
--------------------------------

The global route left 203,810 of overflow in the router's final table,
against 16,295 in top-19::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              565090        314445           55.65%            23 /  1 / 33717
  M6              762793        282655           37.06%            18 /  1 / 61047
  Total          4742543       2444064           51.53%            60 / 43 / 203810
  [INFO GRT-0018] Total wirelength: 1594474 um

Top-19's wirelength was 1,177,605 um. Of the 76,139 overflow in the
congestion report, 62,233 lie over lane 5 and its macros, under the pilot
buffer, where the top has only M7. 2,003 of the 3,348 hold buffers stand in
the north strip, which is 11.6 um tall, and the strip's horizontal demand
spilled over lane 5. The detailed router's first pass stood at 1,472,444
violations half way through and was stopped.

.. image:: top-22_congestion_first.png
   :alt: overflow of the first global route, most of it over lane 5

The tree
--------

The tree was built again with the scan inputs left out of the hold repair
(commit 7657fab). Holding ``scan_en`` at 0 had not done it (commit 57b89ae):
the scan inputs' hold checks do not depend on the enable, and that tree came
out the same. With a hold false path to every scan input for the repair's
own session, the repair found 2,448 endpoints and the tree holds 701 hold
buffers, 120 of them in the north strip::

  top 4_cts: slow  setup WNS  -138.4  TNS     -8704.8  hold WNS -335.2 ps
  top 4_cts: fast  setup WNS    63.3  TNS         0.0  hold WNS -273.2 ps

The hold misses left are mostly the scan inputs.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              565090        259031           45.84%            14 /  2 / 8727
  M3              688859        347371           50.43%             1 / 10 / 4758
  M4              570663        298296           52.27%            12 /  1 / 7365
  M5              732418        348818           47.63%             1 /  9 / 3690
  M6              762793        216740           28.41%            13 /  2 / 22278
  M7             1422720        537690           37.79%             1 / 10 / 4012
  Total          4742543       2007946           42.34%            42 / 34 / 50830
  [INFO GRT-0018] Total wirelength: 1300630 um

Of the 37,174 overflow in the congestion report, 18,724 lie over lane 5 and
its macros, 6,194 in the notch, 4,560 in the macro column beside it and 842
in the north strip.

.. image:: top-22_congestion.png
   :alt: overflow of top-22's global route, over lane 5 and around the notch

Chains by clock gate (trial top-23)
-----------------------------------

The chains now take each clock gate's registers in one run (commit
f43940c). On top-22's placement the steps between gates fell from 2,621 to
167 of 8,346. A placement and tree of the flow of commit 7657fab in the work
tree (top-23, not routed) shows what that does to the scan inputs' hold:

.. list-table::
   :header-rows: 1

   * - at SS and FF, placement estimate
     - top-22 (chains by location)
     - top-23 (chains by gate)
   * - hold WNS before repair, SS
     - -334.6
     - -158.8
   * - hold WNS after repair, SS / FF
     - -335.2 / -273.2
     - 11.5 / -65.8
   * - setup WNS after repair, SS
     - -138.4
     - -151.0

Both repairs left the scan inputs out. Top-23's global route, at three
threads, left 53,796 overflow (41,135 in the congestion report, 19,511 of it
over lane 5, on the pilot buffer's rows, unnamed nets around them and
column 5's word registers into their macros), so the chains' order is not
what fills the area over lane 5. Top-19 had about 1,600 there.

Detailed route
--------------

Two passes at twelve threads, 58 minutes::

  [INFO DRT-0199]   Number of violations = 498591.
  [INFO DRT-0199]   Number of violations = 279189.
  Total wire length = 1159230 um.

Top-19's two passes had left 73,954 and 38,419 on a global route with a
third of this overflow. The finish, the GDS (``make top-gds``) and the
hand-off views followed.

Sign-off
--------

``make signoff`` ran the top's sign-off at eight threads. What it printed
for the checks that fail::

  OPEN  rtl          error run: yosys exited with 1: final.v:84516: ERROR: Cannot add cell
                     `\clock_early34714' because a signal with the same name was already created
  FAIL  parasitics   SS: 60 of 47021 loaded nets have no or partial parasitics: clock_early34714, ...
  OPEN  slack        setup/func/SS: -0.43907 ns, u_phase.hit to u_det/count[0]; 1046 of 24260 endpoints
                     hold/func/SS: -0.23412 ns, u_comp/early[33] to u_comp/frm_drop_count_o[9]/SI
                     removal/shift/SS: -0.10309 ns, rst_n to u_clk.u_rst_sync.meta/RESETN
  OPEN  clocks       port_skew/func/SS/clk: 0.070248 ns (at most 0.044445); slew/func/TT: 337.95 ps
  OPEN  electrical   slew/func/SS: 3134 pins over; capacitance/func/SS: 39 pins over
  OPEN  lvs          shorts: 712 shorts
  OPEN  routing      3 of 44 items passed

The same netlist error stopped structure, crossings, equiv, power, ir and
one item of gatesim. The delay buffers of the tree's early leaves and their
nets had been given one name, and insertion numbered both from one counter;
the nets now have a name of their own (commit b252705).

.. list-table::
   :header-rows: 1

   * - at sign-off
     - top-19
     - top-22
   * - setup WNS at SS, failing endpoints
     - -877.8 ps, 1,710
     - -439.1 ps, 1,046
   * - hold WNS at SS
     - -418.8 ps
     - -234.1 ps
   * - port skew, clk at SS
     - 264 ps
     - 70.2 ps
   * - clock slew at TT
     - 451 ps
     - 338 ps
   * - lvs
     - lane cell not drawn as its GDS
     - 712 shorts, every other item passes

Own checks
----------

``make signoff`` then ran the project's own checks. These passed, each with
its fail test: the lane's floorplan and scan check, the lane's scan shift,
the four-state reset simulation, and the top's floorplan and scan check on
the routed top (``check_top: all targets met``). The top's scan shift could
not compile the final netlist (the same cell and net of one name). Flat timing of both levels' final netlists and parasitics, at
SS in function mode, with 338 drivers only partly annotated for the same
reason::

  MISS insertion clk: 808.7 ps at the latest flop of the lanes, limit 600 ps
  MISS insertion clk_div2: 878.8 ps at the latest flop of the lanes, limit 710 ps
  MISS insertion clk_div4: 868.7 ps at the latest flop of the top, limit 710 ps
  MISS skew within clk: 417.2 ps, limit 100 ps
  MISS skew clk -> clk_div2: -216.4 ps from u_lane0/result_q[9] to u_lane0/sym_o[25], limit 100 ps

Top-19's flat timing had given 1,034, 1,007 and 1,212 ps of insertion and
672 ps of skew within ``clk``.
