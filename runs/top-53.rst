top-53: M7 straps out of the gaps, narrow rail stacks, east pins clear of the rails, port leaves to the mean
=============================================================================================================

Run top-53 ran the flow of 3490490 from synthesis, on the same machine and
build folder as top-52: ``make top-place``, ``make top-cts``,
``make top-repair``, ``make top-grt``, ``make top-final`` and ``make
top-views``, then the steps that ``make signoff`` runs after them: the
top's ``signoff run`` with ``--record`` and the project's own checks. The
lane, unchanged, kept its views and its sign-off of top-52. Synthesis,
placement, tree and repair ran at six threads, the global route and the
detailed route at twelve. The synthesized netlist is top-52's, byte for
byte.

It answers the metal width and spacing faults that ``make metal-check``
found in top-52's GDS (207 markers) and the figures that top-52 lost
against runs top-44 and top-49. The changes (commit messages of 639ef77
and 3490490):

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
  180 um, those at y 25 to 30 um went from between 1.03 and 1.05 to
  between 0.77 and 1.06, those at y 20 to 25 um from between 0.54 and
  1.02 to between 0.59 and 0.83, and the spine's lowest 4 um filled (from
  between 0.07 and 0.43 to between 0.23 and 0.56 in 26 um slices); the regions' wire length rose 1.4%. The band under row S,
  where top-52's route failed, stayed as full, and the trial was not
  taken.

Tree and repair after it
------------------------

At placement parasitics, SS: 707 leaf nets took 1,518 level buffers, aimed
at the ``clk`` registers' 90th percentile of 607.8 ps, and the 21 leaf nets
of the 132 port registers 21 buffers, aimed at the ``clk`` mean of
551.4 ps (top-52: 2,077 buffers, the port leaves left as they stood). The
macro clock step moved buffers up the tree in seven rounds: twelve of the
sixteen pins arrive before their aim or within 10 ps after it, four 33 to
59 ps after it (``u_coef5/u_ram_b`` 654.9 ps against 595.6 ps at SS;
top-52: five 33 to 74 ps after). After the repair sessions: setup at SS
-37.7 ps, on ``scan_out[39]``, hold at FF -3.5 ps, 49,086 cells (top-52:
-18.7 ps, +10.0 ps, 50,358 cells).

Global route
------------

