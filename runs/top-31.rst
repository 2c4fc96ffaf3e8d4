top-31: trials for the north strip, the hold repair's reach and the lanes' gate pairs
=====================================================================================

Trial top-31 ran pieces of the top's flow in the work tree, on top-28's
synthesis (the same netlist) and on top-28's saved databases, to judge the
changes that run top-33 then took (commits 242c3b3 and 378c7f7). Nothing of
it was routed.

Placement
---------

The first start placed top-28's netlist with the ring pins moved east of
lane B1's bank A, the detector's box across the whole north strip and a
target of 5% overflow for both global placements.

The first global placement, over the whole die, does not reach its target:
after its second timing-driven pass its wirelength jumps and it goes back
to an earlier step at about 25% overflow. Top-28's log shows the same
(``GPL-0999 Revert to iter: 342 overflow: 0.247``); the trial read
``Revert to iter: 343 overflow: 0.248``, and a third try with one
timing-driven pass only read ``Revert to iter: 348 overflow: 0.248``. The
5% target therefore stays on the placement in regions alone
(``TOP_REGION_OVERFLOW``), where every region converged (the hub at
iteration 440, the pilot buffer at 483).

Cell area in 10 um bins after global placement (scratch script; macros and
taps left out), the densest bins of the spine's top rows and of the north
strip::

  bin (x, y um)   top-28   trial   what stands there in the trial (um2)
  200, 20          101%    108%    46.5 of load_slew buffers, 18.2 u_phase, 14.3 wire buffers
  170, 20           93%     93%    37.3 wire buffers, 27.5 gates, 18.2 u_phase
  220, 310          46%     96%    53.9 u_det, 33.5 u_coef7/word, 7.3 u_coef7 other
  80, 310           80%     88%    45.4 u_det, 34.6 u_coef5/word, 7.0 u_coef5 other
  180, 310          72%     88%    52.6 u_det, 26.6 u_coef6/word, 7.0 u_coef6 other
  120, 310          94%     73%    (the spot above lane B1's bank A in top-28)

The hot bins of the spine hold the design repair's buffers on the
broadcast nets, which are placed after the regions. In the north strip,
row B's coefficient banks put their write registers beside the detector,
34 to 41 um2 of them in a bin: the plan puts those banks in the upper
channel. Run top-33 gives them boxes there (``coef_b1``, ``coef_b2``, and
B0's bank joins column 0's box).

Hold repair and setup
---------------------

On top-28's database after its first five repair sessions
(``4_2_5_hold_shift_fast.odb``), the setup session at SS and the last hold
session at FF ran again with the guard of ``repair.tcl``: the setup session
wrote the nets of the 854 endpoints within 80 ps of failing at SS, 2,932
nets, and the hold session left them alone::

  [INFO FLW-0958] setup: 854 endpoints within 80 ps of failing, 2932 nets written to .../4_2_setup_critical.txt
  [INFO FLW-0957] hold: 2932 setup-critical nets left alone
  [INFO FLW-0952] hold func fast after: setup WNS 116.3 ps, TNS 0.0 ps, hold WNS 10.0 ps, 50034 instances

Hold at FF ended at +10.0 ps as in top-28, with eight cells for top-28's
four. Top-28's ``hold43001`` (111 ps at SS) had gone on the sample valid
register's output, the start of its worst setup path at sign-off
(-284.1 ps); with the guard that net kept its two loads, and the cells
went further on, at the phase controller's ``lane_offset`` and
``lane_valid`` inputs.

Lane gate pairs
---------------

The tree stage (``do-4_1_cts``) ran again on top-28's placement with a gate
pair beside each lane. The eight pairs hung on ``clknet_0_clk_g``, since
the lanes' aim (288.2 ps at SS) lay below every branch's arrival. The
lanes' pins, read one corner at a time on the tree's database::

  lane   clk SS   clk_div2 SS   clk FF   clk_div2 FF   (ps)
  0       363.7     358.2        236.6     233.8
  1       370.4     365.5        242.8     240.6
  2       406.2     399.6        274.5     271.0
  3       315.7     310.1        200.0     197.1
  4       321.5     316.5        205.6     203.3
  5       404.5     398.4        273.4     270.1
  6       363.8     354.4        237.8     232.0
  7       348.5     343.4        228.6     226.2

clk_div2 stands 2.2 to 9.4 ps ahead of clk at every lane. The tree
session itself, with both corners loaded, read clk_div2 66 ps ahead at SS
and gave it the same 299.4 ps mean at both corners, the mixing of corners
that ``repair.tcl`` describes; the pairs are now reported by the repair's
sessions (``FLW-0929``).

Grid
----

With a cut pitch on the rails' connect to M7, its V6 arrays have 7 cuts
46 nm apart (``via6_7_544_54_1_7_78_78``), against 16 cuts 34 nm apart in
top-28. With the M7 pitch of 10.272 um, run top-33's floorplan has VSS at
104.448 um and VDD at 105.536 um, just inside the notch's east edge.
