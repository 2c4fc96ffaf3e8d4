top-51: lane pins under the slew bound, far registers past dummy loads, the ring reset's delay cells
======================================================================================================

Run top-51 took run top-49's placement (the files of cdd9bf7 up to the
placement, unchanged since) through the flow of daf1ab7 from the tree on:
``make top-final`` and ``make top-views``, then the top's sign-off and the
project's own checks, as ``make signoff`` runs them. Tree and repair ran at
six threads, the global route and the detailed route at twelve.

The changes since run top-50, read from its databases and trial top-50a's
(commit messages of 317eded to daf1ab7):

* The lanes' timing views give their input pins no slew limit, and their
  library no default, so no design repair saw the nets into them. On this
  run's first global route 949 lane input pins stood over 320 ps at SS:
  the synchronized reset into lanes A0 and B0 at 2.7 ns, window bits into
  A1 and B1 at 2.1 ns, ``scan_in[16]``'s 190 um net into lane A2 on one
  BUFx2 (trial top-50a: -149.3 ps of setup at SS there). A design step
  after the tree's balance step, at SS, now repairs slew under the
  design's own bound of 320 ps (the gate library's default), which reaches
  the lane pins: 1,947 lane pins over it before, 3 after, 1,692 buffers in
  797 nets.
* The far-register step passed over leaf nets that carry one of the tree
  builder's dummy loads (``clkload291`` beside ``u_coef3/word_a[98]``, 89 um
  from its leaf buffer, top-50's 303.6 ps clock edge). Dummy loads no
  longer count: 9 gate copies (top-50: 8), the two of that register's leaf
  nets among them.
* The shift session after the global route puts delay cells on
  ``ring_rst_n``'s net alone, up to 80 ps of removal at the ring
  synchronizer at FF. ``rst_n`` takes none, since its functional bound
  counts from the ``clk`` mean (top-50: -152.6 ps of recovery with one).
* The sessions after the global route run no design repair (below).

Starts that were stopped
------------------------

* First start (317eded): the design repair after the global route under the
  design's slew bound, on the router's parasitics, legalized the whole die
  and routed again after every two buffers; stopped after 17 minutes.
