top-52: macro clocks from their write registers' gates, the VSS stacks off the sample pins, hold guarded by every net's setup slack
======================================================================================================================================

Run top-52 ran the flow of 1d7a27e from synthesis: ``make top-place``,
``make top-cts``, ``make top-repair`` and ``make top-grt``, with the trials
below on its global route. Its machine was replaced during the detailed
route, which took the build folder with it, so the run was made again with
``make signoff`` from an empty build folder on the files of 1d7a27e: the
lane to its views and sign-off, then the top's flow, views, sign-off and
the project's own checks. The lane's sign-off passes with lane-9's figures
(its row in ``signoff.csv`` is unchanged), and the second run's logs give
the first's figures at every stage up to the detailed route (the figures
below are the second run's). Synthesis, placement, tree and repair ran at
six threads, the global route and the detailed route at twelve.

The changes since run top-51 (commit message of 1d7a27e):

* Each macro's clock buffer hangs on the net into the load-enable gate of
  its nearest write register, not on the leaf net of the nearest register
  that only the ``clk`` branch's gate feeds. In run top-51
  ``u_coef2/u_ram_a``'s buffer hung on a register net 118.2 um away
  across lane A0, and its clock stood 257 ps after its word registers at
  FF at sign-off (hold -56.0 ps at its write data).
* The M7 straps' offset moves from 2.0 to 2.3 um. The sample port's pins
  reach 0.3 um into the die at the notch's east edge on M4 and M6, 0.43 um
  apart, and the VSS strap just inside that edge (104.45 um) had no via
  stack on the rails at 26.73 and 28.89 um and every fourth VSS rail there,
  read from top-51's floorplan database: stacks at 25.11, 25.65, 26.19,
  27.27, 27.81, 28.35, 29.43 um and on, none at 26.73 and 28.89 um, whose
  neighbours in the pin column are ``smp_data_i[106]``/``[107]`` and
  ``[116]``/``[117]``. Run top-51's worst VSS drop (2.68%) lay on the rail
  at 28.89 um, under a cluster of the register tree's level 4 and 5
  buffers, twice the drop of the rails beside it.
