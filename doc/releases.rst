Releases
========

3.4
---

Release 3.4 is the block ``loughrea_brc`` with ``OVERFLOW_x`` also judged while a band waits for its release point, so a release point that leaves a band waiting 31 words or more is reported before the band starts. The timebase's armed level reaches each band's reader, and no register is added. Release 3.4 is a new layout of the trunk with release 3.3's scripts and settings unchanged. It was built in a fresh clone from an empty build folder at commit 39d5716 (``make release``), run 58 in ``runs/runs.rst``, and gave SIGNOFF PASS (SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels; record 28 of 28 against run 57) with the release bars, with both equivalence proofs, the unit proof (22 of 22 units equal to release 3.3's), the scan shift simulation, the worst-path report and every own check of ``make signoff`` passing. The derivative's trunk carries the same RTL (``ID`` 0x5B83), and its layout stays at release 4.1.

What differs from release 3.3:

.. list-table::
   :header-rows: 1

   * -
     - release 3.3 (run 55)
     - release 3.4 (run 58)
   * - ``OVERFLOW_x`` while a band waits for its release point
     - not judged: a wait of 48 words or more can start on overwritten words with neither flag set
     - set once the band's fill, as the core sees it, reaches 31 words
   * - ``ID``
     - 0x5B2E
     - 0x5B2F
   * - synthesized cells, registers
     - 60,833, 11,415 (60,824 counted by the sign-off)
     - 60,979, 11,415 (60,970 counted by the sign-off)
   * - utilization placed
     - 55.1%
     - 55.1%
   * - setup at SS, TT, FF (func); shift at SS
     - +15.8, +152.4, +191.6 ps; +6.93 ns
     - +12.6, +157.5, +196.6 ps; +6.95 ns
   * - hold at FF, SS, TT
     - +8.6, +22.6, +14.9 ps
     - +7.8, +27.4, +15.8 ps
   * - power, both delays at 2 / both at 0 (TT)
     - 110.53 / 103.03 mW
     - 110.13 / 102.63 mW
   * - static drop VDD / VSS at the heavier workload
     - 1.08 / 1.52%
     - 1.15 / 1.61%
   * - ``core_clk``, ``fclk_a``, ``fclk_b``, ``ring_clk`` insertion / skew at SS
     - 250.5 / 52.8, 103.5 / 25.4, 98.8 / 23.3, 201.9 / 51.7 ps
     - 269.3 / 55.0, 105.0 / 31.7, 103.6 / 30.9, 222.2 / 56.9 ps
   * - accumulator loop at SS, bands A / B
     - +52.0 / +80.8 ps
     - +45.4 / +46.0 ps
   * - lanes, data minus clock; bit spread
     - -52.3 to -23.6 ps; 14.2 ps
     - -48.5 to -21.4 ps; 14.3 ps
   * - marker latency at 5.0 / 5.5 GS/s (with both delays at 2)
     - 49 / 62 (64)
     - 49 / 62 (64)
   * - scan chains, longest core chain, ring chain
     - 24, 506, 388
     - 24, 506, 388
   * - exceptions
     - 18 on 660 endpoints
     - 18 on 660 endpoints

Masks: the layout is new from synthesis, so every mask layer is drawn afresh and none was compared with release 3.3's. The outline, pins, register files and spare islands keep release 3.1's places, and no spare cell is used.

What it holds:

- The reader's overflow judgement (``rtl/brc_window.sv``), the armed level from ``rtl/brc_timebase.sv`` through ``rtl/brc_resampler.sv``, and the new ``ID`` values in the tops. Every other unit is proven equal to release 3.3's at the block's parameters (``make unit-proof``, 22 of 22).
- The testbench's ``release_wait`` runs at both rates in the sign-off's bench, the mutant that restores release 3.3's rule in ``make bench-mutants``, and a waiting case in the resampler's unit bench (``doc/verification.rst``).
- The interface and integration notes' rules for resets with a stopped clock, the rules that were left open (ring latency by edge, the capture reset's stop and edges, the start period, the counts after resets, ``APPLY_ACK``'s fall, the first word at the pins, the buffer after an overrun, a snapshot across a core reset) and the release-point rule of fewer than 31 words.
- Its own hand-off views in ``views/release_3_4/``, which the block's configuration compares with the built ones. The LEF abstract stays release 1.1's.
- The scripts and patches of release 1.1's and release 3.2's changes (``eco/``), outside the build and CI, which run at commits de3e770 and e7b3664.

Known and left open:

- Everything that release 3.3 leaves open below, unchanged. The coarser supply feeds were not run on release 3.4.

3.3
---

