Deveron-TR design plan
======================

Deveron-TR recovers symbol timing for one of the modem's receive channels.
Each ``clk`` cycle brings eight complex samples (9 GS/s at 1.125 GHz). The
block runs them through a polyphase matched filter, resamples them at a ratio
anywhere between 8/7 and 2 samples per symbol, and hands on as many as sixteen
symbols in each ``clk_div2`` cycle. Once per frame a pilot-aided detector
measures the timing error, and the symbol position is corrected by it.

It is built in ASAP7 as one top, ``deveron_tr``, over eight placements of one
hardened lane partition, ``deveron_lane``. The sixteen coefficient macros
(``fakeram_256x128``) sit at the top, two beside each lane. Ports, registers
and arithmetic are given in the Interface specification, and the Python
model in ``model/`` defines the arithmetic bit for bit. This plan says how the
block is built.

Data flow
---------

In every ``clk`` cycle:

* The hub registers the eight new samples. Together with the previous
  sixteen they make up the window of 24 samples (384 bits).
* In the next cycle the phase controller works on that window. It finds the
  symbols that fall in the newest eight samples (up to eight) and gives lane
  ``k`` the ``k``-th of them as an offset into the window, a valid bit and one
  of 256 filter phases.
* The offsets and valid bits are registered at the hub and driven straight to
  the lanes. The phases are registered beside them as coefficient addresses
  and drive both macros of each tile. The window goes to the lanes through one
  repeater register per tile column.
* Each lane selects its sixteen samples, filters them with the coefficient
  word of its phase and rounds the result to one symbol. At every
  ``clk_div2`` edge the lane hands over the symbols of two ``clk`` cycles.
* The compactor packs the valid symbols of all lanes onto the 256-bit symbol
  port with their count.

Once per frame the pilot buffer captures the samples that carry the pilot.
The detector estimates the timing error on ``clk_div4`` and hands a correction
back to the phase controller. Settings and coefficients come over the
register ring on ``ring_clk`` and cross into ``clk`` in the settings unit.

Units
-----

Top
~~~

All top units run on ``clk`` except where a clock is named.

==================  ============  =============================================
unit                placed        contents
==================  ============  =============================================
``smp_in``          hub           sample register and valid bit, which is also
                                  the newest window row
``history``         hub           the two older window rows
``phase_ctrl``      hub           position loop, symbol index, pending
                                  correction, pilot check and latch, lane
                                  control registers, read and write address
                                  registers of each bank
``bcast_pipe`` (3)  spine         window repeater, one per tile column
``coef_bank`` (8)   by its tile   two ``coef_ram`` wrappers (bank A and B),
                                  bank bit delay, a 128-bit write register
                                  beside each macro
``compactor``       spine, east   two ``clk_div2`` stages onto the symbol
                                  port, drop count
``pilot_buf``       spine         16 rows of eight samples, read mux
``timing_det``      north strip   on ``clk_div4``, interpolator, squarer, DDS
                                  correlator, CORDIC, framer port registers
``settings``        spine         clk side of the ring crossing, shadow and
                                  active settings, commit, coefficient write
                                  bus
``ring_node``       north strip   on ``ring_clk``, frame decode, status
                                  register, held write, request toggle
``clk_unit``        hub           divider, clock gates, test clock mux, reset
                                  synchronizers, ``clk`` copy of the ring
                                  reset
==================  ============  =============================================

Macros, clock gates and synchronizers are instantiated only through their
wrappers (``coef_ram``, ``clock_gate``, ``clock_mux``, ``sync_cell``,
``reset_sync``).

The phase controller keeps one carry-propagate add per candidate in its loop.
The multiples ``k*r``, less 8 samples, change only at a commit and are held in
registers. The decision to apply a correction is taken a cycle ahead, so the
correction also comes from a register. Each candidate is then a 3:2 compress
and one 25-bit add, and the sign of the sum is its compare.

Lane
~~~~

