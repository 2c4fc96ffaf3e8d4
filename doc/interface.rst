Deveron-TR interface specification
===================================

Deveron-TR resamples one receive channel from 9 GS/s to the symbol rate. It
takes eight complex samples per ``clk`` cycle, runs them through eight
polyphase matched-filter lanes, and delivers up to sixteen symbols per
``clk_div2`` cycle. A pilot-aided detector measures the timing once per frame
and corrects the symbol position. Settings and coefficients are loaded over
the modem's register ring.

This page gives everything that is visible at the ports and registers. The
reference model in ``model/`` is the bit-exact definition of the arithmetic
described here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - runs
   * - ``clk``
     - 888.9 ps
     - port
     - sample port, phase controller, broadcast, lanes, coefficient reads,
       pilot capture
   * - ``clk_div2``
     - 1777.8 ps
     - ``clk`` gated on every second cycle
     - lane output stage, compactor, symbol port
   * - ``clk_div4``
     - 3555.6 ps
     - ``clk`` gated on every fourth cycle
     - detector, framer port
   * - ``ring_clk``
     - 10 ns
     - port, asynchronous to ``clk``
     - ring node

Every ``clk_div2`` and ``clk_div4`` rising edge is also a ``clk`` rising edge.

Divider
~~~~~~~

A two-bit counter ``cnt`` on ``clk`` sets the phase of the divided clocks and
is visible as ``div_phase_o``. In normal counting it advances by one each
``clk`` cycle. A ``clk_div2`` edge occurs at every ``clk`` edge that ends a
cycle in which ``cnt[0]`` is 1, and a ``clk_div4`` edge at every ``clk`` edge
that ends a cycle in which ``cnt`` is 3. The counter wraps from 3 to 0 at that
edge.

``rst_n`` does not reset the counter. The neighbouring blocks have their own
dividers, and ``div_sync_i`` aligns ours to them. ``div_sync_i`` is sampled on
``clk``. A ``clk`` edge that samples ``div_sync_i`` high asks for ``cnt`` to be
0 after that edge.

* While the block is in reset (see below), such an edge loads ``cnt`` with 0
  directly. Integration pulses ``div_sync_i`` once during power-up reset.
* Out of reset, an edge that finds ``cnt`` at 3 is in phase and nothing
  changes. Otherwise the counter is ``h = (cnt + 1) mod 4`` cycles ahead. The
  correction waits for the next ``clk_div4`` edge (the wrap to 0) and then
  stretches the divided clocks, so that no pulse is ever shorter than nominal:

  - ``h = 2``: ``clk_div2`` is already in phase. Only ``cnt[1]`` holds, for
    two cycles, so ``cnt`` runs 0, 1, 0, 1, 2, 3. One ``clk_div4`` edge is
    left out and ``clk_div2`` is untouched.
  - ``h = 1`` or ``3``: the whole counter holds at 0 for ``h`` cycles. Both
    divided clocks lose their edges in that time.

  The word launched on the symbol port at the ``clk_div2`` edge that starts a
  whole-counter hold carries a count of zero and zero data, so that a
  neighbour that samples it twice takes nothing twice. The framer port
  likewise launches no valid flag at the ``clk_div4`` edge that starts either
  kind of stretch; a flag due there is launched at the next ``clk_div4`` edge,
  and its correction is loaded one ``clk`` edge after that.
  Every symbol lost in this way, in the zeroed word or in the held cycles, is
  counted in ``frm_drop_count_o`` and sets ``frm_drop_o``.
* A ``div_sync_i`` that arrives while a correction is waiting or in progress
  is ignored. A correction is in progress up to and including the edge that
  ends its last cycle with ``cnt`` at 0. ``rst_n`` leaves a waiting or running
  correction as it is, and a ``div_sync_i`` in reset ends it.

In test mode every divided clock is ``clk`` itself.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are active low. Each is asserted asynchronously
and released through a two-flip-flop synchronizer in its own clock.