* The hold sessions after the global route leave alone every net whose
  driver has under 250 ps of setup slack at SS in the last setup session
  (below), and the 19 nets that reach inputs of two or more macros (the
  write enables' trunks; run top-51's first FF hold session put three
  HB4xp67 cells on ``u_phase.we_a[0]``'s trunk to all eight A macros). The
  last session, at SS, repairs the crossings from ``clk`` into the divided
  clocks to 25 ps over their hold, for TT: run top-51's hold misses at SS
  and the worst at TT were such crossings.

The placement is top-49's again: routability-driven placement is off, so
the grid does not reach it, and the placer's log matches top-49's at every
reported iteration (HPWL 703,878,909 at iteration 335).

Tree and repair after it
------------------------

At placement parasitics, SS: 765 leaf nets took 2,077 level buffers, aimed
at the ``clk`` registers' 90th percentile of 633.1 ps; 21 leaf nets of 132
port registers were left at the mean; 9 gate copies for far registers.
The macro clock step (log of ``4_1_cts``): the write registers' gate nets
stand 4.4 to 89.2 um from the macros' clock pins; after its moves up the
tree the pins arrive at 474.9 to 667.1 ps at SS, five of them 33 to 74 ps
after their aim (``u_coef7/u_ram_a`` 657.7 ps against 583.4 ps) and four
more than 30 ps before it. After the repair sessions: setup at SS
-18.7 ps, hold at FF +10.0 ps, 50,358 cells (top-51: -22.1 ps, +10.0 ps,
50,171 cells).

Global route
------------

Overflow 295, 238 of it on M6 (top-51: 457, 369 on M6), at the same places:
the east edge of column 1's lanes in rows S and A and column 1's west side
in row A (``top-52_congestion.png``).

Three orders of guard were tried on the same global route; each row is the
sessions' result read on the router's parasitics:

======================================  ===========  ==========  =======
hold sessions leave alone               setup, SS    hold, FF    cells
======================================  ===========  ==========  =======
worst paths' nets within 30 ps          -171.6 ps    -9.6 ps     51,110
worst paths' nets within 250 ps         -110.3 ps    -14.1 ps    51,095
every net under 250 ps of slack         -23.5 ps     -23.4 ps    51,094
======================================  ===========  ==========  =======

In the first, the second FF hold session put three HB4xp67 cells (387 ps
at SS) on paths from ``u_phase.pos[20]`` and ``u_smp.valid`` into
``u_phase.lane_offset[20..23]``, whose capture clock stands 155 ps after
``u_smp.valid``'s at FF (behind three level buffers and long leaf wires)
and 55 ps before ``u_phase.pos[20]``'s at SS. In the second, a delay cell
went on ``u_phase.pos[9]``'s net, on a path that was not its endpoint's
worst, and ``u_phase.sym_idx[13]``, clocked 200 ps before
``u_phase.pos[9]`` at SS, missed setup by 110.3 ps. The third is the
flow's. Its sessions:

================================  ==========  ===========  =======
session, corner                   setup       hold         cells
================================  ==========  ===========  =======
before, SS                        -295.9 ps   -42.1 ps     50,358
setup, SS                         -23.5 ps    -42.1 ps     50,494
hold, FF (stopped at its bound)   +167.3 ps   -23.4 ps     50,999
setup, SS                         -23.2 ps    +12.3 ps     51,002
hold, FF                          +167.3 ps   -23.4 ps     51,090
hold in shift, FF                             -23.4 ps     51,094
hold, SS                          -23.5 ps    +12.3 ps     51,094
================================  ==========  ===========  =======

Hold at FF before the first hold session read -116.5 ps (TNS -19.7 ns).
The four endpoints left failing at FF (-23.4 ps at ``u_phase.pos[3]``'s
scan input from ``u_phase.pos[9]``, -14.1 and -11.6 ps at
``u_phase.lane_offset[21]`` and ``[23]``, -9.9 ps at
``u_bcast1/window_o[372]``) stand on nets that the guard holds; their
capture clocks come through leaf wires of 60 ps or more at FF. The shift
session's two delay cells took removal at the ring synchronizer to
114.5 ps at FF.

Detailed route and ECO
----------------------

The detailed route ran its nine passes in 70 minutes at twelve threads
and ended with 2,548 violations (top-51: 3,142 in sign-off's count). The
ECO of flavour swaps (``make top-eco``) read, on the routed database's own
extraction: setup at SS -73.0 ps before its setup step and -31.3 ps after
it (285 swaps, 54 of 212 endpoints left failing); hold at FF -37.3 ps
before its hold steps and -24.2 ps after them (55 swaps in function, one in
shift; 114 and 98 endpoints left failing, on paths whose cells had no
slower twin or lay within 20 ps of failing setup); hold at SS +5.3 ps.
After the FF hold swaps setup at SS read -58.6 ps, on
``u_phase.pos[9]`` into ``u_phase.sym_idx[13]``; which swap cost it was
not traced.

Sign-off
--------

The top's sign-off (``signoff run``, signoff 1.6d): SIGNOFF OPEN, every
failing item listed in ``signoff/pending``. Against runs top-44, top-49 and
top-51:

======================  ============  ============  ============  ============
figure                  top-44        top-49        top-51        top-52
======================  ============  ============  ============  ============
setup at SS             -98.8 ps, 28  -44.5, 136    -141.9, 59    -58.6, 62
hold at SS              +18.4 ps      -44.0, 1      -5.3, 2       +5.3, met
hold at TT              -6.9 ps, 2    -40.2, 1      -22.4, 6      -7.6, 1
hold at FF              -24.7 ps, 28  -34.5, 175    -56.0, 124    -24.2, 114
removal in shift        met           -78.1, 4      met           -23.8, 2
pulse width at SS       met           -31.1, 2      met           met
clock slew              110.0 ps      399.2         50.9, met     50.9, met
slew pins at SS         900           1,073         808           684
capacitance pins at SS  0             0             14            1
port skew at SS         130.4 ps      112.2         156.0         145.4
IR drop VSS             1.99%         2.20%         2.68%         1.69%
routing violations      5,006         1,487         3,142         2,548
drc markers             324           90            160           234
lvs shorts              90            50            64            54
======================  ============  ============  ============  ============

(ps unless named; the second number is the count of failing endpoints or
pins.) What each line shows:

* Hold at SS is met (+5.3 ps, ``u_smp.row[116]`` into
  ``u_bcast1/window_o[372]``), and so are the pulse width and the clock
  slew (50.9 ps at TT, no pin over the 60 ps limit).
* Hold at TT misses by 7.6 ps on that same path, the one endpoint, in both
  modes.
* Hold at FF -24.2 ps on 114 endpoints in function (TNS -0.81 ns) and 96
  in shift: the worst ``u_phase.pos[9]`` into ``u_phase.pos[3]``'s scan
  input, which the hold sessions after the global route left alone for
  ``u_phase.pos[9]``'s setup (above), then the write data of
  ``u_coef5/u_ram_a`` (-19.1 ps) and ``u_coef2/u_ram_a``, the compactor's
  ``early``/``later`` registers and the ring's write registers.
* Removal in shift: ``rst_n`` into ``u_clk.u_rst_sync.meta`` -23.8 ps at
  FF and -11.0 ps at TT (2 endpoints). ``rst_n`` takes no delay cell
  (its recovery at SS is +87.9 ps); top-51's tree gave it +31.3 ps at FF.
* Setup at SS -58.6 ps on ``u_phase.pos[9]`` into
  ``u_phase.sym_idx[13]`` (62 endpoints, TNS -1.06 ns): the capture
  register's clock stands at 488.6 ps at SS, 207 ps before the launch
  register's (695.3 ps), and the data take 631 ps from the launch
  register's output (``runs/top-50.rst`` found the same pair). Why that
  register's leaf took no level padding was not traced.
* The IR drop passes: VSS 1.69% at ``input42516`` (86.9, 320.5 um), VDD
  1.13%. The rail at 28.89 um that read 2.68% in top-51 is no longer the
  worst.
* Slew: 684 pins over the limit at SS, the worst ``u_det/wire45874/A`` at
  846 ps; one pin over the capacitance limit (``u_coef1/hold52194/Y``,
  29.6 fF against 23.0 fF).
* Port skew 145.4 ps at SS (``u_hist.newer[55]`` at 523.7 ps against a
  mean of 669.1 ps, 170 of 402 port registers over the bound).
* Routing: 2,548 violations, 818 shorts in sign-off's own count; 945 of
  them in the spine's south end (x 160 to 200 um, y under 40 um) and 248
  at the east edge by the ``sym_data_o`` pins (x 311.8 um), against VDD.
  drc: 234 markers, the first ones listed at those two places; lvs: 54
  shorts.

Flat timing and the project's own checks
----------------------------------------

Flat timing (``make flat-timing`` on this run's sign-off netlists and
parasitics): setup within ``clk`` -83.7 ps at SS (top-49: -243.0 ps),
-99.0 ps from ``clk`` into ``clk_div2`` (both from the reset synchronizer's
``stable`` register into lane 5), -27.4 ps into ``clk_div4`` and -59.4 ps
from ``clk_div4`` into ``clk``; hold within ``clk`` -40.9 ps at SS and
-56.2 ps at FF in function (``smp_valid_i`` into ``u_hist.older``; top-49:
-106.0 and -97.6 ps; top-44: -45.7 ps at FF), -51.6 ps at SS and -71.6 ps
at FF in shift (``ring_data_i[3]``, and ``rst_n`` into the reset
synchronizer; top-49: -132.3 ps at FF), -2.5 ps from ``clk`` into
``clk_div2`` and -10.5 ps into ``clk_div4`` at FF; insertion 694.7 ps at
the latest lane ``clk`` flop (top-49: 688.2 ps) and 753.1 ps for
``clk_div4`` at the top (717.0 ps); skew within ``clk`` 411.3 ps at SS and
329.9 ps at FF (top-49: 348.3 ps; top-44: 260.6 ps), from
``u_coef3/word_b[113]`` at 465.1 ps to ``u_coef2/word_a[14]`` at 876.3 ps,
within ``clk_div4`` 135.2 ps at SS, within ``ring_clk`` 112.8 ps at FF, and
up to 168.2 ps at a crossing pair (``u_det/frm_sym_idx_o[14]`` into
``u_coef6/word_a[2]``, ``clk_div4`` to ``clk``). ``doc/clock_pairs.rst`` is written from these reports.

Two probes on the final database with its extraction at SS (OpenROAD, the
functional constraints, outside the flow) read the causes of the setup
miss, the port skew and the skew within ``clk``:

* ``u_phase.sym_idx[13]``'s leaf net ``clknet_leaf_257_clk_g`` also
  clocks ``u_smp.valid`` and five ``u_hist.newer`` registers, which take
  the sample port within a few cells. The level padding leaves such a leaf
  as it stands, and this one stands about 145 ps before the port
  registers' mean: ``u_hist.newer[55]`` is sign-off's earliest port
  register (523.7 ps against their mean of 669.1 ps), and
  ``u_phase.sym_idx[13]`` on the same leaf misses setup by 58.6 ps. The
  port registers' leaves are not brought to the mean, and the other
  registers on them are not padded with the rest. Which step leaves this
  leaf so early was not traced.
* ``u_coef2/word_a[14]``'s clock runs from the level-4 buffer through
  ``u_coef2/wire47899``, a buffer of 16 loads that takes 113 ps, and the
  bank's load-enable gate ``u_coef2/_658_`` (82 ps). That net is the one
  into the gates of ``u_coef2``'s write registers, where the macro clock
  step hung both of the bank's macro buffers, 86.9 and 88.8 um away
  (above), so the macros' own clock buffers slow the word registers that
  they are aimed at. ``u_coef3/word_b[113]``, the earliest, comes off
  another branch of the tree at level 3.


The project's own checks on the final database, each run in full by
``make signoff``: lane-check and its fail test, the lane's scan shift
(4 chains) and its fail test, the four-state reset simulation and its fail
test, the top's floorplan check and its fail test, and the top's scan
shift (41 chains, 27,999 scan flops with the lanes') and its fail test
passed; flat timing failed on the misses above, and its fail test failed
the delayed lane, as it must.

Trial top-52e: delay cells at the hold endpoints
------------------------------------------------

``make top-eco-insert`` (``eco_insert.tcl``) ran on a copy of this run's
routed database after the swaps, in a scratch build folder; the last
session ran the script as committed in edb3859, the counting sessions an
earlier copy that differed only in how it read back the names of the new
cells. The counting sessions, one corner and mode each, on the routed
database's extraction:

==============  =========================  =========  ======================
session         hold before                endpoints  cells, hold after
==============  =========================  =========  ======================
func, FF        -24.2 ps, TNS -805.4 ps    217        295, -0.5 ps
shift, FF       -24.2 ps, TNS -755.0 ps    187        262, -0.5 ps
func, TT        -7.6 ps                    3          4, +5.2 ps
shift, TT       -11.0 ps (removal)         8          9, +4.2 ps
func, SS        +5.3 ps                    0          0
shift, SS       +5.3 ps                    0          0
==============  =========================  =========  ======================

(endpoints under 5 ps of hold slack; HB1xp67 cells, at most six on a pin.)
The last session, at SS, put 274 cells on 233 endpoints and refused 34 for
setup. Its own legalizer placed them (the detailed placer, with every
other cell held, placed none of them, DPL-0036, and left free it moved six
routed cells for one new one); the farthest stands 84.8 um from its pin,
and setup was read with each cell at its pin, before it was placed, so
the wire to a far cell is not in the setup guard (found by reasoning, not
measured). The detailed route of the changed nets stopped twice on a pin
without access, ``DRT-1231``: ``u_comp/sym_data_o[73]``'s scan enable in
the first pass, and ``u_coef7/word_a[57]``'s data input in the second
pass of the next route, neither pin on a net the ECO changed. The step
takes up such a net's wire and routes again, but each new route began
from a worse state: 6,318 violations after the first pass of the second
route and 10,151 after that of the third, against 2,548 in the routed
database. The trial was stopped there, after 45 minutes of routing at
twelve threads, and nothing of it is in this layout or in ``make
top-final``. Why the router finds those pins without access, and whether
taking up the wires around every new cell before the route avoids it,
was not found.

Taken up
--------

This layout is taken up, and its figures stand in ``signoff.csv``, the
README's tables and ``signoff/pending``: against run top-49, the layout it
replaces, it meets hold at SS, the pulse width and the clock slew, and
reads better hold at TT and FF, removal, slew pins, IR drop and flat
hold; it reads worse setup at SS (-58.6 against -44.5 ps), port skew,
skew within ``clk`` in flat timing, and more routing, drc and lvs misses.
Against the targets of top-44's figures, hold at TT (-7.6 ps), removal in
shift, the count of hold misses at FF (114 against 28), skew within
``clk`` and flat hold at FF remain missed, and setup is worse than
top-49's.

Metal width and spacing over the whole die
------------------------------------------

Sign-off's drc runs the kit's KLayout deck on some 10 um windows of the
die: 212 of top-52's 1,056. The deck's M1.S.1, M2.S.1 and M3.S.1 drop
every gap whose marker touches an edge of 36 nm or less, and its other
spacing rules for those layers drop every gap that touches a longer edge,
so a gap under 18 nm that touches a wire's end is in none of them: two
parallel wires' gap touches their ends at its corners. ``make metal-check``
(``scripts/metal_check.py``) measures the minimum width and spacing of M1
to M7 over the whole of each level's GDS, at any edge length.

It ran on the layout of ``make signoff`` from an empty build folder on
the files of c73f8fd (2026-12-26, a new machine). That rebuild gave
top-52's figures (its detailed route took 88 minutes at twelve threads on
this machine): overflow 295, 2,548 detailed-route violations, sign-off
SIGNOFF OPEN with the same open checks, and ``signoff.csv`` unchanged by
its ``--record``; the own checks that ``make signoff`` ran after it gave
the same results, and ``doc/clock_pairs.rst`` came out unchanged. That
``make signoff`` had started before ``make metal-check`` was written, so
the check ran by hand after it, with ``make metal-check`` and its fail
test. The lane's GDS passes (no marker). The top's has 207 markers
(``top-52_metal_check.txt``):

==========  =======  =======
layer       width    spacing
==========  =======  =======
M1          0        1
M2          4        43
M3          2        93
M4          0        8
M5          0        29
M6          0        27
M7          0        0
==========  =======  =======

Of the rules that this check measures, sign-off's windows show M3.W.1
(the same two markers) and M4.S.1 to M6.S.1 (12, 24 and 20 marker edges,
two to a gap), and none of M1.S.1, M2.S.1, M2.W.1 or M3.S.1; its other
176 markers lie in rules that this check does not measure (bends, M4 to
M6 spacing at the wires' tips and along them, vias). A run of the drc
check alone with ``--seed 1`` (other windows, 212 again) read the window
of the M1 marker at 174.98, 17.75 um (it lists stock markers within
0.5 um of it) and gave no M1 marker there; it showed two of the four
M2.W.1 markers, at 187.85, 134.73 um. By place:

* 104 in the spine's south end and the strip under row S (y under
  40 um, x 104.8 to 270.7 um), with the single M1 marker (174.98,
  17.75 um);
* 60 at the east edge by the ``sym_data_o`` pins (x over 311 um);
* 34 by column 1's lanes in rows S and A, lanes 0 and 3: 24 in the
  channel between them at its east end (x 186.5 to 188.4 um, y 116.1 to
  128.2 um), and 10 just inside the lanes' edges (x 187.85 um, and
  124.34 um at lane 3's west edge), among them all four M2.W.1 markers:
  there the detailed route took nets over the lanes on M7 and dropped
  their via stacks 0.2 um inside the lane's obstruction, which covers M1
  to M6. One
  is ``bcast[645]``: M7 at x 186.128 um down to y 97.744 um, M6 east to
  187.836 um, then vias down to M2 at 187.836 to 187.857 um, against the
  lane's east edge at 188.064 um. Along column 1's east edge in rows S
  and A the global route left most of its overflow (above);
* 9 in the north strip (y over 300 um).

Every one of the 207 lies on a violation that the detailed router itself
reported and left on the same layer, within 50 nm (its report of the
2,548). So they are part of the unconverged detailed route, and are
fixed only when the route converges at those places. Shorts between two
nets merge into one shape and are no markers here; the routing check
(818 shorts) and lvs (54) count them.

Two probes of the routed database (its DEF and the router's report) read
what sets the largest groups:

* At the east edge the grid joins the M2 rails straight to the M7 straps,
  so under every strap each rail has a via stack with 522 by 54 nm of fill
  on M5 and M6. The last VDD strap (x 311.276 to 311.820 um) stands 54 nm
  west of the ``sym_data_o`` pins on M6. Each pin's wire rises through M5
  and M6 under that strap between two stacks, and the router reports
  Metal Spacing to them. ``sym_data_o[95]``'s pin stands at y 11.984 um,
  61 nm from the fill of the rail at 11.880 um. Of the 256 pins on the
  east edge, the 72 that the router's report names all stand within
  104 nm of a rail's centre line (97 pins do), and none of the 159 pins
  108 nm or more from a rail has a violation. Moving the M7 straps so
  that none stands within about a micron of the east edge, or keeping the
  pins on M6 tracks clear of the rails, was not tried.
* In the spine's south end (x 150 to 205 um, y under 40 um) the router
  left 1,009 violations, 450 of them shorts: 228 on M3 between signal
  nets and VDD or VSS, at the same rail stacks under the M7 straps, and
  185 between signal nets on M2 and M3. About 1,120 cells stand in the
  150 um2 at x 165 to 185 um, y 15 to 25 um, largely ``u_bcast1`` and
  buffers.
