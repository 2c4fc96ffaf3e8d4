top-45: the top's global route from 1,528 to 110 overflow
==========================================================

Trials of the top's global route on run top-44's placement (``build/``, the
flow at 8d43140; runs/top-39.rst), each in a folder of its own with the
placement, tree and repair copied, and the congestion report read with
scratch scripts (not in the repository). Three changes came out of them:
d300692 (M7 keeps all its tracks in the router's count), 61da8d6 (30
overflow passes) and 6fcda25 (the macros' data drivers and column 0's
window registers placed over their pins). None of them was routed in
detail in this record; the full flow was not run again.

What the overflow was
---------------------

Trial top-45a routed run top-44's tree again at eight threads with the
flow as it stood (the four layer adjustments of aea55d0, M7 0.15, ten
passes) and gave top-42g's route figure for figure, 1,528 (M6 844). Its
congestion report sums 1,499, by place:

* 742 horizontal, on gcells of no horizontal capacity over the lanes,
  within 7 um of an edge that faces a macro column (over A0 132, S2 128,
  S1 127, A1 113, B0 135, A2 73, B1 and B2 34). Over a lane the top has M7 alone, so
  any step sideways there overflows. The nets that stepped were the
  window of columns 1 and 2, the macros' write data, and repair wires
  between the channels: e.g. ``bcast[609]``, whose four pins all stand at
  x 159.2 um, climbed M7 over lane A1 to x 124 um and stepped back. M7
  was full where columns 1 and 2's window climbs (384 bits in 37 um of
  each lane) and in the 3 um gaps beside the macros (about 130 nets in
  each), which the router counted at 0.85 of its tracks.
* 309 around the notch's northeast corner and 275 over the two macros either
  side of the gap between columns 0 and 1 in row A, where column 0's
  traffic turns into that gap; it can be reached from below only through
  the notch's blockage.
* The rest in the north strip and the channels.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (M6)
     - note
   * - top-45a
     - none
     - 1,528 (844)
     - 18 min at eight threads
   * - top-45b
     - M7 adjustment 0 (0.15)
     - 543 (380)
     - the notch's corner 76, column 1's west macros 51; lanes' edges
       at columns 0 and 2 the rest
   * - top-45c
     - as 45b, 30 passes (10)
     - 301 (261)
     - the corner and the macros clear; 227 over the east edges of A0
       and B0; 41 min at five threads
   * - top-45d, top-45e
     - CUGR (``global_route -use_cugr``), with the flow's adjustments and
       with M7 at 0
     - 30,045 and 21,598 in its own count
     - not taken further
   * - (stopped)
     - region adjustments: M7 0.15 outside the lanes with 0 over them, and
       0.5 on M3, M5 and M7 in the gaps
     - not run to the end
     - the router's resource table read 55 to 78 million tracks on M3,
       M5 and M7: the region adjustments overran the blocked gcells'
       capacity, so region adjustments are left out
   * - top-45p
     - as 45b, and the 360 gates that alone drive a macro's data or
       address pin moved into the macro's column (the macro and its
       pin-side gap); tree and repair again at eight threads
     - 404 (10 passes)
     - setup at SS after the tree's repair -8.5 ps (top-42g: -7.8 ps),
       hold at FF +9.9 ps; over S2 and A2's west edges 94 to 39, A0's east
       edge 80 to 43, B0's east edge 151 to 132
   * - top-45r
     - as 45p, column 0's 384 window registers over their bits' pins, 30
       passes; tree and repair at seven threads
     - 110 (96)
     - setup at SS after the tree's repair +0.3 ps, hold at FF +10.0 ps;
       48,035 cells

Trial top-45r's global route::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              476166        164378           34.52%             1 /  0 /  3
  M3              686927        257475           37.48%             0 /  1 /  1
  M4              635295        277265           43.64%             1 /  0 /  9
  M5              833148        309963           37.20%             0 /  1 /  1
  M6              865299        168328           19.45%             1 /  0 / 96
  M7             2085029        575127           27.58%             0 /  0 /  0
  Total          5581864       1752536           31.40%             3 /  2 / 110

Its report sums 105: 73 along the east edges of lanes A0 and B0 (column
0's window and lane B0's bank's write data), 17 along the east edges of
lanes S2, A2 and B2 (on ``coef_b``, the macros' read bits into the lanes),
5 along lanes S1's and A1's edges, 5 in the upper channel, 4 in the north
strip and 1 in the lower channel. No gcell is more than 4 over.
``make top-congestion-map`` and ``make top-channel-tracks`` on the trial
(``TOP_WORK`` and ``TOP_OUT`` set to its folder):

.. image:: top-45_congestion.png
   :width: 400
   :alt: trial top-45r's global route overflow in 2 um bins, lanes and macros in grey

Channel track use is at most 71% in any band and cut (the spine at
x 260.9 um on M4); the upper channel carries 370 nets on 736 tracks at
x 104.4 um, and the north strip 401 on 751.

The repair after the global route on trial top-45r (``make top-grt`` in
the trial's folder, the five sessions of d16614b): setup at SS -233.1 ps before,
-1.6 ps after the second setup session; hold at FF +0.2 ps in both modes
at the end; pins over the slew limit at SS 543 before, 115 after; 48,745
cells.

What is left
------------

The 110 are the overflow that the issue's item 8 still counts. They lie
where column 0's window and lane B0's bank come down the gap east of
lanes A0 and B0 (x 80 to 84 um), and along the gaps of column 2's
east macros. The flow as committed has not been run from its placement:
the trials moved the gates on run top-44's placement after its repair,
as the flow now does at the end of ``placed.tcl``, but the flow places
the whole top again. A detailed route of trial top-45r's global route at
twelve threads, bounded at seven passes, was started in the trial's
folder after this record's figures were taken.
