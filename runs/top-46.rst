top-46 to top-48: the flow from an empty build folder to the top's global route
===============================================================================

Run top-46 ran the flow at 0e2fc52 on a new machine, in an empty
``build/``: ``make lane-abstract``, the lane's sign-off (``signoff run
signoff/deveron_lane.toml -j 3 --record``, as ``make signoff`` runs it),
then ``make top-cts``, ``make top-repair`` and ``make top-grt``: the top
from its synthesis to the global route and the five repair sessions after
it. It was not routed in detail. The detailed route of trial top-45r that
``runs/top-45.rst`` names was lost with the machine before it ended, and
its passes were not recorded beyond the second.

Times
-----

* The lane, synthesis to its three timing views: 28 minutes at eight
  threads. Its sign-off: SIGNOFF PASS, 26 items passed, and the figures
  that it wrote to ``runs/signoff.csv`` are those already there, to the
  last digit (18,550 cells, setup +8.5 ps, hold +1.8 ps).
* The top, synthesis to the end of the repair after the global route:
  about 55 minutes, of which the global route took 16 minutes 17 seconds
  at twelve threads with its 30 passes.

Global route
------------

Overflow 110, 96 of it on M6: trial top-45r's figures to the unit, layer by
layer, so the flow as committed (the drivers and window registers moved at
the end of ``placed.tcl``, not after the repair as in the trial) gives the
same route. The repair sessions after it also match top-45r's: setup at SS
-233.1 ps before and -1.6 ps after (TNS -4.0 ps), hold at FF +0.2 ps in
function and in shift, 115 pins over the slew limit at SS, 48,745 cells.

The report's 105 boxes, by place (scratch scripts on the report and the
route's guides, not in the repository):

* 73 over the east edges of lanes A0 (30) and B0 (43), at x 80.4 to
  83.8 um, where no horizontal layer is free. The nets are column 0's
  window bits, north and channel ones alike, lanes A0's and B0's banks'
  write data into their east macros, repair wires from the lower channel
  at x 104.6 um to column 0's upper channel, and column 0's lane outputs.
  They are routes that enter column 0 from the east and find the upper
  channel and the north strip full at its edge (below), so they drop or
  climb on M7 over the lane and step onto the lane's edge. The write data
  among them start from drivers that the legalization left west of their
  columns: ``u_coef5/_630_``, which drives ``wd_in[47]`` of lane B0's east
  macro at x 86.7 um, stands at x 79.7 um in the north strip, as in trial
  top-45r, and ``u_coef5/_468_`` at 78.7 um. ``placed.tcl`` spreads such
  gates over the macro's column, its 3 um gap included, at their own
  heights; where that height lies in a crowded strip or channel, the
  detailed placement after it moves them out again: 347 stood outside
  their columns, the furthest 7.8 um away (read on this run's
  ``3_5_place_dp.odb``).
* 17 over the east edges of lanes S2, A2 and B2, on ``coef_b``, the
  macros' read bits into the lanes, two in a gcell's height. The global
  router's cells are 0.57 um wide from the die's origin; column 2's lanes
  end at 292.416 um, 6 nm past the boundary at 292.410 um, where columns 0
  and 1 end 126 and 36 nm short of one. With the cell east of the
  boundary counted as blocked too, one of the two pins of a cell is left
  without a track: ``coef_b[910]`` runs straight across the gap on M4 and
  ``coef_b[911]``, beside it, climbs M7 over lane B2 and comes back.
* 15 elsewhere: lanes S1's and A1's edges, the channels, the north strip.

Where the global route's guides cross x = 82 um, just inside column 0
(``scripts/channel_tracks.py`` with that cut added):

.. list-table::
   :header-rows: 1

   * - band
     - M2
     - M4
     - M6
     - all
   * - upper channel
     - 150 of 304
     - 206 of 247
     - 134 of 185
     - 490 of 736 (67%)
   * - north strip
     - 232 of 310
     - 195 of 252
     - 130 of 189
     - 557 of 751 (74%)

Against the tracks that the router counts (M2 at 0.65, M4 and M6 at 0.85
of them) M4 in the upper channel is at 98% and M2 in the north strip at
115%. By name, 242 of the strip's nets are the frame detector's own, which
stands over the strip's whole width, 187 are column 0's window and about
120 belong to lanes A0's and B0's banks.

Trials on run top-46
--------------------

Each in a folder of its own, from this run's databases:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - note
   * - top-46a
     - the detector's region starts at x 86.6 um, over column 0's east
       macro, instead of the die's west edge; from the placement
     - 132
     - over A0's and B0's east edges 73 to 14, but 17 over S1's east edge
       and 7 in the lower channel beside A1; setup at SS after the tree's
       repair -10.9 ps
   * - top-46b
     - as 46a from x 104.4 um, the east edge of column 0's tile
     - 123
     - 23 over A0's and B0's east edges, 23 over S1's; setup at SS after
       the tree's repair -6.4 ps
   * - top-46c
     - column 2's lanes moved one site (54 nm) west on this run's tree,
       by hand, global route only
     - 147 (M7 55)
     - the 17 at column 2's east edges are gone; the move left the lanes'
       pins off the tracks that ``place_macro`` puts them on, and the M7
       overflow that it brought was not located in the report

Run top-47: column 2's tile off the router's cell boundary (2262354)
--------------------------------------------------------------------

