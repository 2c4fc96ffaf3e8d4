top-38: a buffer at each macro's clock pin, column 0's north window over lane B1
==================================================================================

Trials top-37 and top-38 placed top-36a's synthesis and floorplan again in
the work tree and took it through the tree, the repair and the global
route, at six threads unless noted. Commit 9f851e7 keeps what they showed.
Their databases were not kept. Run top-38 is ``make signoff`` in a clean
clone on 9f851e7 from an empty build folder: every stage of both levels,
from the RTL on.

What changed
------------

* Macro clocks (``clock.tcl``). Each macro's clock pin was aimed at a net
  of the tree 40 ps before its earliest write register, but the aim is
  taken at the tap's driver, and lane A0's macros, 80 um from the nearest
  rows, were still up to 131 ps late at FF (trial top-36a). Now a BUFx8
  drives each clock pin from the nearest rows, and while a pin arrives
  more than 10 ps after its aim at SS its buffer moves one net up the tree,
  for at most eight rounds. A net further up can stand further away, so a
  move that left the pin later is taken back and that macro stays where it
  was.
* Column 0's window (``placed.tcl``). The 160 window bits that reach the
  bank through the north strip had their buffers gathered at the gap east
  of column 1, beside lane B1's bank registers, where the strip was already
  85% full; run top-36's detailed route left 2,251 of its violations
  there. The buffers now stand in a row along the north strip over lane
  B1, from x 129.1 to 178.0 um, and each has one more buffer in the upper
  and in the lower channel on the same vertical. Without those two, the
  design repair buffered the 300 um climb with its own cells, off the
  vertical (trial top-38a).

Trials
------

Overflow is the global router's final total. Areas are read from the
congestion report with a scratch script (not in the repository); "chan
SA" and "chan AB" are the channels between rows S and A and rows A and B.
Repair figures are the last session of the repair after the tree, at
placement parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - where
     - after the repair
   * - top-36c
     - (reference, run top-36's route)
     - 3,156
     - over lane A0 553, over lane B0 363, upper channel 331
     - setup -50.5 ps at SS, hold -9.9 ps at FF (trial top-36a)
   * - top-37a
     - macro clock buffers and moves; north bits still gathered at the
       gap (x 208.25 um)
     - 2,581 (M6 1,902)
     - over lane A0 503, chan AB 309, over B1 303, over B0 295, north 218
     - setup -53.1 ps at SS, hold -9.9 ps at FF, 48,187 cells
   * - top-38a
     - 37a, north bits spread over lane B1, no channel buffers, the loop
       without its move back
     - 2,334
     - over lane S1 427, over A1 387, chan SA 385, the lower channel's
       west end 244, over A0 210
     - setup -60.7 ps at SS, hold +3.9 ps at FF, 47,832 cells; macro pins
       up to about 120 ps late, the loop moving pins back and forth (14
       moves in round 6)
   * - top-38b
     - 38a with 288 bits north
     - 5,366
     - over S1 963, over B1 958, chan SA 817, over A1 774
     - rejected at the global route
   * - top-38c
     - 38a, with a buffer in each channel below each north buffer, and
       the loop's move back (commit 9f851e7)
     - 2,545
     - over A0 567, over S1 420, over A1 338, chan SA 296, the lower
       channel's west end 220, over B1 181, chan AB 130, over B0 99,
       north 98
     - setup -57.6 ps at SS (TNS -713 ps), hold +10.0 ps at FF, 47,478
       cells
   * - top-38d
     - 38a's loop, north bits spread over column 1's and 2's macro column
       (x 191 to 225 um), four threads
     - 2,654
     -
     - hold -23.5 ps at FF

Top-38b's 288 north bits overflow over the lanes they climb past, so 160
stays. In top-38a and 38c the repair met hold at FF, which top-36a and
top-37a did not, because the hold repair at FF no longer reaches its bound
of 5% of the cells: after the tree in top-37a the hold misses at FF fell
from 1,847 to 673 and the hold buffers at FF from 3,176 to 1,086.

The global route does not converge on any of these: in top-37a the total
stood at 2,663 after five extra iterations, 2,733 after ten and 2,570 at
the end, so what is left is a matter of where the nets run, not of the
router's effort. Read in top-37a and 38c:

* Column 0's corner of the upper channel, at x about 83 um, carries about
  531 nets against about 567 tracks: 116 of the window, 120 from
  ``u_bcast0``'s registers at x 92 to 103 um to their inverters at x about
  70 um, 107 of the coefficient banks, 115 repair nets and 38 of the lane's
  symbols. The router takes the rest west over lane A0 on M6, where the top
  has no track across a lane (capacity 0).
* Over lanes S1 and A1 (38c) the overflow comes from the window's first
  leg, from its drivers in the spine to the buffer in the lower channel,
  which jogs sideways over the lanes, and from column 1's broadcast nets.

Run top-38
----------

``make signoff`` in a clean clone on 9f851e7, from an empty build folder,
started at 12:12. The lane ran from the RTL to its views in 48 minutes
(lane synthesis at 12:12, views at 13:00) and its sign-off passed beside
the top's flow, with the same figures as run lane-9 (``runs/signoff.csv``
unchanged)::

  SIGNOFF PASS deveron_lane: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

