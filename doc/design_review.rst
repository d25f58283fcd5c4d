==========================================
Gonzalesa-DET Design Review
==========================================

The architecture was examined for faults before design work began, by
working concrete cases through it and recomputing its budgets. Rows R1 to R12
come from that review and rows R13 to R15 from a second reading of the same
architecture. Rows R16 to R18 are faults found later, in the RTL, its unit
benches and the first synthesis, and were examined the same way. The table
below gives, for each fault, the case that fails, its severity, the fix now
in the design and the bench run, RTL check, model test or flow run that
covers it. Bench runs are named by their plusargs, and every bench run
compares each LLR with the reference model bit for bit.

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
     - +test=lazy_ready, +test=stalls +seed=1, +test=stalls +seed=2,
       +test=saturate
   * - R2
     - A core reset arrives with ``llr_ready`` low. Every gate enable was
       active and not stalled, hence 0, so the gated flops kept stale state
       through the reset while the ungated ones cleared.
     - Serious
     - Every gate enable also includes the domain's reset.
     - +test=core_reset (reset with a beat refused and held), +test=both_resets,
       +test=reset_sweep
   * - R3
     - The kit's SRAM model ORs a write into the old word. Alpha words,
       reliability words and buffer halves are rewritten, so a stored -3
       stays -3 when +4 is written.
     - Serious
     - The project's own macro model, with the same pins, a plain write and
       an unknown read port after a clocked cycle without ``ce_in``, is used
       in simulation and sign-off.
     - every bench run, each over three or four blocks, so every half and
       alpha word is rewritten
   * - R4
     - A level-table write lands at edge t, and the sequencer starts the
       engines at edge t+1 on the last beat of a block, inside the window of
       the multicycle path.
     - Serious
     - LEVEL and SHIFT writes are refused with SLVERR unless ENABLE is 0 and
       the sequencer is idle. The sequencer starts only if no such write
       landed in the two clk cycles before.
     - ``assert_level_table_static`` in ``gonzalesa_det``, +test=apb
       (writes refused while enabled, while detecting and while busy)
   * - R5
     - ``rst_n`` falls 0.3 ns before edge k while a sample beat is offered
       and accepted. The port flop kept ``smp_ready`` high at edge k, so the
       equalizer counted a beat that the reset made the writer drop. The same
       held for ``llr_valid`` and ``pready``.
     - Serious
     - The handshake outputs are gated by the domain's registered reset,
       which changes on the same edge as every flop of the domain, so a beat
       is taken by both sides or by neither.
     - +test=core_reset, +test=apb_reset, +test=both_resets,
       +test=reset_sweep, with the bench checking that no beat is taken or
       offered in reset
   * - R6
     - With three engines, the last backward of a block writes stripe 0,
       steps 192 to 255, into reliability macro 0 during the first period of
       the next block, while a drain started at the block switch reads macro
       0 every cycle.
     - Serious
     - The drain starts 2 cycles after the block's last LLR write request.
     - per-macro request checks in ``gd_reliability_store``, +test=workload,
       +test=stalls +seed=1, +test=stalls +seed=2
   * - R7
     - At about 3 W/mm2, twice the density of the kit's measured case of
       1.3% with 50 um bumps, the static drop scales to about 2.8%, or 5.4%
       with point sources. No feed geometry was given.
     - Serious
     - The feed is fixed as bumps at a 40 um pitch per rail, each modeled as
       sources along its rail's M9 strap under a 16 um pad. Both rails share
       four bump rows and alternate every 20 um along a row, and the M7
       strap pairs stand about 6.75 um apart between the reserved bands.
     - sign-off IR check of run R06 (layout of commit 88347f2): 1.35% on VDD
       and 1.46% on VSS at 119.6 mW, within the 2% limit. The SRAMs count at
       3.5 mW each on top of their abstract view, so the figures are
       estimates.
   * - R8
     - With both macro rows flush and the pin channels blocked, the band
       between the rows was 66 um tall, an engine between its alpha macros
       had at most 83 um of width, and one engine needed 82% density before
       growth.
     - Serious
     - Macros stand in pairs back to back along each row, with their pin
       edges facing across five channels of 28.6 um that hold logic. Only a
       3 um strip in front of each pin edge is blocked, the band between the
       rows is 52 um tall, and the placement density target is 60%.
     - congestion of every layout since the first. In run R06 (layout of
       commit 88347f2) global routing left an overflow of 84 tracks, and
       detailed routing ended with 0 violations.
   * - R9
     - The unit table added up to about 91,000 cells, not 89,000, and left
       out about 7,000 hold buffers at the SRAM inputs.
     - Minor
     - The totals are corrected. The engine count is the one whose count
       lies nearest 84,000, unless three engines exceed about 110,000
       synthesized cells.
     - first synthesis record in runs/, 119,541 cells with three engines
       and 82,473 with two, so two engines are built
   * - R10
     - With step i of window w at entry 2i+w of the window reversal buffer,
       the next forward overwrote entries 0 to 31 before the backward read
       them, corrupting steps 0 to 14 of every window.
     - Minor
     - The address direction alternates every period, and each entry is read
       and rewritten in one cycle. Each entry holds the preceding and current
       interfering bits. The alpha read lags its write by the forward
       latency.
     - every bench run, bit-exact at every step position
   * - R11
     - A SHIFT write during traffic took effect at a cycle set by the clock
       crossing, so a stalled run diverged from an unstalled one.
     - Minor
     - As R4.
     - +test=apb, +test=stalls +seed=1, +test=stalls +seed=2
   * - R12
     - A core reset during an APB read could complete the read with OKAY and
       cleared data.
     - Minor
     - The read-data hold register has no reset, and the outcome of every
       overlap is specified in Gonzalesa-DET Interface, section 6.3.
     - +test=reset_sweep (core reset in each pclk cycle of a read and of a
       write), +test=core_reset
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
     - model tests of the preceding sign at a window start and of the
       ascending order's failure, and every bench run against that model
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
     - +test=apb_reset (APB reset in each pclk cycle of a transfer),
       +test=both_resets, +test=reset_sweep, and the sign-off crossing check
       of the reset paths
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
     - model tests of the sign convention and of the decisions against the
       bits that generated the samples, and every bench run against that
       model
   * - R16
     - The last block of a burst is followed by a null period, which runs the
       last backward, and by one empty period, at whose end the sequencer
       stops. An engine whose LLR of backward position t left later than
       t + 57 left the block's last word in its LLR packer when the clocks
       stopped, so the word was never written and the drain never started.
     - Serious
     - The LLR latency is bounded at t + 57 and stated in the specification.
       The engine as built takes t + 12. An RTL check reports any LLR word
       left unwritten when the sequencer stops.
     - LLR-words-left check in ``gd_reliability_store``, every bench run
       (each ends with the sequencer stopping), and the reliability store's
       unit bench at latencies of 0 to 57 cycles with both engine counts
   * - R17
     - The reset bypass for scan capture was written as a multiplexer on
       ``test_mode``. Synthesis mapped it to an OA222 whose consensus term
       passed ``rst_n`` to 1,259 registers and clock-gate enables with
       ``test_mode`` at 0, so in func mode the unsynchronized pin reached
       flops directly.
     - Serious
     - The bypass is built as an OR of the synchronizer output and the pin
       gated by ``test_mode``, so that no term passes the pin with
       ``test_mode`` at 0.
     - sign-off crossing check of ``rst_n``, which found the fault before
       the fix and passed in runs R04 to R06
   * - R18
     - Just after a core reset the pclk side still acts on synchronizer
       values from before it. It could sample the answer registers while
       they changed, or abort with a stale core-reset flag an access that the
       clk side had already performed, so the response did not match the
       effect.
     - Serious
     - For 40 clk cycles (36 ns) after a core reset ends, and for a request
       still raised when they end, the clk side answers with SLVERR and
       performs nothing. The answer registers load only as the acknowledge
       rises. The guard holds for pclk periods up to about 17 ns.
     - +test=core_reset and +test=reset_sweep (first access after each core
       reset), +test=both_resets, and the register unit bench's sweeps of a
       core reset over every cycle of an access

