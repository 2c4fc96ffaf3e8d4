top-24: the pilot buffer in the spine, make signoff from a clean clone
=======================================================================

Run top-24 is ``make signoff`` in the clean clone of run top-22, moved to
commit cf130ac. The top's synthesis and floorplan of that clone were kept
(the RTL, the constraints and the floorplan scripts are the same as at
964d20d), and its results from the placement on were removed, so that the
placement, the tree, the route, the GDS, the views and both sign-offs were
built again there. The top ran at six threads up to the tree and twelve
from the global route on; the lane's sign-off ran beside it at three.

What changed since top-22 and top-23:

- The pilot buffer stands in the spine against the hub's east edge, as the
  plan has it, in a region of its own; its read mux and its flags go with
  it. In the north strip its 2,048 registers had filled the strip at 57%
  before repair, and most of top-23's overflow lay in the strip (8,591) and
  over lane 5 below it (10,673).
- Lane A0's write registers join column 0's channel region, at the north
  ends of their macros.
- The scan chains take each clock gate's registers in one run (f43940c).
- The hold repair treats the function's endpoints first (bound 5%), then
  the scan inputs (bound 2%).
- The tree's delay buffers and their nets have different names (b252705).
- The detailed router runs four passes.

Placement
---------

The regions (``FLW-0905``)::

  region hub: 10973 cells, 1506 um2, box 104.328 0.270 208.332 31.860 um
  region pilot: 4802 cells, 970 um2, box 208.332 0.270 264.222 31.860 um
  region comp: 2506 cells, 394 um2, box 284.958 0.270 312.174 31.860 um
  region north: 9424 cells, 1106 um2, box 0.405 308.880 208.251 320.490 um
  region column0: 1129 cells, 268 um2, box 0.000 212.760 103.376 224.100 um
  region column2: 772 cells, 157 um2, box 264.222 0.270 284.958 31.860 um
  spine: 3584 um2 of cells in 6566 um2 (55%), 66% with 20% growth

Setup at SS after placement (``3_3_place_gp``), ideal clocks, from
``flow/deveron_tr/report.tcl``::

  stage type                         endpoints    WNS ps  failing     TNS ps
  across the lane boundary                 384     128.5        0        0.0
  broadcast to row A                      1152     379.7        0        0.0
  broadcast to row B, the farthest        1152     354.9        0        0.0
  broadcast to row S                       768     456.1        0        0.0
  coefficient read                        2048     412.1        0        0.0
  inside the top                         17560       1.1        0        0.0
  ports                                    411      45.2        0        0.0
  position loop (inside u_phase)          1263       4.4        0        0.0
  worst in clk             3.9 ps
  worst in clk_div2       12.5 ps
  worst in clk_div4        1.1 ps

No endpoint fails: the placed top meets the plan's -44 ps with 1.1 ps to
spare (top-22: -119.6 ps). The worst path is the reset synchronizer's
output into the detector's correction register. Cells: 39,948 of the top's
own, 8,359 flops, 147 clock gates, SLVT 14.6%.

Clock tree
----------

After the tree's own repairs (``top_4_cts.rpt``), at the placement's
parasitics::

  slow  setup WNS  -222.0  TNS    -57431.9  hold WNS   10.4 ps
  fast  setup WNS   115.1  TNS         0.0  hold WNS  -90.0 ps
  registers  clk      slow    7154  arrival  257.6 to  782.6, mean  573.7 ps
  registers  clk_div2 slow     541  arrival  131.5 to  505.8, mean  498.9 ps
  registers  clk_div4 slow     613  arrival  491.2 to  597.3, mean  532.5 ps
  lane pins  clk      slow       8  arrival  257.6 to  382.2, mean  335.5 ps
  lane pins  clk_div2 slow       8  arrival  131.5 to  290.1, mean  235.1 ps
  macro pins clk      slow      16  arrival  581.6 to  782.6, mean  652.0 ps