The lane is one 16-tap polyphase filter that produces one symbol per cycle.
``TAPS`` is a parameter (16 planned, 12 to 16 accepted) and is set after the
first synthesis to the value that comes nearest the cell estimate. Cycle
``n`` is the cycle in which the window is at the lane's pins.

==========  ============  =====================================================
stage       end of cycle  registers
==========  ============  =====================================================
input       n             window, offset, valid
select      n+1           sixteen samples, each from a 9:1 mux on the offset,
                          and the coefficient word after the 2:1 bank mux
multiply    n+2, n+3      32 signed 8x8 products (I and Q of each tap)
tree        n+4 to n+6    I and Q sums, 20 bits
round       n+7           result register, 8-bit I and Q, saturated
hold        n+8           the result of the earlier of two ``clk`` cycles
output      n+8 or n+9    two symbols and two valid bits, on ``clk_div2``
==========  ============  =====================================================

The valid bit runs down the pipeline beside the data and enables each stage's
data registers. Synthesis turns these enables into clock gates, so idle
stages do not toggle, and ``test_mode`` forces them on. Only the valid bits
and the output register are reset. The data registers have no reset, and the
output stage gates the symbols with their valid bits.

Clocks
------

Sources
~~~~~~~

* ``clk`` enters at the hub. The clock unit passes it through an always-on
  ICG of the same cell type as the divider's gates, so that ``clk``,
  ``clk_div2`` and ``clk_div4`` leave the unit with equal delay.
* ``clk_div2`` and ``clk_div4`` are ``clk`` pulses from two ICGs. The
  ``clk_div2`` gate is enabled by ``cnt[0]`` and the ``clk_div4`` gate by
  ``cnt`` equal to 3. Each divided edge is therefore a ``clk`` edge, and each
  divided high phase is one ``clk`` high phase (444.4 ps). The constraints
  declare them as generated clocks at the gate outputs, on master edges 1, 2,
  5 and 1, 2, 9.
* A realignment changes only the counter sequence, so the gates stretch the
  divided clocks without a short pulse (see Interface specification, section
  Divider).
* ``ring_clk`` enters at the hub, where the clock unit's test multiplexer
  puts ``clk`` in its place in test mode, and has its own tree from there to
  the ring node in the north strip. It is asynchronous to the others.

Trees
~~~~~

There is one clock root at the hub. Both ``clk`` and ``clk_div2`` reach each
lane at its pins. The internal insertion delay of the lane is part of its
Liberty view (296.5 ps at SS on the mean), and the top aims at each lane pin
with the target less the lane's own delay: the top registers' mean, capped
so that the lane's registers stand at no more than 560 ps at SS at
placement, 40 ps short of the limit, for the route. The register tree does
not reach so early a point near the lanes (its root, at the middle of the
die, stands near 260 ps at SS), so each lane's pins have a trunk of their own
from the ``clk`` port: one strong buffer at the port, LVT buffers at most
60 um apart along the spine and in each channel that the climb crosses, and
delay buffers at the nearer lanes until all eight pins arrive together
(252 to 278 ps at SS at placement, trial top-40a). Each macro's clock
pin hangs on the register tree where it arrives a little before the
registers that write the macro, 40 ps at SS, because every data pin of the
macro asks 50 ps of hold; the coefficient read, which launches in the macro
and captures in the lane, gains by the earlier launch. A buffer of its own
drives each macro's clock pin from the nearest rows, since the pins stand
up to 80 um from them, and moves up the tree while the pin still arrives
late (run top-38).

Each lane's ``clk`` and ``clk_div2`` pins are driven by a pair of gates
beside the lane: a copy of the ``clk`` branch's always-enabled gate and a
copy of the ``clk_div2`` gate, with the same enable and test enable, both
clocked from the end of the lane's trunk. The lane's own ``clk`` to ``clk_div2``
crossings, which the lane's timing view cannot show to the top, then see
the two pins within the two gates' difference at every corner.

