lane-9: the lane with every signal pin but the coefficients on the south edge
=============================================================================

Run lane-9 rebuilt the lane from its RTL to GDS and views with ``make
lane-abstract`` on a fresh machine, with the pin change of commit 691e7c8:
``sym_o``, ``sym_valid_o``, ``bank_i``, ``rst_n``, ``test_mode`` and the scan
ports left the north edge for the south edge, beside the window feed. Lane
A0 stands mirrored about the x axis in the top, with its north edge against
the notch, and 46 of its pins there could not be reached (run top-1). The
flow's hooks are those of lane-8. The whole sign-off passed::

  signoff run signoff/deveron_lane.toml --out build/signoff/deveron_lane -j 6 --record
  SIGNOFF PASS deveron_lane: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane-8
     - lane-9
   * - setup slack, sign-off (ps)
     - 1.2
     - 8.5
   * - hold slack, sign-off (ps)
     - 3.4
     - 1.8
   * - ``clk`` mean insertion, SS and FF (ps)
     - 311.6, 162.8
     - 296.5, 154.4
   * - ``clk_div2`` mean insertion, SS and FF (ps)
     - 304.2, 158.9
     - 308.7, 159.8
   * - skew over the ``clk`` registers, SS (ps)
     - 42.8
     - 41.0
   * - port skew, SS (ps)
     - 17.4
     - 32.7
   * - delay cells on window and coefficient inputs
     - 388 and 107
     - 388 and 93
   * - ECO flavour swaps after routing
     - 42
     - 0
   * - cell area (um2)
     - 2,897.5
     - 2,894.6
   * - wire (um)
     - 101,249
     - 103,280
   * - power at TT on the bench's workload (mW)
     - 13.5
     - 13.5

The router started from 7,100 violations at the first pass and ended clean.
The run took 36 minutes at 8 threads, detailed routing about 15 of them, and
sign-off 8 minutes at 6 threads.

Hold at the fast corner is the lane's narrow figure: 1.8 ps on a window input
in shift mode. Flat timing reads hold inside a block 4 to 6 ps worse than the
block alone, so the flat run across the hierarchy must confirm it.