Release 3.3 is the block ``loughrea_brc`` with every configuration load defined. It carries release 4.1's mixer, so every word of band B is weighted wholly with one NCO and gain setting, and it fixes the phase accumulator's two load hazards at their cause: the carry of each cycle is decided with that cycle's own ``MOD_K`` and ``MOD_M``, a start takes ``START_INT``, ``START_FRAC`` and its rates from one setting, and no carry is taken while K is 0. A load now switches a band's step, K and M from the word that enters the delay at L + 13, and a start on the word of cycle s takes the new fields if s >= L + 13 (interface note, section Phase accumulator). The fix removes 84 registers and adds no logic inside the loop's cycle. Release 3.3 is a new layout of the trunk with release 3.1's outline, pins, macro places, floorplan, power grid and 40 spare islands, at 727.3 ps, with the register files' clock pins balanced against the registers in the clock trees. It was built in a fresh clone from an empty build folder at commit 3c9813d (``make release``), run 55 in ``runs/runs.rst``, and gave SIGNOFF PASS (SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels; record 28 of 28 against run 54) with the release bars, with both equivalence proofs, the unit proof (23 of 23 units equal to release 3.2's, the mixer to release 4.1's), the scan shift simulation, the worst-path report and every own check of ``make signoff`` passing. The derivative's trunk carries the same RTL (``ID`` 0x5B82), and its layout stays at release 4.1.

What differs from release 3.2:

.. list-table::
   :header-rows: 1

   * -
     - release 3.2 (run 34)
     - release 3.3 (run 55)
   * - a load while a band runs that changes ``MOD_K`` or ``MOD_M``
     - the carry of the switch cycle follows the previous K and M (F and Q one carry off until the band starts again)
     - every word from L + 13 on the new step, K and M together
   * - a load at a band's start
     - a start at s = L + 13 mixes the two settings' start fields and first carry
     - a start takes its fields from one setting, the new one from s = L + 13
   * - a load before band B's first word after a gap, or while band B runs
     - up to three words of band B weighted with parts of both settings
     - release 4.1's rule: every word with one setting, W at most 17 cycles after L
   * - ``ID``
     - 0x5B2C
     - 0x5B2E
   * - registers, synthesized cells
     - 60,425 cells
     - 11,415, 60,833 (60,824 counted by the sign-off)
   * - utilization placed
     - 54.6%
     - 55.1%
   * - setup at SS, TT, FF (func); shift at SS
     - +15.2, +160.8, +198.4 ps; +7.12 ns
     - +15.8, +152.4, +191.6 ps; +6.93 ns
   * - hold at FF, SS, TT
     - +6.9, +23.6, +14.0 ps
     - +8.6, +22.6, +14.9 ps
   * - power, both delays at 2 / both at 0 (TT)
     - 110.78 / 103.29 mW
     - 110.53 / 103.03 mW
   * - static drop VDD / VSS at the heavier workload
     - 1.43 / 1.88%
     - 1.08 / 1.52%
   * - ``core_clk``, ``fclk_a``, ``fclk_b``, ``ring_clk`` insertion / skew at SS
     - 271.0 / 68.5, 137.0 / 62.0, 136.7 / 60.6, 229.8 / 66.2 ps
     - 250.5 / 52.8, 103.5 / 25.4, 98.8 / 23.3, 201.9 / 51.7 ps
   * - accumulator loop at SS, bands A / B
     - +56.8 / +34.3 ps
     - +52.0 / +80.8 ps
   * - lanes, data minus clock; bit spread
     - -50.0 to -23.7 ps; 13.4 ps
     - -52.3 to -23.6 ps; 14.2 ps
   * - marker latency at 5.0 / 5.5 GS/s (with both delays at 2)
     - 49 / 62 (64)
     - 49 / 62 (64)
   * - scan chains, longest core chain, ring chain
     - 24, 496, 388
     - 24, 506, 388
   * - exceptions
     - 18 on 660 endpoints
     - 18 on 660 endpoints

Masks: the layout is new from synthesis, so every mask layer is drawn afresh and none was compared with release 3.2's. The outline, pins, register files and spare islands keep release 3.1's places, and no spare cell is used.

What it holds:

- The phase accumulator's fix (``rtl/brc_phase.sv``), release 4.1's mixer and the new ``ID`` values in the tops. Every other unit is proven equal to release 3.2's at the block's parameters, and the mixer to release 4.1's (``make unit-proof``, 23 of 23).
- The clock trees' balance of the register files' clock pins (``flow/cts.tcl``, ``macro_gate_levels`` in ``flow/settings.tcl``), which takes ``core_clk``'s skew from 71.0 to 52.8 ps, the forwarded clocks' from about 61 to 25 ps and ``ring_clk``'s from 74.9 to 51.7 ps (``runs/run49_phase_loads.rst``).
- The interface note's rules for the accumulator's loads, the receiver's ready and reset edges, the ``ID`` of every state, and what software does for the releases before 3.3.
- The bench's model of the rules, the strict tests passing on both products at both rates, the load tests of ``make phase-load-tests`` and the mutants of the changed logic (``doc/verification.rst``, section Release 3.3), and the diagnosis of ``make nco-reset-merge``, a fault of the bench's model and not of the RTL.
- The design review's rows G1 to G9 of release 3.3 (``doc/design_review.rst``, section Release 3.3; the grade's review of release 3.0 has rows of its own under the same names).
- Its own hand-off views in ``views/release_3_3/``, which the block's configuration compares with the built ones. The LEF abstract stays release 1.1's.