===============================================================  ==============
quantity                                                         target
===============================================================  ==============
insertion delay of ``clk`` at lane flops                         600 ps at most
insertion delay of ``clk_div2`` at lane flops                    710 ps at most
skew within one domain                                           100 ps at most
skew, ``clk`` against a divided clock, at a crossing pair        100 ps at most
balance between the ``clk`` and divided trees at crossing pairs  within 50 ps
===============================================================  ==============

Balancing the trees within 50 ps leaves the other 50 ps of the skew limit for
OCV and for the difference between the placed and the extracted tree. The
crossing register pairs are:

* lane result and hold registers to the lane output register (``clk`` to
  ``clk_div2``)
* the divider's zero-word and drop signals to the compactor and framer port
* the pilot buffer, ``phase_ctrl`` and ``settings`` to the detector and
  framer port (``clk`` to ``clk_div4``)
* the detector's correction and the framer's pilot request to
  ``phase_ctrl`` (``clk_div4`` to ``clk``)

All of them are timed as synchronous paths. The ring crossing is the only
asynchronous one. Its paths into ``clk`` are bounded by a maximum delay of
two ``clk`` periods, because the settings load a held address and data three
edges after the request toggle reaches its synchronizer. The paths back to
``ring_clk`` are bounded by one ``clk`` period. Each of these constraints
carries its reason in the constraint file.

Every input port has a minimum input delay of 0, so the hold check at a port
register sees the full insertion delay of its clock. The sample registers take
``clk`` from a short branch near the root, and the rest is repaired with delay
cells at FF.

Test mode
~~~~~~~~~

``test_mode`` forces every ICG on, so ``clk_div2`` and ``clk_div4`` become
``clk`` through the same gates that divide them in function. The skew between
former domains in shift is then the same as in function. A clock mux in the
clock unit drives the ring domain from ``clk``, and both resets bypass their
synchronizers. The ring flops form a scan chain of their own.

Resets
------

* ``rst_n`` passes a two-flop synchronizer in ``clk`` at the hub, which
  asserts asynchronously. The top's ``clk`` flops take its output as a
  synchronous reset. The ``clk_div2`` and ``clk_div4`` flops take it through
  the clock unit's divided resets, which hold a divided domain in reset up to
  its first edge after the release when none of its edges fell in reset.
  Until then the detector's request judge, correction request and capture
  acknowledge, and the compactor's count of lost words, are masked. Every divided
  edge is also a ``clk`` edge, so these nets are timed as data against all
  three clocks.
* The lanes take ``rst_n`` as a synchronous input, registered once at the hub
  and timed like any other lane input. It clears the lane's valid bits.
* ``ring_rst_n`` passes a two-flop synchronizer in ``ring_clk``, whose output
  resets the ring node's flops synchronously. The clock unit takes a second
  copy from that output into ``clk`` through a plain two-flop synchronizer,
  so the copy changes only on ``clk`` edges, falling as well as rising (see
  Design rules).
* The divider counter, the macro contents, the lane data registers and the
  ring node's held write address and data have no reset.
  ``div_sync_i`` loads the counter while ``rst_n`` is low, and the four-state
  reset simulation pulses it once during reset.

Modes
-----

=========  ========================================  ==========================
mode       clocks and pins                           timed for
=========  ========================================  ==========================
``func``   ``clk`` 888.9 ps, ``clk_div2`` and        setup at SS, hold at SS
           ``clk_div4`` generated, ``ring_clk``      and FF
           10 ns, ``test_mode`` 0
``shift``  ``clk`` at 10 ns on every scan flop,      hold at FF mainly, setup
           ``test_mode`` 1, ``scan_en`` 1            at SS
=========  ========================================  ==========================

Scan chains are inserted after synthesis. The top has 41 chains, four in each
lane (``4k+j`` for chain ``j`` of lane ``k``), eight over the top's ``clk``
logic and one over the ring node. With about 2,600 flops per lane and 6,300
on the top's ``clk`` logic, the longest chain holds about 790 flops, which
shift in 7.9 us at 100 MHz.

