top-20: the arm decision on registers, the root gates held, the gated branches balanced
======================================================================================

Run top-20 placed the top with the RTL of commit efea728, in which the
detector's arm decision reads only the pilot buffer's registered capture
flags, and then tried the tree hooks on that placement and on top-19's. Its
route was not started: the placement showed two more long paths, and the
fixes for them went into run top-21.

Placement
---------

In top-19 the last row's take of the pilot buffer fed both the detector's
count and the arm decision, whose gates the placer puts with the phase
controller in the hub. The capture flags went 290 um south to the hub and
back::

  inside the top  -153.7  u_pilot.taken[0]$_SDFFE_PP0P_/QN -> u_det/count[6]$_SDFFE_PN0P_/D (clk_div4)

A take in the hit's own cycle falls while the detector is still armed, and
any later take while the buffer is waiting or capturing, so the arm decision
needs only ``waiting``, ``capturing`` and ``captured``. With that, the take's
gates belong to the north strip alone. A placement that instead gave the
pilot buffer's control registers to the north strip ahead of the hub (not
kept) moved the hit's path the other way and reached -271.5 ps.

.. list-table::
   :header-rows: 1

   * - setup at SS, 3_place, ideal clocks
     - top-19
     - top-20
   * - inside the top
     - -153.7 (pilot capture into the count)
     - -130.6 (coefficient write bus into column 0)
   * - position loop
     - 26.2
     - 5.4
   * - across the lane boundary
     - 80.4
     - -16.7
   * - worst in ``clk_div4``
     - -153.7
     - -46.2
   * - failing endpoints
     - 260
     - 301

The paths left, by start and end (worst first)::

  74  -130.6  u_set.cw_data[] -> u_coefN/word_a[]
   2  -110.2  u_det/request -> u_det/refusal[]
   1   -98.9  u_det/tick_seen -> u_phase.armed
  16   -66.4  u_ring.write_addr[] -> u_set.inv_ratio[]
  14   -49.5  u_clk.u_rst_sync.stable -> u_smp.row[]

The fixes in top-21: each coefficient bank registers the write bus beside
its macros (commit 430ce98), the detector's arm registers are placed with
the hub, so that the arm decision crosses the die once (commit 2b5aacb), and
the ring write's address and data are bounded to two ``clk`` periods, which
their synchronizer gives them (commit 59c77eb).

Clock tree
----------

The tree builder moves every clock gate to the middle of its registers.
It took the three unit gates from the clk pin at (104.3, 15.2) um to
(153.1, 126.9), (297.1, 17.6) and (286.4, 13.5), so the pin reached the
clk branch's gate through two wire buffers and a tree of the root net's
own, 261 ps at SS. Held in place (FIRM), the gate's clock pin sees 80 ps.

The builder also takes each load-enable gate as one sink of its branch, and
the gate's own tree comes on top: the coefficient registers two stages, the
pilot buffer's 2,048 rows five (310 ps). ``clock.tcl`` now moves each gate's
clock pin up the tree, in two rounds, to the net whose arrival brings its
registers closest to the free registers' mean, and joins each lane's clk pin
where its registers line up with the top's.

.. list-table::
   :header-rows: 1

   * - after the tree, SS, placement estimate
     - top-19
     - gates held
     - and gated branches (one round)
     - top-20 (two rounds)
     - and LVT buffers
   * - placement
     - top-19
     - top-19
     - top-19
     - top-20
     - top-20
   * - ``clk`` registers, mean (range)
     - 947 (352 to 1,180)
     - 773 (184 to 1,007)
     - 693 (184 to 1,055)
     - 710 (379 to 1,020)
     - 566 (217 to 862)
   * - lanes' ``clk`` pins, mean
     - 441
     - 277
     - 277
     - 412
     - 316
   * - setup WNS before repair
     - -1,039.5
     - -859.0
     - -840.7
     - -850.4
     - -637.3
   * - hold WNS, SS
     - -631.2
     - -459.4
     - -471.2
     - -284.3
     - -181.2

Top-19's column gives its arrivals after repair; the others are taken
before repair. The lanes' registers stand about 254 ps after their clk pins
at SS, so with LVT buffers they come to about 570 ps, under the plan's
600 ps. What the tree does not reach is the spread among the top's own
registers, 217 to 862 ps: the branch of the clk gate is eleven stages deep
for most registers and up to thirteen.

With the tree, the worst paths were the arm decision's round trip (-255.6 ps
before repair), the reset synchronizer's fan-out to the compactor, the
detector and the history (-185.5 ps), and the coefficient write bus.