Overflow 234, 189 of it on M6 (top-52: 295 and 238; trial top-53a: 405),
144 along the east edge of column 1's lanes in rows S and A and 61 along
their west edge, 194 of all of it in cells of no capacity just inside a
lane's edge (``top-53_congestion.png``). 328 guides on M1 to M6 lie wholly inside a
lane (top-52: 342), 186 in lane A1 and 86 in lane S1, on 126 nets: 31
nets to macro data pins whose drivers stand in the channels under a lane
(``u_coef3``'s write data drivers at x 124 to 127 um, under lane A1's west
edge, and not in the macro's column), 10 to lane pins, and 85 others,
most of them climbing from the spine to the channels. The router's wire
length was 1,126,737 um.

The repair sessions after it, on the router's parasitics:

================================  ==========  ===========  =======
session, corner                   setup       hold         cells
================================  ==========  ===========  =======
before, SS                        -213.8 ps   -13.0 ps     49,086
setup, SS                         -110.9 ps   -24.5 ps     49,203
hold, FF                          +73.5 ps    -53.8 ps     49,496
setup, SS                         -107.8 ps   +4.7 ps      49,508
hold, FF                          +73.5 ps    -53.8 ps     49,536
hold in shift, FF                             -53.9 ps     49,544
hold, SS                          -107.8 ps   +25.6 ps     49,544
================================  ==========  ===========  =======

The worst setup paths there run into scan inputs (``u_lane3/scan_in[0]``,
then ``u_comp/frm_drop_count_o[11]``'s), which the flow's constraints time
with the scan enable free. The hold sessions at FF left
``u_coef2/part_data[14]`` at -53.8 ps (14,163 nets under the setup guard).
The shift session put two delay cells on ``ring_rst_n`` (removal at FF
95.8 ps) and none on ``rst_n``, whose removal there read +68.9 ps.

Detailed route and ECO
----------------------

The detailed route ran thirteen passes in 189 minutes at twelve threads
(top-52: ten in 86 minutes) and ended with 2,311 violations (43,613 after
the first pass, 4,120 after the sixth, 2,832 after the eleventh; top-52:
2,548 after ten). In the router's report: 727 in the spine's south end
and the strip under row S (top-52: 1,232), 457 at lanes' edges (871),
none at the east edge (248), 1,087 in the north strip (101), nearly all in
one spot over the frame detector at x 226 to 236 um, y 316 to 321 um,
among the detector's own nets; the cell density there is top-52's
(0.97 in the densest 5 um bin), and why the route failed there was not
traced. Shorts against VDD or VSS fell from 689 to 154.

The ECO of flavour swaps read setup at SS -298.5 ps before its setup step
and -136.4 ps after it (803 swaps, 155 endpoints left failing), hold at FF
-23.1 ps before its hold steps and -19.0 ps after them (72 swaps in func,
203 in shift), hold at SS +13.2 ps.

Sign-off
--------

The top's sign-off (``signoff run``): SIGNOFF OPEN, every failing item
listed in ``signoff/pending``; open: rtl, routing, drc, lvs, slack, clocks,
electrical. Against runs top-44, top-49 and top-52:

======================  ============  ============  ============  ============
figure                  top-44        top-49        top-52        top-53
======================  ============  ============  ============  ============
setup at SS             -98.8 ps, 28  -44.5, 136    -58.6, 62     -136.4, 172
recovery at SS          met           met           met           -63.8, 2
hold at SS              +18.4 ps      -44.0, 1      +5.3, met     +13.2, met
hold at TT              -6.9 ps, 2    -40.2, 1      -7.6, 1       +4.8, met
hold at FF              -24.7 ps, 28  -34.5, 175    -24.2, 114    -12.6, 70
removal in shift        met           -78.1, 4      -23.8, 2      met
pulse width at SS       met           -31.1, 2      met           met
clock slew              110.0 ps      399.2         50.9, met     45.5, met
slew pins at SS         900           1,073         684           661
capacitance pins at SS  0             0             1             3
port skew at SS         130.4 ps      112.2         145.4         124.3
IR drop VSS             1.99%         2.20%         1.69%         1.52%
routing violations      5,006         1,487         2,548         2,311
drc markers             324           90            234           148
lvs shorts              90            50            54            68
======================  ============  ============  ============  ============

(ps unless named; the second number is the count of failing endpoints or
pins.) What each line shows:

* Setup at SS -136.4 ps on ``u_coef2/word_a[104]`` into
  ``u_comp/frm_drop_count_o[11]``'s scan input: a link of a scan chain
  from ``clk`` into ``clk_div4`` that crosses the die from column 0's
  bank to the compactor (172 endpoints, TNS -3.26 ns); -13.2 ps at TT on
  the same endpoint. Why the chain links that pair, and why the route made
  the link slower than in top-52, was not traced.
* Recovery at SS -63.8 ps from ``ring_rst_n`` into the ring
  synchronizer's ``meta`` register (2 endpoints), behind the two delay
  cells that the shift session put there for removal at FF. Lost against
  top-52.
* Hold at SS and TT is met. Hold at FF -12.6 ps on 70 endpoints in func
  (``u_smp.row[11]`` into ``u_bcast2/window_o[267]``) and 68 in shift;
  output hold at FF -19.0 ps on 5 ports (``u_lane1/scan_out[2]`` into
  ``scan_out[6]``) and -11.2 ps on 118 in shift.
* Removal is met in every mode: ``rst_n`` +79.3 ps at SS and +58.1 ps at
  TT in shift, ``ring_rst_n`` +35.8 ps at FF.
* Port skew 124.3 ps at SS (``u_clk.cnt[1]`` at 569.3 ps against a mean of
  693.5 ps; 176 of 401 port registers over the bound).
* Slew: 661 pins over the limit at SS, the worst ``u_coef3/_647_/SE`` at
  1.043 ns; three pins over capacitance (``u_coef1/_456_``, 57.9 fF
  against 46.1 fF).
* IR passes: VSS 1.52% at ``wire36016`` (124.1, 223.3 um), VDD 1.36% at
  ``u_coef6/macro_clock37625`` (125.2, 223.0 um), one of the macro clock
  buffers that now stand beside their taps' drivers.
* Routing: 2,311 violations, 657 shorts in sign-off's count; drc: 148
  markers, nearly all in the north strip's spot and the spine's south end,
  two M2 width markers at lane S1's east edge (187.85, 92.38 um); lvs: 68
  shorts.

Flat timing and the project's own checks
----------------------------------------

Flat timing (``make flat-timing`` on this run's sign-off netlists and
parasitics): setup within ``clk`` -179.6 ps at SS (``scan_in[12]`` into a
lane A1 register's scan input; top-52: -83.7 ps), -42.1 ps from ``clk``
into ``clk_div2``, -136.4 ps into ``clk_div4`` (the scan link above),
-14.9 ps from ``clk_div2`` and -41.9 ps from ``clk_div4`` into ``clk``,
-63.8 ps within ``ring_clk`` (the recovery above); hold within ``clk``
-24.5 ps at SS and -38.6 ps at FF in function (top-52: -40.9 and
-56.2 ps; top-44: -45.7 ps at FF), -18.4 ps at SS and -37.7 ps at FF in
shift (top-52: -71.6 ps at FF), -1.2 ps from ``clk`` into ``clk_div2``
and -9.7 ps into ``clk_div4`` at FF; insertion 684.4 ps at the latest
lane ``clk`` flop and 767.5 ps for ``clk_div4`` at the top; skew within
``clk`` 432.0 ps at SS (``u_coef0/word_b[5]`` at 479.5 ps to
``u_coef2/word_a[15]`` at 911.5 ps) and 350.8 ps at FF, within
``clk_div4`` 105.5 ps, within ``ring_clk`` 124.4 ps at SS and 130.7 ps at
FF, and up to 162.0 ps at crossing pairs (``doc/clock_pairs.rst``). The
latest ``clk`` registers are again ``u_coef2``'s word registers, though no
macro clock buffer hangs on their gate's net now; what makes them late was
not traced further. ``make flat-timing-fails`` failed the top with a lane's
clock delayed, as it must.

The whole-die metal check (``make metal-check``,
``top-53_metal_check.txt``): the lane's GDS has no marker, the top's 164
(top-52: 207): M2 width 4 and spacing 49, M3 spacing 87, M4 spacing 18,
M6 spacing 6, none on M1, M5 and M7. By place: 65 in the spine's south end
(top-52: 104), 95 in the north strip's spot (9), 4 at lane S1's east edge,
where the route dropped via stacks from M7 0.2 um inside the lane
(x 187.846 um, y 92.4 and 108.6 um; all four M2 width markers), none at
the east edge (60). 61 of them lie within 0.12 um of an M7 strap's centre
line, at the edges of the narrowed rail stacks (for example M3 at
224.560, 318.043 um beside the VDD strap at 224.226 to 224.770 um, and M4
at 233.850 um under the VSS strap there): their fill, now about 0.1 um
wide, stands off the signal tracks, and the route left gaps of 17 nm to
it. ``make metal-check-fails`` passed.

``make top-floorplan-check`` passed on the routed database (SLVT 13.5% of
47,970 cells) and failed the damaged top; ``make top-scan-shift`` shifted
all 41 chains their length and failed a top with one chain's enable
damaged; ``make clock-pairs`` wrote ``doc/clock_pairs.rst``. The lane's
checks (``lane-check``, ``scan-shift``) and ``reset-x`` passed with their
fail tests.

What the run shows
------------------

* The east edge is clean: no routing violation and no metal marker by the
  ``sym_data_o`` pins (248 and 60 in top-52).
* The router's shorts against the supplies fell from 689 to 154, and the
  spine's south end from 1,232 violations to 727 and from 104 markers to
  65; the narrowed stacks leave their own spacing faults at their edges.
* The global route's overflow fell from 295 to 234, but its steps into
  the lanes stayed (328 guides inside lanes), and four via stacks again
  stand inside lane S1's obstruction.
* A new spot of the route's failures in the north strip over the frame
  detector (1,087 violations, 95 markers), at the same cell density as
  top-52, where 35 of the markers stand at the narrowed stacks under the
  straps at 224.5, 233.85 and 234.94 um.
* Setup at SS fell to -136.4 ps on a scan chain's link across the die,
  and recovery at SS from ``ring_rst_n`` was lost; hold at TT and removal
  were won, hold at FF and port skew improved, and skew within ``clk``
  grew.