Latency
-------

Latency counts from the cycle in which the symbol's last sample is on the
sample port (cycle 0) and follows the register that holds the symbol's data at the
end of each cycle.

============  =================================================================
end of cycle  register
============  =================================================================
0             sample register, the newest window row
1             ``bcast_pipe``, and the lane controls, address and bank at the
              hub
2             lane input register, and the macro takes the address
3             lane select register, with the coefficient word
4 to 9        multiply, adder tree, round (result register)
10 or 11      lane output register, at the next ``clk_div2`` edge
12 or 13      compactor stage
14 or 15      symbol port register
============  =================================================================

The symbol is on the port in cycle 15 or 16. A symbol whose last sample is one
row older takes one cycle more, 17. That happens at offset 0, which only a
backward correction produces, and at offset 8 in a gap cycle. The
specification's limit is 18, so the worst case keeps one cycle of margin. The
bank bit of each read is delayed once more in ``coef_bank``, so that it reaches
the lane with the coefficient word.

Throughput at 8/7 is seven symbols per cycle on average, 7,000 per 1,000
``clk`` cycles. Eight lanes and sixteen slots per ``clk_div2`` cycle cover the
cycles that hold eight symbols.

Timing budgets
--------------

Per level
~~~~~~~~~

The slow corner is SS, 0.63 V, 100 C, with 5% OCV. Flop figures are those of
an RVT scan flop at SS.

=============================================  ==============  ================
item (ps)                                      inside a level  across the lane
                                                               boundary
=============================================  ==============  ================
``clk`` period                                 888.9           888.9
setup uncertainty, 3% of the period            -26.7           -26.7
clk-to-q                                       -91             -91
setup                                          -36             -36
5% OCV on the data path                        -40             -40
skew                                           -5 (local)      -100
clock OCV on the tree the ends do not share     in the skew     -45
left for logic and wire                        about 690       about 550
=============================================  ==============  ================

The clock OCV across the boundary is 5% of about 450 ps of tree on each side
below the point where the lane and top trees part. Wire is taken as a
repeated M7 route at about 0.4 ps per um. This is a buffer of about 40 ps
every 150 um plus 21 ps of RC per segment, from the platform's M7 figures of
12.5 ohm and 0.147 fF per um.

Per stage type
~~~~~~~~~~~~~~

===================  ========  ========  ======================================
stage                estimate  budget    path
                     (ps)      (ps)
===================  ========  ========  ======================================
position loop        580       690       ``phase_ctrl`` to itself, 12 levels at
                                         about 43 ps (3:2 compress 2, 25-bit
                                         prefix add 7, one-hot pick 1, 9:1
                                         AND-OR 2), plus 60 ps of local wire
                                         and fanout
address              300       690       hub to the farthest macro (bank A of
                                         A0, by the north strip and the west
                                         macro column, about 600 um), wire 240,
                                         macro setup 55
broadcast            200       550       ``bcast_pipe`` to A0 and B0 (about
                                         270 um), drive 45, wire 110, pin to
                                         input register 45
lane controls        250       550       hub to B2 (about 400 um), wire 160,
                                         drive and pin to register 90
coefficient read     330       677       macro access 218 ps plus 10% for its
                                         typical-only view, wire across the
                                         3 um gap, 2:1 bank mux, setup
lane stages          540       690       at most about 12 levels each
pilot read           420       690       pilot buffer through its 128:1 mux to
                                         the detector, about 300 um (``clk``
                                         to ``clk_div4``)
lane to compactor    390       1,410     column 0 outputs by the north strip
                                         and the east macro column, about
                                         750 um (``clk_div2``)
===================  ========  ========  ======================================

The coefficient read launches from the macro instead of a flop, so its budget
is the boundary figure with clk-to-q and setup added back (550 + 91 + 36). The
macro's 218 ps and its 50 ps address setup come from a typical-only Liberty
view, so the address and coefficient read rows are estimates. The read keeps
about 350 ps of margin, enough for a slow-corner access of about 2.7 times
the typical figure.