The block time, the neighbor read margins, the range of the modulo state
metrics and of the relative alphas, the LLR from alpha plus beta, the skid
depth, the macro area and the pin counts were checked in the same review and
found sound. The skid depth is held by the skid checks in
``gd_output_unit``.

The track erasure change of release 1.1 was examined the same way before
its ECO was made, against the released interface, RTL, flow and sign-off
configuration. Rows E1 to E11 below give its findings. Runs of the ECO
layout are named by their make goal, and checks of the sign-off command by
their name in the ECO configuration, signoff/gonzalesa_det_erasure.toml.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A write of 0x0000_0FC0 to a 12-bit register, to erase tracks 6 to
       11, loads 0, because the 1.0 register block captures only
       ``pwdata[5:0]``. A wider register needs new flops, crossings, pins
       and Liberty arcs.
     - Serious
     - Two 6-bit registers in the clk domain, ERASE_LOW (0x010, tracks 0 to
       5) and ERASE_HIGH (0x014, tracks 6 to 11). Ports, pins, crossings and
       the allowed unread inputs stay as in 1.0.
     - +test=erasure (each track erased alone in turn), and the
       ``structure`` and ``crossings`` checks of the ECO configuration
   * - E2
     - An ID with a revision field, such as 0x4744_5412, reads as 18
       engines to 1.0 software, which decodes the engine count from bits
       7:0.
     - Serious
     - ID unchanged. Firmware detects 1.1 by a read of 0x010, answered with
       SLVERR by 1.0 and OKAY by 1.1.
     - the ID read of every bench run, and +test=apb (OKAY at 0x010 and
       0x014, SLVERR at the rest of the unmapped list, ID)
   * - E3
     - The bound on beats leaving with the old mask allowed three in the
       skid buffer and four in the transposer. The buffer never holds more
       than two, so an RTL that took the mask a push late would pass.
     - Serious
     - The exact rule. Every beat pushed at or before the write's edge
       carries the old mask and every later one the new mask, 0 to 2 beats
       by skid occupancy (Gonzalesa-DET Interface, section 3.1).
     - +test=erasure, with writes during random stalls of about 30% on
       both streams and every beat checked against that rule, and directed
       writes while a beat is refused (two beats, and one at step 767) and
       at a push edge. The case of no beat on offer is met by the random
       stalls only.
   * - E4
     - Chain 15, nearest the register block, is on pclk. Appended clk flops
       would shift with a hold miss of about 150 ps that the false path
       between the clocks hides.
     - Serious
     - The new flops join clk chain 10, after ``u_regs.enable`` on the same
       ungated clk leaves, and no chain mixes clocks.
     - chain-clock item of the floorplan check (scripts/check_floorplan.py
       in ``make erasure-own-checks``), and ``make erasure-scan-shift``
       through every chain with the chain list regenerated. The hold of the
       new links is timed in the shift mode by the ``slack`` check of the
       ECO configuration.
   * - E5
     - Judged with 1.0's design description, the ECO sees unmatched
       registers and a different ``llr_data`` in the ``rtl`` check, and a
       bench that expects SLVERR at 0x010.
     - Serious
     - A design description of the ECO naming the patched copy, the patched
       synthesis as its synthesized netlist, and build outputs on paths of
       their own, so that 1.0's sign-off and views still pass.
     - SIGNOFF PASS of both configurations in one ``make signoff`` from a
       clean checkout (run R10), with the ``rtl`` and
       ``equiv`` checks of the ECO configuration
   * - E6
     - An APB reset does not stop an erasure write whose request was
       already raised.
     - Minor
     - The outcome is that of every register write (Gonzalesa-DET
       Interface, sections 6.4 and 6.5).
     - +test=apb_reset (an APB reset in each of the seven cycles of an
       erasure write), and +test=erasure and +test=apb_reset (an access to
       each erasure register in the first cycle after each reset)
   * - E7
     - A write landing at a push edge could give that beat either mask.
     - Minor
     - That beat carries the old mask in all twelve tracks.
     - +test=erasure (write at a push edge), within the rule of E3
   * - E8
     - A new flop joined to the nearest clock leaf can land on a gated
       branch.
     - Minor
     - Each new flop takes an ungated leaf of ``u_regs.enable`` or
       ``u_regs.llr_shift``, with the write enable as a hold multiplexer as
       in the patched RTL. The ECO script stops if such a leaf is gated.
     - ``make erasure-equiv``, the clock-pin slew check of ``make
       erasure-own-checks``, and the ``clocks`` and ``electrical`` checks of
       the ECO configuration. Equivalence covers the hold multiplexer.
       Whether it also sees a gated leaf depends on how the checker models
       clock gates, so the ungated leaf rests on the script's own test. The
       slew checks cover the load added to the leaves.
   * - E9
     - The access-error decode still flags 0x010 and 0x014.
     - Minor
     - The decode no longer flags them, and its change is counted in the
       cell estimate.
     - +test=apb
   * - E10
     - The ECO's checks left out capture-mode equivalence.
     - Minor
     - Added.
     - ``make erasure-capture``
   * - E11
     - The 1.0 timing repair lets resized cells move.
     - Minor
     - Every 1.0 cell stays locked, and no repair step runs. The new cells
       are sized and buffered as the ECO adds them, and the script stops if
       any timing or limit miss remains.
     - placement item of the ``frozen`` check of the ECO configuration,
       with its goals of no 1.0 cell moved or resized

