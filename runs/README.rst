Runs
====

The lane partition runs through ORFS from its RTL to global placement with
``make lane-place``, at 8 threads. The stage stamps are keyed on the content
of the RTL, the constraints, the flow settings and the hook scripts, so a run
is only repeated when one of them changes. ``make lane-timing`` reports the
placed lane by path type, and ``make ci`` adds the floorplan and scan check.
``make lane-final`` takes the lane on through the clock tree, global and
detailed routing, a last flavour swap on extracted parasitics and the GDS,
``make lane-abstract`` writes its LEF and Liberty views for the top, and
``make lane-image`` the picture below.

.. image:: lane_routed.png
   :width: 300
   :alt: the routed lane, M3 to M6

For the routed runs, slack and hold cover both modes and all corners with
extracted parasitics (lane-6 from the flow's final report, the later runs
from sign-off), and DRC is the detailed router's count.

Slack is setup slack at the slow corner (SS, 100 C, 0.63 V) with ideal clocks,
the 5% derates, clock uncertainty and the lane's port budgets. Hold is the
worst hold slack over both corners, before any hold repair. At global
placement nothing is routed, so the overflow is the placer's routability
estimate and there is no DRC count yet. Cells are counted without taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - lane-1
     - synthesis
     -
     -
     -
     -
     -
     - 18,676
     - 2,557
   * - lane-2
     - 3_1, stopped in the scan stitch script
     -
     -
     -
     -
     -
     - 18,234 at synthesis
     - 2,529
   * - lane-3
     - 3_3, the supply check failed
     - -30.7
     - -8,888.5
     - -2.6
     - not recorded
     -
     - 18,256
     - 2,749
   * - lane-4
     - 3_3, the shift-mode check failed
     - 6.4
     - 0
     - -1.0
     - 0
     -
     - 18,201
     - 2,743
   * - lane-5
     - 3_3, every check clean
     - 6.6
     - 0
     - -1.0
     - 0
     -
     - 18,202
     - 2,742
   * - lane-6
     - GDS; drc, lvs and routing passed
     - 17.4
     - 0
     - -5.3 (FF)
     - 0
     - 0
     - not recorded
     - 2,884
   * - lane-7
     - GDS; sign-off failed slack, crossings, record
     - 17.3
     - 0
     - -15.0 (shift)
     - 0
     - 0
     - not recorded
     - 2,887
   * - lane-8
     - GDS and views; sign-off passed
     - 1.2
     - 0
     - 3.4
     - 0
     - 0
     - 19,920
     - 2,898
   * - lane-9
     - GDS and views; sign-off passed, pins on the south edge
     - 8.5
     - 0
     - 1.8
     - 0
     - 0
     - 18,550 at synthesis
     - 2,895
   * - top-1
     - 3_3, top with lane views
     - -808
     - not recorded
     - not run
     - 201,000 (trial route)
     -
     - 33,217 own
     - 4,359 own
   * - top-2
     - synthesis
     -
     -
     -
     -
     -
     - 35,596 own
     - 4,741 own
   * - top-3
     - 3_3, scan, hub in a region
     - -1,626 (loop -54)
     - -642,329
     - -24
     - 295,000 (trial route)
     -
     - 41,796 own
     - 6,581 own