(The register rows count the lanes' and macros' clock pins too.) The hold
repair found 3,810 endpoints of the function and placed 66 buffers, then
506 with the scan inputs and placed 10; both stopped on the setup cost
(``RSZ-0064``). The worst setup paths after the repair are crossings into
the divided clocks, which the tree leaves 75 ps (``clk_div2``) and 41 ps
(``clk_div4``) ahead of ``clk``::

  -222.0 ps  u_pilot.taken -> u_det/count (9 endpoints), clk to clk_div4
  -206.3 ps  u_clk.stretch_len -> u_comp/sym_data_o (256), clk to clk_div2
  -147.5 ps  u_set.inv_ratio -> u_det/step (5)
  -136.1 ps  u_phase.write_a -> u_phase.addr_a (4)

The top's own ``clk`` registers lie from 475 to 700 ps, most of them
below 650 ps.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              564585        231436           40.99%             8 /  1 / 2839
  M3              688859        321698           46.70%             2 / 13 / 4951
  M4              570663        275734           48.32%             7 /  1 / 1860
  M5              732418        315068           43.02%             1 /  8 / 3730
  M6              762793        178232           23.37%             6 /  1 / 6009
  M7             1422720        482422           33.91%             1 /  4 / 2174
  Total          4742038       1804590           38.06%            25 / 28 / 21563
  [INFO GRT-0018] Total wirelength: 1168941 um

The overflow fell from 50,830 (top-22) and 53,796 (top-23) to 21,563. The
north strip and lane 5 are clear (24 over lane 5, against 10,673 in
top-23). Of the 21,536 in the congestion report, 9,687 lie in the notch's
blockage, at its northeast corner, 2,557 over lane A1, 1,797 over lane S1,
1,590 and 1,420 over the macro column of column 1 in rows S and A, and
1,388 in the lower channel. The notch's nets are mostly column 0's window,
384 bits from the hub to column 0's bank in the upper channel: the design
repair put their buffers on the straight line, at the notch's corner, and
the only vertical way up beside the notch in row S is the 16.7 um macro
column over ``u_coef0/u_ram_a``, about 425 tracks on M5 and M7 after the
grid, which the window, lane A0's and B0's write words and controls, and
the detector's signals share.

.. image:: top-24_congestion.png
   :alt: overflow of top-24's global route, at the notch's corner and up column 1's west side

