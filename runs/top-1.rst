top-1: the first placed top
===========================

The top ran from its RTL to global placement (``make top-synth top-place``,
6 threads) with the flow of commit 6ecf912 and the RTL of commit f520da9 with
the fixes up to 6aae341. The eight lanes were seen through views written from
the lane's placed database (``make top-lane-views``): a LEF and one Liberty
view per corner, with ideal clocks inside the lane. Figures that rest on
those views, and on the macro's typical-only view, are estimates.

Results
-------

The die is the bounding box of the L, 312.2 x 321.3 um, with the notch
(104.3 x 128.5 um) blocked on every layer. It is narrower than the plan's
367 um because the lane came out 63.9 um wide (run lane-5).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - own cells at synthesis
     - 28,284, of them 6,616 flops
   * - own cells at global placement
     - 33,217 (4,359 um2), of them 7,020 buffers
   * - worst setup slack at SS, position loop
     - -808 ps (239 endpoints)
   * - worst setup slack, loop into the pilot buffer
     - -802 ps
   * - broadcast to the farthest lanes
     - +170 ps (column 0), +345 to +410 ps (rows B)
   * - coefficient read
     - +412 ps
   * - into a lane (controls, bank select)
     - +423 ps, +207 ps
   * - global route (3 iterations, scratch session)
     - 37.8% usage, overflow 201,000

The worst path runs from the registered correction through the candidate
adders, the count and the pilot hit into the pilot buffer's capture control,
about 30 levels of logic::

    u_phase.corr_add[6]  ->  ... XNOR2, AND2, OR3, OAI21, OR4 ...  ->  u_pilot.align_left[0]
    1654.9 arrival, 853.2 required, -801.6 slack

Diagnosis
---------

* Synthesis mapped the candidate adders as ripple chains of majority gates.
  The flow's settings for the top used the area-oriented ABC script and no
  SLVT cells.
* The pilot hit was combinational from the loop and fed the pilot buffer's
  capture logic in the same cycle.
* The phase controller's flops spread from y = 125 to 318 um, pulled by the
  lanes and macros they drive, so the loop also carried wire.
* 73% of the overflow lay over the lanes. Each tile's 128-bit write word
  went to both macros, which sit on opposite sides of the lane, and the top
  has only north-south M7 over a lane.
* Lane A0 is mirrored so that its window pins face the upper channel, and
  its other pins then face the notch, which is blocked: 46 pins could not be
  reached.

Fixes that followed
-------------------

* Commit 6802fe3: the hit and the position of the pilot symbol are
  registered, and the pilot buffer captures one cycle behind with the same
  rows and detector start; the pending correction enters as a precomputed
  step. A standalone timing run of ``phase_ctrl`` at SS gave 620 ps for the
  loop with SLVT cells and the delay-oriented script, and 960 ps with RVT
  cells alone.
* Commit 6802fe3: one 128-bit write register beside each macro, so that only
  the 16-bit write bus reaches both sides of a lane.
* Still to do: the synthesis settings (delay-oriented script, SLVT within
  35%), keeping the hub together at the west end of the spine, the lane's
  pins on one edge, and the next placement and global route.

Not checked: hold, scan at the top, the power grid's DRC and anything after
placement.