``rst_n`` resets the ``clk``, ``clk_div2`` and ``clk_div4`` domains: the
position, the symbol index, the settings registers (to the values below), the
pilot and detector state, the pending correction, the sample window (to
zero), the lanes' valid bits, the compactor and the drop count. It sets the
restart flag. Macro contents and the coefficient write registers survive every
reset, and the divider keeps counting.

When ``rst_n`` rises between two ``clk`` edges, the block leaves reset at the
second edge after that. Samples on the port in the cycles up to and including
that edge are ignored; the first cycle whose samples are taken is the one
after it. A divided clock takes the reset at each of its edges in reset or,
when a reset holds none of them (a pulse of two or three ``clk`` edges can
miss ``clk_div4``, and a pulse during a stretch either clock), at its first
edge after the block leaves reset. Until then the ``clk`` domain acts on
nothing from that clock's domain. The symbol port shows count 0 and zero data
from the first ``clk_div2`` edge that takes the reset until symbols arrive.
The framer port shows its reset values (``frm_restart_o`` 1, every other
output 0) from the first ``clk_div4`` edge that takes the reset, and a pilot
request is taken from the second ``clk_div4`` edge after the last one that
takes it.

``ring_rst_n`` resets the ring node alone. From the first ``ring_clk`` edge
after it falls until the release, the ring port forwards nothing
(``ring_frame_o`` and ``ring_data_o`` are 0) and ignores its inputs. The first frame may start in the first ``ring_clk`` cycle after the
release is synchronized (the second ``ring_clk`` edge after ``ring_rst_n``
rises).

Each reset alone leaves the other domain running. The ring crossing (below)
makes sure that neither reset can create, repeat or tear a write.

Test mode
~~~~~~~~~

``test_mode`` high forces every clock gate on, puts ``clk`` on the ring
domain, and lets both resets bypass their synchronizers. ``scan_en`` selects
shift. Scan chains are inserted after synthesis and use ``scan_in`` and
``scan_out``, which are tied off in the RTL.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - sample clock
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the sample-clock domains
   * - ``ring_rst_n``
     - in
     - 1
     -
     - reset of the ring node
   * - ``div_sync_i``
     - in
     - 1
     - ``clk``
     - divider alignment pulse
   * - ``div_phase_o``
     - out
     - 2
     - ``clk``
     - divider counter ``cnt``
   * - ``smp_data_i``
     - in
     - 128
     - ``clk``
     - eight samples; sample ``s`` at bits ``16s+15:16s``, I in the high
       byte, Q in the low byte, two's complement; sample 0 is the earliest
   * - ``smp_valid_i``
     - in
     - 1
     - ``clk``
     - the eight samples are valid
   * - ``sym_data_o``
     - out
     - 256
     - ``clk_div2``
     - sixteen symbol slots; slot ``j`` at bits ``16j+15:16j``, I high, Q low;
       slot 0 is the earliest symbol, slots at or above the count are 0
   * - ``sym_count_o``
     - out
     - 5
     - ``clk_div2``
     - number of valid slots, 0 to 16
   * - ``frm_pilot_req_i``
     - in
     - 1
     - ``clk_div4``
     - pilot request, one ``clk_div4`` cycle
   * - ``frm_pilot_idx_i``
     - in
     - 16
     - ``clk_div4``
     - symbol index of the first pilot symbol
   * - ``frm_restart_ack_i``
     - in
     - 1
     - ``clk_div4``
     - clears the restart flag
   * - ``frm_sym_idx_o``
     - out
     - 16
     - ``clk_div4``
     - index of the next symbol that the phase controller will issue, as it
       stands in the ``clk`` cycle that ends at the ``clk_div4`` edge that
       launches it
   * - ``frm_restart_o``
     - out
     - 1
     - ``clk_div4``
     - restart flag: the symbol index has restarted from 0
   * - ``frm_est_valid_o``
     - out
     - 1
     - ``clk_div4``
     - an estimate has completed, one ``clk_div4`` cycle
   * - ``frm_est_o``
     - out
     - 8
     - ``clk_div4``
     - last timing error, in 1/128 symbol, two's complement
   * - ``frm_status_o``
     - out
     - 4
     - ``clk_div4``
     - pilot status, see below
   * - ``frm_drop_o``
     - out
     - 1
     - ``clk_div4``
     - sticky: symbols were dropped by a divider stretch
   * - ``frm_drop_count_o``
     - out
     - 16
     - ``clk_div4``
     - symbols dropped since reset, saturating
   * - ``ring_data_i``
     - in
     - 16
     - ``ring_clk``
     - ring word
   * - ``ring_frame_i``
     - in
     - 1
     - ``ring_clk``
     - first word of a frame
   * - ``ring_data_o``
     - out
     - 16
     - ``ring_clk``
     - ring word to the next node
   * - ``ring_frame_o``
     - out
     - 1
     - ``ring_clk``
     - first word of a frame, to the next node
   * - ``test_mode``
     - in
     - 1
     -
     - test mode
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 41
     - ``clk`` in shift
     - chains: ``4k+j`` is chain ``j`` of lane ``k``, 32 to 39 the top's
       ``clk`` logic, 40 the ring node
   * - ``scan_out``
     - out
     - 41
     - ``clk`` in shift
     - chain outputs, numbered as ``scan_in``

