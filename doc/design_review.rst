Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and later cases were found by a second reading of the plan. Each row is a failing case that was shown by working it through by hand, with the fix that the design now carries and the test or run that covers it. Test names are runs of the top-level testbench (``+test=NAME``) or unit testbenches under ``tests/unit``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - A 32-bit binary increment cannot hold 4r = 88/25 or 82/25, so the read rate drifts and a half-full buffer underruns after about 92 minutes (band A).
     - high
     - Truncated fraction plus a carry of one LSB in K of every M cycles from a modulo-M residue counter, exact every M cycles.
     - ``brc_resampler_tb`` (352 samples and 44 reads per 100 cycles, position repeating every 25); ``+test=workload`` (fill equal at start and end)
   * - R2
     - frac + 4r lies in [2, 5), so a 34-bit sum loses the carry of 4 and 4r = 4.0 cannot be set.
     - medium
     - 3-bit integer advance and a 35-bit add; 4r from 2.0 to 4.0, with K = 0 required at 4.0.
     - ``brc_resampler_tb`` (S = 4.0, S = 2.0 and 2 + 2^-32); ``+test=rates``
   * - R3
     - A start position below one input sample cannot align band offsets of 244 to 573 ps modulo 800 ps, leaving a notch at the crossover.
     - high
     - The start position has a 3-bit integer part (0 to 7 input samples) above its fraction.
     - ``brc_resampler_tb`` (START_INT 0 to 7 with random fractions); ``+test=offset``
   * - R4
     - The running level reaches the core in one of two cycles, so a start tied to the sync can move by a period between resets.
     - medium
     - The reader arms on running and starts at the release count R of a timebase counter restarted by each sync; the count at arming is status and an arming within 3 counts of R sets a sticky flag.
     - ``brc_capture_tb`` (release corners, arming near R); ``+test=arm_near``; ``+test=resets``
   * - R5
     - A core reset alone restarts the reader against writers in the middle of a lap.
     - high
     - The core's ready level, synchronized into each receiver's domain, restarts both writers; the reader arms only on a new rising running level.
     - ``brc_capture_tb`` (1-cycle and 4-cycle core resets); ``+test=resets``
   * - R6
     - With a toggled apply bit, a ring reset after one apply loads defaults, and a core reset after two applies loads nothing.
     - high
     - Four-phase request and acknowledge of synchronized levels; the core loads on a rising request only, and once on the third cycle after its own reset.
     - ``brc_ring_tb`` (12 handshakes, core resets with the request held, load during ring reset); ``+test=domain_resets``
   * - R7
     - A 6-bit delay field stops at 63, and D = 63 read the address being written on the same edge.
     - medium
     - 7-bit field, 0 to 64; register-file addresses kept 1 to 63 apart, bypass registers at 0 and 1.
     - ``brc_delay_tb`` (D = 0, 1, 62 to 66, changed every cycle, same-address check); ``+test=delay``
   * - R8
     - The delay word had no room for markers, so ``out_marker`` would come D cycles early; the merged sum needs 17 bits.
     - medium
     - Valid and marker travel in the delay word's spare bits; the merged snapshot is saturated to 16 bits.
     - ``brc_delay_tb``; ``+test=delay`` (marker with its sample at D = 20 and 64); ``+test=snapshot``
   * - R9
     - With 350 ps allowed for the forwarded-clock tree, capture flops clocked at 200 ps or later break the +/-100 ps lane window.
     - high
     - Capture flops' insertion at most about 130 ps at SS, the rest of the band within 80 ps of them.
     - ``scripts/lane_skew.tcl`` at SS and FF from extracted parasitics
   * - R10
     - A 90 ps flop overhead with no skew deducted was optimistic, and RVT-first flops and clock buffers push the core tree past 350 ps.
     - medium
     - LVT named first; 120 ps of flop overhead and 30 ps of skew budgeted; stages cut to about 500 ps at synthesis.
     - placed timing at SS with scan, clock gates and OCV, recorded in ``runs/``
   * - R11
     - The latency sum left out the staging residency and had no room for added stages.
     - medium
     - Residency in the budget, gain folded into the NCO coefficient, delay register file bypassed at 0.
     - ``scripts/latency.sh`` (elastic-buffer read to the east pins)
   * - R12
     - Unit estimates were low, so the total would be 60,000 to 80,000 cells against about 50,000.
     - medium
     - Word lengths from the error budget; crossover length as the final trim; the planned size corrected rather than the function cut or padded.
     - cell count per unit at synthesis, in ``runs/``
   * - S1
     - After a core reset with a single sync at system start, the counter restarts unaligned and the bands release 30 cycles late for ever.
     - high
     - After a core reset, each band's ready level stays low until a ``timebase_sync`` has restarted the counter, so no band writes, arms or starts before then.
     - ``brc_capture_tb`` (no sync, ready stays low); ``+test=resets``
   * - S2
     - The NCO has no start event and its truncated step drifts, so the upper band turns against the low band after a reset and over seconds.
     - high
     - The NCO phase is loaded from ``NCO_PHASE`` while band B is idle, so it starts with band B at the release point, and its step has the same modulo-M residue carry as the resampler.
     - ``brc_mix_tb`` (restart phase, residue carries); ``+test=resets``
   * - S3
     - A core reset shorter than a forwarded-clock period can be missed by a receiver, which keeps writing in mid-lap.
     - high
     - Ready stays low until the band's running level has been seen low through its refilled synchronizer, so every core reset restarts both writers whatever its width.
     - ``brc_capture_tb`` (1-cycle core reset); ``+test=domain_resets`` (short core reset)
   * - S4
     - After a core reset the delay register file can replay old samples and an old marker as valid.
     - medium
     - An age count since the core reset masks every word older than the reset at the delay's input; ``out_valid`` follows the bands' valid words only.
     - ``brc_delay_tb`` (random resets); ``+test=delay`` (core reset with band A at D = 64 and band B at 0)
   * - S5
     - Multi-bit fill levels crossing through independent synchronizers can read 0 or 31 between 15 and 16.
     - medium
     - Multi-bit status is copied into a holding register on a synchronized request and taken by the ring only after the synchronized acknowledge.
     - ``brc_ring_tb`` (held counts never change in the cycle before they are taken)

