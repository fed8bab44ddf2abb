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


Speed grade 1.375 GHz
---------------------

The plan for the 1.375 GHz grade (the plan's last section) was reviewed before any RTL change for the grade, by one reviewer who had no part in it and had only the requirements and the plan. The reviewer recomputed the stage budget, the output window, the rates and moduli, the endpoint counts, the cell growth and the power scaling and found them right, and worked the six cases below. The plan was then changed as each row says. G1 asked for a trial that separates the crossover's regrouping from the mapping margin, and that trial (run 22) and one of the margin alone (run 23) were built before the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - G1
     - The crossover has the least margin (+15.0 ps in trial 2) and the 10 ps trigger for a fallback is small against the spread between layouts (band B's loop moved 32 ps with no change). Its only fallback, registering every tap product, adds 2.8 points, and 53.6% + 2.8 is above the 56% ceiling. The regrouping's gain was not shown apart from the mapping margin's.
     - high
     - Run 22 (regrouping alone) left the group sums where they were (+15.2 / +16.1 ps against +15.0 / +13.5 ps), so the regrouping is dropped and the plan has no RTL change. Run 23 (mapping margin alone) is the plan: +13.8 ps, 305 endpoints below 40 ps. The crossover's first fallback is now SLVT on its cones in the ECO stage, which costs no area and no cycle (about 0.5 mW of leakage). The product registers stay as a second fallback that fits only in place of the mapping margin (52.5% + 2.8).
     - runs 20 to 23; on each layout of the second step, ``make grade-budget``'s census by unit and the floorplan stage's ceiling check. Release 3.0 (run 25): crossover +13.8 ps, above the trigger, no fallback taken
   * - G2
     - At 5.5 GS/s the low-pass is 22 dB down at band A's Nyquist frequency (2.2 GHz) and 40 dB only from 2.46 GHz. From 2.2 to 2.46 GHz only band B carries the signal, so the output is 0.7 dB low at 2.2 GHz, and band A's content at 1.94 to 2.2 GHz images into 2.2 to 2.46 GHz only 22 to 40 dB down. An anti-alias filter on band A below 2.2 GHz leaves the output 2.3 dB low at 1.94 GHz.
     - medium
     - Release 3.0 keeps the function, so the taps and the cutoff of 0.3 of the output rate stay. The plan now gives the response at both rates and what it asks of the chip's band split, and the integration notes of release 3.0 state the band from 1.94 to 2.46 GHz as degraded by these amounts (section Crossover at 5.5 GS/s). The reviewer's fix, the cutoff held at 1.5 GHz with 13 taps, is named as the change of function that would remove it.
     - ``model/xover_coefficients.py --response 5.5`` (the filter's gain at the grade's rate)
   * - G3
     - The plan gave the grade's marker latency as 49 cycles (35.6 ns), but the part before the elastic-buffer read is set in ns and in timebase counts, not in core cycles, so it cannot stay 49.
     - low
     - The plan gives the grade test's measured latency: 62 cycles (45.1 ns) with ``TB_RELEASE`` at 55 of 110, constant over 9 starts, and says that the release point sets it.
     - ``+test=cases,grade`` (``grade_marker_latency_spread_cycles`` 0, 62 cycles at each start), a goal of the sign-off configuration from release 3.0
   * - G4
     - With both delays at 2 or more the delay-line reads add 7.4 mW (about 109.7 mW), and with every fallback (3.7 mW) the block would pass the 112.0 mW goal, while release 2.0's plan had held its goal at any delay.
     - low
     - The goal is stated and checked at the grade's workload (delays 0, no snapshot), the estimate at delays of 2 or more is a figure for integration, and each fallback's power is counted before it is taken. Trial 4's own estimate is 103.59 mW at the grade's workload, so about 111.0 mW with both delays at 2 or more, and about 115.2 mW with every fallback as well, which the plan states.
     - the sign-off ``power`` on trial 4 with the grade's workload (run 23); on release 3.0 (run 25), 103.43 mW at the grade's workload, about 110.8 mW estimated with both delays at 2 or more
   * - G5
     - The plan said that no added stage has a short path, but the fallbacks' plain and pass-through registers (about 100 bits a phase unit, 30 a Farrow unit) go register to register and will need hold cells at FF.
     - low
     - The claim is gone. The plan adds no register, and the fallbacks' hold cells (about 450, 0.13 points) are counted in the utilization.
     - the sign-off ``slack`` (hold at FF, both modes) and the floorplan stage's ceiling check on any netlist with a fallback. Release 3.0 took no fallback: hold +6.7 ps at FF (run 25)
   * - G6
     - The loop's figures conflicted (-19.3 and -13.6 ps) and its width was given as 32 bits in one place and 35 in another, which would make the phase fallback's early sums wrong when the position wraps. The loop and the timebase's arming flag had no fallback.
     - low
     - The plan now names both paths (from the increment register and from the position register), calls the loop the 35-bit add whose low 32 bits return, and corrects the fallback's offset by the loop's carry out of bit 31. The loop's fallback is a placement region of its own and SLVT on its adder, and the arming flag's is SLVT and then registered window bounds.
     - ``scripts/clock_checks.tcl`` (the loop at SS and FF, timed to the next edge, on every layout); ``make grade-budget``. Release 3.0 (run 25): loop +45.4 / +46.0 ps, arming flag +34.1 ps

Release 3.1: spare cells
------------------------

The plan for the spare cells and the metal-only boundary (the plan's last section) was reviewed by one reviewer who had no part in it and had only the requirements and the plan, after the first layout with spares had been placed. The reviewer recomputed the grid, the island's size and area, the tie fan-in, the cell count, the share of the standard-cell area and the utilization, and found them right. Twelve cases came back, and the plan was changed as each row says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - S1
     - The spare flops' data and scan pins have no clocked arrival and their clock pins no clock, so 280 endpoints would be unconstrained, and CI fails on an unconstrained endpoint.
     - high
     - None needed. Every spare input is driven by a tie cell, and the early sign-off on the placed layout with spares found no unconstrained endpoint, so no exception or name filter is added.
     - the early sign-off on the placed layout with spares (run 28): ``constrained`` 19 of 19 and ``sdc`` 23 of 23 passed, exceptions still 18; the whole sign-off's ``slack`` and ``electrical``
   * - S2
     - The plan priced a 25 um reach by the wire's own delay, a few ps. The wire's load costs more: 4.6 fF slows an INVx1 by about 22 ps at SS, so a gate in series with a control at that distance costs 50 to 60 ps, more than hundreds of ``core_clk`` endpoints have.
     - high
     - The plan now calls the reach a placement figure, gives the cost of a series gate at 10 and 25 um, and says what a fix on a path with less slack must do. The trial change measures an inserted pair.
     - the trial change (run 29): each inserted inverter pair took 33 to 56 ps at SS with its island 0.5 to 6 um away, and the worst setup through it fell by 21 to 38 ps
   * - S3
     - The grid gives at most about 23 um, 2 um inside the figure, and a moved island opens a gap: a snapshot macro moves its island sideways, which can leave north-edge registers 25 to 27 um from every island. The distance is also taken through macros.
     - medium
     - The figure is measured on every layout rather than assumed, and the plan says that it is a straight line that may cross a macro.
     - ``scripts/check_spares.py`` on the placed and final DEF: 22.5 um at most (run 28)
   * - S4
     - The ring field bit as listed (a write mux from AO22 and two inverters) has no synchronous reset, so after a ring reset it keeps its old value.
     - medium
     - The plan's fix table gives the field bit with its reset gate (NOR2, NAND2 and an inverter, AO22 with the synchronized reset on both terms) and adds the core's working copy for a field that the core uses.
     - none; a paper fix of the plan's table
   * - S5
     - The status bit reaches the ring inverted: the core flop and the two synchronizer flops each have only an inverting output.
     - low
     - An inverter is added to the status bit's cells.
     - none; a paper fix of the plan's table
   * - S6
     - The plan did not order scan stitching and spare insertion, so the stitcher could put the spare scan flops on chains.
     - medium
     - The plan states the order: the chains are stitched after the first, quick global placement and the islands inserted after the second.
     - the chain list of run 28 holds no spare (``scripts/check_floorplan.py``), and the scan shift simulation passes on 24 chains
   * - S7
     - Every spare has a constant output and the spare flops have no counterpart in the synthesized netlist, which the structure and equivalence checks might refuse.
     - medium
     - None needed in the configuration: the checks pass without an entry, because the outputs are open.
     - run 28: sign-off ``structure`` and ``equiv``; ``make equiv-place`` and ``make equiv-final`` prove the layout netlists equal with the spares in them
   * - S8
     - The setup risk was understated: layouts of one netlist moved single paths by up to 32 ps, and the grade's RTL fallbacks are closed in this release.
     - medium
     - The plan names the remedies that remain (repair with SLVT, the ECO stage) and the pending list for a miss after three attempts.
     - run 28: setup at SS by the sign-off
   * - S9
     - The frozen table's ``start`` was a description, and whether a V1 landing counts as M1 was left open, as was a proof that the check fails on a base-layer change.
     - low
     - ``start`` is a path, and the trial adds a base-layer change that must fail. The trial showed the case: an M1 entry failed on the change's 16 VIA12s while the M1 mask was unchanged. The table now holds the cells and the M8/M9 mesh, and ``scripts/base_masks.py`` compares the masks of M1 and every layer below it.
     - the trial change (run 29): ``frozen`` 7 of 7 and the mask comparison equal on the change; both fail on a copy with one spare swapped from LVT to RVT
   * - S10
     - The reset flop of the mix is RVT, while the plan says that flops are LVT.
     - low
     - None: the mix takes the cell that the design's reset synchronizers use (seven of eight are ``DFFASRHQNx1_ASAP7_75t_R``), and the plan now says so.
     - the final netlist's cell list
   * - S11
     - A fix's flop left off the chains is an unknown value through capture, which masks faults downstream, not only its own.
     - low
     - The plan asks that a fix's scan flop that feeds logic be spliced into a chain.
     - none; a rule for a later change
   * - S12
     - The scan-input hold evidence implied that OpenSTA times the unconditioned check only when its siblings are disabled, and the +11.0 ps was taken with every condition-default check off.
     - low
     - The wording is corrected, and +11.0 ps is the worst functional hold at any endpoint other than a scan input, with the default settings.
     - ``make scan-in-hold`` on release 3.0 (``FIGURE hold_slack_not_scan_in_ps 11.0279``)

Release 3.2: field writes held off during a load
------------------------------------------------

The change (the interface note's section on configuration and apply, and the plan's last section) was reviewed after its first layout, by one reviewer who had no part in it and had only the requirements, the interface note and the plan. The reviewer worked the window's edges, each reset alone, the handshake out of order, the crossing at both operating points and the physical plan cycle by cycle, and recomputed the spare count, the 40 nets, the address decode, the flag's logic and polarity and the chain length, which hold. Ten cases came back. The interface note and the plan were changed as each row says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - W1
     - A core reset shorter than about three ``ring_clk`` cycles, with ``APPLY_REQ`` = 1 and the acknowledge already seen, ends before the ring's synchronizer shows the acknowledge falling. The core's reset load then falls in a closed window, and a field write stored on that edge is neither dropped nor flagged, while the note said that such a load was covered.
     - medium
     - No logic in the ring can see a core reset except through the acknowledge's synchronizer. The note now says that the window covers the reset load only if ``rst_core_n`` stays low for at least three ``ring_clk`` cycles (30 ns), and that a shorter reset can load a field torn.
     - ``+test=ring,write_hold,write_hold_edges``: core resets of 0.8, 10, 20, 30 and 40 ns at three phases to ``ring_clk``, with a ``GAIN`` write on the last or second-last ring edge before each ends. From 30 ns every such write was dropped and flagged. At 20 ns the window was open on the last edge only, and below it never. In four of six short cases the write was stored in the ring and left out of the core's copy, with ``APPLY_ACK`` at 1 and no flag, which the note now states.
   * - W2
     - ``APPLY_REQ`` set while the ring still shows an earlier acknowledge: the window never opens. With ``core_clk`` stopped, a ring reset in mid-handshake clears the request but not the acknowledge's synchronizer, so a new request is answered at once by the old acknowledge and loads nothing.
     - medium
     - The note adds the rule that software sets ``APPLY_REQ`` only after it has read ``APPLY_ACK`` = 0, also after a ring reset, and lists the case among those the window does not cover. The flop that would remember a low acknowledge is not worth a spare.
     - ``+test=ring,write_hold,write_hold_edges``: ``core_clk`` slowed to 400 ns with a request acknowledged, a ring reset alone, then a new request: ``STATUS`` shows the old acknowledge, a field write is stored and not flagged, and the request is never loaded. With the documented order (request cleared, ``APPLY_ACK`` = 0 awaited, request set again) a write inside the window is dropped and flagged.
   * - W3
     - The ring's clock leaf that the flag flop joins, ``clknet_leaf_18_ring_clk``, is routed again whole, as any touched net, which could move the arrival at its other flops by more than the plan's few ps and change the spliced path's hold.
     - medium
     - The leaf is routed under the same rules as the base's leaves, which also use M2 and M3 at their sinks. The change's sign-off measures the ring tree and the hold at FF on the leaf's flops.
     - the change's sign-off (``clocks``, ``slack`` at FF in both modes) and the clock checks, against release 3.1's
   * - W4
     - The frozen start is release 3.1 as make rebuilds it. Nothing showed that the rebuild equals the masks of the release.
     - medium
     - The digest of release 3.1's base layers (every cell's shapes below V1 and every placement) is recorded from its release run in ``eco/write_hold/base_record.txt``, and ``make base-masks`` holds the rebuilt base to it before it compares the changed layout's masks.
     - ``make eco-base-masks``: the rebuilt base equals the record; a wrong record fails
   * - W5
     - The note put the next packet's byte 3 on edge s + 3, which cannot happen under the note's own edge count.
     - low
     - The note now counts edges from the ``CONTROL`` write's byte 3 (edge m): ``APPLY_REQ`` from m + 1, ``APPLY_ACK`` from m + 3, the next byte 3 at m + 4.
     - ``+test=write_hold`` (the window's edges, a field write back to back after the request)
   * - W6
     - The reload after a core reset was said to take the old or the new value, while the synchronizers take each bit old or new, so a field can be loaded torn.
     - low
     - The note says bit by bit.
     - none; a statement of the synchronizers' nature
   * - W7
     - A ring reset while a slow core has still to load a request returns the fields to their defaults first, so the core can load the defaults or a mix, while the note said that the core keeps its copy.
     - low
     - The note gives the outcome.
     - none; software rewrites every field after a ring reset
   * - W8
     - The recovery procedure let software set ``APPLY_REQ`` again with the clear, so the fields written after it are never applied while the acknowledge says they were.
     - low
     - The note's procedure clears the request and the flag together, waits for ``APPLY_ACK`` = 0, then writes the fields and applies them.
     - ``+test=write_hold`` (the clear with bit 0 set)
   * - W9
     - The change's script was said to fail on M1 wiring, which would fail on every spare input's new VIA12 if a via counted on M1.
     - low
     - None needed: the script counts a via on its cut layer (VIA12 on V1), so only wires and patches drawn on M1 count, and the mask comparison covers M1.
     - run 31: the change's stage reports no M1 change and the base masks equal
   * - W10
     - Software cannot tell release 3.2 from 3.1, since ``ID`` is unchanged and bit 14 reads 0 in both when nothing is dropped.
     - low
     - None in this release: changing ``ID`` needs spares on the read path of every changed bit. The integration notes say that the release is told by the chip's own identification.
     - none

Derivative loughrea_brc_d128
----------------------------

The derivative's plan (delays up to 128 cycles on 128x64 register files, one RTL with the block, a drop-in for release 3.2) was reviewed twice. The first review, of the plan's derivative section and its locked limits, came before any design work and gave rows D1 to D6, whose fixes the plan carries. The second, by one reviewer who had no part in the work and had only the specification, the plan's derivative section, the interface note and this project's plan, worked the derivative's cases after its first layout and gave rows E1 to E9. Rows D1 to D6 here are the derivative's, not release 2.0's rows of the same names above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - D1
     - The delay field's width was a shared package type. Widened to 8 bits for both products, a write of 0x0080 to ``A_DELAY`` on the block would store 0x80 and clamp to 64 where release 3.2 stores 0, and ``ID`` was a constant of the ring.
     - high
     - Depth, field width and ``ID`` are parameters from the top into the ring, the crossing and the delay unit. The block keeps 7 bits, 0 to 64 and 0x5B2C.
     - ``make merge-proof`` (run 35, again in the release run); ``+test=delay_field`` on both products (writes of 0x0080 and 0x00FF read back and applied); ``brc_ring_tb`` at 7 and 8 bits
   * - D2
     - No timing fallback fits the margins: 53.9% of a 56% ceiling and 1.2 mW under 112.0 mW, where the plan's stages cost about 2.2 points and up to 3.7 mW.
     - high
     - Close by repair, SLVT within 25% and placement regions first, stages costed and within 2.1 points and 1.2 mW together.
     - Runs 36 and 37: the first pass met every timing target with no stage, 25 SLVT cells and no region; power at the heavier workload in the release run's record
   * - D3
     - Once the derivative's limits are locked, a rebuild of release 3.0, 3.1 or 3.2 at its own commit fails the sign-off's lock check.
     - medium
     - ``scripts/release_checkout.sh COMMIT FOLDER`` copies in the trunk's locked limits files that the release lacks; the README gives the command for each release.
     - Release 3.2 checked out by the script in a fresh folder: lock passes, and fails with the copied file removed
   * - D4
     - The work order asked for the netlist and GDS among the committed views that the sign-off compares.
     - medium
     - Committed and compared views are the LEF abstract, Liberty and SDC. The netlist and GDS are built and read back, not committed.
     - The derivative's ``rebuilt`` entries (7) in its configuration
   * - D5
     - A top named ``loughrea_brc_d128`` made as a wrapper adds a level to every instance path.
     - low
     - The two top files share the port list and body by inclusion, so no level is added. Only the delay RAM moves, under ``g_ram``, in both products.
     - The derivative's floorplan, clock and crossing checks (run 36)
   * - D6
     - The rule against a load within 24 cycles before band B's first word after a gap was stated against the release point, while at ``DELAY_B`` = 128 the hazard falls after the next release point.
     - low
     - The interface note states the rule against band B's first delayed word, with ``DELAY_B`` in it.
     - ``+test=nco_hazard`` at both rates, against the model
   * - E1
     - The 2.1 points allowed for stages were counted against the starting utilization, while the placed figure is also held to 56% and runs about 1.2 points above the start. A Farrow stage of 480 registers would start the derivative at 54.9% and place it at about 56.1%.
     - high
     - Stages are costed against the placed figure, which leaves about 0.9 points. None was needed.
     - Runs 36 and 37: placed utilization 55.1% (``make floorplan-check``), no stage taken
   * - E2
     - The power margin of 1.2 mW was given to stages while the plan said a 128x64 clock edge costs more than a 64x64's, with no figure, and at the heavier workload four delay-RAM clock pins toggle on every cycle.
     - high
     - The two views charge the same 1.345 pJ an edge and the same leakage (they differ only in address width and area). Power is measured on the derivative at both workloads.
     - The release run's power check at the heavier workload and ``-D workload=grade`` at the lighter
   * - E3
     - The rule against a load in the 24 cycles before band B's first word after a gap is stated against the release point, while that word comes ``DELAY_B`` cycles later. At 5.0 GS/s with ``DELAY_B`` = 128 a load 40 counts from every release point can still fall 3 to 8 cycles before the word.
     - medium
     - The note states the window against band B's first delayed word. The bench's test of it found that the first three words under such a load fit neither the previous nor the new weights, so the note now leaves them undefined, and the strict test stays as a listed miss.
     - ``+test=nco_load_window,nco_load_window_at_grade`` on both products; ``make nco-hazard-strict`` fails (``tb/pending``)
   * - E4
     - ``MARKER_SKEW_B`` counts from the latest band A marker, so it reads the skew modulo the timebase period (100 or 110 cycles), below the derivative's range of 128. A skew of 120 cycles reads 20.
     - medium
     - The note says so, and that a skew of a whole period or more must be known from the system. The RTL is not changed.
     - None beyond the note. ``+test=delay_ram`` reads the register at equal and unequal delays within a period
   * - E5
     - A stage taken in the derivative alone would add a cycle to its latency and marker latency, while the note gives one latency table for both products.
     - medium
     - No stage was taken, so both products keep the same latencies.
     - ``make latency`` on both products (27 cycles at delay 0); ``+test=resets_deep`` (49 + 128 cycles, spread 0) and ``+test=grade_deep``
   * - E6
     - Spare island ``spare_3_0`` falls within the clearance of band B's taller RAM, against the plan's claim that every island keeps the block's place, and the plan's RAM ends were not centred as it said.
     - medium
     - The plan now gives the RAMs' real ends and the island's move of 1.3 um east and one row north by the block's own rule.
     - ``make spare-check`` on the derivative (reach 22.9 um, 14 gates)
   * - E7
     - The plan counted four memory clock gates in the delays and elastic buffers, where there are six (twelve in all).
     - low
     - Corrected.
     - ``make floorplan-check`` (12 memory clock gates)
   * - E8
     - A change of ``DELAY_B`` while band B runs moves the words against the NCO, whose phase advances with every valid word, so the re-mix phase is off by the change times ``NCO_STEP`` until band B starts again. True of both products, and the derivative allows steps up to 128.
     - medium
     - The note states it and tells software to follow such a change with a reset if the phase must stay tied to the timebase.
     - ``+test=delay_switch`` (band A alone, the NCO at rest for band B) compares every word with the model; no test of the phase offset itself
   * - E9
     - The drop-in holds for the LEF abstract only: the Liberty arcs of the derivative differ from release 3.2's.
     - low
     - ``make liberty-compare`` lists every arc that differs, and the integration notes tell the chip to time with the derivative's own models.
     - ``make liberty-compare`` on the derivative (run 37's views)

Release 4.1: one setting per word in the re-mix
-----------------------------------------------

The fix's design (the plan's section Release 4.1 and the interface note's load rule) was reviewed before its layout by one reviewer who had no part in it and had only the specification, the plan, the interface note and release 4.0's RTL and routed database. The reviewer worked loads at every offset around a gap, back-to-back loads, core and band B resets, the write hold's window, a ``DELAY_B`` change, the scan and reset of the new flops and the timing and reach figures, and confirmed the switch word at every offset asked about (g - L from 15 to 30 gives W = g, 3 to 14 gives the fourth word, and a run from before L + 3 switches at L + 15). Eleven cases came back, and the RTL, the plan and the note were changed as each row says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - F1
     - The tag that selects a continuing word's setting depends on ``b_valid``, which reaches the mixer at 558.7 ps on run 40 from the delay RAM. Ahead of the 26-bit 3 x step adder of the phase offsets it leaves about -190 to -300 ps at SS, where the plan had +40 ps from the copy's timing alone.
     - high
     - The tag selects between finished offsets of both settings, with a second adder for the setting in use, and drives no adder's input.
     - The layout's sign-off setup check at SS; ``scripts/mix_paths.tcl`` on the final layout (offset group)
   * - F2
     - A core reset, then a request 12 to 14 cycles after the core's own load: the swap comes at about c0 + 30, while band B's earliest first word can reach the mixer at about c0 + 28, and its first three words would read the bank in use before the reset (X after power-up) instead of the reset values.
     - medium
     - A core reset gives the setting in use, its restart phase and bank 0 (the bank in use after the reset) the fields' reset values, and the note says that such a pair switches from the reset values.
     - ``tests/unit/brc_mix_tb.sv`` (two loads fill both banks, then a reset and runs without a load on the reset values), which catches mutant ``mix_reset_bank_kept`` (``make unit-mutants``). The top-level case, ``make nco-reset-merge``, is a listed miss: its model puts band B's first word a timebase period earlier than the RTL
   * - F3
     - The note's sentence that defined W gave W = L + 3 for a band with no gap (the rules give L + 15) and L + 4 for a run from L + 1, its bound failed for an idle band, and it left open which step advances P into the word at L + 15.
     - medium
     - W is defined by the rules, for each kind of run. No valid word from L + 17 on takes the previous setting, and P and Q advance after each word with that word's own step, K and M.
     - ``+test=nco_offsets`` (g - L from -5 to 30, W - L equal to the rule's in every trial), ``+test=nco_running`` (W - L = 15), both products and rates
   * - F4
     - The phase accumulator reads ``START_FRAC`` two cycles after a band's start and ``START_INT`` two and three cycles after it. A load three cycles after the start that changes ``START_INT`` from 0 to 2 gives two fetches and two loads, the new base and the previous fraction, and the band runs on neither setting until it starts again.
     - medium
     - Listed, not changed, so that ``brc_phase`` stays release 4.0's: the note asks software to change a band's fields only while its capture reset holds it, and the strict test stays as a listed miss.
     - ``make phase-start-load`` (loads from two cycles before to four after band B's start, both rates), a listed miss in ``tb/pending``
   * - F5
     - The note on releases before 4.1 left out a load while band B runs, which in release 4.0 mixes settings in the words of cycles L to L + 2, and in the second and third words of a run that starts one or two cycles before the load.
     - medium
     - The note now gives those words as undefined for releases before 4.1.
     - None run: no test drives release 4.0's RTL with such a load
   * - F6
     - The plan did not say when the run-start flag is cleared. Left set from an earlier run, a load while band B runs would take the live copy at once, which is release 4.0's hazard.
     - low
     - ``cfg_load`` clears it, and a run that starts at age 3 to 14 sets it.
     - ``+test=nco_running`` (a run that started long after the previous load, across a new load)
   * - F7
     - The plan put ``cfg_load`` one cycle after the copy changes, where it is high in L - 1, the copy's first cycle, and did not give the age count's encoding.
     - low
     - The plan gives the pulse at L - 1 and the count as 0 while idle and 1 to 15 from L to L + 14.
     - ``+test=nco_offsets`` (every W at the rule's cycle); mutants ``mix_swap_early``, ``mix_late_word_early`` and ``mix_late_word_late``
   * - F8
     - In cycle L + 5 the slot pipeline needs the new gain while a running word needs the previous one, which one gain register cannot serve.
     - low
     - The slot pipeline reads the copy's gain directly, and the words read the tag-selected gain register and its one-cycle copy.
     - Mutants ``mix_gain_stuck`` and ``mix_correction_early``, caught by ``+test=nco_offsets``
   * - F9
     - The bank-in-use pointer was not in the cost table and had no reset, so it would stay X in a four-state simulation.
     - low
     - Added with a core reset, and counted.
     - ``make xcheck`` on the final netlist; the bench from power-up
   * - F10
     - The plan gave the advance registers a launch about 70 ps earlier than the copy's, where the clock arrivals differ by about 4 ps.
     - low
     - The plan gives the measured +46.6 ps of the existing loop path instead.
     - The layout's sign-off setup check at SS
   * - F11
     - The plan put the mixer in the south half with eight islands near it, where 520 of its cells lie above y 70 um and more islands are within reach.
     - low
     - Corrected to 13 islands with 39 flops and 182 gates. The route does not change, because the fix needs about 300 flops against 120 in all 40 islands.
     - None needed beyond run 40's DEF and spare list

Release 3.3: every configuration load defined
---------------------------------------------

The reset-merge diagnosis and the phase accumulator's design (the plan's section Release 3.3 and the interface note's new rules) were reviewed before the release's layout by one reviewer who had no part in them and had only the specification, the plan and the interface note. The reviewer worked loads at each cycle from five before to five after a start, running loads at a carry cycle, K changed to and from 0, the step at 4.0, loads one and three cycles apart, each reset alone with a load in its first cycle, the scan and reset of the changed flops and the loop's timing, and found the fix's cycles sound in every case. Nine rows came back, named G1 to G9 as the release asked (the grade's review of release 3.0 above has rows G1 to G6 of its own). The RTL, the plan and the note were changed as each row says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - G1
     - The note's first ready rule said that a marked word on either of the first two edges after a forwarded clock starts again is not taken. A stopped clock holds both synchronizer flops, so a band that waits with the ready level long through takes a word on the first edge after a restart, and a level that rose well before a restart lets a word on the second edge through. The note also did not give the core edge on which the ready level rises.
     - medium
     - The note counts edges from the ready level's rise and from the capture reset pin's rise, says that a stop changes neither count, and gives the core edge of the ready level's rise. The model counts the same way.
     - ``phase_restart_edges`` (the clock restarted 0, 1 and 2 words before the marked word, and a stop and restart while a band waits), both products, both rates
   * - G2
     - The trace blocked the marked word by both rules at once, so it did not show the capture reset's edge rule on its own, and no test placed a marker on the first edges after a capture reset with the ready level high.
     - medium
     - None in the RTL. A test of the reset rule alone.
     - ``capture_reset_edges`` (a marker on edges 1 to 4 after the release of ``rst_a_n`` and of ``rst_b_n``, ready high throughout), both products, both rates
   * - G3
     - With the model fixed, ``make nco-reset-merge`` fails on every run on its own check of the first word's distance from the request (112 cycles, 3 to 14 planned).
     - low
     - Kept as it is, failing and listed: its stimulus was written for a case that it does not reach, and replacing its distance check would turn a test that shows this into one that does not. ``nco_reset_merge_edges`` brings the clock back early and gets the marked word taken, but showed that the model had placed the core's own load 14 cycles late, so the two loads are 27 cycles apart and the merged case cannot be reached at the ports. Both stay listed, and the mixer's unit bench covers the merge.
     - ``make nco-reset-merge`` and ``make nco-reset-merge-edges`` (listed misses), ``make unit-mutants``
   * - G4
     - The note did not say where along the pipeline t and s are counted. With ``DELAY_A`` = 5, a model that counts t at the delay's output switches five words early. The plan's sentence gave the copy of t - 13 where the count is t - 14.
     - medium
     - The note counts a word's cycle where it enters the delay, and a start takes the step, K and M of its first word. The plan's sentence is corrected.
     - ``phase_delay_load`` (the strict loads at ``DELAY_x`` 0 and 5, and with ``DELAY_x`` changed by the same load), both products, both rates
   * - G5
     - Q runs on across a load, so a load that lowers M can leave Q at M or more. With S = 4.0, K = 0 and F = 2^32 - 1 the old carry rule then gives an advance of 5, which the window cannot take.
     - medium
     - No carry while K is 0, in the RTL (one gate in the carry's cone, outside the loop), the note and the model.
     - ``phase_step4_load`` (a running band switched from M = 2, K = 1 to S = 4.0, M = 1, K = 0), both products, both rates; mutant ``phase_carry_k0`` (the gate removed)
   * - G6
     - The plan's carry estimate (about +55 ps) did not follow from the figures it gave; M - K and the residue arrive at about the same time, so the slack could lie anywhere from +40 to +60 ps.
     - low
     - Measured on the first layout of the fix (run 49): +58.3 and +64.9 ps at the carry registers, +45.9 and +52.2 ps on the loop.
     - ``scripts/phase_paths.tcl`` on runs 49 and 51; the sign-off's loop figure
   * - G7
     - The unit proof against release 3.2 could not pass as written: the configuration types lost the delay fields in release 4.0, so the crossing, the ring and the resampler have other port widths, and the top's ``ID`` differs.
     - medium
     - The three units are proved through adapters that only rewire this tree's ports onto release 3.2's modules, and the ring at release 3.2's ``ID`` value. The tops are covered by the sign-off's equivalence check of the layout's netlist against the RTL.
     - ``make unit-proof`` (23 of 23)
   * - G8
     - The counts: a 32-bit ``START_FRAC`` register has 16 constant bits, which synthesis might drop, and a scan flop brings an inverter, so the cell count would not fall by about 80.
     - low
     - Synthesis keeps every register bit. The counts are now from synthesis of both trees: 84 registers and 115 cells fewer than the trunk at release 4.1's RTL.
     - The synthesis figures of runs 49 to 51
   * - G9
     - The accumulator's hazard list left out 0x5B2D (the trunk with release 4.1's mixer, which bench and CI builds read), the mixer's list did too, and the plan's release 4.1 section still gave 0x5B2D to any later release.
     - low
     - Both lists name 0x5B2D, and the release 4.1 section points to 0x5B2E.
     - Documents only