The position loop is the tightest stage, with about 110 ps of margin. It must
not gain a second carry-propagate add.

Ports
~~~~~

==================================  =========================================
port                                what is left (ps)
==================================  =========================================
sample, in 330 ps, ``clk``          888.9 - 26.7 - 330 - 36 = 496, plus the
                                    insertion delay at the sample register
symbol, out 800 ps, ``clk_div2``    1,777.8 - 53.3 - 800 - 91 - insertion =
                                    124 at 710 ps, 234 at 600 ps
framer, out 1,780 ps, ``clk_div4``  3,555.6 - 106.7 - 1,780 - 91 - 710 = 868
framer, in 1,950 ps, ``clk_div4``   3,555.6 - 106.7 - 1,950 - 36 = 1,463,
                                    plus the insertion delay
ring, 4 ns in and out               over 5,000
==================================  =========================================

The symbol port is the tight one. The compactor's output register must sit at
the east edge pins with at most one buffer between them.

Floorplan
---------

Sizes
~~~~~

The lane's 27,000 cells are about 3,500 um2 at synthesis. Scan, the clock tree
and repair add 8 to 24%, so the routed lane holds 3,780 to 4,340 um2 of cells.
The lane is 312 rows high (84.24 um), the first row count above the macro's
84 um.

* The lane is 82.5 x 84.24 = 6,950 um2. It reads 58% at 15% growth, 54% at
  8% and 62% at 24%.
* A tile is 16.72 + 3 + 82.5 + 3 + 16.72 = 121.94 um wide.
* The column pitch is 121.94 + 1 = 122.94 um. The extra 1 um separates the
  back-to-back macros of neighbouring tiles.
* In the built floorplan (lane 63.936 um wide, pitch 104.376 um) column 2's
  tile stands one placement site, 54 nm, west of its place on the pitch,
  so that its lanes' east edges end short of a cell boundary of the global
  router (``macros.tcl``, run top-47 in ``runs/top-46.rst``); the gap
  between columns 1 and 2 is 0.946 um.
* The die is 2 x 122.94 + 121.94 = 367.82 um wide.
* The die is 32 + 3 x 84.24 + 2 x 12 + 12 = 320.72 um high (spine, three
  rows, two channels, north strip).
* A third of the width is 122.6 um and two fifths of the height is 128.3 um.
  The notch is made 122.6 x 128.24 um so that row A of column 0 sits on it.
* The block area is 367.82 x 320.72 - 122.6 x 128.24 = 102,240 um2.

The lane width is reset from the first synthesis. The macro size and pin
positions come from the macro's abstract, so the tile width and die size are
estimates that rest on it.

==================================================  ===========  =====
region                                              area (um2)   share
==================================================  ===========  =====
eight lanes                                         55,600       54%
sixteen macros, 16.72 x 84                          22,470       22%
3 um gaps inside the tiles, via stacks only         4,040        4%
spine, two channels and north strip, top cells      19,620       19%
column gaps and notch edge                          510          0.5%
==================================================  ===========  =====

The top's 18,000 cells come to about 3,600 um2 at synthesis, taking 6,400 scan
flops at 0.36 um2 and the other 11,600 cells at 0.11 um2. After growth that is
about 20% of the top's regions on average and about a third of the spine,
which holds the hub, the pilot buffer, two broadcast banks and the
compactor.

Rows and columns
~~~~~~~~~~~~~~~~

The outline is an L. The ADC interface block fills the notch at the
southwest. Columns 1 and 2 stand east of the notch and column 0 above it.

=================  ===========================  ===============================
y (um)             columns 1 and 2              column 0
=================  ===========================  ===============================
0 to 32            spine                        notch
32 to 116.24       row S (S1, S2)               notch
116.24 to 128.24   lower channel                notch
128.24 to 212.48   row A (A1, A2)               A0, mirrored MX
212.48 to 224.48   upper channel                upper channel
224.48 to 308.72   row B (B1, B2)               B0
308.72 to 320.72   north strip                  north strip
=================  ===========================  ===============================

