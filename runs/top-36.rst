top-36: lane A0's bank in its box, part of column 0's window through the north strip, macro clocks ahead of their writes
=========================================================================================================================

Trials top-35 and top-36 placed top-34's synthesis and floorplan again in
the work tree, each at six threads as ``make signoff`` runs them, and took
it through the tree, the repair and the global route. Commit aea55d0 keeps
what they showed. Run top-36 is ``make signoff`` in the clean clone on
aea55d0, from trial top-36c's global route on; its placement, tree and
repair are trial top-36a's, which ran the committed scripts with the same
settings. Only the global route ran at six threads where ``make signoff``
runs it at twelve.

Where top-34's overflow stood
-----------------------------

Of top-34's 5,571 overflow, 3,723 lay in gcells whose capacity is 0: over
the lanes, where the top has no horizontal layer, and in the notch's
blockage. A net that crosses a lane sideways adds one for each 0.57 um
gcell, so that one window net detoured over lane B1 made 112 of it. Most of
the total is a few dozen nets that found no room where they belong.

* The lower channel's west end, between the notch, lane S1 and the two
  macros of column 1's west column (about 200 um2 of rows), held 840 cells
  of three coefficient banks: 250 of lane A0's bank (``u_coef2``), the
  inverters that drive its macros' data pins. Only the bank's registers and
  their fan-in were in column 0's box; the inverters stayed where the
  placement of the whole die had put them, on the macros, and the
  legalization moved them to the nearest rows. Their nets crossed the
  notch's blockage to the macros' pins (``u_coef2/_409_`` at 105.3, 121.2
  um drove ``wd_in[28]`` of bank B at 86.7, 165.2 um through the notch).
* The upper channel carried 520 nets across x = 130 um, where column 1
  begins, 379 of them column 0's window, which turns into the channel at
  the gap east of column 1 (``placed.tcl``). That is about the channel's
  tracks; the rest went over lane B1 and the macros between columns 0
  and 1.

Trials
------

All on top-34's synthesis and floorplan; overflow is the router's final
total, by area from the congestion report (scratch script).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - where
   * - top-34
     - (reference)
     - 5,571
     - notch and the lower channel's west end 1,136, over lane A1 694,
       over lane B1 608, upper channel 572
   * - top-35a
     - every standard cell of ``u_coef2`` in column 0's box
     - 6,387
     - notch and west end 228, column 1's west macros 34 (339); upper
       channel 1,203, over lane B1 1,162, over lanes A0 and B0 1,413:
       the channel now also carries the bank's nets
   * - top-35b
     - 35a, with the window's buffers at the gap between columns 0 and 1
     - 12,388
     - over lane S1 2,599, the lower channel 1,475, column 1's west
       macros in row S 1,307: the window climbs where column 1's own
       window does
   * - top-35c
     - 35a's tree, routed with the layer adjustments below
     - 4,889
     -
   * - top-36a
     - 35a, with 160 of the 384 window bits buffered in the north strip
       at the same gap, the rest in the upper channel
     - 4,543
     - north strip 470, upper channel 426, over lanes A0 and B0 1,106
   * - top-36b
     - 35a, with the window's buffers in the lower channel at that gap
     - 15,666
     - the lower channel and lane S1
   * - top-36c
     - 36a's tree, routed with M2 derated 0.35, M3 0.25 and M4 to M7
       0.15, in place of the platform's 0.25 on every layer
     - 3,156
     - over lane A0 553, over lane B0 363, upper channel 331, over lane
       S2 287, lower channel 229, north strip 211

The window bits that go north are spread evenly over the indices
(``COLUMN0_WINDOW_NORTH``). After top-36a's repair the window's worst path
into column 0's bank had +88.5 ps at SS with global-route parasitics in
trial top-35a; it was not measured in top-36a.

The layer adjustments leave the router fewer tracks on M2, from which the
cells' pins are reached, and more on M4 to M7, which the cells do not use.
The overflow of top-36c is therefore counted against other capacities than
top-34's; on the platform's adjustments the same tree had 4,543.

Macro clocks
------------

The tree step hung each macro's clock pin on the leaf net of the nearest
register. In trial top-35a at FF (placement parasitics) lane A2's bank A
(``u_coef4/u_ram_a``) was clocked at 512.7 ps and its write register
``word_a[0]`` at 376.8 ps; with the macro's 50 ps of hold the data pin
missed by 89.5 ps. At SS the two stood at 746.9 and 582.6 ps. 1,990 of the
2,870 hold misses at FF after the tree were macro data pins, and the hold
repair at FF stopped at its bound of 5% of the cells (``RSZ-0060``) after
2,353 buffers.