``macros.tcl`` now moves a column's tile, its lanes and macros, west a
placement site at a time while its lanes' east edges end less than
0.1 um past a global-route cell boundary, and ``place_macro`` puts the
pins on their tracks as before. Column 2 moved 54 nm: its lanes end at
292.368 um, 42 nm short of the boundary, and the gap between columns 1
and 2 is 0.946 um. The floorplan check allows a column up to four sites
west of its place on the pitch (it passed on run top-48's tree, and
failed, as it must, with column 2's tile moved six sites by hand).

Run top-47 ran the flow with that change in ``build/`` from the macro
placement (``make top-cts``, ``make top-repair``, ``make top-grt``; the
synthesis and the floorplan's first step were run top-46's). Global route
226 (M6 207): none over column 2's east edges, but 167 over A0's and
B0's (123 and 44). The floorplan moved by 54 nm, the whole top was placed
anew, and where the guides cross x = 82 um the upper channel carried 572
nets and the strip 640 (534 and 628 in top-46). Column 0's entrance
stands so near its tracks that the placement's changes alone moved its
overflow from 73 to 167. After the repair sessions: setup at SS
-97.1 ps (TNS -511.8 ps; -482.5 ps before them), hold at FF 0.0 ps in
function and shift, 130 pins over the slew limit at SS, 48,487 cells.

Trial top-47c, on top-47's floorplan, put the macros' data drivers over
the macro alone instead of the macro and its pin-side gap, so that the
legalization could not push them over the lane's edge: 1,440 gates moved,
setup at SS after the tree's repair -55.1 ps, overflow 172 (122 over A0's
and B0's east edges). Not taken.

Run top-48: the detector out of column 0's strip (f3980f1)
-----------------------------------------------------------

``regions.tcl`` now starts the detector's and the ring node's region at
column 0's east macro (x 86.616 um) instead of the die's west edge; the
box is 226 um wide for the same 1,106 um2 of cells. Run top-48 is the
flow with both changes, run on top-47's floorplan and pin placement in a
folder of its own at the flow's thread counts (six, twelve for the global
route), with ``placed.tcl`` read from a copy of the flow that f3980f1
carries unchanged but for comments.

Global route::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              480125        164243           34.21%             1 /  0 /  4
  M3              687817        261051           37.95%             0 /  2 /  6
  M4              639287        275001           43.02%             1 /  0 / 12
  M5              832713        315338           37.87%             1 /  1 /  6
  M6              866623        159342           18.39%             3 /  0 / 61
  M7             2085029        548304           26.30%             1 /  2 /  6
  Total          5591594       1723279           30.82%             7 /  5 / 95

The report's 72 boxes: 13 over A0's and B0's east edges, none over column
2's east edges; 17 over lane S1's east edge and 5 in the lower channel
beside A1 (repair wires, column 1's lane outputs and A1's bank), 17 over
column 1's west macro in row A and A1's west edge (the banks' repair
wires, column 0's north window bits where they climb, the detector's
wires to the hub) and the rest scattered. Where the guides cross x = 82 um
the strip now carries 295 nets on 751 tracks (39%, 557 in top-46) and the
upper channel 479 (65%). Channel track use is at most 65% in any band and
cut (``make top-channel-tracks`` with x 82 um added).

Timing: setup at SS after the tree's repair -65.6 ps (TNS -333.4 ps), on
the path from chain 39's last register, ``u_coef5/word_a[18]`` in lane
B0's bank, to ``scan_out[39]`` under the function mode's output budget,
where top-46 had +0.3 ps. At the global route, before its repair,
-600.1 ps, from ``u_phase.lane_offset[20]`` into lane B0's ``offset_i[0]``
through one BUFx16f driving 131.7 fF from the hub to the lane; the
design repair left it, the timing repair took it. After the five
sessions: setup at SS -71.7 ps (TNS -151.3 ps), hold at FF +0.1 ps in
function and +0.4 ps in shift, 157 pins over the slew limit at SS,
47,305 cells. A reading of the last database with the router's
parasitics by a scratch script, outside the sessions, gave -187.7 ps at
SS on the enable of a clock gate in lane A0's bank (``u_coef2/_651_``)
and ``scan_out[39]`` at -71.7 ps; why it differs from the session's
figure was not traced.

What is left
------------

Over column 1's west macro in row A and in the lower channel at its
west end, the nets of run top-48's boxes are mostly repair wires that
hop to the lower channel at x 104 to 113 um and come back: lane A0's
bank writes its east macro (``u_coef2/u_ram_b``, x 86.7 to 103.4 um,
y 128.5 to 212.5 um) from the upper channel, the macro's pins run down
its west edge to y 128.5 um, and the macro stands on the notch, so the
nearest rows to its lower pins lie east of the notch. ``wd_in[119]`` at
y 139.0 um, for one, is driven from the upper channel through a buffer
at (106.0, 126.4) um. Repair wires of lane B0's bank and of other nets
into column 0's upper channel, the detector's wires to the hub, and
column 0's north window bits, which climb there by design, share the
place.

Trial top-48e, on top-47's floorplan with the flow at f3980f1, took the
gates that drive a macro's pin from the notch's height to the macro's
north end, so that lane A0's bank drives its notch-side macros from the
upper channel (12 gates moved so): setup at SS after the tree's repair
-9.8 ps (top-48: -65.6 ps), but global route overflow 172, 71 of it
vertical on M5, most again over lane S1's east edge and column 1's west
side. Not taken.

95 overflow against none, in three places: column 0's entrance (13),
column 1's lower channel and S1's east edge (22), and column 1's west
macro column in row A (17). Runs top-46 to top-48 show that each of them
moves by tens with the placement: a change must be judged on more than
one placement before it is taken. Run top-48 was not routed in detail.
