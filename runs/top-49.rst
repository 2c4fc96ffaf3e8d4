top-49: the short-reset RTL from an empty build folder to sign-off
=================================================================

Run top-49 is ``make signoff`` on the files of cdd9bf7 in an empty
``build/``: the first layout of the RTL of b6c9462, in which each divided
clock domain takes a reset that held none of its edges at its first edge
after the release. The flow is that of 2882da6, unchanged. The lane was
built again from its RTL (unchanged), and its sign-off passed with the
figures already in ``runs/signoff.csv``.

Times
-----

* The lane, synthesis to its views: 30 minutes at eight threads.
* The top, synthesis to the end of the repair after the global route:
  about 85 minutes (placement, tree and repair at six threads, the global
  route at twelve with its 30 passes).
* The detailed route: 1 hour 15 minutes at twelve threads for its ten
  passes.
* The ECO, final stage, GDS, views and both sign-off runs: about 50
  minutes, then the project's own checks.

Netlist
-------

The top's synthesis gives 36,408 cells (run top-44: 35,769). The new
cells are the clock unit's four reset flops and their gates, the reset
of the compactor's 256 first-stage data flops, and the detector's three
masks.

Global route
------------

Overflow 189, 157 of it on M6 (run top-48: 95, 61 on M6). From the
router's report (177 boxes):

* 107 along the east edge of column 1's lanes, x 184 to 191 um, between
  the lanes and their east macros: 45 in row S and 62 in row A.
* 35 at column 1's west side, x 118 to 125 um, between the west macros
  and the lanes, 31 of them in row A, and 25 more just inside A1's west
  edge.
* Single boxes at column 0's entrance (x 82 to 84 um) and elsewhere.

These are the places that held most of run top-48's overflow, with twice
as much on a new placement. Run top-48 and this run differ only in the
netlist's few new cells, so the figure moves with the placement, as
``top-46.rst`` found. The congestion map is ``top-49_congestion.png``.

The repair sessions after the global route each read one corner and mode,
and the figures below are at that corner:

==============================  ==========  ==========  =========
session, corner                 setup       hold        slew pins
==============================  ==========  ==========  =========
before, SS                      -689.5 ps   -72.2 ps    610
setup, SS                       -39.2 ps    -70.3 ps    192
hold, FF                        +24.5 ps    +0.4 ps     104
setup, SS (from -67.7 ps)       -37.9 ps    -69.0 ps    145
hold, FF                        +24.5 ps    +0.4 ps     25
hold in shift, FF                           +0.4 ps     25
==============================  ==========  ==========  =========

No session repairs hold at SS after the global route. The ECO's hold
session at SS found one endpoint failing and left it, two swaps refused
for setup.

Detailed route and ECO
----------------------

Violations after each pass: 49,797, 16,557, 14,931, 5,678, 3,822, 3,055,
2,596, 2,163, 1,943 and 1,569 (run top-44 on a route with 1,528 overflow:
5,009 after seven passes). Of sign-off's 1,487 (921 shorts, 519 of them on
M3), 726 lie in the spine under row S from x 100 to 200 um, 312 in the
north strip and 316 in row A, mostly at column 1's west and east edges
and at column 0's entrance.

The ECO's flavour swaps took setup at SS from -95.4 to -44.5 ps (TNS -7.99
to -0.96 ns); hold at FF stayed at -40.5 ps in function and ended at
-78.1 ps in shift.

Sign-off
--------

SIGNOFF OPEN: 22 checks pass, and rtl, routing, drc, lvs, slack, clocks
and electrical stand open under their pending rows.

======================  ===================  ===================
figure                  top-44               top-49
======================  ===================  ===================
setup at SS             -98.8 ps, 28         -44.5 ps, 136
hold at FF              -24.7 ps, 28         -34.5 ps, 175
hold at SS              +18.4 ps             -44.0 ps, 1
port skew at SS         130.4 ps             112.2 ps
clock slew              110.0 ps             399.2 ps
slew pins at SS         900                  1,073
routing violations      5,006                1,487
drc markers             324                  90
lvs shorts              90                   50
IR drop VSS             1.99%                2.20%
SLVT share              13.4%                13.1%
======================  ===================  ===================

The worst setup path is column 1's window into lane A1,
``u_bcast1/window_o[225]`` into ``u_lane3/bcast_i[225]``. The worst hold
at every corner is the port ``smp_valid_i`` into ``u_smp.valid``::

    0.6307   u_coef2/word_b[95]$_DFFE_PP_/CLK, the input budget's reference
    0.6988   data arrival time
    0.7259 ^ u_smp.valid$_DFF_P_/CLK, after clock_level48543 to 48546
    -0.0440   slack (VIOLATED)

Four of the register tree's padding buffers put that register 95 ps after
the reference of the port's budget. In shift the ring synchronizer's
reset pins miss removal from ``ring_rst_n`` by up to 78.1 ps at FF. The
clock slew and the pulse width miss are on ``u_coef3/word_a[114]``'s
clock net, a bank register of lane A1 at column 1's west side, where the
route is most crowded. None of these paths was traced further.

Flat timing (``make flat-timing``) misses as ``signoff/pending`` lists.
The clock unit's ``div2_owed`` is now the earliest ``clk`` register at
550.0 ps, so the skew within ``clk`` reads 348.3 ps (top-44: 260.6 ps) and
the worst ``clk`` to ``clk_div2`` pair is that register into the
compactor's port register (153.8 ps). The insertion at the lanes improved
to 688.2 ps (713.6 ps).

The project's own checks: the floorplan and scan check passes (SLVT 13.1%
of 47,885 cells) and fails its damaged copy, the top's scan shift passes
on all 41 chains (27,999 scan flops) and fails its damaged copy, the
lane's checks and the four-state reset simulation pass, and flat timing
fails its delayed-clock copy as it must.

Not done: no ECO beyond the flavour swaps, and no trial on the overflow
or on the hold and removal misses at the ports.
