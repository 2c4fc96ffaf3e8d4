top-53: M7 straps out of the gaps, narrow rail stacks, east pins clear of the rails, port leaves to the mean
=============================================================================================================

Run top-53 ran the flow of COMMIT from synthesis, on the same machine and
build folder as top-52: ``make top-place``, ``make top-cts``,
``make top-repair``, ``make top-grt``, then ``make signoff``, which
found the lane built and went on from the detailed route. Synthesis,
placement, tree and repair ran at six threads, the global route and the
detailed route at twelve. The synthesized netlist is top-52's, byte for
byte.

It answers the metal width and spacing faults that ``make metal-check``
found in top-52's GDS (207 markers) and the figures that top-52 lost
against runs top-44 and top-49. The changes (commit messages of 639ef77
and COMMIT):

* M7 straps at a pitch of 10.44 um (a tenth of the column pitch) and an
  offset of 4.17 um, so that they stand alike in every column and each at
  least 0.75 um from every 3 um gap between a lane and a macro. In
  top-52 (10.272 um, 2.3 um) straps stood in three gaps, a VDD strap in
  column 1's east gap among them, and 260 of the global route's 295
  overflow were steps on M6 into lanes S1 and A1 just inside their edges,
  which the detailed route followed into the lanes' obstruction.
* The stacks from the rails to the M7 straps are two cuts wide from V2 to
  V4 (``-max_columns 2``): their fill on M3 to M5 is about 0.1 um wide in
  place of the strap's 0.52 um. The route of top-52 left 228 M3 shorts
  between signals and these stacks in the spine's south end.
* The east edge's ``sym_data_o`` and ``sym_count_o`` pins stand on M4 and
  M6 tracks at least 120 nm from a VDD rail's centre line. In top-52 every
  one of the 72 pins with a routing violation stood within 104 nm of one,
  and none of the 159 at 108 nm or more.
* The tree's level padding pads the port registers' leaves to the ``clk``
  mean, and the other registers on those leaves to the 90th percentile,
  each group on a chain of its own; top-52 left those leaves as they stood
  (``u_smp.valid`` and five ``u_hist.newer`` registers about 145 ps before
  the port registers' mean, ``u_phase.sym_idx[13]`` on the same leaf).
* Each macro's clock buffer stands beside its tap's driver, so that the
  tap's net takes only its input pin, and moving up the tree leaves it
  there. In top-52 it stood by the macro and hung up to 89 um of wire on
  the tap's net: on ``u_coef2``'s word registers' load-enable gate net,
  which made them the latest ``clk`` registers (876.3 ps at SS in flat
  timing).
* The shift session at FF after the global route puts BUFx2 cells on
  ``rst_n``'s net to the reset synchronizer until removal there is 8 ps
  over (top-52: -23.8 ps at FF at sign-off, recovery at SS +87.9 ps).
* The detailed route runs thirteen passes, not ten.

Trials on the way
-----------------

* Trial top-53a: M7 straps at 10.152 um and 3.76 um, which clear column
  1's gaps but put a pair in column 2's west gap and both of column 1's
  lanes' edge straps 0.2 to 1.8 um inside the lanes. Its global route, on
  this run's placement and tree, ended at 405 overflow (316 on M6), 232 of
  it at x 180 to 190 um, where the steps into lane S1 and A1 reached up to
  5 um inside their east edge. The run went back to the floorplan with the
  straps above.
* Trial top-53p: the region placement of the hub, the pilot buffer, the
  compactor, the north strip and the banks at a target density of 0.50
  (the placer raised it to 0.51 to 0.53) in place of 0.60, from the same
  placement of the whole die. In the spine's 5 um bins at x 160 to
  180 um, those at y 25 to 30 um went from 1.03 to 1.05 to 0.77 to 1.06,
  those at y 20 to 25 um from 0.54 to 1.02 to 0.59 to 0.83, and the
  spine's lowest 4 um filled (from 0.07 to 0.43 to 0.23 to 0.56 in 26 um
  slices); the regions' wire length rose 1.4%. The band under row S,
  where top-52's route failed, stayed as full, and the trial was not
  taken.