Known and left open:

- ``make nco-reset-merge`` and ``make nco-reset-merge-edges`` are listed misses in ``tb/pending``. The first was written for a case that it does not reach (its marked word comes on an edge that the receiver ignores, and its two loads are 27 cycles apart), and the second shows that a request merging with the core's own load cannot be reached at the ports. The mixer's unit bench covers that case.
- The mutant that drops the second of two loads one to three cycles apart survives, because two such loads always copy the same fields (a field write and the ``CONTROL`` write are packets at least four ring cycles apart).
- The derivative's layout stays at release 4.1, which keeps the accumulator's hazards. A release of the derivative with this RTL would be a new layout.
- Patterns must be generated again for release 3.3's chains.

4.1
---

Release 4.1 is the derivative ``loughrea_brc_d128`` with the re-mix's load hazard removed at its cause. After a configuration load every word of band B is weighted wholly with one setting, the previous or the new one, and the word W at which band B changes comes at most 17 core cycles after the load's cycle L (interface note, section Upper-band mixer). The mixer keeps the setting in use beside the live copy, fills an idle bank of restart weights after each load and swaps the banks at L + 15, and a tag set four cycles ahead of each later word picks the setting for every stage of its weight. The fix needs about 300 flops, where the spare islands hold three each (120 in all), so release 4.1 is a new layout of the derivative from the fixed RTL, with release 4.0's outline, pins, macro places, floorplan, power grid and scripts. The trunk's block carries the same RTL (``ID`` 0x5B2D) and passes the strict test at RTL, but its layout stays at release 3.2. It was built in a fresh clone from an empty build folder at commit 521191d (``make TOP=loughrea_brc_d128 release``), run 48 in ``runs/runs.rst``, and gave SIGNOFF PASS (SIGNOFF PASS loughrea_brc_d128: 31 passed; not applicable: frozen, antenna, levels; record 34 of 34 against run 47) with the release bars, with both equivalence proofs, the unit proof, the scan shift simulation, the worst-path report and every own check of ``make signoff`` passing.

What differs from release 4.0:

.. list-table::
   :header-rows: 1

   * - 
     - release 4.0
     - release 4.1
   * - a load 3 or 12 cycles before band B's first word after a gap
     - its first three words mix both settings (undefined)
     - its first three words take the previous setting, the fourth the new one with the phase of a run started on it
   * - a load while band B runs
     - the words of cycles L to L + 2 mix settings (undefined)
     - the word of cycle L + 15 switches, with the phase running on
   * - ``ID``
     - 0x5B80
     - 0x5B81
   * - mixer: registers, cells, clock gates (synthesis)
     - 1,273, 11,236, 0
     - 1,572, 11,669, 26
   * - registers, synthesized cells
     - 11,212, 60,448
     - 11,511, 60,867
   * - utilization at the floorplan, placed
     - 53.9%, 55.1%
     - 54.5%, 55.7%
   * - setup at SS, TT, FF (func); shift at SS
     - +15.6, +155.8, +198.5 ps; +6.59 ns
     - +15.9, +148.0, +190.2 ps; +6.65 ns
   * - hold at FF, SS, TT
     - +8.2, +23.2, +15.4 ps
     - +8.1, +24.2, +13.1 ps
   * - power, both delays at 2 / both at 0 (TT)
     - 111.28 / 103.79 mW
     - 110.26 / 102.76 mW
   * - static drop VDD / VSS at the heavier workload
     - 1.31 / 1.62%
     - 1.47 / 1.59%
   * - ``core_clk``, ``fclk_a``, ``fclk_b``, ``ring_clk`` insertion / skew at SS
     - 265.1 / 64.3, 134.3 / 64.1, 133.2 / 62.3, 239.4 / 78.0 ps
     - 277.3 / 74.1, 134.1 / 63.5, 133.6 / 62.1, 234.1 / 78.0 ps
   * - accumulator loop at SS, bands A / B
     - +45.6 / +86.6 ps
     - +66.3 / +37.9 ps
   * - lanes, data minus clock; bit spread
     - -46.3 to -20.6 ps; 13.8 ps
     - -46.7 to -20.1 ps; 14.4 ps
   * - marker latency at 5.0 / 5.5 GS/s, delays 0 (and at 128)
     - 49 / 62 (177 / 190)
     - 49 / 62 (177 / 190)
   * - scan chains, longest core chain, ring chain
     - 24, 496, 390
     - 24, 510, 390
   * - SLVT share
     - 0.04%
     - 0.03%
   * - spare cells, reach
     - 760, 22.9 um
     - 760, 23.2 um (none used)
   * - exceptions
     - 18 on 664 endpoints
     - 18 on 664 endpoints

