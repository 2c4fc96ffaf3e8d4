top-18: why the top's global route overflowed
=============================================

Run top-11's trial global route overflowed by 201,657, and top-16's global
route in the flow was still in its congestion passes hours later. These
trials took the legalized top that top-13 to top-16 started from
(``3_place.odb``) and routed it globally in a scratch session (OpenROAD's
FastRoute, M2 to M7, two congestion passes, 6 threads, about 90 s each),
with ``write_guides`` and the congestion report summed by region.

The router's own table gave the first lead. M7 over the lanes is free in
the lane's abstract, which blocks M1 to M6 only, yet the router read half
the die's M7 tracks as gone::

  Layer  Direction  Original   Derated    Reduction
  M6     Horizontal 1108621    754504     31.94%
  M7     Vertical   1050443    711614     32.26%

  Final congestion report (stock abstract):
  M3   688859   416066   60.40%   2 / 13 / 124472
  M5   732418   381004   52.02%   1 / 10 / 62436
  Total                            26 / 31 / 231547

The guides put 64,197 um of M3 and 25,047 um of M5 over the lanes, where
both are blocked, and 820 um of M7. Removing the lanes from a copy doubled
the M7 count (1,422,720). The router treats M7 over a block whose abstract
blocks M6 as largely gone. The rule was not found in its documentation,
so the inputs were varied:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - M7 over the lanes
   * - stock abstract
     - 231,547
     - 820 um of guides, none counted free
   * - abstract without the M6 obstruction (LEF and DEF session)
     - 1,619, but M6 over the lanes counted free, which is false
     - all free
   * - M6 obstruction shrunk by 1 um on every side
     - 144,235
     - still blocked
   * - routing layers up to M8, M8 given no capacity
     - 107,784
     - 3 tracks a gcell of about 9
   * - the CUGR router (``-use_cugr``)
     - 111,060 wire overflow on its own measure; M2 left almost unused
     - 162,215 um of guides
   * - routing view: the abstract without the M6 obstruction, M6 over each
       lane blocked by a region adjustment
     - 44,567
     - 1,422,720 tracks, 6 a gcell

The flow now routes globally on that routing view (``groute.tcl``) and puts
the true abstract back before the database is written (``groute_post.tcl``),
so the detailed router and every later stage read the real lane.

What was left on the same placement, counted as net crossings in the first
20,000 overflowed gcells that the report lists:

- Column 1's window bits (``bcast[384]`` to ``bcast[767]``) over lane S1,
  9,843 crossings. The placer had put columns 1 and 2's banks in the
  lower channel, next to the pins of rows A and B, so the window from the
  hub climbed over S1 to the bank and came back down to S1's own pins.
- The hub's nets to column 0 (the history rows for column 0's bank, lane
  offsets, macro writes) through the notch, where nothing may be routed:
  9,111 crossings.

A crude trial that scattered the two banks' registers over the spine under
their S lanes, without placing them, read 62,873 and is no guide. The next
placement (top-19) puts column 1's bank in the hub's region, which lies
under S1, and column 2's in a region of its own under S2 (``regions.tcl``).
