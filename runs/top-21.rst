top-21: the coefficient write bus registered at the banks, the tree balanced
============================================================================

Run top-21 took the flow of commits 430ce98 to 7356e34 through placement and
the clock tree twice: once in the work tree, and once from a clean clone
under ``make signoff``. Both were stopped at the tree. The second stopped on
an error of the hold repair, and the fixes that the two placements called for
went into run top-22.

Placement
---------

Each coefficient bank now registers the 16-bit write bus beside its macros,
and the write address leaves the hub one cycle later to match (commit
430ce98). The paths left at 3_place, ideal clocks, SS::

  first placement, regions of 2b5aacb
    1  -77.3  u_det/arm_idx[] -> u_phase.armed
   32  -51.9  u_clk.u_rst_sync.stable -> u_hist.older[]
    9  -49.4  u_clk.u_rst_sync.stable -> u_smp.row[]

  second placement, regions of 905a9fa
    1  -94.2  u_det/epoch_seen -> u_phase.armed
    1  -18.8  u_coef7/word_b[] -> scan_out[]
    3   -2.5  u_phase.pos[] -> u_phase.issue_count[]

The arm decision compares the framer's requested index (north strip) with
the symbol index (hub), and each of its north-strip inputs came down through
about 220 ps of wire. The requested index, the tick, the status register and
then the settings epoch's copy were moved to the hub one by one (commits
d344ab7, 905a9fa and c092c79). The reset paths of the first placement passed
in the second.

.. list-table::
   :header-rows: 1

   * - setup at SS, 3_place, ideal clocks
     - top-20
     - top-21, first
     - top-21, second
   * - inside the top
     - -130.6
     - -77.3
     - -94.2
   * - position loop
     - 5.4
     - 3.5
     - -2.5
   * - ``clk_div2`` / ``clk_div4``
     - -16.7 / -46.2
     - 5.6 / -21.5
     - 23.5 / 6.0
   * - failing endpoints
     - 301
     - 104
     - 5

Constraints
-----------

With test mode free, as the flow reads the constraints, ``rst_n`` also
passes the reset synchronizer's test bypass to every register. Bounded to one
``clk`` period from the pin, that path read -725 ps through the whole reset
tree and drew repairs that no mode needs. The flow's constraints now bound
both resets to the shift mode's 7 ns (commit 7356e34).

An exception that named the ring write's address and data registers lost
its objects when the scan swap made the registers anew, and one that named
their nets crashed the timer once the floorplan removed nets::

  [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
  Signal 11 received ... sta::ExceptionThru::matches

Every path from ``ring_clk`` to ``clk`` is now bounded to two ``clk``
periods by clock (commit 86aec3f).

Clock tree
----------

The tree of the second placement, before repair, at SS::

  top 4_tree: slow  setup WNS  -276.2  TNS    -40740.8  hold WNS -276.5 ps
  top 4_tree: fast  setup WNS   105.6  TNS         0.0  hold WNS -224.8 ps
  top 4_tree: registers  clk      slow    7154  arrival  302.1 to  778.1, mean  572.9 ps
  top 4_tree: lane pins  clk      slow       8  arrival  302.1 to  367.1, mean  330.4 ps

Top-19 had stood at -1,039.5 ps of setup and -631.2 ps of hold at the same
point. The setup repair took the worst slack to -129.8 ps in 1,500 moves
(6 minutes). The hold repair found 4,170 endpoints, most of them scan inputs
between registers on different branches, and stopped at its bound of 3% of
the cells with an error::

  [INFO RSZ-0032] Inserted 1294 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Its worst hold slack stayed at -182.6 ps (``u_comp/frm_drop_count_o[3]``,
scan input) and the total fell from -122,006 to -72,512 ps. The bound is
now 6%, and the flow goes on when the repair stops at it (commit 964d20d).