Masks: the layout is new from synthesis, so every mask layer is drawn afresh and none was compared with release 4.0's. The outline, pins, register files and spare islands keep release 4.0's places, and no spare cell is used.

What it holds:

- The fixed mixer (``rtl/brc_mix.sv``), its two new ports (the crossing's load pulse and ``scan_en``) in the top's body and the new ``ID`` values. Every other unit is proven equal to release 4.0's at the derivative's parameters, unit by unit (``make TOP=loughrea_brc_d128 unit-proof``, 24 of 24), which the release runs in place of the merge proof.
- The interface note's load rule, the rule that a band's phase-accumulator fields change only while its capture reset holds it, and the undefined words of the releases before 4.1.
- The bench's model of the rule, release 4.0's strict test passing on both products at both rates, the load tests of ``make nco-load-tests``, the mixer's unit bench with a load pulse and a reset case, and 17 mutants of the changed logic, each caught (``doc/verification.rst``, section Release 4.1).
- The design review rows F1 to F11 (``doc/design_review.rst``).
- Its own hand-off views in ``views/release_4_1/``, which the derivative's configuration compares with the built ones; release 4.0's stay in ``views/loughrea_brc_d128/``.

Known and left open: as release 4.0, except the strict load test, and

- ``make nco-reset-merge``, ``make phase-mod-load`` and ``make phase-start-load`` are listed misses in ``tb/pending``: the top-level form of a request load that replaces the core's load just before band B's first word (the model and the RTL differ on when band B starts, and the unit bench covers the mixer's side), and loads that change a band's phase-accumulator fields while it runs or starts, which the interface note leaves to software and the RTL does not change.
- ``core_clk``'s insertion at SS rose to 277.3 ps (release 4.0: 265.1 ps) with the 26 new clock gates in the mixer, within the 350 ps limit, and ``ring_clk``'s skew stays the thinnest clock margin at 78.0 ps against the plan's 80 ps.
- Placed utilization is 55.7%, 0.3 points under the project's 56% ceiling.

4.0
---

Release 4.0 is the derivative ``loughrea_brc_d128``: the block with band delays of up to 128 core cycles on 128x64 register files, for a digitizer whose two bands' ADC paths differ by more than 64 cycles. It is built from the trunk's RTL, which holds release 3.2's write hold, with the top's parameters set for the derivative, and laid out by the block's scripts in the block's outline with the block's pins. It was built in a fresh clone from an empty build folder at commit e1bc913 (``make TOP=loughrea_brc_d128 release``), run 40 in ``runs/runs.rst``, and gave SIGNOFF PASS with the release bars (SIGNOFF PASS loughrea_brc_d128: 31 passed; not applicable: frozen, antenna, levels), with both equivalence proofs, the merge proof, the scan shift simulation, the worst-path report and the project's own checks of ``make signoff`` passing. The strict load-window test is a listed miss and a target of its own. The first release run at 6fa2907 (run 39) gave the same sign-off and then stopped in the worst-path report and the merge proof, both mended before run 40.

What differs from release 3.2:

.. list-table::
   :header-rows: 1

   * - 
     - release 3.2 (``loughrea_brc``)
     - release 4.0 (``loughrea_brc_d128``)
   * - band delay memories
     - two ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - two ``fakeregfile_128x64`` (8.36 x 33.6 um), behind ``brc_delay_ram_128x64`` with a read gate only
   * - delay range, ``A_DELAY`` and ``B_DELAY``
     - 0 to 64, bits 6:0 (0x0080 stores 0)
     - 0 to 128, bits 7:0 (0x0080 is 128, larger values act as 128)
   * - ``ID``
     - 0x5B2C
     - 0x5B80
   * - registers, synthesized cells
     - 11,200, 60,425 (the sign-off's count)
     - 11,212, 60,439
   * - placed cells without fill, decap and taps
     - 69,765
     - 70,351
   * - utilization at the floorplan, placed
     - 53.4%, 54.6%
     - 53.9%, 55.1%
   * - setup at SS, TT, FF (func); shift at SS
     - +15.2, +160.8, +198.4 ps; +7.12 ns
     - +15.6, +155.8, +198.5 ps; +6.59 ns
   * - hold at FF, SS, TT
     - +6.9, +23.6, +14.0 ps
     - +8.2, +23.2, +15.4 ps
   * - power, both delays at 2 / both at 0 (TT)
     - 110.78 / 103.29 mW
     - 111.28 / 103.79 mW
   * - static drop VDD / VSS at the heavier workload
     - 1.43 / 1.88%
     - 1.31 / 1.62%
   * - ``core_clk``, ``fclk_a``, ``fclk_b``, ``ring_clk`` insertion / skew at SS
     - 271.0 / 68.5, 137.0 / 62.0, 136.7 / 60.6, 229.8 / 66.2 ps
     - 265.1 / 64.3, 134.3 / 64.1, 133.2 / 62.3, 239.4 / 78.0 ps
   * - accumulator loop at SS, bands A / B
     - +56.8 / +34.3 ps
     - +45.6 / +86.6 ps
   * - lanes, data minus clock; bit spread
     - -50.0 to -23.7 ps; 13.4 ps
     - -46.3 to -20.6 ps; 13.8 ps
   * - marker latency at 5.0 / 5.5 GS/s, delays 0 (and at 128)
     - 49 / 62
     - 49 / 62 (177 / 190)
   * - scan chains, longest, ring chain
     - 24, 496, 388
     - 24, 496, 390
   * - SLVT share
     - 0.02%
     - 0.04%
   * - exceptions
     - 18 on 660 endpoints
     - 18 on 664 endpoints

What it holds:

- The trunk's RTL with release 3.2's change merged (commit 2121e38) and the delay depth, the delay field's width and ``ID`` as top parameters (commit 1f799d4, the RTL freeze of both products). ``make merge-proof`` proves the trunk at the block's parameters equal to release 3.1's RTL with release 3.2's patch, register by register.
- The two top files ``rtl/loughrea_brc.sv`` and ``rtl/loughrea_brc_d128.sv`` on one port list and body, so that no level is added to any instance path. The delay RAM's path moves under ``g_ram`` in both products.
- Its own configuration (``signoff/loughrea_brc_d128.toml``) on its locked limits, with the goals of release 3.2 and three at a delay of 128 (throughput at the grade and the marker spread at both rates), its own nine planted faults, among them a pin of the abstract moved by a track, and its own views in ``views/loughrea_brc_d128/``.
- The bench's derivative tests, the load-window test and the mutants of the derivative's logic (``doc/verification.rst``, section Both products), and the review rows D1 to D6 and E1 to E9 (``doc/design_review.rst``).
- The scan input buffers stand by their pins (run 37), which keeps the Liberty model within 1.6 ps of the block's timing at the scan inputs.

Known and left open: as release 3.2, and

- ``make nco-hazard-strict`` fails on both products (``tb/pending``): the first three words of band B after a gap, under a load 3 or 12 cycles before them, take weights that mix both settings. The interface note now gives them as undefined in that window, which software must keep out of.
- ``MARKER_SKEW_B`` reads the skew modulo the timebase period, below the derivative's delay range, and a live ``DELAY_B`` change offsets the re-mix phase until band B restarts. Both are in the interface note.
- The Liberty arcs of every port differ from release 3.2's, so the chip is timed with the derivative's own models (``doc/integration.rst``, section Release 4.0).
- The coarser supply feeds were not run on the derivative, and its patterns must be generated for its own chains.
- ``ring_clk``'s skew at SS, 78.0 ps, is the thinnest clock margin, against the plan's 80 ps for every clock.

3.2
---

Release 3.2's files named below (``eco/write_hold/``, its configuration and views) are held at commit e7b3664. The trunk has carried the change in its sources since commit 2121e38.

Release 3.2 is a metal-only change of release 3.1: a ring write to a configuration field that comes while the core can be copying the fields (``APPLY_REQ`` = 1 and the synchronized ``APPLY_ACK`` still 0) stores nothing and sets the sticky flag ``WRITE_DROPPED`` in ``STATUS`` bit 14, which a ``CONTROL`` write with bit 2 set and a ring reset clear. It was built from 17 of release 3.1's spare cells and new wiring on V1 and above, on release 3.1's routed database, and its base masks equal release 3.1's. It was built from an empty build folder at commit e7b3664 (``git checkout e7b3664``, then ``make release``), run 34 in ``runs/runs.rst``, which rebuilt release 3.1's layout, applied the change and gave SIGNOFF PASS with the release bars on the changed layout (SIGNOFF PASS loughrea_brc_write_hold: 32 passed; not applicable: antenna, levels), with both equivalence proofs, the scan shift simulation at the ring chain's new length, the spare check against the change's list, the base-mask comparison, the DRC of the changed windows and the project's own checks passing. Setup is +15.2 ps at SS and hold +6.9 ps at FF, as in release 3.1.

Changed masks, on 40 nets (the 17 outputs of the spares used, 20 nets of the base that gain or lose a pin, and three tie nets), counted as merged regions that differ from release 3.1's (``scripts/base_masks.py`` on run 34's GDS against the rebuilt base):

.. list-table::
   :header-rows: 1

   * - layer
     - V1
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
     - V5
     - M6
     - V6
     - M7
   * - regions
     - 135
     - 160
     - 232
     - 154
     - 116
     - 84
     - 62
     - 47
     - 34
     - 21
     - 10
     - 5

V7, M8, V8 and M9 are unchanged. Equal to release 3.1's: every layer up to and including M1 (20 GDS layers, and the base digest recorded from release 3.1's release run), every cell's master, place and orientation, fill and decap, and the M8/M9 supply mesh.

What it holds:

- The function as ``eco/write_hold/rtl.patch`` on release 3.1's RTL, with the interface note's window, flag, clear and the cases it does not cover (section Configuration and apply).
- The change itself, ``eco/write_hold/write_hold.tcl``: spares ``spare_4_2_*`` (eight gates) and ``spare_4_3_*`` (eight gates and the scan flop ``spare_4_3_sdff_0``), listed in ``eco/write_hold/spares_used.txt``. The flop is clocked from ``clknet_leaf_18_ring_clk`` and spliced into the ring chain, which grows from 387 to 388 flops. 40 nets routed again, no other net rewired, no cell added, removed, resized or moved.
- Its own sign-off configuration (``signoff/loughrea_brc_write_hold.toml``) with release 3.1's limits and goals, the metal-only frozen table, goals of no cell changed and at most 40 nets rerouted, and power held at the heavier of the grade's two workloads.
- The testbench's ``write_hold`` test, the grade's rates for band A resets, the delays, snapshots and the clip flag, a power workload with both delays at 2 (110.8 mW, measured), the bench check's period matched exactly, and 14 mutants of the new logic, all caught.
- Views of the changed layout in ``views/write_hold/``; the LEF abstract is release 1.1's.

Known and left open: as release 3.1, and

- The window cannot see a core reset shorter than three ``ring_clk`` cycles, nor a request set while the ring still shows an earlier acknowledge. Both are rules for software in the interface note, since no ring logic can see them.
- ``ID`` is unchanged, so software cannot tell release 3.2 from 3.1 by the block.
- The whole scan pattern set must be generated again for the longer ring chain.
- The sign-off's drc check samples 47 of 234 windows and held one of the nine windows with changed wiring. The other eight were checked by the flow's deck on clips (``make eco-drc-windows``), where 37 new markers lie on rules that the start breaks in the same window or that the sign-off counts as a stock block's.

3.1
---

Release 3.1 is release 3.0's function, constraints and operating points in a new layout that carries spare cells, so that its base masks can go to the fab before the function is final and a later fix changes only the metal and via masks. It is the base that such a change is judged against. Ports, pins, outline, macro placement, register map and latencies are release 3.0's, and the LEF abstract is byte for byte release 1.1's. It was built from an empty build folder at commit 409342e (``git checkout 409342e``, then ``make release``), run 30 in ``runs/runs.rst``, which gave SIGNOFF PASS with the release bars (SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels), with both equivalence proofs, the scan shift simulation, the spare check and the project's own checks passing. Setup is +15.2 ps at SS and hold +6.9 ps at FF.

What it holds:

- Release 3.0's RTL and synthesis. The synthesized netlist is release 3.0's byte for byte.
- 40 islands of 19 spare cells on an 8 x 5 grid over the core (760 cells, 99.7 um2, 1.04% of the standard-cell area): two scan flops, the reset flop, NAND2, NOR2, inverters, buffers, XOR2, XNOR2, AO21, AO22 and their tie cells. Every input is tied through the island's own tie cells, every output is open, and the flops' clocks are tied low. The islands are inserted after global placement, held on their sites, and named ``spare_<column>_<row>_<cell>``.
- The project's spare check on the final DEF (count, mix, ties, open outputs, names, keep-outs, reach, and places and masters against the placement stage's record), run by ``make signoff`` and by CI on the placed layout, with a planted fault in the sign-off configuration.
- The base and metal layers of a metal-only change, the frozen table and the mask comparison that judge it, and a trial change (run 29, ``make metal-trial``, not released) that routed two spare inverters into a net of each clock domain and passed frozen, equiv, lvs, drc and slack.
- Views of the new layout in ``views/``. The scan chains are stitched again, with the spare flops on none of them.