* Each tile holds a lane flanked by its macros, bank A at the west in MY and
  bank B at the east in R0. Both pin edges face the lane across a 3 um gap.
* ``coef_a_i`` sits on the lane's west edge and ``coef_b_i`` on its east
  edge, at the heights of the macros' ``rd_out`` pins (0.05 to 36.65 um).
  Every coefficient bit then crosses the gap as one straight M4 wire. The
  remaining macro pins are fed on M6 across the top of the macro from the
  macro column, and only their via stacks stand in the gap.
* A0 and both its macros are mirrored MX, so that A0 and B0 both face the
  upper channel and the macro pins stay level with the lane pins.
* Two lanes meet face to face only across a channel. Between columns, two
  macros stand between neighbouring lanes. Spine and north strip each
  touch lanes on one side only.
* The hub occupies the spine's west end, where the spine meets the notch,
  with ``settings``, the pilot buffer and column 0's ``bcast_pipe`` beside it.
  The ``bcast_pipe`` of columns 1 and 2 sit in the spine under their columns'
  window pins. The compactor sits at the east end. ``timing_det`` and
  ``ring_node`` sit in the north strip under their pins.
* The cells of each ``coef_bank`` are placed next to its tile, in the spine
  for row S, the lower channel for A1 and A2, the upper channel for A0, and
  the north strip for row B, beside the ends of its macros' pin edges. In
  the upper channel, where column 0's window runs west, row B's banks
  overflowed the channel (run top-33). A0's bank stands there whole, the
  inverters that drive its macros' data pins too: the only rows near those
  pins' ends are the lower channel's west end, across the notch (run
  top-36).

Pins
~~~~

=====================================  ================  ======  ==============
pins                                   edge              layers  spacing
=====================================  ================  ======  ==============
sample port, clocks, resets,           notch's east      M4, M6  0.5 um per
divider, ``test_mode``, ``scan_en``    edge, in the                  layer
(138)                                  spine
symbol port (261)                      east edge, in     M4, M6  0.192 um on
                                       the spine                 M4, 0.256 um
                                                                 on M6
framer, ring data, scan chains of      north edge        M5, M7  1 um or more
rows A and B and of the ring node
(149)
scan chains of row S and of the top's  south edge        M5      1 um or more
``clk`` registers (32)
lane window, controls, bank, reset     lane south edge,  M5      0.144 um
and clocks (393)                       east end
lane outputs, test and scan (44)       lane south edge,  M5      0.144 um
                                       west end
lane coefficient words (2 x 128)       lane west and     M4      0.288 um
                                       east edges
=====================================  ================  ======  ==============

The symbol port's spacing gives 166 places on M4 and 125 on M6 within the
spine's 32 um, 291 for 261 pins. The lane's window group takes about 57 um of
its 82.5 um edge at every third M5 track.

Routes
~~~~~~

Over a lane the top may use M7 alone, and M7 is vertical.

* In columns 1 and 2 the window leaves its spine bank northward. It reaches
  row S at that row's south edge and continues on M7 across S and A, to A's
  pins in the lower channel and B's pins in the upper one, without any
  east-west segment.
* 224 of column 0's window bits climb from the hub over the macros
  between columns 1 and 2, with a buffer for each bit at that gap, and
  turn west into the upper channel there, to the eastern part of column
  0's window pins. The other 160, those whose pins stand furthest west,
  climb from the hub straight up over column 1's west macros, each through
  a buffer in the lower channel, one in the upper channel and one in the
  north strip on the same vertical, run west along the strip to a buffer
  above their pin and drop onto it over lane B0 on M7 (trial top-41a).
  Where column 1 begins, the upper channel has about 520 tracks, and with
  the whole window it carried 528 nets (trial top-35). The whole window
  climbing beside the notch overflowed there and over lane S1 (runs top-24
  and top-35); the 160 bits climbing over lanes S1, A1 and B1 overflowed
  along those lanes' edges, where column 1's own window climbs (trial
  top-40a).
