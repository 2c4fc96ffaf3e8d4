top-43: the top routed after a repair at the global route, and an ECO of flavour swaps
=======================================================================================

Run top-43 took trial top-42g's global route (``runs/top-39.rst``: the
placement, tree and repair of the flow at 8d43140, the global route at
eight threads, 1,528 overflow) in ``build/``, and went on from it:

1. The repair after the global route as it stood at d3562bf: one session,
   setup at SS alone with the router's parasitics, and the changed nets
   routed again incrementally (``make top-grt-repair``, 2 minutes). The
   flow at fefedb9 runs four sessions there (setup at SS, hold at FF, both
   again); this run had only the first.
2. The detailed route at fourteen threads, bounded at five passes for the
   session's time (``DETAILED_ROUTE_END_ITERATION=4`` on the command line;
   the flow's own bound is ten passes at twelve threads).
3. ``make signoff`` on 9f7a4db: the lane's abstract unchanged from its
   stamps, the lane's sign-off again, the ECO stage on the routed top
   (``make top-eco``, first run here), fill, final report, GDS, the top's
   views, the top's sign-off and the project's own checks.

A first try of the detailed route, with the flow before the repair at the
global route, was stopped in its third pass, since that route read
-318.7 ps of setup at SS (below).

Repair after the global route
-----------------------------

Read with the router's parasitics, at SS alone, with the flow's
constraints (``grt_repair.tcl``):

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS at SS
     - setup TNS at SS
     - hold WNS at SS
     - cells
   * - trial top-42g, as routed
     - -318.7 ps
     - -31,675.9 ps
     - -10.8 ps
     - 48,430
   * - after the setup session (this run)
     - -17.4 ps
     - -51.6 ps
     - -10.8 ps
     - 48,510 (80 buffers, 66 resized, 51 pin swaps)

The same sessions in a scratch folder on a copy of that route, on to the
four of fefedb9: hold at FF -28.0 ps (TNS -585.3 ps) before the first hold
session and -3.9 ps after it (51 hold buffers), which took setup at SS to
-54.7 ps; after a second setup session and a second hold session, setup
at SS -8.8 ps, hold at FF +0.6 ps and at SS +12.5 ps, 48,568 cells. That
database was not routed in detail.

On trial top-41b's global route (the flow before the balance step), the
setup session took setup at SS from -214.9 ps (TNS -18,011.7 ps) to
-105.0 ps (TNS -1,686.8 ps); the worst paths left there were the
compactor's drop count.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
   * - 1
     - 38,054
     - 29.2
   * - 2
     - 15,811
     - 30.3
   * - 3
     - 14,404
     - 15.7
   * - 4
     - 6,876
     - 16.5
   * - 5
     - 5,415
     - 15.3

The route took 1 hour 54 minutes with its pin access (runs top-36 and
top-38: 8,218 and 6,568 violations after ten passes).

ECO on the routed top
---------------------

``make top-eco`` (``eco.tcl``): the routed database extracted once, then
sessions of one corner and one mode, each swapping cells between their
RVT, LVT and SLVT twins so that no wire changes. Read with that extraction:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - hold guard, func, FF
     - hold -28.6 ps, TNS -1,099.8 ps
     - 4,721 cells within 20 ps of failing hold
   * - hold guard, shift, FF
     - hold -28.6 ps, TNS -1,977.3 ps
     - 5,581 cells in all
   * - setup, func, SS
     - setup -97.9 ps, TNS -3,251.0 ps (127 endpoints)
     - -90.9 ps, TNS -990.6 ps: 207 swaps to faster twins, 18 endpoints
       still failing
   * - hold, func, FF
     - hold -28.6 ps, TNS -1,099.8 ps (154 endpoints)
     - -28.6 ps, TNS -906.4 ps: 37 swaps, 143 endpoints still failing
   * - hold, shift, FF
     - hold -28.6 ps, TNS -1,793.9 ps (351 endpoints)
     - -28.6 ps, TNS -1,189.6 ps: 210 swaps, 269 still failing
   * - hold, func, SS
     - hold +5.1 ps
     - unchanged
   * - hold, shift, SS
     - hold -2.0 ps (1 endpoint)
     - +16.2 ps: 1 swap

The swaps take back TNS but not the worst endpoints: on a path that fails
hold the cells are mostly RVT already, or stand in the setup guard, and on
one that fails setup most stand in the hold guard (4,721 cells at FF in
function). Hold at FF needs buffers, which need the detailed router again
(on the lane it swept the whole block, ``eco.tcl``); the hold sessions at
the global route (fefedb9) are there to leave the routed top little to mend.

Sign-off
--------

