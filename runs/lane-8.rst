lane-8: the lane signed off
===========================

Run lane-8 took the lane from global placement to GDS with ``make
lane-final``, wrote its views with ``make lane-abstract``, and passed the
whole sign-off at lane level::

  signoff run signoff/deveron_lane.toml --out build/laneback/so_full -j 8 --record
  SIGNOFF PASS deveron_lane: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

The run before it, lane-7, was the first full sign-off run. It carried the
fixes of ``lane-6.rst`` and failed three checks: slack, crossings and record.
This note covers both.

Lane-7's misses
---------------

.. list-table::
   :header-rows: 1

   * - item
     - lane-7
     - cause
     - lane-8
   * - hold, function, FF
     - -0.3 ps, 2 window inputs
     - window inputs sized at global route for 8 ps lost 8.6 ps once routed
     - +3.7 ps
   * - hold, shift, SS, TT and FF
     - -15.0 ps, up to 80 coefficient and 13 window inputs
     - no stage repaired hold on the shift budget
     - +3.4 ps
   * - crossings
     - 100 unlisted, ``clk`` to ``clk_div2``
     - no entry for the output register
     - listed
   * - record
     - no row in ``runs/signoff.csv``
     - first recorded run
     - recorded

In function the coefficient words arrive 150 ps after the clock, so no hold
repair touched their registers. In shift mode every input arrives at the
clock edge::

    0.0  153.0 v input external delay
         ...
                 -13.8   slack (VIOLATED)   coef_a_i[94] to g_tap[11].u_tap.coef_q[6]

``clock.tcl`` now sets the coefficient inputs' minimum delay to 0 after the
tree, gives the short registers LVT delay cells (107 of 128), and reads the
constraints again before the repair.

The window inputs' window is the narrow one. Sized at global route for 12 ps
of hold with setup allowed 10 ps short, they came out of routing with -0.7 ps
of setup at SS and 0.7 ps of hold at FF. A last step between routing and
the finish (``eco.tcl``) times the routed lane with extracted parasitics in
each mode, and swaps flavours where an input is short: the delay cell to its
RVT twin where hold is under 3 ps, the input buffer to its LVT twin where
setup is under 1 ps, each kept only if the other check holds 1 ps. Twins have
the same footprint and pins, so no wire moves. Lane-8 swapped 42 cells in
function and none in shift::

  lane 5_4_eco_func:         slow  setup WNS  -0.7  hold WNS 19.8 ps
                             fast  setup WNS  94.1  hold WNS  0.7 ps
  eco func: 42 inputs under 3 ps of hold or 1 ps of setup, 42 cells swapped
  lane 5_4_eco_func_swapped: slow  setup WNS   1.0  hold WNS 19.8 ps
                             fast  setup WNS  94.5  hold WNS  3.3 ps

The first form of this step moved cells and routed again in its own session.
The detailed router then treated every net as new, ended its first pass with
582,000 violations and crashed, so moving cells after routing is left out. A
second form wrote its database after the extraction, which drops the
router's patches: sign-off found 8,500 minimum-area and 1,700 corner-spacing
markers and a wire missing from the GDS. The extraction now runs in a session
of its own.

The two crossings are listed in ``signoff/deveron_lane.toml`` with the
scheme ``other``: ``clk_div2`` is ``clk`` gated at the top, its edges are
``clk`` edges, and the constraints time the paths as single-cycle ``clk``
paths. ``related_clocks`` would say the same, and is the top's to set.

Stages
------

Setup at SS, hold the worse of SS and FF, with the flow's constraints.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - tree built
     - -162.4
     - -5,281.3
     - -194.5
     -
   * - clock steps, window and coefficient cells
     - 3.2
     - 0
     - -1.6
     - after repair; 172 hold buffers
   * - global route
     - -11.2
     - -520.8
     - 5.9
     - window setup left short on purpose
   * - routed, before the swaps
     - -0.7
     - -1.1
     - 0.7
     - extracted
   * - final
     - 1.6
     - 0
     - 2.9
     - extracted, constraints as written
   * - sign-off
     - 1.2
     - 0
     - 3.4
     - hold at FF in shift

Global route had no overflow: M2 39%, M3 45%, M4 18%, M5 8%, M6 1%. The
detailed router started at 7,093 violations and reached none in its fifth
pass. Sign-off's routing and drc checks found no marker (drc on 36 of the
die's 63 windows).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` mean insertion at the registers (ps)
     - 311.6
     - 216.9
     - 162.8
   * - ``clk_div2`` mean insertion (ps)
     - 304.2
     - 211.5
     - 158.9
   * - skew over all registers (ps)
     - 42.8
     -
     -
   * - port skew, worst register at a port against the mean (ps)
     - 17.4
     -
     -

Both insertions lie well under the 600 and 710 ps that the top allows, and
``clk_div2`` is within 8 ps of ``clk`` at every corner. The clock pins'
slew at TT is 20.6 ps. The tree has RVT BUFx4 to BUFx12 sized on M5, eight
clock gates, six BUFx4 ahead of the ``clk_div2`` tree and three of the
builder's four delay buffers ahead of the ungated registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, without taps and fill
     - 19,920
   * - cell area
     - 2,897.5 um2, 55.0% of the core
   * - delay cells, window and coefficient inputs
     - 388 and 107
   * - power at TT on the bench's workload
     - 13.5 mW (clock 2.5)
   * - static drop, fed over the M6 pins
     - 2.8 mV, 0.40% against 0.5%
   * - wire
     - 101,249 um, 209,654 vias

The views are ``deveron_lane.lef``, ``deveron_lane_slow.lib`` and
``deveron_lane_fast.lib`` in the lane's results folder, where
``signoff/deveron_tr.toml`` names them. Each Liberty view is written in a
session with its corner alone, from the flow's constraints without the
driving cell on the clock pins. A ``clk_div2`` to ``sym_o[0]`` arc reads
443 ps at SS and 226 ps at FF.

Run time
--------

At 8 threads on the shared machine (load 10 to 11 of 15 cores):

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan and placement, with the flow checks
     - about 7:50
   * - resize and detailed placement (3_4, 3_5)
     - 0:53
   * - clock tree, clock steps and repair (4_1)
     - 4:21
   * - global route, repair and window cells (5_1)
     - 3:38
   * - detailed route (5_2)
     - 30:00
   * - fill cells, ECO swaps, final report and GDS
     - 5:02
   * - views, both corners
     - 0:40
   * - sign-off, whole
     - 8:52

Not checked
-----------

The window inputs keep 1.2 ps of setup and 3.4 ps of hold, which is all
that their budget leaves: at SS both checks lose about 34 ps to the tree's
5% derates, and the hold check 17 ps at FF. A minimum input delay of the
broadcast register's clock to output (about 40 ps at FF) would give them
room and save the 388 delay cells. The routed ECO that moves cells does not
work, so a later fix that needs new cells must go back to the clock tree
stage. Flat timing across the lane boundary, the views against the
layout, and the top's use of them are not checked here.