* The lane controls of each lane follow its window's route from the hub.
* Outputs of columns 1 and 2 come down on M7 over the lanes into the spine and
  run east to the compactor. The outputs of column 0 and the feeds of the
  west-edge macros run through the west macro column and the north strip. The
  outputs then reach the compactor down the east macro column. They stay out of
  the upper channel's column 0 stretch and out of the hub's macro column.
* The 16-bit coefficient write bus runs from ``settings`` along the spine and
  up the macro columns to the sixteen write registers, one beside each macro,
  so that no 128-bit word has to cross a lane.

The lane routing layers are M1 to M6, and top-level signals use M1 to M7.

Channel tracks
~~~~~~~~~~~~~~

A 12 um channel holds 311 horizontal tracks on M2 (7 per 0.27 um row), 250 on
M4 (0.048 um pitch) and 187 on M6 (0.064 um pitch), 748 in all. 70% counts as
usable after the power straps, the channel's own cells on M2 and pin access, so
about 520. The busiest stretch is the upper channel in column 0. It carries the
window (384), the controls, bank bit, reset and clocks of A0 and B0 (18) and
the write bus with its address and strobe (about 30). That is about 430 nets,
83% of the usable tracks. The floorplan check script measures the real use
after global route.

Power
-----

The supply is one VDD and VSS pair at 0.7 V nominal.

* The lane has standard-cell rails on M1 and M2, straps on M5 and M6 and its
  supply pins on M6.
* The top has rails and M5 and M6 straps in the spine, channels and north
  strip, and straps on M7 to M9 over the whole block. The chip-level grid
  connects to the M9 straps, and the M7 straps over each lane drop onto its
  M6 pins.
* Over each macro a small M5/M6 mesh ties the macro's M4 supply stripes up to
  the M7 straps. The macros block M1 to M4 only.

============================================================  =================
item                                                          figure
============================================================  =================
static IR drop, whole block                                   3% per rail
share of the lane, from its M6 pins                           0.5%, 3.5 mV
top's share, M9 straps down to lane pins and macros           2.5%, 17.5 mV
macro power (assumed)                                         5 mW, 7.1 mA per
                                                              rail
sixteen macros                                                114 mA per rail
============================================================  =================

The macro current is the specification's assumption, not a figure of the
macro itself. The standard-cell power comes from the workload run's activity.

Budgets
-------

=======================  ==================  ==================================
item                     lane                top
=======================  ==================  ==================================
cells, estimate          27,000              18,000, lanes and macros aside
cells, ceiling           54,000              36,000
flops, estimate          about 2,600         about 6,400
SLVT share               at most 35%         at most 35%, also over the block
routed utilization       58%                 about 20% (estimate)
=======================  ==================  ==================================

The top's flops follow from the widths:

==========================================================  =====
unit                                                        flops
==========================================================  =====
``pilot_buf``, 16 rows x 8 samples x 16 bits                2,048
``bcast_pipe``, 3 x 384                                     1,152
``coef_bank`` write registers, 16 x 128                     2,048
``compactor``, two stages                                   550
``smp_in`` and ``history``                                  390
``phase_ctrl`` with lane controls, address and bank         530
``timing_det`` and framer port                              460
``settings``, ``ring_node``, ``clk_unit``                   260
total                                                       7,438
==========================================================  =====

Verification
------------

* The reference model in ``model/`` is written from the specification and is
  bit-exact. It generates the vectors in ``tests/cases/``.
