lane-6: the lane from global placement to GDS
=============================================

This was the first run through the clock tree, routing and the finish, with
``make lane-final`` on the placement of lane-5's flow (the RTL of 84d89a6,
in which the window registers load in every cycle). It routed clean and
streamed a GDS that passed the drc, lvs, routing, grid and placement checks.
It did not sign off: 121 window inputs missed hold at the fast corner by up
to 5.3 ps, and the netlist could not be read by Yosys, because the flow had
given an instance and a net the same name.

Clock tree
----------

The tree builder made one tree for ``clk``, through its eight clock gates,
and one for ``clk_div2``. Before any change of ours they stood far apart:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - mean insertion, SS (ps)
     - mean insertion, FF (ps)
     - skew, SS (ps)
   * - ``clk``
     - 2,421
     - 341.7
     - 176.2
     - 45.4
   * - ``clk_div2``
     - 34
     - 142.9
     - 76.3
     - 0.5

The lane is signed off with both clock pins at the same time, and every
``clk`` to ``clk_div2`` path is one ``clk`` cycle long, so the result and hold
registers into the output register lost 200 ps of setup (-162 ps at the
output register's inputs). In shift mode one clock drives both pins, and the
scan links from the output register back into ``clk`` registers failed hold by
195 ps. ``clock.tcl`` now puts a chain of BUFx4 at the ``clk_div2`` pin until
its mean arrival is within 12 ps of ``clk``'s at SS. Six buffers brought it to
331.8 ps against 336.8 ps.

The tree builder also gave the registers that no clock gate feeds (the 388
window and offset registers, and nine more) four delay buffers at the ``clk``
pin, to bring them up to the gated ones. That left the window registers
27 ps after the mean, where their inputs could not be fixed for hold (next
section). ``clock.tcl`` takes buffers out of that chain until those registers
stand at least 15 ps ahead of the mean at SS. One was taken out, which left
them 15.4 ps ahead, and the port skew at 21.8 ps against the 44.4 ps that
sign-off allows. The tree's wires are sized on M5's resistance
(``tree.tcl``), and its buffers are RVT.

Window inputs
-------------

The window and offset inputs run from the pin through the input buffer
straight into a register. Their budget gives them an input delay of 675 ps at
most and 0 at least, counted from the mean clock arrival. With the 5% derates
on a tree of 340 ps, both checks lose about 34 ps to the tree at SS, and the
hold check 17 ps at FF. At the clock tree stage these inputs had:

* 50 to 72 ps of setup slack at SS
* 5 to 29 ps of hold to find at SS, and 9 to 19 ps at FF

A chain of BUFx2 slows down 2.2 to 3.3 times from FF to SS on these paths, so
the repair's first fix (576 hold buffers, up to four on a path) turned hold
into a setup miss of 52 ps. With the RVT delay cells allowed, the
repair refused the paths altogether, because no cell met its 10 ps hold
margin within the setup slack. ``window_hold.tcl`` gives each of these 388
inputs an LVT delay cell instead, whose delay grows only 1.8 times from FF to
SS. It starts with HB1 and sizes up while hold is short, and down while setup
is. At the clock tree stage the window inputs then had 8.4 ps of setup and
0.8 ps of hold, and the repair needed 172 more hold buffers elsewhere.

The window inputs' hold and setup share about 70 ps at SS, which the tree's
derate and the uncertainty mostly take. A minimum input delay of the
broadcast register's clock to output (about 40 ps at FF) would give these
paths room, and would save the 388 delay cells.

Stages
------

Setup slack is at SS and hold the worse of SS and FF, with the constraints'
derates and uncertainty. Up to the clock tree the parasitics are estimated
from placement, at global route from the routes, and at the finish extracted
for each corner.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - global placement, ideal clocks
     - 27.7
     - 0
     - -0.3
   * - tree built
     - -162.4
     - -5,281.3
     - -194.5
   * - both clocks' arrivals set
     - -17.5
     - -17.5
     - -45.0
   * - end of the clock tree stage, after repair
     - 5.0
     - 0
     - 0.8
   * - global route, after repair
     - 0.1
     - 0
     - 0.4
   * - final
     - 17.4
     - 0
     - -5.3

Global route found no overflow, with 39% of M2 and 45% of M3 in use. The
detailed router began with 4,837 violations and ended with none after eight
iterations.

After routing, the tree came out 9% faster than the global-route estimate
(312.5 ps at SS), and the window inputs gained 13 to 20 ps of setup and lost
5 ps of hold at FF::

    153.0  153.0   clock network delay (propagated)
      0.0  153.0 v input external delay
     11.9  165.5 v input386/Y (BUFx2_ASAP7_75t_R)
     16.8  182.3 v window_hold2862/Y (HB2xp67_ASAP7_75t_L)
                   ...
    174.7  174.7   clock network delay (propagated)
     10.0  184.7   clock uncertainty
      2.8  187.5   library hold time
                    -5.3   slack (VIOLATED)

Their setup at SS was then 32 ps or more, so the next run sized the delay
cells at global route for more hold than setup (``lane-8.rst``).

Names
-----

``insert_buffer`` was given the same prefix for the buffer and its net.
It numbers both, so that the instance ``window_hold2490`` and a net of that
name stood side by side. Yosys then refused the final netlist, which failed
the equiv, rtl, structure, crossings, power and ir checks, and the extracted
SPEF could not annotate those nets. The nets are now named ``window_held``,
``clk_div2_delayed`` and ``window_delayed``.

The first routing of this run also failed to converge. It kept four M5
spacing violations between the clock pins and their neighbouring window pins
through seventeen iterations, and was stopped. The tree builder gives its
root nets a rule of double spacing, which the pins at the track pitch can't
meet. ``clock.tcl`` takes that rule off the two pin nets.