Release 1.1: output clip flag
-----------------------------

The change adds ``STATUS`` bit 13, a sticky flag set by the merge's saturation, with a level synchronizer into the ring clock. It was reviewed by working cases through the patched RTL and the interface note. C1 to C4 were settled before the ECO was run, and C5 and C6 were found on the way. The rows that the change touches were run again on the patched RTL: R5, R6 and S3 (``+test=resets``, ``+test=domain_resets``, ``brc_capture_tb``, ``brc_ring_tb``) and S5 (``brc_ring_tb``), all passing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - C1
     - A clip in the core cycle of a configuration load is lost if the load's clear has priority, so software that clears the flag by a load never learns of that word.
     - medium
     - The set wins over the clear, as for ``ARM_NEAR_x``. The interface note now states the outcome for every sticky flag, since ``OVERFLOW_x``, ``UNDERFLOW_x`` and ``OVERRANGE_x`` let the clear win.
     - ``brc_merge_tb`` (clears on every edge around a clip, a clear held through a clip); ``+test=resets,out_clip`` (a load in the cycle of the last limited word)
   * - C2
     - The round stage still holds a large sum from the filter history when no word is valid (a band stopping), which would set the flag with nothing limited at the pins.
     - medium
     - The set is qualified by the valid bit of the word in the round stage.
     - ``brc_merge_tb`` (invalid words with the largest sums); ``+test=resets,out_clip`` (filter tail over the limit with ``out_valid`` low)
   * - C3
     - A synchronizer with a ring reset would read 0 after a ring reset while the core's flag is set.
     - low
     - The synchronizer has no reset, as the other status synchronizers, and keeps sampling through a ring reset.
     - ``+test=resets,out_clip`` (ring reset in mid-traffic, first read after it returns 1)
   * - C4
     - A read that samples within the synchronizer's delay after a core reset returns the old 1, and the note did not say when a read is sure to see the clear.
     - low
     - The note states that a read whose byte 1 arrives three or more ring cycles after ``rst_core_n`` falls returns 0.
     - ``+test=resets,out_clip`` (a read at the first ring edge after the reset returns 1, the next returns 0)
   * - C5
     - The note did not fix the cycle of the flag against ``out_data``, so a load's clear one edge before the limited word leaves the pins can't be told from one on that edge. The first merge unit bench assumed the later edge and failed.
     - low
     - The note states that the flag is set on the edge before the limited word reaches ``out_data``, and that words already in the pipeline at a load can set it again (wait 1 us after ``APPLY_ACK``).
     - ``brc_merge_tb`` (cycle-exact reference)
   * - C6
     - The clip decision is a 17-level cone from the merge's sum registers into one new flop at 1.25 GHz. Placed with the synthesized RVT gates, spread toward the configuration load in the west, it missed setup by 2.6 ps at SS.
     - medium
     - The ECO places the flag at the mean of its cone's base inputs and each new gate at the median of its neighbours, and maps new gates to LVT.
     - the ECO's sign-off ``slack``; ``make eco-worst-paths`` (kind "through new logic")

