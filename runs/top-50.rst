top-50: the tree and repair changes for run top-49's hold, removal and clock misses
===================================================================================

Run top-50 took run top-49's placement (the files of cdd9bf7 up to the
placement, unchanged since) through the flow of a223edd from the tree on:
``make top-final`` and ``make top-views``, then the top's sign-off and the
project's own checks, as ``make signoff`` runs them. The lane's sign-off ran
once at its start on the same lane and passed with the figures already in
``runs/signoff.csv``. Tree and repair ran at six threads, the global route
and the detailed route at twelve.

The changes, read from run top-49's databases (commit messages of 6e31b4d,
a223edd and 717d862):

* ``u_smp.valid``'s leaf net took four of the tree's level buffers, aimed at
  the ``clk`` registers' 90th percentile, and stood 95 ps after the register
  at the mean that the port budgets count from: hold at SS -44.0 ps. Leaves
  with a register that takes an input port are no longer padded there.
* The four registers of the divided domains' owed resets stood early with
  the clock unit's other registers (``div2_owed`` the earliest ``clk``
  register, 550.0 ps): they now get delay buffers of their own up to the
  ``clk`` mean (two on each of their three leaf nets).
* ``u_coef3/word_a[114]`` stood 90 um from the leaf buffer of its seven
  neighbours, and the detailed route took its clock net to 259 um (114 um
  on M2), with a 399 ps edge. Registers more than 30 um from their leaf
  net's driver now get a copy of their load-enable gate beside them: 8 leaf
  nets, 15 bank word registers of lanes S1, S2 and A1.
* After the global route, the hold sessions at FF keep 5 ps over hold, the
  shift session puts delay cells on the reset ports' nets until removal at
  their synchronizers reads 80 ps at FF (top-49: -78.1 ps at sign-off, met on
  the router's parasitics), and a last session repairs hold at SS.

Starts that were stopped
------------------------

* The first tree stopped on ODB-1200: the owed-reset registers stand on
  three leaf nets, not one. Fixed before 6e31b4d.
* With a 20% slew margin in the design repair after the global route
  (6e31b4d) the first session had not left the design repair after an hour
  (without it, under ten minutes).
* With fanout bounded at 64 there instead (e961d5a) the design repair left
  2,414 pins over the slew limit at SS and setup at -188.7 ps after the
  first session, and the second session's design repair was as slow.
* 781eb50's chains of buffers to the far registers: their middle buffers
  were legalized to the two ends of each chain, the one wire left between
  them read 292.8 ps at FF, hold at FF at ``u_coef3/word_a[96]`` was
  -230.7 ps before the sessions, and their hold buffers took setup at SS on
  the bank's shared data paths to -400.5 ps. Stopped in the third session;
  a223edd replaced the chains with the gate copies.

Tree and repair after it
------------------------

At placement parasitics, SS: the top's ``clk`` registers from 255.2 to
695.0 ps, mean 632.3 ps (top-49: 255.2 to 702.0, mean 631.0 ps). After the
repair sessions: setup at SS -22.3 ps, hold at SS +11.1 ps and at FF
+10.0 ps, the shift mode met at both corners, 48,598 cells (top-49: -21.6,
-70.0 and +10.0 ps, 48,904 cells).

Global route
------------

Overflow 205, 188 of it on M6 (top-49: 189, 157 on M6). Of the router's 200
boxes, 132 stand along the east edge of column 1's lanes (74 in row A, 58
in row S), 40 at column 1's west side (33 in row A), 19 just inside A1's
west edge: the places of run top-49's overflow. Map:
``top-50_congestion.png``.

The repair sessions after the global route, each at one corner and mode:

================================  ==========  ==========  =========  =======
session, corner                   setup       hold        slew pins  buffers
================================  ==========  ==========  =========  =======
before, SS                        -401.7 ps   -74.4 ps    574
setup with design repair, SS      -67.0 ps    -75.9 ps    185        231
hold, FF                          +14.9 ps    -3.3 ps     104        147
setup with design repair, SS      -66.4 ps    -4.0 ps     134        16
hold, FF                          +14.9 ps    +5.0 ps     23         5
hold in shift, FF                             +1.5 ps     23         102
hold, SS                          -125.8 ps   +4.7 ps     140        1
================================  ==========  ==========  =========  =======