Known and left open: as release 3.0, and

- Using a spare costs timing: an inserted inverter pair took 33 to 56 ps at SS in the trial, so a ``core_clk`` path needs that much slack to take a spare in series. The reach figure (25 um) is a placement figure, not a timing promise.
- The trial did not use a spare flop, so joining one to a clock tree and a scan chain has not been tried. A fix that uses one needs new test patterns.
- The frozen check's M1 entry counts the via landings that any use of a spare needs, so M1 is held by the mask comparison and not by the frozen table.
- The functional hold at the scan inputs is timed through the Liberty's condition-default check, which SE held at 0 cannot disable. It is pessimistic, no exception is added, and it binds the layout (+6.9 ps at FF).
- The 43.2 x 84 um supply bumps that release 3.0 allowed read 3.02% on VSS in release 3.1. The chip must feed it by the signed-off bumps or at both ends of every M9 strap (integration notes, Supply).

3.0
---

Release 3.0 is the 1.375 GHz grade of the block, for the digitizer's 5.5 GS/s part: ``core_clk`` at 727.3 ps (8000/11 ps), both ADCs at their present rates. It is release 2.0's RTL, synthesized and laid out again for the shorter period, and the same block still runs the 5.0 GS/s grid at 800 ps. Ports, pins, outline, macro placement, register map and the latencies in core cycles are release 2.0's, and the LEF abstract is byte for byte release 1.1's. It was built from an empty build folder at commit 3ba8383 (``git checkout 3ba8383``, then ``make release``), run 26 in ``runs/runs.rst``, which gave SIGNOFF PASS with the release bars (``SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels``: goals 7 of 7 with power at 103.43 mW against 112.0, rebuilt 7 of 7 with release 1.1's LEF abstract, faults 7 of 7, record 23 of 23), with both equivalence proofs, the scan shift simulation and the project's own checks passing. Setup is +13.9 ps at SS and hold +6.7 ps at FF.

What it holds:

- The functional constraints at 727.3 ps, with the seven one-period bounds on the crossings and resets following the period through one variable (``core_period``). No exception was added; the sign-off counts 18 exceptions on 660 endpoints, as in release 2.0.
- Synthesis mapping ``core_clk`` at 691 ps from a copy of those constraints, which gives adders near the limit a faster mapping (60,392 cells against 55,604).
- A new layout from the same scripts, floorplan, pins and power grid. The memory clock gates are now held on a legal site by their pins during legalization.
- Sign-off goals on the period (0.7273 ns), the grade's throughput and marker-latency spread, and power at most 112.0 mW at the grade's workload, which is the grade test run alone at 727.3 ps (``+test=grade``) over its steady window.
- Views at 727.3 ps in ``views/``: Liberty at SS and FF and the plain constraints of both modes.

No unit fell below the plan's trigger, so none of the plan's fallbacks was taken: no SLVT cone, no added stage and no RTL change.

Known and left open: as release 2.0, and

- At 5.5 GS/s the crossover is 22 dB down at band A's Nyquist frequency, so the band from 1.94 to 2.46 GHz is degraded (integration notes, Crossover at 5.5 GS/s).
- Power with both delays at 2 or more (about 110.8 mW) is an estimate: no run of the locked bench sets the delays at the grade's rates. Band A resets, the delays, snapshots and the clip flag are not run at the grade's rates.
- The placed utilization is 54.1%, above the 52 +/- 2% of releases 1.0 to 2.0 and under the 56% ceiling, in the outline fixed at RTL freeze.
- The bench's clock check finds ``core_clk``'s 0.7273 ns only in the run ``cases,grade``, whose mean is 0.7332 ns, 1.4 ps inside its 1% (verification note).
- The plain constraints and Liberty models move against release 2.0's (integration notes, Release 3.0), and the scan chains are stitched again, so patterns must be generated again.

2.0
---

Release 2.0 is release 1.1's function in a new layout that draws less power. Each register-file port that idles at the workload has a clock gate in front of its clock pin: the elastic-buffer reads, the delay-line reads, and the snapshot writes and reads. Each gate is enabled by the port's own enable, so the macros see exactly the reads and writes they saw before. Ports, pins, outline, register map and latencies are release 1.1's, and the LEF abstract is byte for byte the same, so release 2.0 replaces release 1.1 at chip level with no change outside the block. Power at the workload is 93.5 mW against 119.2 mW (an estimate, since the saving rests on the register files' typical-only views). It was built from an empty build folder at commit e0c045a (``git checkout e0c045a``, then ``make release``), run 18 in ``runs/runs.rst``, which gave SIGNOFF PASS with the release bars (``SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels``: rebuilt 7 of 7 with release 1.1's LEF abstract, goals 4 of 4, faults 7 of 7, record 18 of 18), with the final equivalence, the scan shift simulation and the project's own checks passing.

What it holds:

- Release 1.1's RTL, bench, model and unit benches folded into the sources (at release 1.1's commit de3e770 they are patches), with the memory clock gates added in the memory wrappers. The bench of release 1.1 is the locked bench.
- A new layout from the same scripts, floorplan, pins, macro placement and power grid. Each gate stands by its macro's clock pin as an ICGx4, and its clock pin hangs one tree level above the nearest register leaf (``runs/run17_memory_clock_gates.rst``).
- Views of the new layout in ``views/``: Liberty at SS and FF and the plain constraints of both modes. The LEF abstract is release 1.1's and the sign-off run checks the built one against it.
- A sign-off goal of at most 107.0 mW at the workload.