* Second start: the bounded repair on the placement's estimate inside that
  session (1,732 buffers in 820 nets; lane pins over the bound on the
  router's parasitics from 949 to 149), then the unbounded repair on the
  router's parasitics, which routed again after each repeater; stopped
  after 15 minutes. The bounded repair moved to the tree's repair sessions.
* Third start: the tree again with the design step; on its global route
  the unbounded design repair on the router's parasitics legalized 21
  times in 11 minutes (380 pins over the slew limit at SS, 13 lane pins);
  stopped. The sessions after the global route no longer run a design
  repair.

Tree and repair after it
------------------------

At placement parasitics, SS: 765 leaf nets took 2,077 level buffers, aimed
at the ``clk`` registers' 90th percentile of 633.1 ps; 21 leaf nets of 132
port registers were left at the mean. After the balance step ``clk`` stood
at 630.3 ps on the mean, ``clk_div2`` at 617.8 ps and ``clk_div4`` at
634.5 ps. After the repair sessions: setup at SS -22.1 ps, hold at FF
+10.0 ps, 50,171 cells (top-50: -22.3 ps, +10.0 ps, 48,598 cells; the
design step's 1,692 buffers make the difference).

Global route
------------

Overflow 457, 369 of it on M6 (top-50: 205, 188 on M6; the same tree
without the design step: 176). The boxes stand where top-49's and
top-50's did, but more of them: 20 um bins at x 180 to 200 um, y 80 to
160 um (the east edge of column 1's lanes in rows S and A) hold 230, at
x 100 to 140 um, y 120 to 160 um (column 1's west side in row A) 135.

The repair sessions after the global route, each at one corner and mode
(no design repair in them, see above):

================================  ==========  ===========  =========  =======
session, corner                   setup       hold         slew pins  buffers
================================  ==========  ===========  =========  =======
before, SS                        -259.3 ps   -52.5 ps     380
setup, SS                         -110.1 ps   -52.5 ps     423        102
hold, FF (stopped at its bound)   +46.9 ps    -69.1 ps     255        503
setup, SS                         -101.2 ps   -21.3 ps     535        3
hold, FF                          +50.9 ps    +5.1 ps      254        272
hold in shift, FF                             +5.0 ps      254        7
hold, SS                          -197.3 ps   +0.4 ps      546        0
================================  ==========  ===========  =========  =======

Hold at FF before the first hold session read -135.9 ps with TNS
-36.8 ns (top-50: -110.0 ps, -1.4 ns): the lane pins' new buffers make
the nets into the lanes fast, and the lane's view asks 108 ps of hold at
its inputs. The lane pins over 320 ps on the router's parasitics: 13 after
the global route, 11 before the second setup session. The shift session's
two delay cells brought removal at the ring synchronizer to 102.4 ps at FF.

Setup at SS after the sessions, read again on the router's parasitics
(``report_checks`` on the sessions' database): -197.3 ps on
``u_phase.we_a[0]`` into ``u_coef7/u_ram_a``'s ``we_in``, whose data path
carries three HB4xp67 hold cells (387 ps at SS) and two hold buffers put
there by the first hold session at FF, when the path was not within the
setup guard; the register's clock stands at 702.6 ps and the macro's at
507.7 ps. Then the same enable into banks 5 and 6 (-154.4 and -132.8 ps),
``u_phase.sym_idx[13]`` (-104.5 ps) and the detector's
``frm_sym_idx_o[10]`` in ``clk_div4`` (-101.5 ps).

A trial of the same sessions in a scratch folder, in which a macro input
that missed hold on a net with other loads first got a buffer of its own
(so that the hold repair would pad its branch and not the shared trunk),
stopped with a floating-point exception in its first hold session at FF;
it was not followed further. Congestion map: ``top-51_congestion.png``.

Detailed route and ECO
----------------------

Violations after each of the ten passes at twelve threads: 43,398, 17,601,
15,331, 7,457, 5,552, 4,631, 4,187, 3,769, 3,635 and 3,191 (run top-50:
2,655 after ten; run top-49: 1,569), in 1 hour 55 minutes. On the
extracted route, the ECO's swaps took setup at SS from -203.2 to
-141.9 ps (TNS -8.06 to -1.55 ns; 213 endpoints failing, 60 left, 332
swaps); hold at FF stayed at -56.0 ps (126 endpoints failing in function,
106 in shift; 35 swaps), hold at SS at -5.3 ps on 2 endpoints. 5,183 cells
stood within 20 ps of failing hold at FF, which the setup swaps leave alone.

Sign-off
--------

The top's sign-off (``signoff run``, 01:44 to 02:06): SIGNOFF FAIL. Against
runs top-44, top-49 and top-50:

======================  ============  ============  ============  ============
figure                  top-44        top-49        top-50        top-51
======================  ============  ============  ============  ============
setup at SS             -98.8 ps, 28  -44.5, 136    -150.3, 136   -141.9, 59
hold at SS              +18.4 ps      -44.0, 1      -6.5, 3       -5.3, 2
hold at TT              -6.9 ps, 2    -40.2, 1      -13.3, 10     -22.4, 6
hold at FF              -24.7 ps, 28  -34.5, 175    -20.1, 201    -56.0, 124
removal in shift        met           -78.1, 4      met           met
recovery at SS          met           met           -152.6, 2     met, +1.4
pulse width at SS       met           -31.1, 2      met           met
clock slew              110.0 ps      399.2         303.6         50.9, met
slew pins at SS         900           1,073         959           808
capacitance pins at SS  0             0             0             14
port skew at SS         130.4 ps      112.2         133.1         156.0
IR drop VSS             1.99%         2.20%         2.91%         2.68%
routing violations      5,006         1,487         2,601         3,142
drc markers             324           90            162           160
lvs shorts              90            50            100           64
======================  ============  ============  ============  ============

(ps unless named; the second number is the count of failing endpoints or
pins.) What each line shows:

* The clock targets of the issue are met: clock slew 50.9 ps at TT with no
  pin over the 60 ps limit (the far registers' gate copies, the two of
  ``u_coef3/word_a[98]``'s leaf nets among them), the pulse width, and
  removal in shift (``rst_n`` +31.3 ps at FF with no delay cell,
  ``ring_rst_n`` behind its two). ``ring_rst_n``'s functional recovery at
  SS is met by 1.4 ps only: its two delay cells take nearly all of it.
* Slew: 808 pins over the limit at SS (top-44: 900), the worst
  ``u_det/wire45874/A`` at 1,058 ps; 14 pins now over the capacitance limit,
  all hold buffers of ``u_coef3`` (31 fF against 23 fF). Neither was read
  further.
* Setup at SS -141.9 ps on ``u_phase.we_a[0]`` into ``u_coef7/u_ram_a``'s
  ``we_in``, the path with the first FF hold session's cells on the write
  enable's trunk (above); 59 endpoints.
* Hold at FF -56.0 ps on a bank's write data into its macro
  (``u_coef2/word_a[49]`` into ``wd_in[49]``), 124 endpoints. Read in
  sign-off's FF report: the word register's clock stands at 443.7 ps, the
  macro's at 700.6 ps. The macro clock step hung ``u_coef2/u_ram_a``'s
  buffer (``macro_clock50054`` at 16.5, 215.5 um, west of lane A0) on a
  register net 118.2 um away (the tree's log), whose driver
  ``wire50082`` (117.2, 214.1 um, east of lane A0) takes 202.6 ps at FF,
  and the wire across the lane to the macro's buffer and on to its pin
  arrives with a 181 ps edge. The same buffer is where sign-off finds the
  worst VDD drop (1.04%). At TT -22.4 ps on ``u_set.epoch`` into the
  detector's ``epoch_seen``; at SS -5.3 ps into a scan input of the
  detector; those two were not read further.
* Port skew 156.0 ps (``u_hist.newer[55]`` at 524.7 ps against a mean of
  680.8 ps).
* IR drop on VSS 2.68% at ``clkbuf_4_4_0_clk_g`` (104.9, 28.9 um), the
  buffer at the west end of a row at the spine, as in top-50 (2.91%); top-49
  read 2.20% with the same grid. Not read further.

So this layout is not taken up: setup at SS and hold at TT and FF end
worse than run top-49's or top-44's, and the IR drop fails. The run's
sign-off figures are not in ``runs/signoff.csv``, which keeps run
top-49's. The project's own checks on its final database, each run in
full: lane-check and its fail test, the lane's scan shift (4 chains), the
four-state reset simulation, the top's floorplan check and its fail test,
and the top's scan shift (41 chains, 27,999 scan flops with the lanes')
and its fail test passed; flat timing failed on the misses below, and its
fail test failed the delayed lane, as it must. The clock-pair table
written from these reports was not kept, since the layout is not taken
up.

Flat timing (``make flat-timing`` on this run's sign-off netlists and
parasitics): setup within ``clk`` -155.9 ps at SS (top-49: -243.0 ps),
-84.3 ps from ``clk`` into ``clk_div2``, -33.4 ps into ``clk_div4`` and
-110.0 ps from ``clk_div4`` into ``clk``; hold within ``clk`` -27.8 ps at
SS and -56.0 ps at FF in function (top-49: -106.0 and -97.6 ps), -24.6 ps
at SS and -56.0 ps at FF in shift (top-49: -132.3 ps at FF), -36.0 ps from
``clk`` into ``clk_div4`` at FF; insertion 672.8 ps at the latest lane
``clk`` flop (top-49: 688.2 ps) and 800.4 ps for ``clk_div4`` at the top
(717.0 ps); skew within ``clk`` 490.0 ps at SS (top-49: 348.3 ps; top-44:
260.6 ps), within ``ring_clk`` 151.1 ps, within ``clk_div4`` 134.5 ps, and
up to 281.2 ps at a crossing pair (``u_det/frm_sym_idx_o[14]`` into
``u_coef6/word_a[2]``, ``clk_div4`` to ``clk``). The skew figures were not
traced to their registers beyond the pairs that the report names.
