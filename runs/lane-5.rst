lane-5: the lane at global placement
====================================

This run started from an empty build folder, as CI does, and reached global
placement with every check clean: the flow's constraint, supply and macro
checks in the flow, functional and shift modes, and ``scripts/check_lane.tcl``
on the placed lane. Its results repeat exactly: the run before it gave the
same netlist, die and slacks to 0.1 ps.

Floorplan
---------

The die is derived in ``floorplan.tcl`` from the synthesized netlist. The
routed lane must stand at 58%. From the scan netlist to routing 12% is allowed
for the tree, repair and hold buffers. That is the low end of the 8 to 24%
that signoff's closing notes give for ASAP7 blocks of this size, because the
lane has 175 ps to spare inside at placement.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - synthesized cells
     - 18,240, of them 2,455 flops
   * - synthesized area
     - 2,532.4 um2
   * - flops to SDFHx1 (0.3645 um2 for 0.2916)
     - +179.0 um2
   * - tree and repair, 12%
     - 3,036.7 um2
   * - taps, estimated at 1,008 cells (932 placed)
     - +29.4 um2
   * - routed area
     - 3,066.1 um2
   * - core at 58%
     - 5,286 um2
   * - core height, 310 rows
     - 83.700 um
   * - core width, to a step of 0.432 um
     - 63.504 um
   * - die, one free row above and below, four sites each side
     - 63.936 x 84.240 um

The die is 312 rows tall, against 84 um for the macros beside it. The plan's
first estimate was 82.5 x 84.24 um for 27,000 cells, and the lane came out a
quarter narrower. At placement the cells and taps fill 51.6% of the core
(2,742 um2), which with 12% more is 57.8%.

Timing
------

Setup slack at the slow corner with ideal clocks, scan flops, the nine clock
gates, 5% derates and uncertainty (``make lane-timing``):

.. list-table::
   :header-rows: 1

   * - path type
     - endpoints
     - WNS (ps)
     - TNS (ps)
   * - inside the lane
     - 4,389
     - 175.3
     - 0
   * - from the window, controls, reset and scan inputs
     - 2,899
     - 6.6
     - 0
   * - coefficient words
     - 128
     - 331.8
     - 0
   * - bank select
     - 128
     - 86.8
     - 0
   * - to the outputs
     - 38
     - 70.3
     - 0
   * - register to clock gate enable
     - 8
     - 638.0
     - 0

Hold before repair is -1.0 ps over both corners. The cells are 84.9% RVT and
15.1% LVT.

Inside the lane, the worst path runs from a coefficient register through the
Booth digit logic into the first carry-save row of a multiplier. The first
352 ps of it are the fanout of one coefficient bit to both multipliers' digit
logic (12, then 15 and 15 loads)::

  136.4  136.4 ^ g_tap[1].u_tap.coef_q[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
  120.0  256.4 v _29856_/Y (INVx1_ASAP7_75t_R)
   95.6  352.0 v place1649/Y (BUFx2_ASAP7_75t_R)
  ...
   37.9  647.0 ^ _30135_/Y (XOR2x2_ASAP7_75t_L)
                 175.3 slack (MET)

Repair will size this fanout, and it needs no change to the RTL.

The bank select reaches 128 muxes through two levels of buffers. It keeps
87 ps because its budget gives the lane 400 of the 550 ps, which holds only
if the top places the bank register of ``coef_bank`` beside the lane.

Clock gate on the window register
---------------------------------

The worst input path needs a change in the RTL. In ``deveron_lane.sv`` the
window and offset registers (393 flops) load on ``stage_enable[0] =
valid_i | test_mode``, which synthesis turns into one ICG. Its enable comes
straight from the ``valid_i`` pin::

  675.0  675.0 ^ input external delay
   65.4  741.8 ^ input666/Y (BUFx2_ASAP7_75t_R)
   54.2  796.1 ^ _20726_/Y (OR2x2_ASAP7_75t_L)
  -59.5  802.7   library setup time (ICGx1 ENA)
                   6.6 slack (MET)

The port budget counts from the mean clock arrival at the lane's registers,
but the gate's clock pin sits above the 393 registers it feeds, earlier by
the depth of that subtree. Once the tree is built the check loses that much,
and it will fail. The window and offset registers can load in every cycle
instead: the L1 registers read them only in the cycle after a valid one
(``stage_enable[1] = valid_q[0]``), and the broadcast changes only when the
hub loads new samples. Otherwise the hub must send the valid bit a cycle
earlier, so that the lane can register it ahead of the gate.

Run time
--------

At 8 threads, from an empty build folder. The machine was shared, and the
second run met a load of 9 to 19 on its 15 cores.

.. list-table::
   :header-rows: 1

   * - stage
     - light load
     - heavy load
   * - synthesis (1_1 to 1_synth)
     - 1:19
     - 2:34
   * - floorplan, scan swap, taps and grid (2_1 to 2_4)
     - 1:14
     - 1:45
   * - placement and stitching (3_1 to 3_3)
     - 3:00
     - 4:16
   * - flow checks in three modes
     - about 1:10
     - 1:36
   * - check_lane, and its run on a damaged copy
     - about 0:25
     - 0:25
   * - make ci in all
     - about 7:10
     - 10:34

Not checked
-----------

Nothing here is routed: there is no DRC count, and the overflow is the
placer's estimate (0, with no overflowed tile). Clocks are ideal, so the
clock gates' insertion, skew and hold repair are still to be seen. The
clock tree hook (``clock.tcl``) has not run yet.
