top-2: synthesis of the top for the position loop
==================================================

The top of run top-1 mapped the position loop as a ripple carry. With the
pilot hit registered (commit 6802fe3) and SLVT cells allowed, the loop was
still a chain: from ``corr_add`` through three majority gates and nine
``AO21`` stages to ``pos``, 22 levels in all. Yosys had built the loop's
adders as Kogge-Stone carry trees, so the chains came from ABC.

Cause
-----

ABC sees no clocks. It maps a module against the longest combinational path
in it and recovers area on every path that is shorter. Flat, the longest
paths of the top are the detector's ``clk_div4`` paths (3.56 ns) and the
compactor's ``clk_div2`` paths (1.78 ns). Against that target the 0.89 ns
position loop looked short, and ABC traded its carry trees for chains.

Fix
---

The detector and the compactor keep a level of their own in synthesis
(``SYNTH_OWN_LEVELS`` in ``flow/deveron_tr/config.mk``, applied by
``flow/deveron_tr/synth.tcl``), so that ABC maps each of them, and the flat
``clk`` logic, against its own longest path. The rest of the settings:

- ``ABC_AREA = 1``, whose script maps for delay, with no adder map and
  without yosys's own ABC pass, as before;
- ``ASAP7_USE_VT = RVT LVT SLVT``, RVT first, so that flops, clock gates and
  clock buffers stay RVT.

Full hierarchy (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``)
is as fast, but it renames every register and gate that the constraints and
the floorplan scripts name. Keeping only ``phase_ctrl`` apart is as fast as
well, and costs 1,500 more cells than keeping the two slow units apart.

Results
-------

Each variant was synthesized from the same RTL and timed with the flow
constraints at the slow corner, with no wires. The loop column is the worst
path from ``pos`` or ``corr_add`` to ``pos``.

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - SLVT
     - worst clk (ps)
     - loop (ps)
   * - the settings of top-1 (stock speed script, RVT and LVT)
     - 30,836
     - 0%
     - -354
     - -344
   * - area script, SLVT added
     - 32,368
     - 16.4%
     - -52
     - -51
   * - as above, ``phase_ctrl`` apart
     - 37,301
     - 23.8%
     - -51
     - +384
   * - as above, ``timing_det`` apart
     - 34,875
     - 18.0%
     - -33
     - +278
   * - as above, ``timing_det`` and ``compactor`` apart
     - 35,778
     - 23.6%
     - +110
     - +384
   * - full hierarchy
     - 35,623
     - 26.7%
     - +143
     - +296

The variants were synthesized from the RTL of commit 6802fe3 before the
correction was folded into the loop's steps. The fifth row was taken. On the
RTL with the folded correction the same settings gave 35,596 cells with
8,181 flops and 9,040 inverters, 20.6% SLVT, +140 ps on ``clk`` and +378 ps
on the loop.

Open points
-----------

- The count stands at the ceiling of 36,000 before any placement buffer, and
  twice the budget of 18,000. Half of it is flops and the inverters on their
  outputs (ASAP7's ``DFFHQN`` and ``SDFH`` have only ``QN``), so no
  synthesis setting brings it down much; the registers in the RTL do.
- ABC's ``-D`` target has no effect with the area script, which carries no
  delay target: runs at 888.9, 620 and 500 ps gave the same netlist.
