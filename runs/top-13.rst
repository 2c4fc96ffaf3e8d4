top-13 to top-16: the top's clock tree
======================================

These runs built the top's clock tree on the placement of run top-11, each
with the flow's tree stage (``do-4_1_cts``, 6 threads) and the hooks
``tree.tcl`` and ``clock.tcl``. The figures are the mean clock arrival at the
registers at the slow corner, estimated from placement, right after the tree
and before any repair. In every run the macros' clock pins were taken off
before the tree and hung on the register tree after it.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - ``clk`` registers (ps)
     - ``clk_div2`` / ``clk_div4`` (ps)
     - lane pins, ``clk`` / ``clk_div2`` (ps)
     - setup / hold (ps)
   * - top-13
     - the builder's, balancing by the lanes' and the gates' insertion delay
     - 935 (530 to 1,194)
     - 1,538 / 802
     - 567 / 913
     - -999 / -1,025
   * - top-14
     - the builder's, each net balanced on its own
     - 842 (581 to 1,047)
     - 535 / 467
     - 681 / 537
     - -904 / -640
   * - top-15
     - as top-14, then every leaf padded to the latest (7,183 buffers)
     - 1,219 (537 to 1,654)
     - 1,069 / 1,289
     - 756 / 1,229
     - -1,199 / -783
   * - top-16
     - as top-14, the divided clocks padded at their gates (16 and 13
       buffers), the lanes hung at the gates' nets, long clock nets buffered
     - 939 (354 to 1,104)
     - 825 / 814
     - 443 / 840
     - -1,008 / -524

What the runs showed:

- The builder copies a clock gate when it splits a gate's loads between a
  tree for blocks and one for registers (``clone_1_u_clk.u_gate_div4.u_icg``).
  The copy's registers had no generated clock until the constraints named
  ``*u_clk.u_gate_div4.u_icg/GCLK``; before that fix, 385 of the 613
  ``clk_div4`` registers were timed as ``clk`` (runs before top-13).
- With the lanes' views carrying their own latency (about 300 ps), the
  builder delays every register of the top by about that much with chains
  of delay buffers, and balances ``clk_div2`` against ``clk`` the same way,
  so the registers stand near 1 ns.
- Padding each leaf in one round from a placement estimate of 30 ps a buffer
  overshot: the spread of ``clk`` grew from 392 to 1,117 ps. A second round
  took over 15 minutes on the padded netlist and was stopped.
- The spread inside ``clk`` comes from the load-enable gates: a register
  behind one of the 144 gates sits a gate and a subtree later than one
  beside it, and the pilot buffer's 2,048 rows sit behind one gate.

Top-16 is carried on to routing. The repair after its tree was stopped
after about 10 minutes at -725.7 ps, with 1,871 endpoints failing, and the
global route was started on the tree's database without repair
(``SKIP_INCREMENTAL_REPAIR``), so that the route's overflow and the layout
could be seen. It was still in its congestion passes at the end of the
session. Its lanes' ``clk``
registers stand about 740 ps after the edge at the slow corner (pin 443 ps
and the lane's own 296.5 ps), against the 600 ps target, and the top's own
registers about 200 ps later; its ``clk_div2`` lane registers about 1,150 ps
against 710 ps. Neither the insertion nor the skew target is met, and the
balanced tree that the plan describes needs the gated subtrees balanced
against the free ones without the builder's insertion-delay model.

Flat timing of top-16's tree
----------------------------

``scripts/flat_timing.sh`` timed top-16's netlist right after the tree with
the signed-off lane (run lane-9), in function at SS. The top had no
parasitics, so its wires counted as ideal, and every figure is an estimate
that leaves out the clock wires the flow's own figures above include::

  insertion clk      lanes  458.1 mean, 513.3 max   limit 600   pass
  insertion clk_div2 lanes  1,050.3 mean, 1,071.5 max  limit 710  fail
  insertion clk_div4 top    735.8 mean, 806.0 max   limit 710   fail
  skew within clk     226.6 ps     skew within clk_div2  257.9 ps
  skew clk -> clk_div2 at crossing pairs  +641.9 ps (lane 2's output register)
  hold clk -> clk_div2  -589.9 ps     setup clk_div2 -> clk  -268.1 ps

The lanes' ``clk_div2`` pins all hang on one net of the compactor's tree
that spans the die, which puts their output registers 640 ps after the
``clk`` registers that feed them. The next tree must give the lanes'
``clk_div2`` a branch of its own from the gate, balanced to their ``clk``.