Each macro's clock pin now hangs at the net up the tree whose arrival at SS
comes closest to 40 ps before the earliest of its write registers
(``clock.tcl``). In trial top-36a the hold misses at FF after the tree fell
to 1,847, but the repair still stopped at its bound (2,369 buffers) and
ended at -9.9 ps. Lane A0's two macros (``u_coef2``) still missed by up to
131.4 ps: their clock pins stand at the macros' south ends, 80 um from the
nearest rows in the upper channel, and the wire to the pin took 127.8 ps
at FF below ``clkbuf_leaf_6_clk_g``, which the aim, taken at the tap's
driver, does not see.

Repair after the tree, trial top-36a::

  setup func slow after:  setup WNS  -64.4 ps, TNS  -923.9 ps
  hold  func slow after:                                 hold WNS  10.2 ps
  hold  func fast before:                                hold WNS -93.2 ps
  hold  func fast after:                                 hold WNS  -9.7 ps (RSZ-0060 after 2,369 buffers)
  hold  shift slow after:                                hold WNS  10.2 ps
  hold  shift fast after:                                hold WNS  -9.7 ps
  setup func slow after:  setup WNS  -50.5 ps, TNS  -806.4 ps, hold WNS 13.6 ps
  hold  func fast after:                                 hold WNS  -9.9 ps, 50,691 instances

Global route, trial top-36c::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              476154        197003           41.37%             4 /  1 / 258
  M3              686927        303747           44.22%             1 /  5 / 58
  M4              635295        313220           49.30%             4 /  1 / 397
  M5              833148        373350           44.81%             3 /  4 / 65
  M6              865299        194091           22.43%             5 /  0 / 2350
  M7             1610571        488550           30.33%             1 /  2 / 28
  Total          5107394       1869961           36.61%            18 / 13 / 3156

Map: ``top-36_congestion.png``. What is left runs along the lanes' edges
where the macros' pins are reached through the 3 um gaps, most of it at the
east edge of lanes A0 and B0 (repair nets, ``u_coef2``'s data to its bank
B, column 0's lane outputs and window).

.. image:: top-36_congestion.png
   :width: 400
   :alt: the global route's overflow in 2 um bins, lanes and macros in grey

Channel tracks of trial top-36c's global route (``make top-channel-tracks``,
nets whose guides cross each cut on the layer, against the layer's
tracks)::

       band (um)   cut x              M2              M4              M6             all
   0.00-32.16     104.4   270/824    33%   210/669    31%    77/502    15%   557/1995   28%
   0.00-32.16     156.6   369/824    45%   462/669    69%   219/502    44%  1050/1995   53%
   0.00-32.16     208.8   241/824    29%   360/669    54%   197/502    39%   798/1995   40%
   0.00-32.16     260.9   253/824    31%   469/669    70%   264/502    53%   986/1995   49%
 116.40-128.26    104.4    40/303    13%    41/246    17%    21/185    11%   102/734    14%
 116.40-128.26    156.6   113/303    37%   121/246    49%    57/185    31%   291/734    40%
 116.40-128.26    208.8   145/303    48%   130/246    53%    82/185    44%   357/734    49%
 116.40-128.26    260.9   116/303    38%   128/246    52%    49/185    26%   293/734    40%
 212.52-224.40     52.2   105/304    35%   142/247    57%    69/185    37%   316/736    43%
 212.52-224.40    104.4   108/304    36%   149/247    60%   107/185    58%   364/736    49%
 212.52-224.40    156.6   111/304    37%   158/247    64%    99/185    54%   368/736    50%
 212.52-224.40    208.8   157/304    52%   174/247    70%    87/185    47%   418/736    57%
 212.52-224.40    260.9    38/304    12%    60/247    24%    26/185    14%   124/736    17%
 308.64-320.76     52.2    64/310    21%    36/252    14%     9/189     5%   109/751    15%
 308.64-320.76    104.4   126/310    41%   110/252    44%    54/189    29%   290/751    39%
 308.64-320.76    156.6   141/310    45%   158/252    63%    80/189    42%   379/751    50%
 308.64-320.76    208.8   191/310    62%   181/252    72%    59/189    31%   431/751    57%
 308.64-320.76    260.9    51/310    16%    29/252    12%    19/189    10%    99/751    13%

No band is over 72% on any layer at these cuts, so what overflows is not a
channel's width in the large but the spots named above: the lanes' edges
and the gaps where the macros' pins are reached.

Detailed route
--------------

Run top-36, ten passes at twelve threads, 2 hours 24 minutes (top-34:
seven passes, 73 minutes)::

  [INFO DRT-0199]   Number of violations = 53929.
  [INFO DRT-0199]   Number of violations = 25447.
  [INFO DRT-0199]   Number of violations = 22370.
  [INFO DRT-0199]   Number of violations = 12093.
  [INFO DRT-0199]   Number of violations = 10355.
  [INFO DRT-0199]   Number of violations = 9791.
  [INFO DRT-0199]   Number of violations = 9279.
  [INFO DRT-0199]   Number of violations = 8844.
  [INFO DRT-0199]   Number of violations = 8539.
  [INFO DRT-0199]   Number of violations = 8218.

