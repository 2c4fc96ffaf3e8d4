Own simulations: reset in four states and scan shift
====================================================

Two simulations stand beside the functional bench. ``make reset-x`` runs the
top RTL in Icarus from a start where every register is X, through power-up
reset and some traffic, and checks that the control outputs become known
when the interface specification says they must. ``make scan-shift`` writes
the netlist of the placed lane and shifts a pattern through each of its four
scan chains in a gate-level Icarus run. Each target also runs its check once
on a bad input and fails if that run passes.

Reset in four states
--------------------

The run compiles the files of ``designs/deveron_tr.json`` with
``tests/reset_x/reset_x_tb.sv``. The ICG cell is the kit's own model from the
SEQ library, which Icarus reads, apart from a warning about its timing paths.
The macro model cannot be read as it is, because of its ``specify`` block, and
it ORs a write into the old word, so a word written over X contents would
keep X bits. The script makes a copy in ``build/ownsims/reset_x`` without the
block and with a plain write. No register has an initial value.

The bench does the following:

* holds ``rst_n`` and ``ring_rst_n`` low from time 0, with every other input
  at 0 and ``test_mode`` low;
* pulses ``div_sync_i`` for one cycle, sampled at ``clk`` edge 5, as
  integration does during power-up reset;
* raises ``rst_n`` between ``clk`` edges 40 and 41, and ``ring_rst_n`` after
  five ``ring_clk`` cycles;
* reads the ring status register, makes a pilot request under the restart
  flag and then acknowledges the flag;
* sends 200 cycles of random samples at the reset ratio, which uses bank A
  and so coefficients that were never loaded;
* writes ratio 2, one coefficient word to bank B at phase 0 and
  ``BANK_SEL`` = 1 over the ring, and reads the status again;
* sends 100 cycles of samples, then a pilot request and 150 cycles more, and
  waits for the estimate;
* sends four more sample cycles, so that a correction back is applied.

At ratio 2 every candidate lies on a whole sample, so the phase stays at 0
while the position is below 2**12. One word of bank B therefore serves every
symbol after the commit, and the symbols must be fully known.

The control outputs are every output except the symbol slots that carry
coefficient products. The times follow the sections "Divider" and "Resets"
of the interface specification.

.. list-table::
   :header-rows: 1

   * - output
     - known from
     - also checked
   * - ``div_phase_o``
     - the ``clk`` edge that samples ``div_sync_i`` in reset
     - counts 0, 1, 2, 3 from that edge, with no realignment after it
   * - ``sym_count_o``
     - the first ``clk_div2`` edge in reset
     - 0 until samples arrive, then 7 a cycle at the reset ratio and 4 at
       ratio 2 (totals 1,400, 1,800 and 2,400)
   * - ``sym_data_o``
     - the first ``clk_div2`` edge in reset
     - slots at or above the count are 0 at every edge; slots below it are
       known except while bank A is read
   * - ``frm_*``
     - the first ``clk_div4`` edge in reset
     - reset values in reset, restart flag until acknowledged, refusal bit 3
       for the early request, no drops, ``frm_sym_idx_o`` equal to the
       symbols delivered, one estimate with a known ``frm_est_o``
   * - ``ring_frame_o``, ``ring_data_o``
     - the first ``ring_clk`` edge in reset
     - 0 until the second ``ring_clk`` edge after the release, status 0x0000
       after reset and after the thirteen writes

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``scripts/reset_x_sim.sh`` on the project RTL
     - FAIL, the first estimate after power-up is launched at once with
       ``frm_est_o`` = X
   * - the same with ``rows_used`` and ``interp_on`` reset in a copy of
       ``timing_det.sv`` outside the project
     - PASS, 2,417 symbols, 1 estimate, 3,293 ``clk`` cycles
   * - ``scripts/reset_x_sim.sh --no-div-sync``
     - FAIL as it must, ``div_phase_o`` is X from edge 5 on

Every check passes on the project RTL until the pilot estimate::

  reset_x: ratio 8/7: 1400 symbols, frm_sym_idx_o 0578, at clk cycle 434
  reset_x: ratio 2: 1800 symbols, frm_sym_idx_o 0708, at clk cycle 2245
  reset_x: frm_* known: sym_idx 077c restart 0 est_valid 1 est xx status 0001
           drop 0 drop_count 0000 (clk cycle 2289, ring cycle 203)
  reset_x: sym_count_o known: sym_count_o = xxxxx (clk cycle 2305, ring cycle 205)
  ...
  FAIL reset_x: 4395 failed checks

In ``timing_det.sv``, ``rows_used`` and ``interp_on`` load in the first
cycle of an estimate, but ``rel`` already reads them in that cycle to decide
whether to launch. After power-up they are X, Icarus takes the X condition as
false, and the estimate is launched with X at the first ``clk_div4`` edge
after it started. The X correction then reaches the position, and
``sym_count_o`` and ``frm_sym_idx_o`` go X as well. In silicon the compare
cannot match, because ``rel`` is then a multiple of 8 and the launch step is
47. A gate-level run in four states would still show X here. Resetting the
two registers, six flops in the ``clk_div4`` domain, makes the run pass. The
change belongs in ``rtl/timing_det.sv``; commit 6aae341 made it there, and
the run on the project RTL has passed since (the last time in run top-24's
``make signoff``: every control output known after reset, 2,417 symbols,
1 estimate, 3,293 ``clk`` cycles).