Runs top-4 to top-12 placed the top on the signed-off lane's views, and
top-13 to top-16 built its clock tree on top-11's placement:

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - failing endpoints
     - note
   * - top-5
     - 3_5, timing repair in placement
     - -115.9
     - 28
     - pilot buffer in the north strip, shared gates to the hub
   * - top-7
     - 3_3, stopped
     -
     -
     - shared gates moved with the regions: placement diverged
   * - top-8
     - 3_3, repair stopped
     - -648.3
     - 1,929
     - shared gates to the north strip
   * - top-9
     - 3_5
     - -105.7
     - 17
     - column 0's bank in its channel
   * - top-10
     - 3_5
     - -219.4
     - 487
     - shared gates to the nearer region
   * - top-11
     - 3_5
     - -76.0
     - 55
     - test enables joined, channels rounded down
   * - top-12
     - 3_5
     - -114.5
     - 14
     - the detector's request registers at the hub, gate cloning with held
       gates (not kept)
   * - top-17
     - 3_5
     - -193.5
     - 3
     - the hub's fan-in stops at the detector's gates (not kept)
   * - top-13 to top-16
     - 4_1, clock tree
     - -904 to -1,199 before repair
     -
     - see ``top-13.rst``
   * - top-18
     - global route trials on top-16's placement
     -
     -
     - the router's view of the lanes: 231,547 overflow, 44,567 on the
       routing view (``top-18.rst``)
   * - top-19
     - 6, GDS and sign-off (route stopped after two passes, 38,419
       violations)
     - -90.1 placed, -755.1 after the tree, -877.8 at sign-off
     - 17 placed, 1,898 after the tree, 1,710 at sign-off
     - banks 1 and 2 in the spine, lanes' own clk_div2 gate, global route
       16,295 overflow (``top-19.rst``)
   * - top-20
     - 3_5, tree trials on its placement and top-19's
     - -130.6 placed
     - 301 placed
     - the arm decision on registers; unit gates held, gated branches
       balanced, LVT clock buffers (``top-20.rst``)
   * - top-21
     - 4_1, stopped on the hold repair's bound
     - -94.2 placed, -276.2 after the tree
     - 5 placed
     - coefficient write bus registered at the banks, arm inputs in the hub
       (``top-21.rst``)
   * - top-22
     - make signoff in a clean clone
     - -119.6 placed, -528.4 after the tree
     - 65 placed
     - first tree: 3,348 hold buffers and 203,810 overflow; second tree
       without scan-input hold repair: 50,830 overflow (``top-22.rst``)
   * - top-23
     - 5_1, trial in the work tree
     - -151.0 after the tree
     -
     - chains by clock gate: hold before repair -158.8 against -334.6;
       53,796 overflow (``top-22.rst``)
   * - top-24
     - make signoff in a clean clone: GDS, views and sign-off (route
       stopped after four passes, 30,064 violations)
     - +1.1 placed, -222.0 after the tree, -329.5 at sign-off
     - 0 placed, 949 at sign-off
     - pilot buffer in the spine: 21,563 overflow; every sign-off check
       reads the netlist (``top-24.rst``)
   * - top-25
     - 5_1, trial in the work tree on top-24's placement
     - -172.1 after the tree
     -
     - leaves padded to one arrival: 25,074 overflow (``top-24.rst``)
   * - top-26
     - 3_5 and a global route without the tree, trial in the work tree
     - +1.1 placed
     - 0 placed
     - column 0's window through the upper channel: 4,323 overflow
       against 13,546 for top-24's placement routed the same way
       (``top-24.rst``)
   * - top-27
     - 5_2, trial in the work tree, detailed route stopped in its fourth
       pass (20,962 violations after the third)
     - -197.5 after the tree
     -
     - both changes: 7,044 overflow (``top-24.rst``)
   * - top-28
     - make signoff in a clean clone: GDS, views and sign-off (route
       stopped after seven passes, 10,685 violations)
     - +1.1 placed, -98.3 after the tree's repair, -284.1 at sign-off
     - 0 placed, 603 at sign-off
     - repair one corner at a time, window through the upper channel,
       leaves padded: 7,303 overflow (``top-28.rst``)
   * - top-29
     - 4_2, trial in the work tree on top-28's tree
     - -98.3 after the tree's repair
     -
     - the seven repair sessions, which top-28 then ran with the same
       figures (``top-28.rst``)
   * - top-30
     - 3_3, trial in the work tree, stopped by the placer
     -
     -
     - one site of padding on each side of every cell: the global
       placement diverged (GPL-0305) (``top-28.rst``)
   * - top-31
     - 3_3 on top-28's synthesis, and the tree stage and two repair
       sessions on top-28's databases, trials in the work tree
     - -98.3 after the guarded repair (top-28's databases)
     -
     - the north strip spread, the hold guard and the lanes' gate pairs
       (``top-31.rst``)
   * - top-32
     - 3_3, make signoff in a clean clone, stopped in its placement
     -
     -
     - first start of top-33 before the gate pairs and the grid's pitch
       (``top-33.rst``)
   * - top-33
     - make signoff in a clean clone, stopped after five detailed-route
       passes (17,047 violations)
     - -2.9 after the tree's repair
     -
     - row B's banks in the upper channel: 11,440 overflow (``top-33.rst``)
   * - top-34
     - trial to the global route at three threads, then make signoff in
       the clean clone from that route: GDS, views and sign-off (route
       stopped after seven passes, 7,612 violations)
     - -57.3 after the tree's repair, -227.0 at sign-off
     - 649 at sign-off
     - row B's banks left to the placer: 5,571 overflow; ir passes; the
       grid's V6 markers gone (``top-34.rst``)
   * - top-35
     - 5_1, trials in the work tree at six threads (a, b) and a global
       route of 35a's tree (c)
     - -47.2 after the tree's repair (a)
     -
     - lane A0's bank whole in its box: 6,387 overflow (a); the window at
       the gap beside the notch: 12,388 (b); layer adjustments: 4,889 (c)
       (``top-36.rst``)
   * - top-36
     - trials to the global route at six threads (a, b; c routes a's tree
       again), then make signoff in the clean clone from 36c's route: GDS,
       views and sign-off (route stopped after ten passes, 8,218
       violations)
     - -50.5 after the tree's repair (a), -238.9 at sign-off
     - 317 at sign-off
     - 160 window bits through the north strip: 4,543 (a), with layer
       adjustments 3,156 (c); the window through the lower channel:
       15,666 (b); macro clocks ahead of their writes (``top-36.rst``)
   * - top-37
     - 5_1, trial in the work tree at six threads on top-36a's synthesis
       and floorplan
     - -53.1 after the tree's repair
     -
     - a buffer at each macro's clock pin, moved up the tree while late:
       hold misses at FF after the tree 1,847 to 673; 2,581 overflow
       (``top-38.rst``)
   * - top-38
     - trials to the global route (a to d, ``top-38.rst``), then make
       signoff in a clean clone on 9f851e7 from an empty build folder
     - -57.6 after the tree's repair (the same in trial c)
     -
     - column 0's north window bits spread over lane B1, with a buffer in
       each channel: 2,545 overflow (top-36: 3,156); hold at FF met after
       the repair (+10.0); the lane's sign-off passes again
   * - top-39 to top-42
     - trials to the global route from the RTL (top-39a to top-42g,
       ``top-39.rst``)
     - -7.8 after the tree's repair (top-42g; top-41b: -71.0)
     -
     - trunks from the clk port to the lanes' gate pairs; column 0's north
       window bits by pin, over column 1's west macros; the divided clocks
       balanced at one corner: 1,528 overflow (top-42g; top-41b:
       1,507); hold at FF met after the repair
   * - top-43
     - trial top-42g's global route, the setup session after it (d3562bf),
       the detailed route at fourteen threads bounded at five passes
       (5,415 violations), then make signoff on 9f7a4db: the ECO's swaps,
       GDS, views and sign-off
     - -17.4 at the global route after the session, -90.9 at sign-off
     - 21 at sign-off
     - SIGNOFF OPEN; hold at FF -28.6 ps (137 endpoints); the worst setup
       path a clk to clk_div4 crossing whose launch clock stands 155 ps
       after its capture clock once routed (105 ps at the global route)
       (``top-43.rst``)
   * - top-44
     - top-43's global route again, the four sessions after it with the
       design repair (92d9cb3), the detailed route at twelve threads
       bounded at seven passes (5,009 violations), then make signoff on
       d16614b
     - -4.8 at the global route after the sessions, -98.8 at sign-off
     - 28 at sign-off
     - SIGNOFF OPEN; hold at FF -24.7 ps (28 endpoints), 900 slew pins at
       SS (1,269), 90 lvs shorts; trials top-44b and top-44c, the
       register tree's bands on trunks of their own, to the repair only
       (``top-44.rst``)
   * - top-45
     - trials to the global route on top-44's placement (top-45a to
       top-45r): M7 at its full tracks (d300692), 30 router passes
       (61da8d6), the macros' data drivers and column 0's window
       registers over their pins (6fcda25)
     - +0.3 after the tree's repair, -1.6 at the global route after the
       sessions (top-45r)
     - 0 after the tree's repair (top-45r)
     - global route overflow 110 in top-45r (1,528 in top-45a, as
       top-42g), not routed in detail (``top-45.rst``)
   * - top-46 to top-48
     - the flow of 0e2fc52 from an empty build folder to the global route
       and its repair (top-46); column 2's tile off the router's cell
       boundary (top-47, from the macro placement); the detector's region
       from column 0's east macro (top-48, from the placement, in a folder
       of its own); trials top-46a to top-46c, top-47c and top-48e
     - +0.3 (top-46), -1.3 (top-47) and -65.6 (top-48) after the tree's
       repair; -1.6 (top-46), -97.1 (top-47) and -71.7 (top-48) at the
       global route after the sessions
     - after the tree's repair 0 (top-46), 1 (top-47), not counted
       (top-48, TNS -333.4)
     - global route overflow 110, 226 and 95; the lane's sign-off passes
       from the empty folder with the same figures; not routed in detail
       (``top-46.rst``)
   * - top-49
     - make signoff from an empty build folder on cdd9bf7, the first run of
       b6c9462's RTL (the divided clocks' resets), with the flow of
       2882da6 unchanged
     - -21.6 after the tree's repair, -37.9 at the global route after the
       sessions, -44.5 at sign-off
     - 136 at sign-off
     - SIGNOFF OPEN; global route overflow 189, detailed route 1,569
       violations after ten passes (1,487 in sign-off's count), 90 drc
       markers, 50 lvs shorts, hold at FF -34.5 ps (175 endpoints), 1,073
       slew pins at SS; the lane's sign-off passes with its figures
       unchanged (``top-49.rst``)
   * - top-50
     - top-49's placement through the tree and repair changes of a223edd
       (port registers off the level padding, owed-reset registers
       padded, gate copies for far registers, hold margins and reset delay
       cells after the global route); not taken up
     - -22.3 after the tree's repair, -125.8 at the global route after the
       sessions, -150.3 at sign-off
     - 136 at sign-off
     - SIGNOFF FAIL; overflow 205, 2,655 detailed-route violations after
       ten passes, hold -6.5 ps at SS and -20.1 ps at FF (201 endpoints),
       removal and pulse width met, recovery of ``rst_n`` -152.6 ps, IR on
       VSS 2.91%, 959 slew pins, 100 lvs shorts (``top-50.rst``)
   * - top-50a
     - trial: top-49's placement on the flow of 717d862, to the end of the
       repair after the global route
     - -21.6 after the tree's repair, -149.3 at the global route after the
       sessions (``scan_in[16]``'s net into lane A2)
     -
     - overflow 153 (``top-50.rst``)
   * - top-51
     - top-49's placement through the flow of daf1ab7 from the tree (lane
       pins under the design's slew bound after the tree, far registers
       past dummy loads, delay cells for ``ring_rst_n`` alone, no design
       repair after the global route); not taken up
     - -22.1 after the tree's repair, -197.3 at the global route after the
       sessions, -141.9 at sign-off
     - 59 at sign-off
     - SIGNOFF FAIL; overflow 457, 3,191 detailed-route violations after
       ten passes, clock slew, pulse width and removal met, hold -5.3 ps
       at SS, -22.4 ps at TT and -56.0 ps at FF (124 endpoints), 808 slew
       pins, IR on VSS 2.68%, 64 lvs shorts (``top-51.rst``)
   * - top-52
     - make signoff from an empty build folder on 1d7a27e (macro clocks
       from their write registers' gates, the VSS stacks off the sample
       pins, hold after the global route guarded by every net's setup
       slack), on top-49's placement
     - -18.7 after the tree's repair, -23.5 at the global route after the
       sessions, -58.6 at sign-off
     - 62 at sign-off
     - SIGNOFF OPEN; overflow 295, 2,548 detailed-route violations after
       nine passes, hold met at SS, -7.6 ps at TT (1 endpoint) and
       -24.2 ps at FF (114), removal in shift -23.8 ps at FF, pulse width
       and clock slew met, 684 slew pins, IR on VSS 1.69%, 54 lvs shorts;
       207 metal width and spacing markers over the whole die, each on a
       violation that the detailed route left (``make metal-check`` of
       34e42dc on the rebuild from c73f8fd's files, ``top-52.rst``)
   * - top-52e
     - trial: top-52's routed database after the swaps, delay cells at the
       hold endpoints' pins (``eco_insert.tcl``, ``top-52.rst``); stopped
     - -58.6 before the cells
     -
     - 274 cells on 233 endpoints; the route of the changed nets stopped
       twice on a pin without access (DRT-1231), 10,151 violations after
       the first pass of the third route, stopped (``top-52.rst``)
   * - top-53
     - the flow of 3490490 (M7 straps out of the gaps, narrow rail stacks,
       east pins off the VDD rails, port leaves to the clk mean, macro
       clock buffers beside their taps' drivers), make signoff's steps
     - -37.7 after the tree's repair, -107.8 at the global route after the
       sessions, -136.4 at sign-off
     - 172 at sign-off
     - SIGNOFF OPEN; overflow 234, 2,311 detailed-route violations after
       thirteen passes, hold met at SS and TT, -12.6 ps at FF (70
       endpoints), removal met, recovery at SS -63.8 ps (ring_rst_n),
       pulse width and clock slew met, 661 slew pins, IR on VSS 1.52%, 68
       lvs shorts, 148 drc markers; 164 metal width and spacing markers
       over the whole die (``top-53.rst``, ``top-53_metal_check.txt``)
   * - top-53a
     - trial: the flow of 639ef77 to the global route (M7 straps at
       10.152 um, 3.76 um; ``top-53.rst``)
     - -37.7 after the tree's repair
     -
     - overflow 405 (top-52: 295), 232 of it at column 1's east edge;
       stopped
   * - top-53p
     - trial: top-53a's placement of the whole die, the regions placed at
       a target density of 0.50 (``top-53.rst``)
     -
     -
     - regions' wire length +1.4%; the band under row S as full; not
       taken

Records: ``lane-1.rst`` (the first cell count), ``lane-3.rst`` (flavours,
scan enable budget, supplies and pins), ``lane-5.rst`` (timing at global
placement and the floorplan), ``lane-6.rst`` (the lane from placement to
GDS), ``lane-8.rst`` (lane-7's sign-off misses and the signed-off lane),
``lane-9.rst`` (the lane with its pins on the south edge), ``top-1.rst`` (the first placed top), ``top-2.rst`` (the top's
synthesis settings), ``top-3.rst`` (the top with scan, regions and new
constraints), ``top-11.rst`` (the placed top after timing repair and the
region trials), ``top-13.rst`` (the top's clock tree), ``top-18.rst`` (the
global router's view of the lanes), ``top-19.rst`` (the first routed top), ``top-20.rst`` (the arm decision
and the tree's root, gates and buffers), ``top-21.rst`` (the coefficient
write bus and the arm decision's inputs), ``top-22.rst`` (make signoff from
a clean clone), ``top-24.rst`` (the pilot buffer in the spine, sign-off on
a netlist that every check reads, and the trials top-25 to top-27),
``top-28.rst`` (the repair one corner at a time, and the trial top-29),
``top-31.rst`` (the trials for the north strip, the hold repair's guard and
the lanes' gate pairs), ``top-33.rst`` (row B's banks in the upper
channel), ``top-34.rst`` (the routed top and its sign-off run, of an earlier
round), ``top-36.rst`` (lane A0's bank, column 0's window through the north
strip, the macros' clocks, the layer adjustments, and the routed top and its
sign-off run, of an earlier round), ``top-38.rst`` (the macros'
clock buffers, column 0's north window over lane B1, the top rebuilt from
the RTL), ``top-39.rst`` (trunks to the lanes' clock pins, column 0's
window by pin, the divided clocks balanced at one corner), ``top-43.rst``
(the repair after the global route, the ECO of flavour swaps, and the
routed top and its sign-off run, of an earlier round), ``top-44.rst`` (the
design repair after the global route, what top-43's routed top showed, the
register tree's bands, and the routed top and its sign-off run, of an
earlier round), ``top-45.rst`` (the global route's overflow from 1,528 to
110), ``top-46.rst`` (the flow from an empty build folder, column 2's
tile and the detector's strip), ``top-49.rst`` (the short-reset RTL from
an empty build folder), ``top-50.rst`` (the tree and repair changes for
top-49's misses, and trial top-50a), ``top-51.rst`` (the lane pins under
the slew bound, and the gate copies past dummy loads), ``top-52.rst`` (the
macro clocks from the write registers' gates, the guard of the hold
sessions, the routed top and its sign-off run, of an earlier round, and its
metal width and spacing over the whole die), ``top-53.rst`` (the M7
straps out of the gaps, the narrow rail stacks, the east pins off the
rails, the port leaves and macro clock buffers, and the routed top and its
sign-off run, of this round),
``detector_bias.rst`` (the detector's bias sweep) and ``own-sims.rst`` (the
four-state reset and scan shift simulations).