``signoff run signoff/deveron_tr.toml`` in ``make signoff`` on 9f7a4db:
SIGNOFF OPEN, 22 checks passed (lock, design, bench, coverage, mutants,
gatesim, size, equiv, structure, crossings, placement, macros, grid,
power, ir, corners, parasitics, sdc, constrained, exceptions, levels,
goals); open, each under its pending row: rtl, routing, drc, lvs, slack,
clocks, electrical. The lane's sign-off in the same run: SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - run top-43
     - run top-36
   * - setup at SS
     - -90.9 ps, 21 of 24,267 endpoints, -0.99 ns in all
     - -238.9 ps, 317 endpoints
   * - setup at TT, FF
     - +59.6 ps, +110.8 ps
     - met
   * - hold at SS, TT, FF (func)
     - +16.2 ps; -8.8 ps (3 endpoints); -28.6 ps (137, -0.85 ns in all)
     - -30.9 ps; -43.7 ps; -57.2 ps (422)
   * - output hold at FF
     - -18.0 ps at ``scan_out[3]`` (6 ports in func, 131 in shift)
     -
   * - port skew at SS (clk)
     - 127.1 ps, ``u_clk.cnt[1]`` the earliest at 536.4 ps, mean 663.5 ps
     - 168.5 ps
   * - clock slew at TT
     - 182.6 ps at ``u_coef7/bank``, 28 pins
     - 131.6 ps, 34 pins
   * - slew, capacitance at SS
     - 1,269 pins, 1 pin
     - 1,697, 11
   * - router violations, lvs shorts, drc markers
     - 5,373 (1,832 shorts), 110, 412
     - 8,218, 120, 658
   * - IR drop, VDD and VSS (estimates)
     - 1.03%, 1.93%
     - 1.08%, 1.61%
   * - SLVT share (``check_top``)
     - 13.4% of 46,936 cells
     - 12.9%
   * - power at TT, workload (estimate: the macros' Liberty power)
     - 251.4 mW, 238.8 mW of it in the macros
     -

The worst setup path is a ``clk`` to ``clk_div4`` crossing,
``u_pilot.taken[0]`` into ``u_det/count[8]``: its launch register's clock
stands at 737.2 ps at SS, behind four of the tree's level buffers, and the
capture register's at 582.4 ps, and the data path takes 693.7 ps. Read on
the global route after the setup session, with the router's parasitics,
the same path had +0.2 ps (-1.3 ps after the four sessions of fefedb9),
with the clocks at 697.0 and 591.6 ps and the data path at 652.5 ps: the
route added 50 ps to the skew between the two registers and 41 ps to the
path. The routing violations lie at the notch's northeast
corner (1,651 within x 95 to 115 um, y 120 to 140 um), at the lower
channel's east end (1,167 within x 160 to 195 um, y below 35 um), in the
north strip (732 above y 300 um) and elsewhere (1,823).

The rtl check's random comparison differed on ``u_lane7/bcast_i`` in cycle
0 of all 64 runs, as in every run since top-24: its ``tool:`` row stands.

Flat timing
-----------

``make flat-timing`` on the final netlists and sign-off's parasitics of both
levels (the top with its eight lanes), in ``make signoff``; at SS in
function:

* ``clk`` at the lanes' flops 586.3 to 713.1 ps (mean 635.6 ps) against
  600 ps; ``clk_div2`` at the lanes 604.3 to 688.1 ps and ``clk_div4`` at
  the top 658.4 to 746.5 ps, against 710 ps.
* Skew within ``clk`` 255.5 ps (the clock unit's ring reset copy at
  567.8 ps, ``u_coef5/word_a[99]`` at 823.3 ps), within ``ring_clk``
  147.9 ps, within ``clk_div2`` 83.8 ps and ``clk_div4`` 88.1 ps; at
  crossing pairs up to +113.5 ps from ``clk`` into ``clk_div2`` and
  +170.2 ps into ``clk_div4``, both from the clock unit's reset
  synchronizer.
* Setup from ``clk`` to ``clk`` -187.1 ps, ``u_bcast1/window_o[345]`` into
  lane 3's ``window_q[345]``, which the top's sign-off, reading the lane's
  timing view, reports at -20.8 ps; the difference was not traced.
* At FF, hold from ``clk`` to ``clk`` -48.0 ps from the port
  ``smp_data_i[118]`` into ``u_smp.row[118]``, -2.7 ps into ``clk_div2``
  and -6.5 ps within ``clk_div4``.

The fail test (a lane's output registers' clock 400 ps late) failed as it
must. The clock-pair table is ``doc/clock_pairs.rst``.
