top-3: the top at global placement with scan, regions and new constraints
=========================================================================

The top ran from its RTL (commit 6802fe3 and the loop change after it) to
global placement with ``make top-synth top-replace top-report``, 6 threads,
with the synthesis of run top-2. Every plain flop is now a scan flop, the
chains are stitched after placement, and the ports are buffered after it.
The lanes were seen through the views of run top-1. The routed lane's views
of run lane-6 came out during the run; timed against them, the placed top
gives the same slacks to 0.1 ps.

.. image:: top-3_placed.png
   :alt: the top at global placement, hub at the west end of the spine

Constraints
-----------

- The ring clock mux is built of plain gates. With ``test_mode`` free, as the
  flow reads it, ``clk`` reached the ring registers too, and the ring ports
  were timed against ``clk`` (-3.4 ns). The flow constraints now stop ``clk``
  at the mux output. They also bound ``test_mode``, which never toggles in
  use, to the shift period with no hold check, so that the flow stops
  repairing it as a ``clk`` input.
- ``rst_n`` and ``ring_rst_n`` get a zero input delay against their own
  clocks, and each its own bound of one ``clk`` period with no hold check.
- ASAP7's clock gate carries a condition on ENA and SE on its falling arc, and
  OpenSTA then drops the rising arc of a gate held open. That left every
  register behind the ``clk`` branch's gate untimed in the flow (about 12,000
  endpoints in each mode). signoff mends its own copy of the Liberty; the
  flow's timing sessions now read a copy mended the same way
  (``flow/deveron_tr/config.mk``), and the flow's ``set_logic_dc`` on the
  gate's enable is gone. The mode constraints need no workaround.

The early sign-off run passes with these constraints. The flow's own checks
(``make top-check``) now report only the 83 ring registers, which OpenSTA's
check counts as seeing two clocks whatever the case analysis says.

Placement
---------

The first regions diverged because the global placer counts the area of
every placement blockage inside every region, wherever the region lies. The
notch's blockage (13,380 um2) went into a hub region of 3,000 um2, and the
region started at a density of -0.14. The notch now has no placement
blockage: its rows are cut away and every layer is obstructed, which keeps
cells and wires out.

With that fixed, the regions converged, but the top level diverged every
time, at an overflow of about 0.8, once the regions had finished. The top
is therefore placed twice (``flow/deveron_tr/placed.tcl``): first whole,
without regions, and then the hub, the compactor and the detector with the
ring node each in their own box, with every other cell held. The boxes are
sized from their cells with 20% growth at a density of 0.55:

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - area (um2)
     - box (um)
   * - hub (``u_smp``, ``u_hist``, ``u_phase``, ``u_clk``, ``u_set``)
     - 10,958
     - 1,395
     - x 104.3 to 200.7, y 0.3 to 31.9
   * - compactor
     - 2,688
     - 408
     - x 284.0 to 312.2, y 0.3 to 31.9
   * - detector and ring node
     - 10,382
     - 1,197
     - x 0 to 224.9, y 309.4 to 321.0

Flat synthesis names only a unit's registers, so a unit's group also takes
the gates of their fan-in. The spine holds the hub, the compactor, the pilot
buffer, two broadcast banks and row S's write registers: 3,195 um2 of cells
in 6,566 um2, 58% with 20% growth, so it stays at 32 um. After placement and
repair the spine holds 2,950 um2 of cells and taps in 6,397 um2 of rows.

Results
-------

Setup slack at SS with the functional constraints, ideal clocks, scan flops,
clock gates, 5% derates and uncertainty, after the placed netlist's design
repair (``make top-report``):

.. list-table::
   :header-rows: 1

   * - stage type
     - top-1 (ps)
     - top-3 (ps)
     - failing endpoints
   * - position loop
     - -808
     - -54
     - 19 of 772
   * - inside the top
     - -802
     - -1,626
     - 1,492 of 17,695
   * - across the lane boundary
     - -191
     - -443
     - 16 of 384
   * - coefficient read
     - +412
     - +445
     - 0
   * - broadcast to the farthest lanes (row B)
     - +345
     - +310
     - 0
   * - ports
     - -3,401
     - -12
     - 1 of 411

.. list-table::
   :header-rows: 1

   * - figure
     - top-1
     - top-3
   * - own cells at synthesis
     - 28,284
     - 35,596
   * - own cells at global placement
     - 33,217
     - 41,796 (6,581 um2), 7,706 buffers
   * - SLVT share at placement
     - 0%
     - 13.1% (20.6% at synthesis)
   * - hold, both corners, before repair
     - not run
     - -24 ps
   * - trial global route
     - overflow 201,000, 37.8% usage
     - overflow 295,000, 50.6% usage

The hub now stands together: the phase controller's flops lie between
x = 129 and 188 um and y = 5 and 25 um, where they spread from y = 125 to
318 um before. The position loop is 14 levels; its worst path loses about
100 ps on two slow nets of fanout 30 and 9.

What still limits timing
------------------------

- The synchronous reset and the units' load enables fan out to thousands of
  registers in one ``clk`` cycle. The design repair buffers them as chains of
  20 and more buffers, and these paths make every result below -100 ps above:
  ``u_clk.u_rst_sync.stable`` to ``u_hist.older`` (-1,626 ps), to the lanes'
  ``rst_n`` (-443 ps) and to the detector (-644 ps on ``clk_div4``).
- One pass of ``repair_timing -setup`` in a scratch session (4 minutes, not
  legalized, not kept) rebuilt them: the lanes' ``rst_n`` came to -26 ps and
  the worst ``clk`` path to -385 ps. The worst path left is the pilot
  buffer's capture count into the detector (-400 ps on ``clk_div4``): the
  pilot buffer sits in the spine and the detector in the north strip, 290 um
  apart. The position loop stays at -54 ps.
- The global route overflows over rows S and A (34,000 of the 47,000 in the
  congestion report) and in the spine (6,500). The broadcast banks and some
  repair buffers were placed over the lanes, where the top has only M7, and
  the legalizer then moves them into the channels.
- The count is over the 36,000 ceiling at placement, and the synthesized
  count is at it.

Not checked: the placement after legalization (``3_5``), which the flow
has not run for this top, timing repair in the flow, hold repair, the clock
tree and shift-mode timing. The lane with its pins moved to the south edge
was not out yet, so A0 still has pins facing the notch.
