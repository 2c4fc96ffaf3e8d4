top-19: banks in the spine, the lanes' own clk_div2 gate, the first routed top
=============================================================================

Run top-19 placed the top again with the broadcast banks of columns 1 and 2
in the spine (``regions.tcl``), built its tree with the lanes' ``clk_div2``
pins on a gate of their own (``clock.tcl``), and took it through the global
route on the lane's routing view (``groute.tcl``, run top-18) to detailed
routing and GDS. Placement and the tree ran at 6 threads, the route stages
at 12. The placement, tree and global route are those of the flow at commit
ec5b8f3; the detailed route and the finish were run at c9563ac, whose flow
differs only in those stages. The sign-off configuration's lane typical
view came with 5d786d7, its crossing entries with cb15945 and its power
workload with f03eee8.

Placement
---------

Column 1's bank joined the hub's region, which lies under S1, and column 2's
got a region of its own under S2::

  [INFO FLW-0905] region hub: 10760 cells, 1474 um2, box 104.328 0.270 206.172 31.860 um
  [INFO FLW-0905] region column2: 772 cells, 157 um2, box 228.480 0.270 284.958 31.860 um
  [INFO FLW-0906] spine: 2566 um2 of cells in 6566 um2 (39%), 47% with 20% growth

.. list-table::
   :header-rows: 1

   * - figure
     - top-11 placement
     - top-19 placement
   * - setup at SS after repair, ideal clocks
     - -76.0 ps, 55 endpoints
     - -90.1 ps, 17 endpoints
   * - trial global route on the routing view, two passes
     - 44,567
     - 26,275

The worst path is still the pilot buffer's capture flags into the detector's
count (``u_det/count[2]``).

Clock tree
----------

The first tree of this run let the builder balance gated branches by
insertion delay (``-balance_levels``, lanes off the tree). It strung up to
17 delay buffers ahead of the divided clocks' gates and put the ``clk``
registers at 989 ps mean at SS (507 to 1,300 ps), so it was stopped and the
per-net tree of top-16 came back.

.. list-table::
   :header-rows: 1

   * - mean arrival at SS, placement estimate
     - top-16
     - top-19, level-balanced (not kept)
     - top-19
   * - ``clk`` registers
     - 939 ps
     - 989 ps
     - 947 ps (352 to 1,180)
   * - lanes' ``clk`` pins
     - 443 ps
     - 654 ps
     - 441 ps
   * - lanes' ``clk_div2`` pins
     - 840 ps
     - 1,182 ps
     - 441 ps
   * - ``clk_div2`` / ``clk_div4`` registers
     - 825 / 814 ps
     - 1,156 / 933 ps
     - 803 / 813 ps

The lanes' own ``clk_div2`` gate puts their ``clk_div2`` pins with their
``clk`` pins, 400 ps earlier than in top-16. The top's own registers still
stand about 500 ps after the lanes' pins, and the slowest part is the root:
the clk pin reaches the clk branch's gate through two wire buffers and a
two-level tree, 373 ps at SS, because the gate ended at the middle of the
die (153, 127 um) although ``tree.tcl`` had started it beside the pin.
After the tree, setup at SS was -1,039.5 ps and hold -631.2 ps (SS) and
-539.5 ps (FF).

The setup repair after the tree is bounded at 1,500 moves and ended at
-755.1 ps (TNS -920,826 ps, 1,898 endpoints). The hold repair was tried and
stopped: after 1,650 moves it had inserted 235 buffers and taken back 8% of
the negative hold slack of 3,561 endpoints. The flow now leaves hold to a
balanced tree, and both misses stand in ``signoff/pending``.

Global route
------------

The route ran on the lane's routing view (``groute.tcl``) at 12 threads.
Three things had to change before it finished:

- With 30 congestion passes, the report's overflow sum was 29,499 after 5
  passes, 22,763 after 10 and 26,994 after 15, and the passes slowed from
  about a minute to five. The run was stopped in pass 22, and the flow now
  stops after 10.
