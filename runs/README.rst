Runs
====

The lane partition runs through ORFS from its RTL to global placement with
``make lane-place``, at 8 threads. The stage stamps are keyed on the content
of the RTL, the constraints, the flow settings and the hook scripts, so a run
is only repeated when one of them changes. ``make lane-timing`` reports the
placed lane by path type, and ``make ci`` adds the floorplan and scan check.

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
     - GDS; sign-off run made
     - 17.4
     - 0
     - -5.3 (FF)
     - 0
     - 0
     - see lane-6.rst
     - see lane-6.rst
   * - top-1
     - 3_3, top with lane views
     - -808
     - not recorded
     - not run
     - 201,000 (trial route)
     -
     - 33,217 own
     - 4,359 own

Records: ``lane-1.rst`` (the first cell count), ``lane-3.rst`` (flavours,
scan enable budget, supplies and pins), ``lane-5.rst`` (timing at global
placement and the floorplan), ``lane-6.rst`` (the lane from placement to
GDS), ``top-1.rst`` (the first placed top),
``detector_bias.rst`` (the detector's bias sweep) and ``own-sims.rst`` (the
four-state reset and scan shift simulations).