The same review found the place of the mask sound. Taken ahead of the skid
buffer's entry multiplexer, it keeps refused beats stable and leaves the
output path and the ``llr_ready`` select path untouched. ERASE bit t maps to
``llr_data[5t+4:5t]``, the core reset and the 40-cycle guard cover the new
registers, and throughput and the locked limits are unaffected. Throughput
is held by +test=workload, which runs with four tracks erased on the 1.1
bench (100%).

The plan of the 1.25 GHz grade of release 1.2 was examined the same way
before its layout was made, against the statement of work, the released
constraints, flow settings, run records and locked limits, with every
budget worked through at 0.8 ns. Rows S1 to S8 below give its findings.
Make goals are named as such, and checks of the sign-off command by their
name in the grade's configuration, signoff/gonzalesa_det_1g25.toml.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The flow sizes the core from the synthesized netlist at 62%. The 1.0
       core of 540 rows has 29 um2 of cell area to spare before a 541st
       row, and the 1.1 netlist alone is 377 cells larger, so the derived
       die grows to 296.46 x 148.23 um (43,944 um2), outside the die-area
       goal. Every channel, macro, pin, M7 band and bump moves with it, and
       the LEF is no longer 1.0's.
     - Serious
     - The grade's floorplan is given 1.0's die and core (295.92 x
       147.96 um, core 1.08 um inside the die) instead of deriving them.
       Every signal pin is fixed at the layer, shape and place that the 1.0
       layout gives it.
     - floorplan check of ``make grade-checks`` against 1.0's DEF (die,
       core, macro places and pins), the ``frozen`` check (ports, pins, pin
       order, outline), the die-area goal, and the views check of the 1.2
       LEF against 1.0's. In run R12 the floorplan check found 110 pins
       moved by the pin placer, which are now fixed.
   * - S2
     - The 1.1 design description gives clk a period and target of
       0.9009 ns. The sign-off command runs every bench run, the power
       workload included, at that period, and its power check wants the
       busiest clock within 1% of the SDC's. Power and drop therefore fail
       at 12.6% off or repeat 1.0's 119.6 mW and 1.46%, and any SDC up to
       0.9009 ns meets the target.
     - Serious
     - A design description of the grade, grade/design_1g25.json, with the
       1.1 file list and bench and clk at a period and target of 0.8 ns.
     - ``power``, ``ir`` and ``design`` checks of the grade's
       configuration in run R13, with 124.1 mW against the
       plan's estimate of about 127 mW
   * - S3
     - In the 1.0 layout the path from ``llr_ready`` to the worst skid
       buffer entry takes 301 ps from the pin. At 0.8 ns about 270 ps
       remain once uncertainty, the entry's setup and the early-derated
       capture clock are counted, not about 300 ps, and a driver tree sized
       to 300 ps leaves the path at -19.4 ps.
     - Serious
     - A budget of 270 ps from the pin, a cut of a tenth, judged on the
       first layout at 0.8 ns. The RTL alternative was written beforehand:
       a late select in which ``llr_ready`` drives only the last 2:1
       multiplexer before each entry and pointer flop, every register and
       cycle unchanged. Run R12 met the budget, so the late select was not
       made and the RTL is 1.1's.
     - run R12 (237.3 ps from the pin against 270 ps), and the stall group
       of runs/1v2_acceptance_paths.txt at SS and FF at 0.8 ns (``make
       grade-checks``)
   * - S4
     - Synthesis already reads SLVT and picks it where LVT misses, so SLVT
       does not come from repair alone, and without a target its share
       could grow to decide hold and power.
     - Minor
     - A design target of 10% of cells, well under the 32% limit, with the
       share reported by unit.
     - SLVT check by unit with its 10% target (``make grade-checks``),
       1.6% of cells
   * - S5
     - The table of group slacks at 0.8 ns gave the worst as -16.4 ps. The
       ready path is worse, at -19.4 ps, and the level table has
       +616.0 ps.
     - Minor
     - The table is corrected, and the starting point measured rather than
       scaled.
     - run R11, the 1.0 layout timed at 0.8 ns with its sign-off
       parasitics: 189 endpoints below zero, worst -18.0 ps, 143 of them on
       the ready path
   * - S6
     - The shift constraints write the 900.9 ps crossing bound out as a
       number, and the acceptance, risk, power, clock-check and views goals
       read the func constraints by name. Left at 900.9 ps, release 1.2
       would be timed at 1.11 GHz by those reports without it being seen.
     - Minor
     - The grade's own constraint files for each mode, written from 1.0's
       with the period at 800.0 ps, so that every bound that follows the
       period follows it. Every report and own check of the grade reads
       them (``MODE_SDC``).
     - the period line of the grade's acceptance report, and the ``sdc``
       and ``clocks`` checks of the grade's configuration
   * - S7
     - The integrator gets more than a new Liberty and netlist. The clk
       period, the core-reset guard (32 ns in place of 36 ns) and the
       block's power for the SoC grid change.
     - Minor
     - A 1.2 section in the interface and in the integration guide.
     - Gonzalesa-DET Interface, section 7, and Gonzalesa-DET Integration
       Guide, section 12
   * - S8
     - The drop scales by more than the total power, because the worst VSS
       point of 1.0 is an alpha SRAM beside engine logic whose current
       scales with the clock (x1.126). The bound is about 1.64% on VSS
       before the netlist grows, against 1.46% in 1.0.
     - Minor
     - The drop is judged on the grade's own layout and sign-off run,
       within the 2% limit.
     - ``ir`` check of the grade's configuration in run R13,
       1.43% on VDD and 1.49% on VSS