- With overflow left after its passes, the router takes the tree's
  double-spacing rule off about ten clock nets and routes everything again
  (``GRT-0273 Disabled NDR``). Top-16 had run six such rounds. 324 nets
  carry the rule, so the hook now takes it off all of them first, and clock
  wires are routed at the default spacing.
- The flow's power-recovery step closes an incremental route without
  ``-allow_congestion`` and stopped on the overflow that was left::

    [ERROR GRT-0116] Global routing finished with congestion.

  The hook adds the flag to closing incremental calls.

The router's final report::

  Layer   Resource   Demand    Usage   Overflow
  M2      566319     237142    41.87%  2134
  M3      688859     325195    47.21%  3012
  M4      570663     275253    48.23%  2072
  M5      732418     318003    43.42%  2685
  M6      762793     178451    23.39%  5005
  M7     1422720     502260    35.30%  1387
  Total  4743772    1836304    38.71%  16295

.. image:: top_congestion.png
   :alt: overflow of top-19's global route, around the hub's north-west corner

What is left lies around the hub's north-west corner: the macro column
between the notch and lane S1, where the history rows climb to column 0's
bank and the write data of A0's macros come down, the west end of the lower
channel, and straight lines across the notch. Those are the long-wire
buffer pairs that the design repair put at the two ends of the hub's nets to
column 0, and scan hops from the hub's registers to column 0's coefficient
registers, which the router draws through the notch, where nothing may be
routed. A second cluster lies in the north strip under the framer's pins.

Channel track use
-----------------

``make top-channel-tracks`` counts the nets whose horizontal guides cross
each column's middle and each macro column in the spine (0 to 32.16 um),
the lower channel (116.40 to 128.26 um), the upper channel (212.52 to
224.40 um) and the north strip, against the tracks of M2, M4 and M6 there::

         band (um)   cut x              M2              M4              M6             all
     0.00-32.16     104.4   241/824    29%   206/669    31%   129/502    26%   576/1995   29%
     0.00-32.16     156.6   412/824    50%   458/669    68%   234/502    47%  1104/1995   55%
     0.00-32.16     208.8   194/824    24%   292/669    44%   129/502    26%   615/1995   31%
     0.00-32.16     260.9   232/824    28%   171/669    26%    42/502     8%   445/1995   22%
   116.40-128.26    104.4    76/303    25%    98/246    40%    38/185    21%   212/734    29%
   116.40-128.26    156.6   155/303    51%   119/246    48%    61/185    33%   335/734    46%
   116.40-128.26    208.8   137/303    45%   145/246    59%    75/185    41%   357/734    49%
   116.40-128.26    260.9    77/303    25%    54/246    22%    30/185    16%   161/734    22%
   212.52-224.40     52.2   143/304    47%   168/247    68%    79/185    43%   390/736    53%
   212.52-224.40    104.4   119/304    39%   106/247    43%    66/185    36%   291/736    40%
   212.52-224.40    156.6    89/304    29%    86/247    35%    41/185    22%   216/736    29%
   212.52-224.40    208.8    64/304    21%    70/247    28%    46/185    25%   180/736    24%
   212.52-224.40    260.9    19/304     6%    30/247    12%    16/185     9%    65/736     9%
   308.64-320.76     52.2    96/310    31%    86/252    34%    17/189     9%   199/751    26%
   308.64-320.76    104.4   161/310    52%   125/252    50%    46/189    24%   332/751    44%
   308.64-320.76    156.6   152/310    49%    93/252    37%    14/189     7%   259/751    34%
   308.64-320.76    208.8   118/310    38%    63/252    25%    32/189    17%   213/751    28%
   308.64-320.76    260.9   136/310    44%    81/252    32%    28/189    15%   245/751    33%

No band is more than 55% used at any cut. Column 0's stretch of the upper
channel, which the review had counted at 546 nets against about 527 usable
tracks, carries 390 nets on 736 tracks, because its bank now stands in that
stretch and the window arrives over the macro column. The overflow is in
the vertical climbs beside the hub, not in the channels.

Detailed route
--------------

The detailed router's first pass took 20 minutes at 12 threads and left
73,954 violations::

  [INFO DRT-0199]   Number of violations = 73954.
  [INFO DRT-0267] cpu time = 03:39:46, elapsed time = 00:20:08, memory = 15678.14 (MB), peak = 18816.27 (MB)