Known and left open: as release 1.1, and

- The plain constraints and Liberty models move by up to 11 ps at the inputs and 20 ps at the outputs against release 1.1's (the ADC inputs not at all), because the core tree of the new layout is 18 ps shorter. Every port budget of the specification is met as before.
- The top-level bench cannot see a clock gate. Unit benches count each gated macro's clock edges, and mutant 14 (a gate held open in scan) survives the top-level bench.
- The scan chains are stitched again for the new layout. The two flops of the clip flag's synchronizer are now on chain 2, as release 1.0's other data synchronizers are, where release 1.1's ECO had left them off.
- The clock checks of releases 1.0 and 1.1 left the register files' clock pins out. Counted, release 1.1 reads 74.3 ps of ``core_clk`` skew and about 63 ps on each forwarded clock, all within their bounds.

1.1
---

Release 1.1 adds the sticky flag ``OUT_CLIP``, bit 13 of ``STATUS``, which tells software that the output saturation has limited a valid word, so that the ADC levels can be given more headroom. Nothing else changes at the ports or in the registers, and the latency is the same. It was built from an empty build folder at commit de3e770 by ``make release``, which rebuilt release 1.0's layout and then release 1.1's, and ran the sign-off command with its release bars, the final equivalence, the scan shift simulation and the own checks on each. That run is run 14 in ``runs/runs.rst``, and it gave SIGNOFF PASS with the release bars for release 1.1 (``SIGNOFF PASS loughrea_brc_out_clip: 32 passed; not applicable: antenna, levels`` (frozen 7 of 7, goals 6 of 6, faults 2 of 2, rebuilt 7 of 7, record 18 of 18)) and for release 1.0 again.