Release 2.0: memory clock gates
-------------------------------

The power plan of release 2.0 (clock gates in front of the idle register-file ports, in the plan's clock-tree and power sections) was reviewed before the RTL changed, by one reviewer who had no part in it and had only the requirements, the plan and the interface note. Two findings came back. The reviewer also worked through the registered enables, each domain's reset, power-up, scan shift and capture, a snapshot request during ring reads, the enable timing, the lane window and the power arithmetic, and found them sound. A second reading of the same plan, also by a reader with no part in it, found D1 and D2 again and added D4 to D6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - D1
     - A load that raises ``DELAY_x`` from 0 to 10 changes the working copy on edge E, so the delay-line read gate, whose enable comes from that copy, blocks edge E. If the stage used the macro's output in the cycle after E, it would pass a stale read register (X after power-up), with a stale valid and marker bit.
     - high as stated, none in the design
     - No change. The gate's enable is the macro's own ``ren_in``, so the macro reads on exactly the edges it read in release 1.1. The stage selects the macro's data through a register of the same enable (``from_ram``), so the first cycle after the load still takes the bypass register, and the first read of the new delay is the first one used. The plan's table now says so.
     - ``brc_delay_tb`` (random delay changes on any cycle, 0 to 127, checked cycle-exactly, with the count of read clock edges against the enable); ``+test=delay`` (0, 1, 62, 63, 64 and a change while running); ``make xcheck``
   * - D2
     - The power table gave 3.4 mW of saving for each band whose delay is 2 or more, where a band at 2 or more reads on every cycle and saves nothing.
     - low
     - The row now gives 3.4 mW for each band at delay 0 or 1. The totals below it were already right.
     - the sign-off power of release 2.0 at the workload (delays 0)
   * - D3
     - Each gate adds its delay to its macro's clock arrival, so hold at the macros' input pins at FF gets harder by the same amount. The plan named only the read paths.
     - low
     - The plan names both. Hold at the macro pins is repaired by the flow, in the channels at the pins.
     - sign-off ``slack`` (hold at FF, both modes)
   * - D4
     - Release 2.0 had no route through the plan's rule for changing a signed-off layout: the ECO stage only sizes cells and adds delay cells, and the plan's clock and power figures were release 1.1's, not predictions for a new layout.
     - medium
     - The plan now states that release 2.0 is a new freeze of the RTL and a whole new layout with the same scripts, judged by its own sign-off run, and gives its figures from that run.
     - the whole sign-off run of release 2.0 (run 17) and the release run
   * - D5
     - The tree builder balances the registers only, and each gated macro pin hangs on its nearest leaf through a buffer and then the gate, so it arrives a buffer and a gate behind that leaf, while the plan counts it in the 80 ps skew of ``core_clk``.
     - low as stated, high as built
     - Found again at the first layouts: with the macro pins counted, ``core_clk`` read 226 ps of skew behind the wrapper's ICGx1 (run 15) and 93 ps with an ICGx4 (run 16). Each gate's buffer now takes the net one level above its nearest leaf, so the gated pins arrive with the registers: 66.8 ps of skew and 265.9 ps of insertion at SS (run 17). The clock checks had left every macro pin out since release 1.0; they now count them (release 1.1 reads 74.3 ps with them).
     - ``scripts/clock_checks.tcl`` at SS and FF (runs 15 to 17)
   * - D6
     - The power section said that changing the tree would reach less than half of the goal, but the tree's 6.9 mW is more than half of the 12.2 mW needed.
     - low
     - The sentence now says only that a reworked tree still needs most of its buffers.
     - none needed