A run with six passes would have ended too late for a sign-off run in this
session, so the flow stops after the second pass, which took 22 minutes and
left 38,419::

  [INFO DRT-0199]   Number of violations = 38419.
  [INFO DRT-0267] cpu time = 04:04:44, elapsed time = 00:22:30, memory = 16978.38 (MB), peak = 20104.62 (MB)

The whole route step took 47 minutes (20.6 GB at its peak). The violations
are the router's count on a route that was stopped, not converged.

Sign-off
--------

The top's first sign-off runs read the routed database and GDS of this run,
in three parts so that they fitted the session: ``--only
lock,design,bench,coverage,mutants,size``, then every layout, logic,
timing and deck check (``-j 10``), then ``size`` and ``crossings`` again
after two configuration fixes. The ``record`` check was not run. The
verdicts:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, mutants, size, gatesim (24 of 24),
       equiv, structure, crossings, placement, macros, grid, parasitics,
       corners, sdc, constrained, exceptions, levels
   * - fail
     - slack, clocks, electrical, routing, rtl, drc, lvs, power
   * - could not run
     - ir, which needs the workload's power, and goals, whose bench
       figures (7,000 symbols per 1,000 clk and a latency of 16 clk
       cycles, both within their goals) were measured in the other part
   * - not applicable
     - antenna (the kit has no antenna rules), frozen, rebuilt

The worst lines::

  fail setup/func/SS: -0.87777 ns, u_det/arm_idx[0] to u_phase.pilot_position[2]; 1710 of 23905 endpoints miss
  fail hold/func/SS: -0.41879 ns, u_pilot.row_last[122] to u_pilot.buffer[0][377]/SI; 1364 of 23870 endpoints miss
  fail recovery/func/SS: -0.27682 ns, rst_n to u_clk.u_rst_sync.stable/RESETN
  fail port_skew/func/SS/clk: 0.26414 ns (at most 0.044445); 396 of 403 port registers over
  fail slew/func/SS: 1810 pins over; worst u_coef2/_608_/SE 2.483 ns (at most 0.32)
  fail random: 4096 differences from the RTL in 64 random runs of 20000 cycles: u_lane7/bcast_i[0] in cycle 0, ...
  fail gds/cells: 1 cells differ between the GDS and the database: deveron_lane is not drawn as in its library
  fail period/ring_clk: the workload test=workload runs ring_clk at 2 ns, and the mode func signs it off at 10 ns
  fail rule/M4.W.3: 6768 of 'M4 vertical width may not be an even integer multiple of its minimum width'
  note: the deck ran on 212 of the die's 1056 windows

Two configuration faults were found and fixed on the way. The timing checks
stopped at first because the lane had no typical view, which the power
analysis at TT needs; ``make lane-abstract`` now writes one. The crossings
check listed the ring write's handshake, its held address and data, and the
two reset synchronizers with no ``[[crossing]]`` entry; the entries now name
them, and the check passes. The power check found that the workload run
clocks ``ring_clk`` at 2 ns where the function mode signs it off at 10 ns.
Run at 10 ns (``power.workload``), the workload stopped on the bench's
watchdog at ``clk`` cycle 90,090 with its ring writes unfinished, so power
and ir remain open until the watchdog allows the slower ring.

The lane cell fails lvs and drc (``gds/cells``) because the flow's GDS
merge reads the lane's GDS after the platform's, and its copies of the
standard cells are added to the platform's cells, so every standard cell
has its shapes twice (46,027 shapes on layer 1 in the lane's own GDS,
92,054 in the top's). A top GDS with the lane left empty, and one merged
from a copy of the lane's GDS with empty standard cells, were tried with
``--only lvs`` and differ as well, so the merge stays as it was.

The mutant run left two control-logic survivors besides the two that were
traced before (see the README): mutant 98, ``u_pilot.v_last`` stuck at 0 in
the pilot buffer's wait logic, and mutant 110, ``~commit`` stuck at 1 in the
phase controller's ``apply_next``. The check passed; they have not been
examined.