* The top testbench checks itself against the model. Its author works from the
  specification and does not write the RTL. Its runs are ``workload`` (ratio
  8/7, prints ``FIGURE symbols_per_kclk`` and ``FIGURE latency_clk``),
  ``ratio2_offsets``, ``mid_ratio``, ``gaps_corr_back``, ``corr_extremes``,
  ``bank_swap``, ``ring_errors``, ``rst_alone``, ``ring_rst_alone`` and
  ``div_realign``. The reset runs reset one domain in mid-traffic and access
  its port in the first cycle after the release. The workload run must show at
  least 6,990 symbols per 1,000 ``clk`` cycles and a worst latency of 18
  cycles or less.
* The lane has its own bench, which makes mutant runs faster.
* ``model/sweep_bias.py`` measures the detector's bias across ratios from 8/7
  to 2, and the interpolation threshold is chosen from it. Its record is
  ``runs/detector_bias.rst``.
* CI runs the sign-off command's lock, design and bench checks on every
  landing, its mutants from the first landing whose bench passes, and its
  early check on each level's placed database. ``make signoff`` rebuilds
  every level and runs all its checks and the scripts below outside CI.

The project's own scripts cover what the command does not:

==============================  ===============================================
script                          checks
==============================  ===============================================
scan shift simulation           a pattern through each of the 41 chains
four-state reset (Icarus)       no control output unknown after reset
flat timing                     setup and hold across the lane boundary, with
                                the lanes' netlists and parasitics
floorplan checks                utilization, keep-outs, pin sides, macro
                                orientation, routing layers, channel width
                                and track use
insertion delay and skew        the targets in Clocks, at lane flops and
                                crossing pairs, in both modes
==============================  ===============================================

Design rules
------------

These rules came from reviewing the plan. The design review table gives the
case behind each.

* A correction back is applied only in a cycle whose previous cycle had new
  samples. Otherwise it waits. A symbol issued in a gap from a position below
  zero takes offset 8 of the held window.
* The ``clk`` copy of ``ring_rst_n`` is synchronized on both edges. The
  request toggle passes three flops, one more than the copy, so a ring reset
  always reaches the ``clk`` side before the toggle change that it causes.
  The held write address and data have no reset, so every write lands whole
  or not at all.
* A realignment that finds ``clk_div2`` in phase stretches ``clk_div4`` alone
  and leaves ``clk_div2`` untouched. Otherwise the whole counter holds, and the
  symbol word launched at the last ``clk_div2`` edge before the hold carries a
  count of zero, its symbols counted as dropped. The framer's valid flag moves
  to the next ``clk_div4`` edge in the same way.
* Settings are written to shadow registers. The ``BANK_SEL`` write commits
  them with the active bank in one ``clk`` cycle and discards any pilot
  capture, estimate or pending correction. The bank bit travels with each
  coefficient read.
* Above a ratio of 1.8 the detector interpolates the pilot by two before
  squaring. It removes the expected phase that ``phase_ctrl`` latches at the
  capture and wraps the error to half a symbol.
* The framer port shows the index of the next symbol and a restart flag that
  ``frm_restart_ack_i`` clears. Pilot indices are compared modulo 2**16.

RTL freeze
----------

The RTL was frozen at commit 6802fe3, with ``TAPS`` at 16. The lane is 63.9 x
84.2 um (run lane-9) and the top's outline 312.2 x 320.8 um (run top-11),
where the estimates above gave 82.5 um for the lane's width. Coverage is in
the checks that CI runs. A later RTL change needs a reason from a report, a
review or a failing test, and is named in the commit that makes it.

Two changes followed, both for the placed top's timing at SS, and neither
changes a port's behaviour:

* The detector's arm decision reads only the pilot buffer's registered
  capture flags (commit efea728). A take of the last row in the hit's own
  cycle falls while the detector is still armed, and any later take while
  the buffer waits or captures, so the busy flag needs no take.
* Each coefficient bank registers the write bus beside its macros, and the
  write address leaves the hub one cycle later (commit 430ce98). Writes go
  to the inactive bank only, and a bank swap comes a ring write later, so
  the extra cycle reaches no symbol.

The RTL stands frozen at commit 430ce98.