Channel tracks (``scripts/channel_tracks.py`` on the global route's guides):
nets against horizontal tracks where the route crosses each band at each
column's middle and each macro column::

         band (um)   cut x              M2              M4              M6             all
   0.00-32.16     104.4   233/824    28%   210/669    31%   136/502    27%   579/1995   29%
   0.00-32.16     156.6   412/824    50%   443/669    66%   238/502    47%  1093/1995   55%
   0.00-32.16     208.8   265/824    32%   311/669    46%   148/502    29%   724/1995   36%
   0.00-32.16     260.9   283/824    34%   428/669    64%   223/502    44%   934/1995   47%
 116.40-128.26    104.4   110/303    36%    74/246    30%    43/185    23%   227/734    31%
 116.40-128.26    156.6   177/303    58%   168/246    68%    94/185    51%   439/734    60%
 116.40-128.26    208.8   130/303    43%   121/246    49%    72/185    39%   323/734    44%
 116.40-128.26    260.9    83/303    27%    74/246    30%    49/185    26%   206/734    28%
 212.52-224.40     52.2   136/304    45%   146/247    59%    49/185    26%   331/736    45%
 212.52-224.40    104.4   144/304    47%   158/247    64%    77/185    42%   379/736    51%
 212.52-224.40    156.6   102/304    34%   119/247    48%    70/185    38%   291/736    40%
 212.52-224.40    208.8    69/304    23%    49/247    20%    40/185    22%   158/736    21%
 212.52-224.40    260.9    14/304     5%    35/247    14%    17/185     9%    66/736     9%
 308.64-320.76     52.2   101/310    33%    57/252    23%    16/189     8%   174/751    23%
 308.64-320.76    104.4   190/310    61%   113/252    45%    33/189    17%   336/751    45%
 308.64-320.76    156.6   101/310    33%    71/252    28%    21/189    11%   193/751    26%
 308.64-320.76    208.8    30/310    10%    13/252     5%    19/189    10%    62/751     8%
 308.64-320.76    260.9    20/310     6%    18/252     7%     3/189     2%    41/751     5%

No band is over 68% used. The horizontal channels are not what overflows;
the climb is. Counting the guides that cross y = 100 um (row S) on the
vertical layers: 165 nets on M7 and 92 on M5 over the macro column of
``u_coef0/u_ram_a``, 529 on M7 over lane S1, and 39 through the notch's
blockage.

Trial top-25: leaves to one arrival
-----------------------------------

A tree of the flow of commit 402db92 on top-24's placement, in the work
tree at three threads (top-25, not routed). After the divided clocks'
padding, every leaf net of ``clk``, ``clk_div2`` and ``clk_div4`` that
stands a step (30 ps) or more ahead of the ``clk`` registers' 90th
percentile gets delay buffers at its driver (708 nets, 1,228 buffers), and
the lanes' ``clk_div2`` gate gets four, up to their ``clk`` pins::

  top 4_cts: slow  setup WNS  -172.1  TNS    -45379.4  hold WNS  -29.8 ps
  top 4_cts: fast  setup WNS   101.6  TNS         0.0  hold WNS -142.4 ps
  top 4_cts: registers  clk_div2 slow     541  arrival  236.1 to  622.2, mean  601.7 ps
  top 4_cts: registers  clk_div4 slow     613  arrival  549.6 to  597.0, mean  571.1 ps
  top 4_cts: lane pins  clk      slow       8  arrival  322.3 to  408.9, mean  367.7 ps
  top 4_cts: lane pins  clk_div2 slow       8  arrival  236.1 to  394.7, mean  339.7 ps

.. list-table::
   :header-rows: 1

   * - after the tree's repair, placement parasitics
     - top-24
     - top-25
   * - setup WNS, TNS at SS
     - -222.0 ps, -57,432 ps
     - -172.1 ps, -45,379 ps
   * - hold WNS at SS / FF
     - +10.4 / -90.0 ps
     - -29.8 / -142.4 ps
   * - the top's own ``clk`` registers at SS
     - 475 to 700 ps
     - 550 to 700 ps
   * - ``clk_div2`` and ``clk_div4`` means against ``clk``'s
     - 75 and 41 ps ahead
     - 30 and 61 ps ahead
   * - lanes' ``clk_div2`` pins against their ``clk`` pins
     - 100 ps ahead
     - 28 ps ahead

The hold misses at FF are the clock unit's divider count into the
compactor's 256 output registers (-142.4 ps, 222 endpoints); the clock
unit's registers are left early for the reset synchronizer, and the same
endpoints miss setup from the clock unit's stretch count, so the hold
repair cannot add delay there. The compactor stands 170 um east of the
clock unit. Neither setup nor hold closes on that path while both ends keep
their places and their arrivals.

Top-25's global route, at three threads, left 25,074 overflow against
top-24's 21,563: the spine's rose from 723 to 2,915 in the congestion
report, where most of the 1,228 delay buffers stand, and the notch's from
9,687 to 10,241. Top-25 was not routed further.

Detailed route
--------------

Four passes at twelve threads, 95 minutes::

  [INFO DRT-0199]   Number of violations = 92499.
  [INFO DRT-0199]   Number of violations = 52895.
  [INFO DRT-0199]   Number of violations = 44732.
  [INFO DRT-0199]   Number of violations = 30064.

Top-22's two passes had left 498,591 and 279,189. The finish, the GDS
(``make top-gds``) and the hand-off views followed.

Sign-off
--------

``make signoff`` ran the top's sign-off at eight threads (30 minutes, most
of it drc). The netlist is read by every check again. What it printed for
the checks that miss, without the pending rows' text::

  fail setup/func/SS: -0.32945 ns (at least 0), u_clk.reset_q$_DFF_P_/QN to u_det/frm_est_o[2]$_SDFFE_PN0P_/D; 949 of 24260 endpoints miss, by 57.65 ns in all
  fail hold/func/SS: -0.057819 ns (at least 0), scan_in[34] to u_pilot.buffer[0][858]$_DFFE_PP_/SI; 19 of 24225 endpoints miss, by 0.1676 ns in all
  fail hold/func/FF: -0.052144 ns (at least 0), u_phase.loop_step[15]$_SDFF_PN0_/QN to u_phase.lane_valid[1]$_SDFF_PN0_/D; 487 of 24225 endpoints miss, by 7.387 ns in all
  fail hold/shift/SS: -0.085988 ns (at least 0), u_ring.write_addr[4]$_DFFE_PP_/QN to u_ring.overrun$_SDFFE_PN0P_/SI; 32 of 24118 endpoints miss, by 0.6316 ns in all
  fail output_hold/shift/FF: -0.0804 ns (at least 0), u_ring.ring_data_o[2]$_SDFF_PN0_/QN to ring_data_o[2]; 27 of 368 endpoints miss, by 1.148 ns in all
  fail port_skew/func/SS/clk: 0.11393 ns (at most 0.044445), u_hist.newer[97]$_SDFFE_PN0P_/CLK at 0.5719, mean 0.6858; 368 of 402 port registers over
  fail slew/func/TT: 309.93 ps (at most 60), u_coef7/bank$_DFF_P_/CLK; 24 of 8359 pins over
  fail slew/func/SS: 2235 pins over; worst wire33241/A 1.377 ns (at most 0.32), u_det/_15176_/B 1.275 ns (at most 0.32)
  fail capacitance/func/SS: 32 pins over; worst u_bcast1/_738_/Y 107.4 fF (at most 92.16), u_bcast1/_758_/Y 107.1 fF (at most 92.16)
  fail shorts: 245 shorts: VDD to VSS to _00047_ to _00049_, _08084_ to smp_data_i[50], net31687 to smp_data_i[74], older_row[23] to smp_data_i[30], _00252_ to _00259_ and 240 more
  fail random: 4096 differences from the RTL in 64 random runs of 20000 cycles: u_lane7/bcast_i[0] in cycle 0, ...
  OPEN  routing      3 of 40 items passed (29,102 violations in its list)
  OPEN  drc          3 of 21 items passed (on 212 of the die's 1,056 windows)
  SIGNOFF FAIL deveron_tr (not signed off): 15 passed; failed: gatesim, equiv, structure, crossings, power, ir, parasitics; open: rtl, routing, drc, lvs, slack, clocks, electrical

Gatesim, equiv, structure, crossings, power, ir and parasitics failed on
one item only: each had a pending row from top-22, when they could not read
the netlist, and nothing failed under it (``remove the row``). Every other
item of theirs passed: the gate-level simulation (24 items), the
equivalence with ``scan_en`` and ``test_mode`` at 0, the structure and
crossing checks, the power (248.8 mW, an estimate, since the macros' power
is only what their Liberty states) and the static IR drop. Their pending
rows are gone since.

The rtl check's miss is the same as in top-19: the window copies of
columns 0 to 2 start apart in its random runs (``signoff/pending``, now a
``tool:`` row).

The routing check's 29,102 violations lie 7,848 in the spine, 3,293 in the
notch and 485 in the north strip; the rest along the climb beside the notch
and over column 1.

.. list-table::
   :header-rows: 1

   * - at sign-off
     - top-19
     - top-22
     - top-24
   * - setup WNS at SS, failing endpoints
     - -877.8 ps, 1,710
     - -439.1 ps, 1,046
     - -329.5 ps, 949
   * - hold WNS at SS / FF, function
     - -418.8 ps / n.a.
     - -234.1 / -244.2 ps
     - -57.8 / -52.1 ps
   * - port skew, ``clk`` at SS
     - 264 ps
     - 70.2 ps
     - 113.9 ps
   * - clock slew at TT
     - 451 ps
     - 338 ps
     - 309.9 ps
   * - pins over the slew limit at SS
     -
     - 3,134
     - 2,235
   * - lvs shorts
     - lane cell not drawn as its GDS
     - 712
     - 245
   * - checks that could not read the netlist
     - none
     - seven
     - none

Trial top-26: column 0's window through the upper channel
----------------------------------------------------------

The window's 384 bits to column 0's bank climbed from the hub over the one
macro column beside the notch, and the design repair had put their buffers
at the notch's northeast corner (``wire33148`` and its like, at about
105, 124 um). Flow of commit c670b1f: each input of the bank gets a buffer
at the east end of column 1's upper channel (208.3, 218.4 um) before the
design repair, so that the window climbs over column 1 and runs west in
the channel. Top-24's synthesis and floorplan were placed again in the work
tree, and both placements were routed globally the same way, without their
trees (``global_route`` with the flow's routing view of the lanes and
arguments)::

                                  top-24's placement   top-26
  overflow, router's final table        13,546          4,323
  of it in the notch (report)            6,974          1,425
  wirelength                         1,067,937 um   1,074,001 um