The top's synthesis began at 13:01, its global placement ended at 13:22,
the tree at 13:36, the repair at 13:45 and the global route (twelve
threads) at 14:06.

The repair after the tree and the global route came out as in trial
top-38c, figure for figure, so the flow repeats from the RTL on a new
machine::

  setup func slow after:  setup WNS  -74.3 ps, TNS  -706.0 ps
  hold  func slow after:                                 hold WNS  10.2 ps
  hold  func fast before:                                hold WNS -63.1 ps
  hold  func fast after:                                 hold WNS   5.0 ps
  hold  shift slow after:                                hold WNS  10.2 ps
  hold  shift fast after:                                hold WNS   9.2 ps
  setup func slow after:  setup WNS  -57.6 ps, TNS  -713.0 ps, hold WNS 10.2 ps
  hold  func fast after:                                 hold WNS  10.0 ps, 47,478 instances

Top-36a's hold repair at FF had started from -93.2 ps and stopped at its
bound; here it starts from -63.1 ps and meets.

The macro clock loop took eight rounds (15, 11, 6, 4, 4, 11, 4 and 0
moves, with 1, 2 and 1 taken back in rounds 5, 6 and 8). At its end the
pins stand between 107.3 ps before and 169.4 ps after their aims at SS, at
placement parasitics: three early by 83 to 107 ps (``u_coef0``'s two and
``u_coef2/u_ram_b``), six from 28 ps early to 7 ps late, three late by 16
to 42 ps (``u_coef4``'s two and ``u_coef3/u_ram_b``) and four late by 117
to 169 ps (``u_coef5``'s two, ``u_coef6/u_ram_a`` and
``u_coef7/u_ram_b``). Round 8 only takes moves back, so a pin moved in
round 7 may have had no round left; which of the four that was, and which
were taken back or stood below a clock gate, was not read. A late pin is a
hold risk only where its write registers are not late too; the repair met
hold at FF.

Global route, run top-38::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              476188        190819           40.07%             3 /  1 / 173
  M3              686927        286490           41.71%             2 /  8 / 93
  M4              635295        311631           49.05%             5 /  1 / 357
  M5              833148        362031           43.45%             1 /  5 / 93
  M6              865299        188262           21.76%             5 /  0 / 1791
  M7             1610571        508024           31.54%             1 /  3 / 38
  Total          5107428       1847257           36.17%            17 / 18 / 2545

Against top-36c (3,156) M6 fell from 2,350 to 1,791 and M2 from 258 to
173. The map (``make top-congestion-map``, ``top-38_congestion.png``)
reads 2,525 overflow in 501 bins of 2 um, the worst bin 58.

.. image:: top-38_congestion.png
   :width: 400
   :alt: the global route's overflow in 2 um bins, lanes and macros in grey

Channel tracks of run top-38's global route (``make top-channel-tracks``)::

       band (um)   cut x              M2              M4              M6             all
   0.00-32.16     104.4   259/824    31%   181/669    27%    78/502    16%   518/1995   26%
   0.00-32.16     156.6   366/824    44%   467/669    70%   226/502    45%  1059/1995   53%
   0.00-32.16     208.8   227/824    28%   378/669    57%   179/502    36%   784/1995   39%
   0.00-32.16     260.9   269/824    33%   488/669    73%   241/502    48%   998/1995   50%
 116.40-128.26    104.4    48/303    16%    36/246    15%    20/185    11%   104/734    14%
 116.40-128.26    156.6   122/303    40%   120/246    49%    47/185    25%   289/734    39%
 116.40-128.26    208.8   140/303    46%   169/246    69%    92/185    50%   401/734    55%
 116.40-128.26    260.9    96/303    32%   128/246    52%    56/185    30%   280/734    38%
 212.52-224.40     52.2   109/304    36%   121/247    49%    48/185    26%   278/736    38%
 212.52-224.40    104.4   108/304    36%   155/247    63%    93/185    50%   356/736    48%
 212.52-224.40    156.6   115/304    38%   129/247    52%    78/185    42%   322/736    44%
 212.52-224.40    208.8   162/304    53%   161/247    65%    84/185    45%   407/736    55%
 212.52-224.40    260.9    26/304     9%    34/247    14%    24/185    13%    84/736    11%
 308.64-320.76     52.2    79/310    25%    70/252    28%    36/189    19%   185/751    25%
 308.64-320.76    104.4   134/310    43%   145/252    58%    64/189    34%   343/751    46%
 308.64-320.76    156.6   163/310    53%   148/252    59%    58/189    31%   369/751    49%
 308.64-320.76    208.8   118/310    38%    49/252    19%    12/189     6%   179/751    24%
 308.64-320.76    260.9    43/310    14%    34/252    13%    16/189     8%    93/751    12%

The north strip (308.64 to 320.76 um) at x 208.8 um, where top-36 gathered
the north buffers, fell from 431 nets (57%) to 179 (24%). No cut is over
73% on any layer; the overflow is at the lanes' edges, as the areas above
say.

Detailed route
--------------

Run top-38's detailed route started at 14:11 at twelve threads and ended
after ten passes at about 18:10, with 6,568 violations (top-36: 8,218)::

  pass    top-38    top-36
  0       46,532    53,929
  1       21,016    25,447
  2       17,659    22,370
  3       10,391    12,093
  4        8,772    10,355
  5        8,070     9,791
  6        7,501     9,279
  7        7,209     8,844
  8        6,900     8,539
  9        6,568     8,218

By area in the router's report (scratch count, not in the repository):
lower channel 1,567, north strip 857 (top-36: 2,387), over lane A0 778,
upper channel 647 (1,565), spine 553, the gaps beside the macros 524, over
lanes S1 and A1 469 and 439; the notch 23.

Sign-off (partial)
------------------

The top's sign-off was still running when this record was written (its
mutant and drc checks had not ended); what it had printed:

* setup at SS -297.7 ps (top-36: -238.9 ps), 536 endpoints, from
  ``u_hist.newer[30]`` into ``u_bcast0/window_o[158]``, one of the 160
  north window bits, whose new route climbs over three lanes through three
  buffers (the path was not read further); -64.0 ps at TT;
* hold at FF -101.4 ps on 100 endpoints (top-36: -57.2 ps on 422), from
  ``u_coef1/word_a[63]`` into the scan input of ``u_coef0/word_a[65]``,
  -72.3 ps at TT and -31.3 ps at SS;
* lvs 102 shorts (top-36: 120), where the route did not converge;
* the rtl check's random comparison again differs in cycle 0 at
  ``u_lane7/bcast_i`` (4,096 differences), the fault of the check listed
  in its pending row;
* passed: lock, placement, size, design, grid, structure, crossings,
  bench, macros, parasitics, corners, coverage, power, ir, equiv,
  exceptions, constrained, sdc, gatesim; open: electrical, slack, lvs,
  clocks, routing, rtl.

A hold ECO on the routed top
----------------------------

A hold ECO script (extraction, a setup guard, ``repair_timing -hold`` on
the extracted parasitics, legalization of the new cells and the detailed
route again) was tried on run top-36's routed database at FF, outside the
flow, and is not in the repository. It took hold from -57.2 ps on 422
endpoints to -2.4 ps on one in about a minute of repair, judged on
placement estimates for the changed nets; it reported 91 buffers, but the
database gained 194 instances, which was not traced. The detailed route
after it stopped twice on ``DRT-1231`` (a scan input of ``u_coef5``'s
``part_valid`` register with no access point); a third try, with one site
of padding around the new cells, had 11,784 violations 60% into its first
pass when the machine was replaced, so no result stands. Each hold session
costs about 35 minutes of routing at four threads.