The same review found the rest of the plan sound. Every single-cycle group
loses 100.9 ps at 0.8 ns, the port budgets leave 440 ps and 350 ps inside
the block, and the level-table multicycle reason holds at any period,
because the quiet interval counts edges. A crossing bound of one 800 ps
period still keeps qualified data ahead of the two-flop control, the 32 ns
core-reset guard still covers two pclk periods and the crossing, and hold
does not depend on the period. With the outline fixed, the LEF and the
power grid come out equal to 1.0's.

The plan of the three-engine derivative of release 2.0 was read the same
way, against the statement of work, the 1.0 architecture, the RTL of the
top and the engine, run R01 and 1.0's power report and drop. Rows T1 to T8
below give its findings, and row T9 a fault found later in the sign-off
configuration of the first signed-off top. Make goals are named as such, and checks of the
sign-off command by their name in signoff/gd_engine.toml and
signoff/gonzalesa_det_3e.toml.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The engine's four chains would get ports in the layout only, while
       its RTL has ``scan_en`` alone. A hardened block's LEF pins are held
       to its RTL, so the top would fail ``macros``, its netlist would not
       elaborate against the engine's RTL, and equivalence would find
       unmatched ports.
     - Serious
     - Release 2.0's patch gives ``gd_engine`` the ports ``scan_in[3:0]``
       and ``scan_out[3:0]``, outputs tied low in RTL, and the top wires
       them to its chains 0 to 11. The patched top is proved equal to the
       1.1 RTL at three engines.
     - ``macros`` of the top (R19, passed), make derivative-equiv-1v1
       (three proofs, exit 0), derivative-eqcheck-engine and
       derivative-eqcheck-top (exit 0). The engines' chain inputs are also
       gated by ``scan_en`` in the RTL, so that the top's ``rtl`` and
       ``equiv`` checks see the same pin values before and after
       stitching (R19).
   * - T2
     - A locked 1.4% for the engine left 0.6% from the bumps to the
       engine's pins, while 1.0's grid above the cells alone takes up to
       1.03%. A grid ending at M6 and fed along every strap would also
       leave the M6 drop between the top's M7 pairs uncounted at both
       levels.
     - Serious
     - Engine 0.7% (locked), top 2.0% for its own cells (locked), the top's
       drop at each engine's pins at most 1.3% and the sum for each copy at
       most 2.0%. The engine's grid ends at M7 with its pairs at the top's
       places. Its analysis feeds those straps over their whole length, so
       the drop sum adds a bound for the drop along each strap between the
       top's vias (specification, section 14.5), and the top's M8 straps
       stand 10 um apart on each rail so that every strap is fed at five
       or six points.
     - ``ir`` of both levels (R20: engine 0.50%; R22: top 0.92% and 1.20%
       fed at the bumps), make derivative-drop-sum (R22: top at the
       engines' pins at most 0.724%, strap bound at most 0.291%, sum at
       most 1.308%; with M8 20 um apart per rail the bound reached 1.351%),
       make derivative-drop-sum-selftest
   * - T3
     - ``rst`` and ``fwd_valid`` reach clock-gate enables like ``run``, yet
       were planned as registered, and budgets taken from a flat run of
       both layouts would leave the engine's first layout with 456
       unconstrained ports.
     - Serious
     - First budgets in the engine's constraints before its synthesis
       (specification, section 14.4), with ``run``, ``rst`` and
       ``fwd_valid`` as single-cycle paths to gate enables, and the engine
       rebuilt on budgets corrected by the flat runs.
     - make derivative-flat-timing at SS and FF (budgets raised by run
       R17, and for ``run``, ``rst`` and ``fwd_valid`` by run R20 with
       those pins moved to the south end of the west edge; R20: every
       budget met, 261 items passed), make derivative-acceptance (106
       passed)
   * - T4
     - The stock tree builder puts SRAMs and hardened blocks on one macro
       tree, which in the kit's trials clocked a block's flops 85 ps after
       the top's. At FF that is about 49 ps against 33.9 ps of level-table
       hold in 1.0.
     - Serious
     - The engines' and SRAMs' clock pins are kept off the macro tree, and
       each engine's clock pin is driven from a tap that arrives at the
       top's mean leaf arrival less the engine's insertion delay, tuned
       again on the routed top's extracted wires by its ECO stage.
     - skew and hold on the crossing paths in make derivative-flat-timing
       at SS and FF (R22: the engines' registers -3.2 to +3.8 ps from the
       top's mean at FF and -3.6 to -2.0 ps at SS; R20: -2.6 to +5.2 ps and
       -2.6 to +1.3 ps; on R18 and R19 they came 9 to 40 ps late)
   * - T5
     - The flop counts were low: the top holds about 4,670 flops, not
       4,150, and the block about 25,200.
     - Minor
     - Corrected in the plan.
     - run R15 (4,667 and 25,196)
   * - T6
     - The outline arithmetic did not count scan flops as 1.0 does.
     - Minor
     - About 34,140 um2 and a core of about 55,060 um2, replaced by the
       first synthesis.
     - run R15 (34,219 um2, core 55,145 um2 at 62.05%), the floorplan
       check's utilization and the die area at the freeze
   * - T7
     - Rows of 230 by 50 um put the engine's cells at about 60% of their
       free area, where the kit's trials lost 130 ps in legalization from
       65%.
     - Minor
     - Rows taken as large as the top's spare area allows.
     - the engine's placement density in its floorplan check and its
       first placed timing (R16: about 65% of the free area, cells moved
       0.2 um on average in legalization, setup met)
   * - T8
     - Dropping older releases' layout stages from CI would drop 1.0's flow
       and the 1.1 ECO stage with it.
     - Minor
     - CI keeps 1.0's flow and the 1.1 ECO stage beside both levels of
       2.0, and saves time in checks that make signoff repeats.
     - the CI time in the README
   * - T9
     - The top's sign-off configuration gave no power sources, so its drop
       analysis fed every M9 strap over its whole length, while release
       1.0 is fed at its bumps. Fed at the bumps, the R20 top dropped
       2.09% on VDD, and 1.44% at an engine's pins.
     - Serious
     - The configuration lists release 1.0's bump pattern on this die,
       written from the floorplan, and the top's M8 and M9 straps stand
       10 um apart on each rail, interleaved every 5 um.
     - ``ir`` of the top (R22: 0.92% and 1.20%, fed at 320 and 160
       points), make derivative-bumps and derivative-bumps-selftest