The run without the divider pulse fails as it must::

  reset_x: div_phase_o known: div_phase_o = xx (clk cycle 5, ring cycle 0)
  reset_x: frm_* known: sym_idx 004d restart 0 est_valid 0 est 00 status 1000
           drop x drop_count xxxx (clk cycle 203, ring cycle 18)
  reset_x: 4613 failures of div_phase_o known
  reset_x: 4414 failures of frm_* known
  FAIL reset_x: 9030 failed checks

Each run takes about 12 s. ``make reset-x`` now stops at the first run.

Weak points
~~~~~~~~~~~

* Icarus 13 gives wrong results for ``$isunknown`` on a concatenation. The
  bench tests for X with a reduction XOR instead.
* A change from 0 to X is a rising edge in Verilog, so flops behind a clock
  gate with an X enable still load. In the run without the pulse, the symbol
  port was reset and counted correctly on an X ``clk_div2``. Only
  ``div_phase_o`` and the drop count showed the missing alignment.
* In RTL, an X condition takes the ``else`` branch, which can hide an X as
  easily as it showed this one. A four-state gate-level run would be the
  stronger test and has not been done.
* Each reset alone, a reset during traffic and a realignment out of reset are
  not covered here.
* The 16 macros print 32 warnings at the first two ``clk`` edges, before the
  reset has set their addresses. The model then sets the whole array to X,
  which it already is.

Scan shift through the lane
---------------------------

The run read ``build/deveron_lane/results/asap7/deveron_lane/base/3_3_place_gp.odb``
as placed at 06:46 (place stamp ``955697cecd5e849c``). ``openroad`` writes its
netlist with ``write_verilog``. The cell models are the kit's RVT Verilog,
with a copy under the ``_L`` suffix for the LVT cells, whose functions are
the same. Flop and latch outputs get a delay of 10 ps, so that a flop behind
a clock gate cannot take the new value of a flop on the ungated clock. A run
without the delay passed as well.

``scripts/scan_shift_sim.py`` traces each chain from its ``scan_in`` bit
through buffers, inverters and module ports to the next SI pin. The trace
gives the chain's length and its polarity (length plus the inverters between
the flops, odd for inverted). It also checks that the chain ends on its own
``scan_out`` bit without a fork, that every scan flop lies on exactly one
chain and, for the lane, that the four lengths differ by one at most.

The bench drives ``test_mode`` and ``scan_en`` high, every clock port from
``clk`` and the other inputs low. It shifts random bits into every chain for
the longest chain's length plus 256 cycles. For each chain it then looks for
the smallest delay and polarity at which every output bit matches the input,
and the delay and polarity must be the traced ones.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - came out after (cycles)
     - polarity
   * - 0
     - 613
     - 613
     - inverted
   * - 1
     - 614
     - 614
     - true
   * - 2
     - 614
     - 614
     - true
   * - 3
     - 614
     - 614
     - true

All 2,455 scan flops lie on a chain. The run takes about 70 s, almost all of it
in the simulation, and ``make scan-shift`` about 2 minutes with its damaged
run.

Damaged netlists
~~~~~~~~~~~~~~~~

``--damage`` edits the netlist before the trace. The scan enable damage
leaves the trace clean, so only the simulation can catch it, and
``make scan-shift`` uses it as its must-fail run.

.. list-table::
   :header-rows: 1

   * - damage
     - trace
     - simulation
   * - SI of flop 307 of chain 0 tied low
     - chain 0 ends after 306 flops, 307 flops on no chain
     - chain 0 never comes out
   * - SI nets of flop 11 of chain 0 and flop 201 of chain 1 swapped
     - chains of 424 and 803 flops, each ending on the other's ``scan_out``
     - chains 0 and 1 never come out
   * - SE of flop 308 of chain 2 tied low
     - clean
     - chain 2 never comes out

A swap of two SI nets inside one chain gives a shorter chain and a loop. The
simulation would pass the shorter chain, and only the trace, by the flops left
on no chain, catches it.

The top
~~~~~~~

The script takes the top's database as its first argument and the lane's
after it, for the netlist of the lane macros. ``make top-scan-shift`` runs it
on the placed top of run top-11 with the lane of run lane-9, 27,817 scan
flops on 41 chains, and then once with one flop's scan enable tied low in
chain 34, where it must fail. A run takes about 15 minutes in Icarus.

The first run, on the top of run top-3's flow, failed chains 36 to 39: the
clock gates that synthesis inferred in the pilot buffer and the detector
have enables without ``test_mode``, so they stayed closed while shifting, and
227 to 710 flops of each chain never moved. The floorplan now joins the test
enable of every inferred gate to ``test_mode``. On top-11 every chain
shifts::

  scan_shift: chain 0: 613 flops, came out after 613 cycles, inverted
  ...
  scan_shift: chain 39: 1012 flops, came out after 1012 cycles, true
  scan_shift: chain 40: 81 flops, came out after 81 cycles, inverted
  PASS scan_shift: 41 chains shift their length, 1268 cycles simulated

A chain comes out inverted or true as the trace expects from the number of
inverting flops and inverters on it. The damaged run's result is in the make log of
the same target.

Not checked
-----------

Capture with ``scan_en`` low is not simulated, and nothing here is timed. The
netlist has ideal clocks and zero-delay cells. The lane's clock gates have SE
tied low, and ``test_mode`` opens them through ENA, which the shift run
covers only with ``test_mode`` held high from the start.
