top-44: the design repair after the global route, and what the routed top-43 showed
=====================================================================================

Run top-44 took run top-43's global route again (trial top-42g's route of
the flow at 8d43140, 1,528 overflow; ``runs/top-39.rst``) in ``build/``,
with its placement, tree and repair, and went on from it:

1. The repair after the global route as it stood at 92d9cb3 (``make
   top-grt-repair``, 8 minutes): four sessions, setup at SS, hold at FF in
   function, both again, each setup session headed by a design repair on
   the router's parasitics. The shift mode's hold session that d16614b
   adds came after the route had started, and is not in this run.
2. The detailed route at twelve threads, as ``make signoff`` runs it,
   bounded at seven passes for the session's time
   (``DETAILED_ROUTE_END_ITERATION=6`` on the command line; the flow's own
   bound is ten passes).
3. ``make signoff`` on d16614b: the lane's abstract unchanged from its
   stamps, the lane's sign-off again, the ECO stage, fill, final report,
   GDS, the top's views, the top's sign-off and the project's own checks.

The global route itself was not run again. ``groute.tcl``, which the flow
counts among its inputs, changed after it at fefedb9 in what the repair
sessions read, not in what the route does, so its database was dated anew
by hand before the repair; a restart that began to route it again was
stopped after a minute, and overwrote the route's own log in ``build/``
(the log of trial top-42g's route stands in the trial's own log, and its
congestion report is intact).

Repair after the global route
-----------------------------

Read with the router's parasitics at SS (setup, slew) and FF (hold), with
the flow's constraints (``grt_repair.tcl``). Slew counts are pins over
their limit at SS as OpenSTA reads them in the session.

.. list-table::
   :header-rows: 1

   * - session
     - setup at SS
     - hold
     - slew
     - cells
   * - before
     - -318.7 ps (TNS -31,675.9 ps)
     - -10.8 ps at SS
     - 703
     - 48,430
   * - 1, design repair
     - -129.4 ps (TNS -20,060.0 ps)
     -
     - 204
     - 48,630
   * - 1, setup
     - -11.9 ps (TNS -44.7 ps); 661 nets within 30 ps written to the guard
     - -10.0 ps at SS
     - 175
     - 48,705
   * - 2, hold at FF
     - +169.0 ps at FF
     - -23.6 to +0.2 ps at FF
     - 18 at FF
     - 48,753
   * - 3, design repair and setup
     - -54.0 ps before, -4.8 ps after (TNS -8.4 ps)
     - +9.5 ps at SS
     - 174
     - 48,759
   * - 4, hold at FF
     - +169.0 ps at FF
     - +0.2 ps at FF, nothing to mend
     - 18 at FF
     - 48,759

Without the design repair (run top-43's flow, the same four sessions on a
copy of the same route): setup at SS -8.8 ps, hold at FF +0.6 ps, 48,568
cells; the slew was not counted. Among the 703 pins over the limit at SS
before the repair were column 1's and column 2's window drivers:
``u_bcast1/_719_``, an INVx2, drives window bit 437 to lanes 0, 3 and 6,
from y 32 to 224 um (600.7 ps at SS), and in run top-43 the INVx2
``u_bcast1/_427_`` reached lane 3's pin with a 1,116 ps edge (below).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
   * - 1
     - 46,395
     - 29.7
   * - 2
     - 18,365
     - 34.9
   * - 3
     - 16,775
     - 19.2
   * - 4
     - 8,336
     - 24.6
   * - 5
     - 6,631
     - 16.4
   * - 6
     - 5,581
     - 13.6
   * - 7
     - 5,009
     - 14.5

The route took 2 hours 33 minutes with its pin access, and 1,012,358 um of
wire (run top-43: 5,415 violations after five passes at fourteen threads).

ECO on the routed top
---------------------

``make top-eco`` (``eco.tcl``), read with its extraction:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - hold guard, func and shift, FF
     - hold -24.7 ps (TNS -265.4 ps in func, -1,464.0 ps in shift)
     - 4,174 and 5,111 cells within 20 ps of failing hold
   * - setup, func, SS
     - -98.7 ps, TNS -4,755.5 ps (165 endpoints)
     - -98.8 ps, TNS -1,133.6 ps: 295 swaps, 30 endpoints failing
   * - hold, func, FF
     - -24.7 ps, TNS -265.3 ps (36 endpoints)
     - -24.7 ps, TNS -228.6 ps: 11 swaps, 34 failing
   * - hold, shift, FF
     - -24.7 ps, TNS -1,436.6 ps (259 endpoints)
     - -24.7 ps, TNS -718.5 ps: 231 swaps, 200 failing
   * - hold, func and shift, SS
     - +18.4 and +21.9 ps
     - unchanged

Sign-off
--------