The placed timing is unchanged (worst +1.1 ps at SS, no endpoint failing).
What is left is mostly lane A0's bank (``u_coef2``) in the notch and over
column 1's west macro column, and some of the window's nets that the
router took over lane B1 from the crowded channel. All 384 buffers stand
within 20 um of the aim.

Own checks
----------

``make signoff`` then ran the project's own checks. These passed, each with
its fail test: the lane's floorplan and scan check, the lane's scan shift,
the four-state reset simulation, the top's floorplan and scan check on the
routed top (``check_top: all targets met``, SLVT 13.6% of 47,546 cells),
and the top's scan shift on the final netlist (41 chains shift their
length, 1,291 cycles, 27,995 scan flops with the lanes'; a top with one
chain's enable damaged fails).

Flat timing of both levels' final netlists and SPEFs (every loaded driver
annotated), function mode::

  INSERTION, SS
  clk       lanes      19368    625.5    755.8    883.9    600.0  fail
  clk_div2  lanes        272    517.3    671.4    760.4    710.0  fail
  clk_div4  top          613    639.3    700.0    813.1    710.0  fail
  DOMAIN SKEW, SS
  clk           26498    608.0    889.9    281.9    100.0  fail   u_hist.newer[97] u_coef5/word_a[79]
  clk_div2        805    517.3    760.4    243.0    100.0  fail   u_lane0/sym_o[4] u_lane5/sym_o[0]
  clk_div4        613    639.3    813.1    173.8    100.0  fail   u_det/win_im[3] u_comp/frm_drop_count_o[15]
  CROSSING SKEW, SS
  clk       clk_div2       2993   -202.1    141.4   -202.1    100.0  fail   u_lane0/result_q[9] u_lane0/sym_o[25]
  clk       clk_div4        665   -131.0    194.2    194.2    100.0  fail   u_clk.u_rst_sync.stable u_comp/frm_drop_count_o[15]
  clk_div2  clk             345    -82.8    197.1    197.1    100.0  fail   u_lane0/sym_o[27] u_lane0/result_q[12]
  clk_div4  clk             459   -128.5    198.7    198.7    100.0  fail   u_det/sample[14] u_coef7/word_b[42]