Sample path and symbol position
-------------------------------

Window
~~~~~~

Each cycle in which ``smp_valid_i`` is high, the eight samples are registered
and shifted into a 24-sample window ``w[0..23]``. The newest eight samples are
``w[16..23]`` (``w[16+s]`` is port sample ``s``), the cycle before's are
``w[8..15]`` and the one before that ``w[0..7]``. A cycle with
``smp_valid_i`` low leaves the window as it is.

Positions are counted in samples, relative to the newest row: in a cycle with
new samples, ``w[16+n]`` is at position ``n``; in a cycle without, the held
newest row is at positions -8 to -1.

Phase controller
~~~~~~~~~~~~~~~~

The phase controller works in the cycle after the samples were on the port,
when they sit in the window. It holds:

* ``pos``: the position of the next symbol, 24 bits, two's complement, 20
  fraction bits. Between cycles it lies in [0, ``r``), or up to ``1.5 r``
  after a forward correction in a cycle without new samples. The candidates
  below reach about 19 samples and are computed wider than ``pos``.
* ``r``: the ratio in force, samples per symbol, 4.20 unsigned, 8/7 to 2.
* ``corr``: a pending correction, in the same units as ``pos``, and its
  valid bit.
* the valid bit of the previous cycle, ``v_prev``.

Each cycle, with ``v`` the valid bit of the row that entered the window:

1. The pending correction is applied if it is zero or positive, or if
   ``v_prev`` is 1. Otherwise it stays pending. (A correction back in a cycle
   that follows a gap would take its samples from a row older than one cycle
   and break the latency limit.) ``p = pos + corr`` when applied, else
   ``pos``; the pending bit clears when applied.
2. Candidates ``c_k = p + k*r`` for ``k = 0..8``.
3. With ``v`` = 1, ``n`` is the number of candidates below 8. Lane ``k`` for
   ``k < n`` gets symbol ``c_k`` with offset ``floor(c_k) + 1`` and phase
   ``c_k[19:12]``. The next position is ``c_n - 8``.
4. With ``v`` = 0, ``n`` is the number of candidates below 0 (0 or 1). Lane 0
   gets offset 8 and phase ``c_0[19:12]`` if ``n`` = 1. The next position is
   ``c_n``.
5. The symbol index advances by ``n``.

Lanes ``0..n-1`` are valid in every cycle, so the valid lanes are always the
lowest ones. At ratio 8/7 a cycle gives 7 symbols. It gives 8 only when a
correction back has put its first candidate below 0, and fewer after a
correction forward. At ratio 2 a cycle gives 4.

Lanes
~~~~~

Lane ``k`` computes its symbol from the 16 window samples that end at
``w[o+15]`` (offset ``o``) and the coefficient word at address ``phase`` of
the active bank:

* tap ``t`` (``t < TAPS``) takes coefficient ``c[t]`` = word bits
  ``8t+7:8t``, signed, and sample ``w[o+15-t]``; word bits of taps at or
  above ``TAPS`` are ignored;
* ``acc_I = sum(c[t] * I(w[o+15-t]))`` and ``acc_Q`` alike, exactly;
* ``I = sat8((acc_I + 64) >> 7)`` with an arithmetic shift, and ``sat8``
  clamps to [-128, 127]; ``Q`` alike.

``TAPS`` is 16. Coefficient tables are written for a filter delay of
``(TAPS-1)/2`` samples: the symbol at position ``p`` is the matched filter's
output at time ``p - (TAPS-1)/2``.

Compactor and symbol port
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``clk_div2`` cycle covers two ``clk`` cycles. The symbol word holds the
symbols of the earlier ``clk`` cycle, lanes 0 up, followed by those of the
later one. ``sym_count_o`` is their number. The symbol stream is the
concatenation of the words, each cut to its count.

Latency
~~~~~~~

Latency runs from the ``clk`` cycle in which the last sample that a symbol
uses (tap 0) is on the sample port to the first ``clk`` cycle in which the
symbol is on the symbol port. It is at most 16 cycles, and 17 for a symbol
whose last sample is a cycle older (offset 0 after a correction back, or offset
8 in a cycle without new samples). The specification's limit is 18. A divider
stretch holds the output clocks for up to three ``clk`` cycles, and symbols
that wait through it are delivered up to three cycles later, which can exceed
the limit during a realignment.

.. list-table::
   :header-rows: 1

   * - step
     - clk cycles
   * - sample register, which is the newest row of the window
     - 1
   * - broadcast register and lane controls at the hub
     - 1
   * - lane input register; window select beside the coefficient read
     - 2
   * - multiply (2), adder tree (3), round and saturate (1)
     - 6
   * - lane output stage (wait for the ``clk_div2`` edge)
     - 1 or 2
   * - compactor and output register
     - 4
   * - total
     - 15 or 16, one more at offset 0

Throughput at ratio 8/7 with ``smp_valid_i`` always high is 7,000 symbols per
1,000 ``clk`` cycles.

Pilot and timing detector
-------------------------

A pilot request carries the symbol index ``P`` of the first pilot symbol. It
is sampled at a ``clk_div4`` edge and judged in the next ``clk`` cycle against
the symbol index ``S`` of the next symbol to be issued, as it stands after
that edge:

.. list-table::
   :header-rows: 1

   * - condition, first that holds
     - outcome
     - ``frm_status_o``
   * - the restart flag is set
     - refused
     - bit 3
   * - a capture, an estimate or a correction is still in progress (a
       correction applied in the judging cycle counts), or settings were
       committed at the edge that sampled the request
     - refused
     - bit 2
   * - ``(P - S) mod 2**16`` is ``2**15`` or more (the index has passed)
     - refused
     - bit 1
   * - otherwise
     - armed
     - bit 0 (busy) until the estimate is applied

The refusal bits show the outcome of the last request and clear at the next
one that is taken. Bit 0 is high from the request until the correction has
been applied or discarded.

Capture
~~~~~~~

When symbol ``P`` is issued, in lane ``k`` at position ``c_k``, the phase
controller latches ``p0 = c_k + 8 - (TAPS-1)/2``: the pilot's timing in
samples, counted from the first captured sample. ``p0`` reaches 8.5 samples,
so its 24-bit word is read modulo 16 samples, in [-2, 14). The pilot buffer
then takes ``ROWS`` rows of eight samples: the row ``w[8..15]`` of each cycle
with new samples, starting in the cycle of symbol ``P``.

Symbol ``P`` is always issued in a cycle with new samples. Only a pending
correction back can issue a symbol in a cycle without them, and while a
correction is pending no pilot is armed. The pilot buffer still handles the
case: its first row is then taken in the next cycle with new samples, and it
is the same row that was the newest when ``P`` was issued.

Estimate
~~~~~~~~

