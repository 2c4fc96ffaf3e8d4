Deveron-TR design review
========================

The table lists every fault that a review of the plan demonstrated with a
worked case, how serious it is, what the design now does about it and which
test or run will show that. Rows 1 to 12 come from the review of the
architecture plan, rows 13 to 16 from a second review of this plan against
the requirements. A test marked "passes" ran on the commit that last changed
this table; one marked "planned" does not exist yet, and one marked
"fails" ran and missed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - At ratio 2 the symbol-rate line of the squared pilot lands on half the
       sampling rate, where the correlation has no imaginary part. Errors of
       +0.1 and -0.1 symbol then give one reading, and a quarter symbol gives
       none at all. Close to 2 the image of the line pulls the estimate off
       by 2.8/128 symbol at 1.95 and by 15/128 at 1.99.
     - high
     - For ratios above 1.8 the buffered pilot is upsampled by two ahead of
       the squarer. The threshold comes from the model's bias sweep.
     - ``model/sweep_bias.py`` over 8/7 to 2 with a bias below 1/256 symbol,
       recorded in ``runs/detector_bias.rst``. ``+test=ratio2_offsets`` with
       a known offset of either sign. Passes.
   * - 2
     - The detector's angle and the phase controller's position used
       different origins. At ratio 2, with correct timing and the first pilot
       symbol at position 0.3, the detector saw 0.4 symbol of error and
       shifted the position by roughly 0.8 sample. The following frame gave
       another reading, and the loop never came to rest.
     - high
     - At the capture ``phase_ctrl`` records the phase that the first buffered
       sample should have. The detector subtracts it and folds the error into
       plus or minus half a symbol.
     - ``+test=workload`` and ``+test=mid_ratio`` with no timing error. Every
       estimate is 0 within 1/128 symbol, frame after frame and for several
       pilot alignments. Passes.
   * - 3
     - A realignment can stretch the divided clocks by as much as 3 ``clk``
       cycles, while each ``clk_div2`` edge collects only two cycles of lane
       results. At 8/7 as many as 21 symbols vanished and no port said so.
     - medium
     - The loss is counted in ``frm_drop_count_o`` and latched in
       ``frm_drop_o``, and the Interface specification describes it.
     - ``+test=div_realign`` during traffic. Count and flag agree with the
       model, and symbols flow again afterwards. Passes.
   * - 4
     - The divider counter was cleared by ``rst_n``. Three times in four, a
       lone ``rst_n`` brought ``clk_div4`` back out of step with the framer's
       own divider, and a single ``clk`` period of offset cuts the framer
       output budget to about 780 ps, which fails. A counter without any
       reset, on the other hand, is X in a four-state simulation.
     - high
     - The counter ignores ``rst_n``. During reset a ``div_sync_i`` pulse
       loads it, and the chip pulses that input once while it holds the
       block in power-up reset.
     - ``+test=rst_alone``, where ``div_phase_o`` keeps its phase. Four-state
       reset script, with the pulse given in reset, shows every control
       output known. Both pass (``make reset-x``, in CI).
   * - 5
     - A tile came to 16.72 + 3 + 72 + 3 + 16.72 = 111.44 um for a 110 um
       pitch. A lane sized for 57.9% at synthesis ends at 62 to 72% once the
       platform's usual 8 to 24% of growth is added.
     - medium
     - The lane is sized from its routed cell area (6,950 um2 in 312 rows).
       The pitch is derived from the tile, and the symbol port uses both M4
       and M6.
     - Floorplan check script that finds the sizes by query and measures
       utilization and channel width on the routed lane and top. The lane's
       placed check (``scripts/check_lane.tcl``) passes, and the routed lane
       stands at 55.0% (run lane-9). The placed top's check
       (``scripts/check_top.tcl``) passes channels of 11.9 um; the routed
       top is not checked.
   * - 6
     - Over the lanes the top can route only vertically on M7, so each
       east-west net had to find room in a channel. At column 0 the upper
       channel needed 546 nets where about 527 tracks are usable, and the
       macro column next to the hub needed 788 where 609 are.
     - high
     - The window climbs straight up on M7 in columns 1 and 2. Column 0 gets
       it through the macro column, entering the upper channel at the east
       end of its lanes. Coefficient writes travel as 16-bit words and are
       gathered in a 128-bit register at each tile. Column 0's outputs and
       its west macros are served from the north strip. A copy of the
       history in every lane was rejected, because the requirements place
       the broadcast at the top.
     - Global route of the top without overflow, with the channel track
       count (``make top-channel-tracks``) and the congestion map in
       ``runs/top-19.rst``. The channels pass: column 0's upper channel
       carries 390 nets on 736 tracks, and no band is over 55% used (run
       top-19), and no band is over 68% used in run top-24
       (``runs/top-24.rst``). The route fails: run top-36 left 3,156
       overflow, counted with the layer adjustments of commit aea55d0
       (4,543 on the same tree with the platform's; ``runs/top-36.rst``;
       top-34: 5,571, top-28: 7,303), most of it along the east edges of
       lanes A0 and B0, the upper channel and lane S2; lane A0's bank no
       longer crosses the notch, and 160 of column 0's window bits run
       through the north strip, where the detailed route then left 2,387
       of its 8,218 violations. Boxes for row B's banks in the upper
       channel raised the overflow to 11,440 (run top-33) and were taken
       out again. In
       top-24 (21,563) column 0's window climbed from the spine over one
       16.7 um macro column; it now runs through column 1's upper channel
       (top-22: 50,830, most of it over lane 5 under the pilot buffer, which
       now stands in the spine).
       Most of the 231,547 of the earlier trials came from the router's view
       of the lanes (``runs/top-18.rst``).
       Trial top-45r (``runs/top-45.rst``) left 110 on run top-44's
       placement, with M7 at its full tracks in the router's count, 30
       router passes, and the macros' data drivers and column 0's window
       registers over their pins (1,528 in the routes of runs top-43 and
       top-44), and run top-46 gave the same from an empty build folder.
       With column 2's tile off the global router's cell boundary and the
       frame detector out of column 0's part of the north strip, run
       top-48 left 95 (``runs/top-46.rst``); the route still fails.
   * - 7
     - The stage budgets had been made with fast-corner flop numbers. At SS
       an RVT scan flop needs 91 ps from clock to output and 36 ps of setup.
       That leaves roughly 690 ps per stage inside a level and 550 ps on a
       path through the lane boundary, while the address stage (an addition
       and then the long wire out to the macros) took about 550 ps.
     - medium
     - Each kind of stage has its own budget. The address registers are
       placed at the hub and drive the macro pins with no logic in between.
     - ``signoff`` timing (slack) at SS including OCV, uncertainty, scan
       flops and clock gates, and the flat timing script across the
       boundary. The lane passes sign-off and flat timing alone (run lane-9).
       The placed top meets the plan's -44 ps with no endpoint failing
       (runs top-24 and top-28, worst +1.1 ps at SS; top-22: -119.6 ps).
       The routed top misses it: -227.0 ps at SS in top-34's sign-off
       (top-28: -284.1 ps).
   * - 8
     - In shift a test mux went around the divider flop, so flops on the
       divided clocks saw their edge about 88 ps sooner than in function.
       Against ``clk`` flops that is -140 to -40 ps, outside the 100 ps skew
       limit. Nothing balanced the ring tree against ``clk`` either.
     - medium
     - Both divided clocks are ``clk`` pulses from ICGs, ``clk`` itself goes
       through an always-on ICG of the same kind, and test mode opens all of
       them. Ring flops sit on a chain of their own.
     - Skew and insertion delay in ``scripts/flat_timing.tcl`` on crossing
       pairs in both modes, and ``signoff`` slack for shift-mode hold at FF.
       The lane passes both (run lane-9). The routed top of run top-19
       missed the insertion and skew targets in flat timing (lane ``clk``
       flops up to 1,034 ps, skew within ``clk`` 672 ps). Run top-34's flat
       timing, with every driver annotated, still misses: lane ``clk`` flops
       up to 899.3 ps at SS, skew within ``clk`` 281.7 ps and up to 258.3 ps
       at crossing pairs; ``clk_div4`` (98.2 ps) and ``ring_clk`` (65.6 ps)
       pass within their domains (top-28: 897.4, 328.3 and 345.5 ps). Each
       lane's ``clk`` and ``clk_div2`` pins now come from a gate pair beside
       the lane, and the lanes' own ``clk`` to ``clk_div2`` crossings read
       +1.2 ps of hold at SS (top-28: -144.9 ps in lane 7). The top's
       sign-off misses hold in shift by 86.7 ps at FF, on the compactor's
       drop count into its ``clk_div4`` outputs (run top-34; top-28:
       56.0 ps on the ring node's chain).
   * - 9
     - The top's grid used only M7 to M9, and each macro's 7.1 mA per rail
       enters through its M4 stripes. Using the platform's via resistances,
       M7 straps that pass over a macro once or twice gave an estimated 28 to
       57 mV, against 17.5 mV for the top's 2.5%.
     - medium
     - Each macro gets an M5/M6 mesh from its M4 stripes up to M7. Of the 3%
       drop, 0.5% goes to the lane and 2.5% to the top.
     - ``signoff`` ir on both levels, with the supply sources named. The
       lane passes (run lane-9). The top's grid check passes. Its ir check
       passed in run top-24 (1.21% on VDD, 1.11% on VSS against 2.5%),
       failed in top-28 (3.67% on VDD at two ``clk_g`` tree buffers where
       the lower channel's rails ended 6.5 um from the nearest VDD strap at
       the notch) and passes in top-34 (1.22% on VDD, 1.46% on VSS), with
       a strap pair just inside the notch's edge. Both are estimates, since the macros' power is only what
       their Liberty states. In run top-19 the ir check
       could not run, because the power workload with ``ring_clk`` at the
       function mode's 10 ns stopped on the bench's watchdog.
   * - 10
     - Three ring writes leave the request toggle at 1. A lone ``rst_n``
       zeroed the edge detector on the ``clk`` side, which then replayed the
       last write after reset with nothing on the ring. A lone ``ring_rst_n``
       cleared the toggle, and the ``clk`` side took that as a write of 0 to
       address 0 in the middle of traffic.
     - high
     - During ``rst_n``, or during the ``clk`` copy of ``ring_rst_n``, the
       ``clk`` side tracks the toggle without writing and answers "refused
       in reset" through an acknowledge toggle. Row 13 later made that copy
       synchronous when it asserts.
     - ``+test=rst_alone``, ``+test=ring_rst_alone`` and
       ``+test=ring_errors`` with ring traffic. Nothing is written, the
       status reads refused, and the first write after the reset takes
       effect. Passes.
   * - 11
     - A backward correction applied in the last cycle with samples can put
       the position between -1 and 0. If ``smp_valid_i`` then drops, the
       symbol at offset 0 reached the port 19 cycles after its sample, one
       more for every further empty cycle.
     - high
     - A cycle with no new samples still issues a symbol whose position is
       below 0, taking it from offset 8 of the held window.
     - ``+test=gaps_corr_back`` and ``+test=corrections``, no symbol later
       than 18 cycles. Passes.
   * - 12
     - A lone ``rst_n`` restarted the block's symbol count but not the
       framer's. Pilot requests after that captured payload as pilot and
       applied meaningless corrections, and a request for an index that had
       gone by sat waiting for the counter to wrap.
     - medium
     - The framer port shows the index of the next symbol and a restart flag
       that ``frm_restart_ack_i`` clears. Requests compare modulo 2**16, and
       an index already gone by is refused.
     - ``+test=rst_alone`` followed by a pilot request. The restart shows on
       the port and no correction is taken from payload. Passes.
   * - 13
     - A lone ring reset could split a settings or coefficient write. The
       ``clk`` copy of ``ring_rst_n`` fell asynchronously, so it could cut
       the write enable within the setup window of the settings flops or of
       the macro, and part of the word changed while the rest did not.
     - high
     - The copy now passes a synchronizer on both edges. The request crosses
       one flop more than the copy, so the reset always arrives first. The
       held write address and data carry no reset.
     - ``+test=ring_rst_alone``, where each write is either whole or absent.
       Passes.
   * - 14
     - With ``clk_div2`` in step and ``clk_div4`` not, freezing the whole
       counter shifted ``clk_div2`` by one of its periods. An equalizer
       running its own in-step divider then read the frozen word twice, 14
       symbols twice at 8/7, while the total count still looked right.
     - high
     - If ``clk_div2`` is already in step, only ``clk_div4`` is stretched.
       Otherwise the word sent at the final ``clk_div2`` edge ahead of the
       stretch has a count of 0, and its symbols go to the drop count. The
       framer's valid flag is deferred in the same way.
     - ``+test=div_realign`` with a receiver on a divider of its own.
       Passes.
   * - 15
     - A backward correction inside a gap in the samples exceeded the 18
       cycle latency. The symbol it produced came from a held window whose
       newest row had arrived many cycles before.
     - medium
     - A backward correction waits for a cycle that follows a cycle with new
       samples.
     - ``+test=gaps_corr_back``, latency checked for every symbol. Passes.
   * - 16
     - A new rate arrived bit by bit. The 24-bit ratio needs two 16-bit ring
       writes, so for a ring cycle or longer the phase controller ran on a
       mixed ratio (about 2.02 or 1.125 when going between 2 and 8/7), and on
       the previous filter bank until ``BANK_SEL`` was written. An estimate
       started at the old ratio could land after the change.
     - high
     - Settings are held in shadow registers until the ``BANK_SEL`` write,
       which moves them and the active bank in a single ``clk`` cycle. Every
       coefficient read carries its bank bit, and the commit drops any
       estimate under way.
     - ``+test=bank_swap``, the model's cases with the settings committed
       ahead of the stream, and a directed check in ``+test=bank_swap`` that
       a ratio written in halves without a commit changes no symbol. Passes;
       the check fails on a design that commits at the second half.