At FF the insertion targets pass (566.2, 481.4 and 543.6 ps) and the skews
miss (251.9 ps within ``clk``). Against top-22: the skew within ``clk``
fell from 417.2 to 281.9 ps, within ``clk_div2`` from 355.0 to 243.0 and
within ``clk_div4`` from 284.4 to 173.8, and the latest lane ``clk`` flop
rose from 808.7 to 883.9 ps. The lanes' own ``clk`` to ``clk_div2`` pairs
show the 100 ps by which their ``clk_div2`` pins led their ``clk`` pins
after the tree, grown to about 200 ps in the route; the flow now pads the
lanes' ``clk_div2`` gate (402db92). ``doc/clock_pairs.rst`` and
``runs/signoff.csv`` come from this run.

The flat timing fail test of commit cf130ac failed again as in top-22: the
damaged run failed, but its worst pair named other registers. The version
with the watched pairs (d3b7aaa) then ran on the same results and did not
hold either: the lanes' ``clk_div2`` pins led by about 200 ps, so the
150 ps delay brought the watched pairs from -202 ps to between -45 and
+57 ps, within the limit. With a delay of 400 ps (0adcd57) it holds::

  MISS watched skew clk -> clk_div2: +319.2 ps from u_clk.u_rst_sync.stable to u_lane0/sym_o[0], limit 100 ps
  flat timing failed the lane with a delayed clock, as it must