The detector starts at the first ``clk_div4`` edge strictly after the ``clk``
edge that writes the last row. On the captured samples, interpolated by two when ``INTERP`` is set,
it squares each sample (``I*I + Q*Q``), correlates with a DDS at
``INV_RATIO`` (halved when interpolated), and takes the angle of the result
with a vectoring CORDIC. With the expected phase ``p0 * INV_RATIO`` removed and
the result wrapped to half a symbol, it gives the error ``e`` in 1/128 symbol,
-64 to 63. The correction is ``(e * r) >> 7`` in position units (arithmetic
shift). The model's detector gives the bit-exact steps.

The estimate takes exactly ``8 * ROWS * (1 + INTERP) + 48`` ``clk_div4``
cycles from its start. At the ``clk_div4`` edge that ends them,
``frm_est_valid_o`` rises for one cycle with ``frm_est_o = e``. The correction
is loaded into the phase controller's pending register at the next ``clk``
edge, and the phase controller applies it, as described above, from the cycle
after that.

A commit of new settings (``BANK_SEL`` write) discards a capture or estimate
in progress and a pending correction, and clears the busy bit. A correction
that the phase controller has not applied by the first cycle under the new
settings is discarded, even where it would have been applied in that cycle.
An estimate flag launched at the commit's own ``clk_div4`` edge still
appears on ``frm_est_valid_o``. A commit at any ``clk`` edge from the
estimate's last ``clk_div4`` edge up to the edge before a flag that a stretch
has postponed discards that flag and its correction.

Restart flag
~~~~~~~~~~~~

``frm_restart_o`` is set by ``rst_n`` and stays set until a ``clk_div4`` edge
samples ``frm_restart_ack_i`` high. While it is set, pilot requests are
refused, so that a framer whose count has not restarted cannot capture data as
pilot.

Ring
----

The ring carries 16-bit words on ``ring_clk``. Every word passes through the
node with one cycle of delay. A frame is three words: a header, which has
``ring_frame_i`` high, an address and a data word.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - meaning
   * - header
     - 15:8
     - hop count
   * - header
     - 7
     - 1 read, 0 write
   * - header
     - 6:0
     - 0
   * - address
     - 15:0
     - register address
   * - data
     - 15:0
     - write data, or read data on the way out

Each node forwards every header with its hop count less one, modulo 256 (0
becomes 0xFF). The node that receives a hop count of 0 takes the frame. A
read returns the ring status register in place of the data word. A write is
latched and handed to the ``clk`` domain, and its address and data words are
forwarded unchanged. A write that arrives while the previous one has not been
acknowledged is dropped and sets the overrun bit. At the rated clocks a write
is acknowledged within three ``ring_clk`` cycles of its data word, so write
frames to one node need at least one word between them. Sent back to back,
every second one is dropped. A header inside a frame starts a new frame.
Words outside frames pass through unchanged.

Ring status register
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``RESULT``
     - last write: 0 done, 1 refused in reset, 2 refused to the active bank,
       3 refused as a bad address or ratio. A dropped write leaves it as it
       is.
   * - 2
     - ``BUSY``
     - a write is on its way to the ``clk`` domain
   * - 3
     - ``ERROR``
     - sticky: a write was refused or dropped since the ring reset
   * - 4
     - ``OVERRUN``
     - sticky: a write was dropped because the previous one was busy
   * - 15:5
     - 0
     -

``ring_rst_n`` clears the register.

Crossing into ``clk``
~~~~~~~~~~~~~~~~~~~~~

The ring node holds the address and data of a write in registers without reset
and flips a request toggle. The ``clk`` side passes the toggle through three
flip-flops (two to synchronize, one more so that a ring reset is always seen
first), and acts once on each change. It then flips an acknowledge toggle and
returns the result, which the ring side synchronizes and stores in
``RESULT``.

The ``clk`` side keeps a copy of ``ring_rst_n`` that is synchronized in
assertion as well as release. While ``rst_n`` or that copy is asserted, the
``clk`` side follows the request toggle, writes nothing and returns "refused
in reset". A write therefore happens completely or not at all, whichever reset
falls during it, and the first write after either reset lands.