What it holds:

- Release 1.0's RTL, bench, constraints and layout scripts, unchanged, and the change as patches in ``eco/out_clip/``: the RTL (the flag in the merge, a level synchronizer into the ring clock, the ``STATUS`` bit), the bench (``+test=out_clip``, run with ``+test=resets``), the merge unit bench and the reference model.
- Release 1.0's layout with the change added by ``eco/out_clip/out_clip.tcl``: 57 gates and 3 flops added, 1 gate removed, no base cell moved or resized, the flag register on scan chain 15 (``runs/run13_out_clip_eco.rst``). Ports, pins, outline and the LEF abstract are release 1.0's.
- Its own sign-off configuration, ``signoff/loughrea_brc_out_clip.toml``, with the same locked limits, a frozen table against release 1.0's final layout and goals on the cells the ECO may change.
- Timing views and plain constraints in ``views/out_clip/``, and the same LEF abstract as release 1.0.

Known and left open: as release 1.0, and

- The output budgets of the plain constraints sit up to 10.2 ps from release 1.0's, because the project's constraints count them from a register nearest the mean clock arrival and the flag's clock sink moved that choice. No path at the ports changed.
- The top-level bench cannot see which side wins when a clip and a load's clear meet; the merge unit bench checks it.
- The flag's synchronizer flops are off the scan chains, while release 1.0's data synchronizers are on them.