The sign-off checks whose only miss was a stale pending row ran again in
the clone with the new rows (``signoff run --only``, its own output
folder): structure, crossings, equiv, power, parasitics, gatesim and ir
pass, and rtl stays open on its ``tool:`` row.

The ir check's static drop: 1.21% on VDD (8.49 mV at a clock buffer beside
the hub) and 1.11% on VSS (7.75 mV at lane A0), against 2.5%, over the
supplies' 15 pin shapes on M9 each, with the power workload's 248.8 mW (an
estimate: the macros count only with what their Liberty states).

Trial top-27: both changes through the tree and the global route
-----------------------------------------------------------------

The flow of commit c670b1f (the window through the upper channel and the
leaves padded to one arrival) on top-24's synthesis and floorplan, in the
work tree at eight and ten threads::

  top 4_cts: slow  setup WNS  -197.5  TNS    -39230.9  hold WNS    5.4 ps
  top 4_cts: fast  setup WNS   162.1  TNS         0.0  hold WNS  -66.0 ps
  top 4_cts: registers  clk_div2 slow     541  arrival  256.5 to  576.4, mean  562.7 ps
  top 4_cts: registers  clk_div4 slow     613  arrival  550.6 to  601.0, mean  570.0 ps
  top 4_cts: lane pins  clk      slow       8  arrival  312.4 to  404.6, mean  369.5 ps
  top 4_cts: lane pins  clk_div2 slow       8  arrival  256.5 to  415.1, mean  360.3 ps

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              564670        233108           41.28%             5 /  1 / 804
  M3              688859        307856           44.69%             1 / 14 / 481
  M4              570663        278445           48.79%             8 /  1 / 1064
  M5              732418        321242           43.86%             1 /  7 / 569
  M6              762793        190636           24.99%             5 /  1 / 3888
  M7             1422720        499291           35.09%             1 /  4 / 238
  Total          4742123       1830578           38.60%            21 / 28 / 7044

Against top-24's tree and global route: setup after the tree's repair
-197.5 ps instead of -222.0, hold at FF -66.0 ps instead of -90.0, the
lanes' ``clk_div2`` pins 9 ps from their ``clk`` pins instead of 100, and
7,044 overflow instead of 21,563 (1,541 delay buffers on 739 leaf nets).
What is left: 1,370 in the notch, most of it lane A0's bank
(``u_coef2``), and horizontal M6 in the channels and over lanes S2 and B1.

Top-27's detailed route, at ten threads, was stopped in its fourth pass to
end the session's runs::

  [INFO DRT-0199]   Number of violations = 52221.
  [INFO DRT-0199]   Number of violations = 25025.
  [INFO DRT-0199]   Number of violations = 20962.

After two passes it stood below top-24's four (92,499, 52,895, 44,732 and
30,064). It was not finished, and has no GDS or sign-off.