Every pass left more than top-34's same pass did (top-34: 47,443, 22,681,
19,174, 10,501, 8,809, 7,988 and 7,612), so the lower global-route overflow
did not carry over to the detailed route. By area in the router's report
(the scratch count of ``top-28.rst``): 2,387 in the north strip (top-34:
796), 1,565 in the upper channel, 1,006 in the lower channel (1,598), 664
over lane B0, 480 in the spine, 403 over lane S2, 363 over lane A0; none
in the notch or at the lower channel's west end, where top-34 had 1,090. By
kind: shorts on M6 1,330, on M3 1,152, on M2 785 and on M4 607, and
end-of-line keep-outs from M2 to M6.

The notch's corner is clean now, but the north strip, whose cells stood at
86 to 94% in 10 um bins already in top-34, took the 160 window bits and
failed three times as often; the global route's count there (211) did not
show it. The layer adjustments, which give the router more tracks on M4 to
M7 than before, may have let it plan more than the detailed router could
make there; no trial separated the two causes.

Sign-off
--------

The top's sign-off (``signoff run signoff/deveron_tr.toml -j 8``) read every
input and ran every check::

  SIGNOFF OPEN deveron_tr (not signed off): 22 passed; open: rtl, routing,
  drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
  rebuilt, faults, record

Every check that fails stands under its pending row, with the figures
below. The lane's sign-off, beside the top's flow, passed again:
``SIGNOFF PASS deveron_lane: 26 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - top-34
     - top-36
   * - setup, function, SS
     - -227.0 ps, 649 endpoints, TNS -35.8 ns
     - -238.9 ps, 317 endpoints, TNS -16.6 ns (the detector's arm index
       into the phase controller's hit register)
   * - setup, function, TT / FF
     - -119.6 ps / -73.2 ps
     - met / met
   * - hold, function, SS / TT / FF
     - -31.4 / -64.5 / -86.7 ps (1,363 endpoints at FF)
     - -30.9 / -43.7 / -57.2 ps (422 endpoints at FF; lane B0's bank,
       ``part_data[0]`` into ``word_b[80]``)
   * - port skew, ``clk`` at SS
     - 79.3 ps
     - 168.5 ps (the clock unit's reset register, 569.5 ps against a mean
       of 738.1 ps)
   * - clock slew at TT
     - 167.4 ps, 59 pins
     - 131.6 ps, 34 pins
   * - pins over the slew limit / capacitance, SS
     - 1,638 / 4
     - 1,697 / 11
   * - detailed-route violations (router) / sign-off routing count
     - 7,612
     - 8,218 / 8,353
   * - drc markers / lvs shorts
     - 467 / 85
     - 658 / 120
   * - static IR drop, VDD / VSS
     - 1.22% / 1.46%
     - 1.08% / 1.61%
   * - power (TT, workload, an estimate: the macros count with their
       Liberty power)
     -
     - 251.5 mW
   * - placed cells, utilization
     -
     - 49,117 cells, 73.2% with the macros

The rtl check's random comparison differed as before (its ``tool:`` row).
The equiv check's proof and gatesim's bench on the final netlist passed.

Own checks
----------

``make signoff`` then ran the project's own checks on the final databases:
check_top met every target (SLVT 12.9% of 49,117 cells) and failed the
damaged top; the lane's checks and their fail tests, reset_x and the lane's
scan shift passed as before.
The top's scan shift passed through all 41 chains (27,995 scan flops with
the lanes') and failed the damaged top. Flat timing (``make flat-timing``,
both levels' final netlists and extracted parasitics) failed, as in
top-34, on the clock targets, and its fail test failed the delayed lane as
it must. At SS, function::

  MISS insertion clk: 996.6 ps at the latest flop of the lanes, limit 600 ps
  MISS insertion clk_div2: 969.8 ps at the latest flop of the lanes, limit 710 ps
  MISS insertion clk_div4: 894.3 ps at the latest flop of the top, limit 710 ps
  MISS skew within clk: 392.7 ps, limit 100 ps
  MISS skew within ring_clk: 117.0 ps, limit 100 ps
  MISS skew within clk_div2: 203.0 ps, limit 100 ps
  MISS skew within clk_div4: 123.4 ps, limit 100 ps
  MISS skew clk -> clk_div2: +365.0 ps from u_clk.u_rst_sync.stable$_DFF_PN0_ to u_lane2/sym_o[0]$_SDFF_PN0_, limit 100 ps

Top-34 had 899.3 ps, 875.9 ps and 832.8 ps of insertion and 281.7 ps of
skew within ``clk``, with ``ring_clk`` and ``clk_div4`` within their limits;
the rise was not traced. Flat setup at SS from ``clk`` to ``clk`` is
-404.9 ps, from the port ``scan_in[15]`` into a scan input in lane 3; the
lanes' own ``clk`` to ``clk_div2`` hold reads +4.6 ps at SS and -15.3 ps
at FF (lane 5's ``result_q`` into its ``sym_o`` scan input). The pair
table is ``doc/clock_pairs.rst``.