Registers
---------

The settings are written to shadow registers. A write to ``BANK_SEL`` commits
all shadows and the active bank together in one ``clk`` cycle, and discards a
pilot estimate in progress. The committed values take effect for the symbols
issued from the second ``clk`` cycle after the commit. Writes that are not
committed have no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x0000
     - ``RATIO_LO``
     - 15:0
     - 0x4925
     - ratio bits 15:0
   * - 0x0001
     - ``RATIO_HI``
     - 7:0
     - 0x12
     - ratio bits 23:16
   * - 0x0002
     - ``INV_RATIO``
     - 15:0
     - 0xE000
     - 1/ratio, 16 fraction bits
   * - 0x0003
     - ``PILOT_CFG``
     - 4:0 ``ROWS``, 8 ``INTERP``
     - 7, 0
     - rows to capture (1 to 16), interpolate by two
   * - 0x0004
     - ``BANK_SEL``
     - 0
     - 0
     - active bank; the write commits
   * - 0x8000 to 0x8FFF
     - ``COEF``
     - 15:0
     -
     - coefficient word: address bit 11 the bank, bits 10:3 the phase, bits
       2:0 the 16-bit part of the 128-bit word

The ratio is ``r * 2**20``: 0x124925 for 8/7 and 0x200000 for 2.
``INV_RATIO`` is ``round(2**16 / r)``, and ``INTERP`` must be set above a
ratio of 1.8. Software sets ``ROWS`` to ``floor(48 r / 8)``. The reset value
7 is one row more at 8/7.

A ``BANK_SEL`` write whose shadow ratio lies outside 0x124925 to 0x200000, or
whose ``ROWS`` is 0 or above 16, is refused with result 3 and commits nothing.
Any address not listed is refused with result 3.

Coefficients
~~~~~~~~~~~~

Each lane has two 256x128 macros, bank A (0) and bank B (1), with the same
contents in every lane. The active bank is read. A coefficient write goes to
all eight lanes' copies of its bank. Each bank has a write register in every
lane, which collects the 16-bit parts written to that bank. The write of part
7 writes the whole register to the bank's macros at the given phase. A part
written to the active bank is refused with result 2 and changes nothing, so a
bank swap between parts refuses the rest of that word.

The parts of one bank's word need not come in order. Parts written to the
other bank in between, after a bank swap, leave its register as it is. Part 7
writes whatever that bank's register holds.

Lane reads and ring writes never meet on one macro, because reads go to the
active bank and writes to the other. The bank select travels with each read,
so every symbol uses one bank.

Lane partition
--------------

The lane is hardened once and placed eight times.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - sample clock
   * - ``clk_div2``
     - in
     - 1
     - output stage clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, from the top
   * - ``bcast_i``
     - in
     - 384
     - window, ``w[j]`` at bits ``16j+15:16j``
   * - ``offset_i``
     - in
     - 4
     - offset, 0 to 8
   * - ``valid_i``
     - in
     - 1
     - the lane has a symbol this cycle
   * - ``coef_a_i``
     - in
     - 128
     - bank A word, one cycle after the window
   * - ``coef_b_i``
     - in
     - 128
     - bank B word, one cycle after the window
   * - ``bank_i``
     - in
     - 1
     - bank of this read, with the coefficient words
   * - ``sym_o``
     - out
     - 32
     - two symbols, the earlier ``clk`` cycle's at bits 15:0; 0 where not
       valid
   * - ``sym_valid_o``
     - out
     - 2
     - their valid bits
   * - ``test_mode``
     - in
     - 1
     - forces the lane's clock gates on
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

``bcast_i``, ``offset_i`` and ``valid_i`` arrive in one cycle; the coefficient
words and ``bank_i`` arrive in the next. The symbol is in the lane's result
register eight cycles after its window was at the pins. At each ``clk_div2``
edge the output register takes the results of the two ``clk`` cycles that end
at that edge.