``signoff run signoff/deveron_tr.toml`` in ``make signoff`` on d16614b:
SIGNOFF OPEN, 22 checks passed; open, each under its pending row: rtl,
routing, drc, lvs, slack, clocks, electrical. The lane's sign-off in the
same run: SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - run top-44
     - run top-43
   * - setup at SS
     - -98.8 ps, 28 of 24,267 endpoints, -1.13 ns in all
     - -90.9 ps, 21 endpoints, -0.99 ns
   * - setup at TT, FF
     - +69.2 ps, +119.8 ps
     - +59.6 ps, +110.8 ps
   * - hold at SS, TT, FF (func)
     - +18.4 ps; -6.9 ps (2 endpoints); -24.7 ps (28, -0.18 ns in all)
     - +16.2 ps; -8.8 ps (3); -28.6 ps (137, -0.85 ns)
   * - output hold at FF
     - -14.9 ps at ``scan_out[3]`` in func (6 ports), -9.2 ps in shift
       (172 ports, ``sym_data_o[17]`` the worst)
     - -18.0 ps (6 ports in func, 131 in shift)
   * - port skew at SS (clk)
     - 130.4 ps, ``u_clk.cnt[1]`` at 532.8 ps, mean 663.2 ps
     - 127.1 ps
   * - clock slew at TT
     - 110.0 ps at ``u_coef3/word_a[51]``, 28 pins
     - 182.6 ps at ``u_coef7/bank``, 28 pins
   * - slew, capacitance
     - 900 pins at SS, 149 at TT, 135 at FF; 1 pin at FF
       (``u_det/_11416_``, 23.6 fF against 23.0 fF)
     - 1,269 at SS, 266 at TT, 181 at FF; 1 pin at every corner
   * - router violations, lvs shorts, drc markers
     - 5,006 (1,781 shorts), 90, 324
     - 5,373 (1,832 shorts), 110, 412
   * - IR drop, VDD and VSS (estimates)
     - 1.03%, 1.99%
     - 1.03%, 1.93%
   * - power at TT, workload (estimate: the macros' Liberty power)
     - 251.3 mW
     - 251.4 mW

The worst setup path is the same ``clk`` to ``clk_div4`` crossing as in
run top-43 (``u_pilot.taken[0]`` into ``u_det/count[8]``). The design
repair took the slew count down by 29% at SS, not to zero: the worst pins
left are window drivers of columns 1 and 2 (``u_bcast1/_661_``,
575.8 ps) and the detector's. The shift mode's output hold stayed short,
since this route had no shift session after the global route (d16614b
adds it). Hold at FF now fails on 28 endpoints, against 137; the seven paths
that sign-off's report lists are lane A2's bank (``u_coef4/part_data[12]``
into ``word_a[124]``, ``[108]`` and ``[109]``), the ports ``scan_out[3]``
and ``[2]`` and two detector registers (-1.7 and -1.2 ps); the other 21
were not read.

What run top-43's routed top showed
-----------------------------------

Read after run top-43 was recorded, on its final netlist and parasitics in
``build/`` (scratch scripts, not in the repository):

* The window path that flat timing read at -187.1 ps at SS and the top's
  sign-off at -20.8 ps (``u_bcast1/window_o[345]`` into lane 3's
  ``window_q[345]``): in flat timing the bank's INVx2 drives 84.7 fF, the
  wire to lane 3's input takes 357.9 ps, the edge at the lane's input
  buffer is 1,116.3 ps, and that buffer then takes 178.2 ps. The lane's
  timing view holds one scalar setup and hold value per input pin
  (``bcast_i[345]``: setup -152.2 ps, hold 185.3 ps at SS), so the top's
  sign-off, which reads the lane as that view, does not see the input
  edge's effect inside the lane. The difference is the view's, and the
  cause is the slew: the design repair after the global route is for it.
  The same path had its launch register at 730.7 ps and its capture
  register at 520.7 ps.
* The routing violations against the cell density in 10 um bins (the
  standard cells' area in each bin of the global route's database, against
  sign-off's list of violations): bins at 85% or more held 84.8 violations
  each (18 bins, 1,526 violations), bins under 85% between 10 and 17
  each. The dense bins lie along the top of the spine under row S (x 110
  to 270 um, y 20 to 30 um, 75 to 98%) and in the north strip beside lane
  B0's and B2's banks (y 310 to 320 um, up to 99%). In the spine bin
  x 160 to 195 um, y 15 to 30 um stand 453 buffers of the design repair
  (``wire*`` and ``load_slew*``, most of them BUFx16f) on the phase
  controller's high-fanout nets, with the hub's registers, which the
  placer draws up toward the lanes' window pins. The busiest bin, the
  notch's northeast corner (x 100 to 110 um, y 120 to 130 um, 1,621
  violations), holds 12% cells: there the cause is the routes that turn
  there, not the cells.
* The clock pins over the slew limit: clock nets that the tree's gate moves
  (``clock.tcl``, gated branches) hang on nets far from them, which the
  clock net repair buffers along their length, so the last buffer drives a
  group far away: one net drove lane A0's bank's load-enable gates in the
  upper channel and lane B0's bank's in the north strip 95 um above,
  another ``u_coef7/bank`` 110 um from its buffer (186.4 ps at SS routed;
  182.6 ps at TT in sign-off).
* The port registers' skew: ``u_clk.cnt`` drives both the port
  ``div_phase_o`` and the divided clocks' gate enables, among them those of
  the far lanes' gate pairs, whose setup slack was +33.1 ps at SS routed
  (lane 7), and the compactor's outputs (+32.5 ps). The clock unit's
  registers stand at 567.8 to 575.0 ps at SS, about 90 ps before the port
  registers' mean, and delaying them that much would miss those paths, so
  the port check needs a copy of the counter for the port (an RTL change)
  or another route to the gate enables; neither was made.

Trials that did not help
------------------------

* A setup margin in the repair after the global route (scratch, the four
  sessions on trial top-42g's route, before the design repair): with
  40 ps, setup at SS ended at -16.1 ps (TNS -36.6 ps) against -8.8 ps
  without, hold at FF +0.6 ps; with 80 ps, -19.2 ps, hold at SS -5.3 ps.
  The worst path is the ``clk`` to ``clk_div4`` crossing, whose clock skew
  the margin cannot move.
* Sharp clock edges (trial top-44a, the tree of this placement again at
  three threads with a scratch copy of ``clock.tcl``): each clock net with
  a sink over 60 ps at SS got a buffer at every group of sinks more than
  20 um from its driver. After the gate moves, 25 nets took 33 buffers and
  the pins over 60 ps at SS fell from 111 to 2, but the gated registers
  came later and the rest of the tree followed them: the clk registers'
  mean before the leaf padding rose from 548.2 to 584.4 ps and the 90th
  percentile that the padding aims at from 615.2 to 664.1 ps (with the
  buffers inside each of the two rounds of gate moves: 599.7 and
  707.6 ps). The trial was stopped before its repair; ``clock.tcl`` is
  unchanged.
* Spreading the placed top again (scratch, on this run's placement):
  ``global_placement -incremental`` skips a design whose cells are all
  placed, and a placement from the current positions
  (``-skip_initial_place``, density 0.6) took setup at SS at placement
  parasitics from -13.0 ps to -1,612.6 ps.

Trials top-44b and top-44c: regional branches of the register tree
------------------------------------------------------------------

Read on run top-43's tree at placement parasitics (scratch), the clk
registers by place: lane B0's bank in the north strip at 720 ps on the
mean at SS (latest 745 ps), lane B1's 686 ps, the channels' banks 651 to
696 ps, the spine's units 643 to 657 ps, the clock unit's own at 522 ps.
The leaf padding aims every leaf at the 90th percentile, so the late tail
sets the whole top. Trial top-44b (this placement, the tree and the repair
again at three threads, scratch copies of ``tree.tcl`` and ``clock.tcl``)
moved every clk sink outside the spine (140 in the lower channel, 46 in
the upper, 111 in the north strip, most of them load-enable gates) onto a
copy of the clk branch's gate in each band, each fed from the clk port by
a trunk of two or three LVT buffers, as the lanes' gate pairs are. Trial
top-44c also gave the north strip's 369 ``clk_div4`` sinks (the detector's)
a copy of the divider's ``clk_div4`` gate on the same trunk.

.. list-table::
   :header-rows: 1

   * - measure, SS, placement parasitics
     - run top-43's tree
     - top-44b
     - top-44c
   * - clk mean before the leaf padding
     - 548.2 ps
     - 515.2 ps
     - 521.3 ps
   * - padding aim (clk's 90th percentile)
     - 615.2 ps
     - 580.1 ps
     - 553.3 ps
   * - delay buffers of the leaf padding
     - 1,871
     - 836
     - 530
   * - after the balance: clk, clk_div2, clk_div4 means
     - 610.7, 591.7, 614.7 ps
     - 564.8, 576.0, 645.1 ps
     - 539.1, 524.6, 629.2 ps
   * - setup at SS after the repair
     - -7.8 ps (TNS -29.3 ps)
     - -35.0 ps (TNS -85.5 ps)
     - -112.4 ps (TNS -648.0 ps)
   * - hold at FF after the repair
     - +10.0 ps
     - +10.0 ps
     - +10.1 ps
   * - cells
     - 48,430
     - 46,497
     - 45,677

The bands bring the top's clk registers 46 to 72 ps earlier and take
1,000 to 1,300 delay buffers out, so that they stand at the lanes'
registers (the lanes' pins at 275 to 314 ps, their registers near 575 ps
with the lane's own 296.5 ps). But ``clk_div4`` then stands 80 to 90 ps
after ``clk``: the balance session moves only the divider's own gate, and
had 0 (top-44b) or 5 (top-44c) delay buffers to take back. In top-44b the
worst path after the repair ran from the detector's ``request`` (its
``clk_div4`` clock at 694.8 ps) into a load-enable gate of the hub that
the gate moves had put high on the tree (its clock at 410.2 ps), -35.0 ps.
The balance session has to reach the copies and the load-enable gates'
moves have to count them before the bands can go in; neither trial was
routed, and ``tree.tcl`` and ``clock.tcl`` are unchanged.