The shift session's two delay cells brought removal at the synchronizers
to 90.5 ps (``rst_n``) and 94.0 ps (``ring_rst_n``) at FF. Setup at SS
stood at -125.8 ps after the two hold sessions at FF, on
``u_phase.pos[9]`` into ``u_phase.sym_idx[13]``, whose clock stood at
489.6 ps against its launch's 702.5 ps: the port rule had taken the scan
inputs too, so the leaves of the chains' first registers, with the other
registers on them, were not padded. 717d862 limits it to the functional
data ports; this run routed the tree as it was.

Detailed route, ECO and sign-off
--------------------------------

Violations after each of the ten passes at twelve threads: 55,093, 18,446,
16,781, 7,715, 5,798, 4,841, 3,889, 3,231, 2,954 and 2,655 (run top-49:
1,569 after ten). The ECO's swaps took setup at SS from -317.0 to
-152.6 ps; hold at FF stayed near -20 ps in both modes.

The top's sign-off (``signoff run``, 20:42): SIGNOFF FAIL. Against run
top-49 and run top-44:

======================  ===================  ===================  ===================
figure                  top-44               top-49               top-50
======================  ===================  ===================  ===================
setup at SS             -98.8 ps, 28         -44.5 ps, 136        -150.3 ps, 136
hold at SS              +18.4 ps             -44.0 ps, 1          -6.5 ps, 3
hold at TT              -6.9 ps, 2           -40.2 ps, 1          -13.3 ps, 10
hold at FF              -24.7 ps, 28         -34.5 ps, 175        -20.1 ps, 201
removal in shift        met                  -78.1 ps, 4          met
recovery at SS          met                  met                  -152.6 ps, 2
pulse width at SS       met                  -31.1 ps, 2          met
clock slew              110.0 ps             399.2 ps, 35 pins    303.6 ps, 1 pin
slew pins at SS         900                  1,073                959
port skew at SS         130.4 ps             112.2 ps             133.1 ps
IR drop VSS             1.99%                2.20%                2.91%, over 2.5%
routing violations      5,006                1,487                2,601
lvs shorts              90                   50                   100
======================  ===================  ===================  ===================

What each line shows:

* Hold at SS and TT is now within 13.3 ps (top-49: the port path at
  -44.0 ps); its worst is ``u_det/arm_idx[4]`` into
  ``u_phase.arm_target[4]``. Hold at FF is -20.1 ps at a bank's write data
  into its macro, on more endpoints than before.
* Removal in shift and the pulse width pass. The reset synchronizer's delay
  cell, however, fails the functional recovery bound: ``rst_n`` has 888.9 ps
  from the port, counted from the budget's reference at 752.4 ps, and the
  tree's two hold buffers, the input buffer and the new delay cell on the
  port's path take 290.6 ps (-152.6 ps). The delay cells are the wrong
  repair for removal under these constraints.
* One bank register's clock still stands at 303.6 ps
  (``u_coef3/word_a[98]``), a register the 30 um rule did not reach; the
  other 34 pins that stood over it in top-49 are under it.
* Setup at SS is set by the reset synchronizer into the detector
  (``u_clk.u_rst_sync.stable`` into ``u_det/corr_val[10]``); the path was
  not read further.
* IR drop on VSS 2.91% at ``clkbuf_4_4_0_clk_g`` (104.9, 28.9 um), not
  read further.

The project's own checks ran after it (scan shift of all 41 chains with
27,999 scan flops passed); their full results and flat timing were not
read for this record. The run's sign-off figures are not in
``runs/signoff.csv``, which keeps run top-49's, since this layout is not
taken up.

Trial top-50a
-------------

The flow of 717d862 from the same placement, in a scratch folder at three
threads, to the end of the repair after the global route. The tree left
the leaves of 132 port registers (21 leaf nets) off the level padding,
where top-50's took 189 (26). After the repair sessions after the tree:
setup at SS -21.6 ps, hold at SS +15.3 ps and at FF +10.0 ps, the shift
mode met, 48,495 cells. Global route: 153 overflow. After the six sessions
setup at SS read -149.3 ps and hold at FF in shift -36.1 ps. The worst
setup path is ``scan_in[16]`` into ``u_lane4/scan_in[0]``: the port's input
buffer drives a net to lane A2 that reaches the lane pin with a 730 ps
edge, which no design repair session buffered, against a budget counted
from a reference at 730.6 ps. So the port rule was not the only cause of
top-50's setup; the long scan input nets are the next thing to read.
