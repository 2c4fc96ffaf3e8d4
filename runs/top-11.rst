top-11: the placed top after timing repair
==========================================

Runs top-4 to top-12 took the top from its RTL to legalized placement with
``make top-replace top-report`` at 6 threads, on the views of the signed-off
lane (run lane-9, pins on the south edge). Each took about 25 minutes. Run
top-11 is the one the flow now reproduces. It was the first with every
change below, and the next stages start from it.

.. image:: top-11_placed.png
   :alt: the top after placement, hub at the west end of the spine

Changes since top-3
-------------------

- ``placed.tcl`` repairs setup after the design repair. The synchronous
  reset and the load enables had been strung in chains of twenty buffers and
  more (-1,626 ps in top-3), which only the timing repair rebuilds as trees.
- The pilot buffer joins the detector in the north strip. Its capture flags
  and read port are combinational into the detector and missed by 400 ps
  over 290 um from the spine; its own inputs come registered from the hub.
- Column 0's broadcast bank has a region in the channel between A0 and B0,
  whose window pins both face it. Left to the placer, it stood in column 1's
  lower channel, and its outputs crossed lanes and the notch, where the top
  has no horizontal layer.
- ``scan_en``, like ``test_mode``, is only bounded in the flow constraints.
  Timed as a ``clk`` input it reached 8,177 scan enables in one cycle, and
  the repair spent its time there.
- Gate cloning is off in the repair: it copied the clk_div4 gate, whose copy
  then drove 385 registers with no generated clock.
- The floorplan joins the test enables of the 144 clock gates that synthesis
  infers to ``test_mode`` (``scan.tcl``). The enables of the pilot buffer's
  rows and of the detector's registers leave ``test_mode`` out, and chains 36
  to 39 did not shift.
- The channels round down to whole rows, 11.88 um, where they had rounded up
  past the 12 um target.

Gates shared by two regions
---------------------------

A gate in the fan-in of two regions' registers belongs to one of them. Each
rule was tried in a run of its own:

.. list-table::
   :header-rows: 1

   * - run
     - shared gates go to
     - worst setup at SS (ps)
     - failing endpoints
   * - top-9
     - the hub first
     - -105.7
     - 17
   * - top-8
     - the north strip first
     - -648.3 (repair stopped)
     - 1,929
   * - top-10
     - the region whose registers are fewer levels away
     - -219.4
     - 487
   * - top-7
     - neither, moved with the regions
     - the placement diverged
     -
   * - top-11
     - the hub first, with the rounded-down channels and the joined test
       enables
     - -76.0
     - 55

A later run, top-17, kept the hub first but stopped the hub's fan-in at the
detector's own gates, so that the arm decision and the capture logic behind
it stayed north. The capture path then met, and the round trip moved to the
phase controller: -193.5 ps on ``u_phase.armed``, 3 failing endpoints.

The hub keeps them. The arm decision for a pilot request needs the symbol
index at the hub and the capture state in the north strip, and is used at
both ends, so one of the two paths crosses the die twice.

Results
-------

Setup at SS with the functional constraints, ideal clocks, scan flops, clock
gates, 5% derates and uncertainty, after legalization (``make top-report``):

.. list-table::
   :header-rows: 1

   * - stage type
     - top-3 (ps)
     - top-11 (ps)
     - failing endpoints
   * - position loop
     - -54
     - -37.3
     - 13 of 1,370
   * - inside the top
     - -1,626
     - -76.0
     - 41 of 17,097
   * - across the lane boundary
     - -443
     - +113.6
     - 0
   * - coefficient read
     - +445
     - +412.1
     - 0
   * - broadcast to the farthest lanes (row B)
     - +310
     - +316.7
     - 0
   * - ports
     - -12
     - -3.6
     - 1 of 411

The worst path runs from the pilot buffer's row count through the capture
flags into the detector's count (``clk`` to ``clk_div4``), over two long
wires to the hub and back. The worst ``clk`` path is -64.1 ps, so the top
misses the 5% target (-44 ps) by 32 ps at placement.

The own cells are 35,596 at synthesis (the ceiling is 36,000) and 41,216 at
placement; SLVT is 16.0% (``check_top``).

Global route
------------

A trial global route of the legalized top (``report.tcl``) overflows by
201,657 in all. The map below sums the congestion report's overflow in 2 um
bins (``scripts/congestion_map.py``, lanes and macros in grey, north up):

.. image:: top-11_congestion.png
   :alt: overflow of the trial global route, worst in the notch and around column 1

Over a lane the top has only M7, which runs north and south, and the notch
has no layer at all, so 60% of the overflowed gcells have no track of the
direction used. Two places carry most of it:

- The notch and the macro column east of it. The hub's nets to column 0
  (the 384 window bits to column 0's bank in the upper channel, the offsets
  and controls of lanes A0 and B0, and the writes of their four macros)
  have only the 17 um over column 1's west macro to climb, and the router
  spills them into the notch.
- Rows S and A of column 1, where the window feed of columns 1 and 2 leaves
  the broadcast banks, which the placer put in the lower channel, and some
  bits run across the lanes near the channel.

Neither is solved. The plan's review had counted 788 nets against 609
tracks in that macro column (review row 6).