The plan of the power recovery of release 2.1 was read the same way,
against release 2.0's sign-off runs R20 and R22, its flat timing and the
lane's RTL. Rows P1 to P9 below give its findings. Make goals are named as
such, and checks of the sign-off command by their name in
signoff/gd_engine_lp.toml and signoff/gonzalesa_det_3e_lp.toml.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Merging the distance and square stages would put level selection,
       subtractor, squarer and clamp in one stage. The distance stage alone
       keeps 79.4 ps at SS in 2.0's flat timing, and the squarer was the
       lane's worst path in earlier layouts, so the merged stage would miss
       the clock, and a fourth stage would move the engine's outputs.
     - Serious
     - 2.0's cut is kept and the registers narrowed: a distance in 6 bits
       at the code of 32, a quarter square in 9 bits, 192 flops a lane.
       One lane was synthesized and timed at SS first. Sizing, clock tree
       and repair buffers give the rest of the saving.
     - run R24 (stage 1 +97.6 ps after buffering), the engine's ``slack``
       (R25d), make lp-acceptance (lane stages at SS and FF)
   * - P2
     - The planned proof of 2.1's engine against 2.0's at its ports was of
       a false property: with the register moved, a level-table change one
       cycle after capture gives the two engines different levels, and
       after a reset unreset lane registers feed the recursion while
       ``llr_valid`` is low.
     - Serious
     - The proof assumes ``scan_en`` 0 and ``levels`` constant while any
       lane stage holds a valid step, and compares ``llr_value`` only where
       ``llr_valid`` is high. A counterexample fails it, and an undecided
       proof is an open item.
     - make lp-engine-proof and lp-engine-lockstep, the locked bench
       (``bench`` of both levels)
   * - P3
     - ``power_mw`` includes the SRAMs, and at the top each engine copy at
       its own run's power, so goals of 10% below 2.0 on each level would
       ask 2.59 mW of the engine and 14.1 mW of the top, while the whole
       target is 5.1 mW.
     - Serious
     - The goals come from the block's standard-cell saving, all of it
       from the engines: engine at most 24.09 mW, top at most 135.19 mW,
       from 2.0's power report.
     - ``goals`` of both levels, make derivative-power-report (which
       fails a goal above the derived figure) and lp-power-report
   * - P4
     - The engine's chains shrink to 1,614 or 1,615 flops, so 2.0's test
       patterns do not apply to 2.1 while the ID stays the same.
     - Minor
     - The specification gives 2.1's chain lengths, and the integration
       guide of 2.1, with its hand-off views, is to say that 2.1 needs its
       own patterns.
     - make lp-scan-check (chains 0 to 11 of 1,630 or 1,631 flops) and
       lp-scan-shift
   * - P5
     - The top's feed to engine 2 is already at its shortest, and the plan
       bounded no insertion delay.
     - Minor
     - The engine's insertion delay stays at or under 2.0's at each corner.
     - make lp-flat-timing (one line a corner against 2.0's own runs),
       the engine's clock arrival (R25d: 247.0 ps at SS against 272)
   * - P6
     - The saving of a lane counted the clock network twice, and 1.07 uW
       was the average flop, not an open one.
     - Minor
     - Corrected in the estimate. The power reports measure each kind.
     - make derivative-power-report and lp-power-report
   * - P7
     - Glitch power, which sign-off does not count, is in no saving.
     - Minor
     - The power reports and the specification say so beside each figure.
     - make lp-power-report
   * - P8
     - "Proved equal to its synthesized netlist" fell short of CI's proof
       of the last netlist against the RTL.
     - Minor
     - Each level's hand-off netlist is proved equal to its RTL.
     - make lp-equiv-engine and lp-equiv-top, in CI and make signoff
   * - P9
     - The 2.1 top starts from 2.0's routed top, so no 2.0 flow can leave
       CI, and the time has to come from checks that make signoff repeats.
     - Minor
     - 2.0's bench, coverage, mutants and mutant proofs leave CI for make
       signoff, and 2.1's take their place.
     - the CI time in the README
