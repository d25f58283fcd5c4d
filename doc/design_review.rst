==========================================
Gonzalesa-DET Design Review
==========================================

The architecture was examined for faults before design work began, by
working concrete cases through it and recomputing its budgets. Rows R1 to R12
come from that review and rows R13 to R15 from a second reading of the same
architecture. The table below gives, for each fault, the case that fails, its
severity, the fix now in the design and the bench run, RTL assertion or flow
run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A decoder holds ``llr_ready`` low until it sees ``llr_valid``. The
       registered ready stalled every clock gate and the input writer from
       reset on, so no block was ever buffered and no beat was offered.
     - Serious
     - The stall is the registered refusal, ``llr_valid`` and not
       ``llr_ready``, so only a refused beat holds the block.
     - +test=lazy_ready, +test=stalls +seed=1, +test=stalls +seed=2
   * - R2
     - A core reset arrives with ``llr_ready`` low. Every gate enable was
       active and not stalled, hence 0, so the gated flops kept stale state
       through the reset while the ungated ones cleared.
     - Serious
     - Every gate enable also includes the domain's reset.
     - +test=core_reset, +test=both_resets
   * - R3
     - The kit's SRAM model ORs a write into the old word. Alpha words,
       reliability words and buffer halves are rewritten, so a stored -3
       stays -3 when +4 is written.
     - Serious
     - The project's own macro model, with the same pins, a plain write and
       an unknown read port after a clocked cycle without ``ce_in``, is used
       in simulation and sign-off.
     - +test=workload, +test=stalls +seed=1, each over at least three blocks
   * - R4
     - A level-table write lands at edge t, and the sequencer starts the
       engines at edge t+1 on the last beat of a block, inside the window of
       the multicycle path.
     - Serious
     - LEVEL and SHIFT writes are refused with SLVERR unless ENABLE is 0 and
       the sequencer is idle. The sequencer starts only if no such write
       landed in the two clk cycles before.
     - level-table assertion, +test=apb
   * - R5
     - ``rst_n`` falls 0.3 ns before edge k while a sample beat is offered
       and accepted. The port flop kept ``smp_ready`` high at edge k, so the
       equalizer counted a beat that the reset made the writer drop. The same
       held for ``llr_valid`` and ``pready``.
     - Serious
     - The handshake outputs are gated by the domain's registered reset,
       which changes on the same edge as every flop of the domain, so a beat
       is taken by both sides or by neither.
     - +test=reset_sweep, +test=core_reset, +test=apb_reset
   * - R6
     - With three engines, the last backward of a block writes stripe 0,
       steps 192 to 255, into reliability macro 0 during the first period of
       the next block, while a drain started at the block switch reads macro
       0 every cycle.
     - Serious
     - The drain starts only after the block's last LLR word has been
       written.
     - one-request-per-macro assertion, +test=workload, +test=stalls +seed=2
   * - R7
     - At about 3 W/mm2, twice the density of the kit's measured case of
       1.3% with 50 um bumps, the static drop scales to about 2.8%, or 5.4%
       with point sources. No feed geometry was given.
     - Serious
     - The feed is fixed as bumps at a 40 um pitch, each modeled as sources
       along its rail's M9 strap under a 16 um pad. The mesh is derived from
       the first placed power figure before the outline freezes.
     - IR check of the first routed run in runs/
   * - R8
     - With both macro rows flush and the pin channels blocked, the band
       between the rows was 66 um tall, an engine between its alpha macros
       had at most 83 um of width, and one engine needed 82% density before
       growth.
     - Serious
     - Macros are spread along each row at a pitch of about 30 um with logic
       in the gaps, each engine owns a column a third of the die wide around
       its alpha pair, only a few microns in front of each pin edge are
       blocked, and the placement density target is 60%.
     - density map and global-route congestion of the first placed run in
       runs/
   * - R9
     - The unit table added up to about 91,000 cells, not 89,000, and left
       out about 7,000 hold buffers at the SRAM inputs.
     - Minor
     - The totals are corrected. The engine count is the one whose count
       lies nearest 84,000, unless three engines exceed about 110,000
       synthesized cells.
     - cell count of the first synthesis in runs/
   * - R10
     - With step i of window w at entry 2i+w of the window reversal buffer,
       the next forward overwrote entries 0 to 31 before the backward read
       them, corrupting steps 0 to 14 of every window.
     - Minor
     - The address direction alternates every period, and each entry is read
       and rewritten in one cycle. Each entry holds the preceding and current
       interfering bits. The alpha read lags its write by the forward
       latency.
     - +test=workload, +test=stalls +seed=2, bit-exact at every step
   * - R11
     - A SHIFT write during traffic took effect at a cycle set by the clock
       crossing, so a stalled run diverged from an unstalled one.
     - Minor
     - As R4.
     - +test=apb, +test=stalls +seed=1
   * - R12
     - A core reset during an APB read could complete the read with OKAY and
       cleared data.
     - Minor
     - The read-data hold register has no reset, and the outcome of every
       overlap is specified in Gonzalesa-DET Interface, section 6.3.
     - +test=reset_sweep
   * - R13
     - With levels of 10 times the track's own current bit plus 6 times the
       upper neighbor's previous bit (bits as +1 and -1), stripe 1 at window
       start 32 sees track 2 change from 1 to 0 while track 3 is 0, giving a
       sample of -4. Taking the preceding neighbor bit equal to the current
       one costs the true bit 18 and the wrong bit 8. The stored sign gives
       0 and 50. Random data meets this at about half of the 23 inner window
       starts of every stripe-pass.
     - Serious
     - Every window start except step 0 reads the stored sign of its
       preceding step in a fixed slot. Segments are taken in descending order
       inside a pass, so that sign is written in time with two or three
       engines.
     - +test=workload, +test=stalls +seed=1, against a model that reads the
       preceding step
   * - R14
     - ``presetn`` falls just before the pclk edge that loads a level-table
       write and raises its request. Passed on without a clock edge, the
       reset reaches the flops at different times, the request flop takes 1
       while some address or data flops take 0, and the clk domain writes a
       wrong entry that outlives the reset. The stream ready and valid outputs
       could likewise change at the partner's sampling edge.
     - Serious
     - Each reset is synchronized on assertion as well as release, and its
       registered output drives every flop, gate enable and port gate of the
       domain, so all change on one timed edge. The minimum reset lengths
       include the added cycles.
     - +test=apb_reset, +test=reset_sweep, +test=both_resets, reset paths
       timed in the placed run
   * - R15
     - Best costs of 10 with bit 0 and 14 with bit 1 at shift 0 give +4 or
       -4 depending on how the max-log difference is read. Model and RTL
       could share the wrong reading, pass every bit-exact test and hand the
       decoder every bit inverted, and the interfering bits would follow the
       same choice.
     - Serious
     - The LLR is the best cost with bit 1 minus the best cost with bit 0.
       Negative means 1 and zero or positive means 0, for the output and for
       the interfering bits alike.
     - +test=saturate, whose LLR signs are checked against the bits that
       generated its samples

The block time, the neighbor read margins, the range of the modulo state
metrics and of the relative alphas, the LLR from alpha plus beta, the skid
depth, the macro area and the pin counts were checked in the same review and
found sound.