1.0
---

Release 1.0 is the first hand-off of loughrea-brc to chip integration. It was built from an empty build folder at commit a29c287 by ``make release``, which runs the whole flow, the hand-off views, the sign-off command with its release bars (no open item, every fault, figures within 2% of the record), the equivalence of the final netlist, the scan shift simulation, the project's own checks and the worst-path report. That run is run 12 in ``runs/runs.rst``, and it gave SIGNOFF PASS with the release bars (31 checks passed; frozen, antenna and levels not applicable), with the final equivalence, the scan shift simulation and the project's own checks passing. ``make views`` built every view in the same run, and the committed views equal them.

What it holds:

- The RTL frozen at commit 9471c73, with the testbench's print of each start of the repeated-reset run added later.
- The layout of run 12: the outline fixed at RTL freeze (die 174.528 x 127.440 um), an M9 supply strap of each rail every 6.0 um, 24 scan chains, and a static drop that keeps 3% with the feeds listed in the integration notes.
- The hand-off views built by ``make views``: routed database and DEF, GDS, LEF abstract, Liberty models at SS and FF for both modes, the netlist without fill and taps, SPEF, plain constraints for each mode and corner, the per-lane skew report and the latency at every start of the repeated-reset run. The LEF, the functional Liberty models and the four constraint files are committed in ``views/`` and checked against the build by the sign-off run.
- An ECO stage (``make eco``) that edits only failing ends, tried on a damaged copy (``runs/run11_eco_trial.rst``).
- Seven planted faults, one for each of the project's own checks and the floorplan's utilization guard.

Known and left open:

- The register files have typical-only timing views, timed with a 10% derate. Their paths, their power and the drop at their pins are estimates, and their GDS cells are empty.
- The plain hand-off constraints and the Liberty models written from them are 9 to 25 ps pessimistic at the output ports against the sign-off run, in setup and in hold.
- The drop keeps 3% only with bumps at 43.2 x 42 um per rail or a feed of every M9 strap at both ends. Coarser feeds were measured at 3.2 to 10.8%.
- Three mutants survive, argued in the verification note.
- The design is over the specification's estimate of about 50,000 placed instances, for the reasons in the plan.
- The block has not been timed inside a chip-level top.
