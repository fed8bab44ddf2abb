Run 40: release 4.0
===================

Run 40 is the release run of release 4.0: ``make TOP=loughrea_brc_d128 release`` in a fresh clone at commit e1bc913, with ``build/`` linked to an empty folder, 8 layout threads and 10 sign-off jobs. It synthesized the derivative, laid it out to GDS, built and read back its views, ran the whole sign-off with the release bars, both equivalence proofs, the scan shift simulation, the project's own checks and unit benches, the worst-path report and the merge proof, in 71 minutes (the first 25 beside a CI run).

::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 79 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS loughrea_brc_d128: 31 passed; not applicable: frozen, antenna, levels

The synthesized netlist and the final DEF are run 39's byte for byte, and the record check found every one of the 34 recorded figures equal to run 38's. The floorplan picture drawn from that DEF equals ``doc/layout_d128.png`` (run 37) byte for byte, and so does the clock-tree picture ``clock_tree_run37.png``. The sign-off lines and figures are in ``excerpts/signoff_run40.txt``, the own checks in ``excerpts/own_checks_run40.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - release 3.2 (run 34, ``loughrea_brc``)
     - release 4.0 (run 40, ``loughrea_brc_d128``)
   * - sign-off, release bars
     - SIGNOFF PASS, 32 checks (frozen 7 of 7)
     - SIGNOFF PASS, 31 checks (frozen not applicable: a new layout); goals 10 of 10, faults 9 of 9, record 34 of 34
   * - setup, func, SS / TT / FF; shift, SS / TT / FF
     - +15.2 / +160.8 / +198.4 ps; +7.12 ns at SS
     - +15.6 / +155.8 / +198.5 ps; +6.59 / +6.99 / +7.22 ns
   * - hold, func, SS / TT / FF; shift, the same corners
     - +23.6 / +14.0 / +6.9 ps; +8.0 ps at FF
     - +23.2 / +15.4 / +8.2 ps; +23.2 / +15.4 / +8.2 ps
   * - power, TT, both delays at 2 (the goal's workload) / both at 0
     - 110.78 / 103.29 mW
     - 111.28 / 103.79 mW (the second by ``-D workload=grade --only power`` on this layout)
   * - power by kind at the goal's workload
     - 
     - macros 50.51, flip-flops 28.21, logic 25.23, clock 7.33, leakage 1.22 mW
   * - drop, VDD / VSS, at the goal's workload
     - 1.43 / 1.88%
     - 1.31 / 1.62% (9.1 / 11.4 mV)
   * - ``core_clk``, ``fclk_a``, ``fclk_b``, ``ring_clk`` insertion / skew at SS
     - 271.0 / 68.5, 137.0 / 62.0, 136.7 / 60.6, 229.8 / 66.2 ps
     - 265.1 / 64.3, 134.3 / 64.1, 133.2 / 62.3, 239.4 / 78.0 ps
   * - lanes, loops, latency, SLVT
     - -50.0 to -23.7 ps, spread 13.4 ps; +56.8 / +34.3 ps; 27 cycles; 0.02%
     - -46.3 to -20.6 ps, spread 13.8 ps; +45.6 / +86.6 ps; 27 cycles both bands; 0.04%
   * - marker latency over 9 starts at 5.0 GS/s
     - 49 cycles
     - 49 cycles (spread 0); at a delay of 128 and at the grade, spread 0 by the bench
   * - utilization at the floorplan, placed
     - 53.4%, 54.6%
     - 53.9%, 55.1% (the project's ceiling 56%)
   * - placed cells (without fill, decap, taps), synthesized cells, registers
     - 69,765, 60,425, 11,200
     - 70,351, 60,439, 11,212
   * - scan chains
     - 24, longest 496, ring 388
     - 24 (21 on ``core_clk`` of 495 or 496, ``fclk_a`` 203, ``fclk_b`` 203, ``ring_clk`` 390), shift simulation through all
   * - spares
     - 760 in 40 islands, reach 22.5 um
     - 760 in 40 islands, reach 22.9 um, each as the placement stage recorded it
   * - equivalence
     - synthesized against the RTL, final against synthesized
     - the same, and the merge proof (the trunk's block netlist against release 3.1's RTL with release 3.2's patch, built from e7b3664): each EQUIVALENT
   * - bench, coverage, mutants
     - 18 of 18; 99.3 / 97.1%; 28 of 30, 18 of 20
     - 18 of 18; 99.3 / 97.1%; 28 of 30, 18 of 20 (survivors 14, 17, 94, 107); the 24 mutants of the derivative's logic and the write hold all caught
   * - exceptions
     - 18 on 660 endpoints
     - 18 on 664 endpoints
   * - abstract
     - release 1.1's
     - equal to release 1.1's with the cell name mapped (outline, 309 pins in order, obstructions)

The worst paths (``make worst-paths``, the project's own timing of the sign-off parasitics) are those of run 38: setup at SS in the crossover of band A (``u_xover_a.pair`` to ``group_sum``, 20 levels, +14.7 ps by this timing against the sign-off's +15.6 ps), hold at FF on a scan connection inside the mixer (``u_mix.b_out_data[18]`` to ``[23]``'s scan input, +8.2 ps), and shift-mode setup from ``rst_ring_n`` into the ring's read data (+6.59 ns).

Macro places (lower-left corner, um, all R0): delay RAMs A (66.528, 75.600) and B (66.528, 15.120); elastic buffers at x 18.144, y 92.880 and 75.600 (band A) and 32.400 and 15.120 (band B); snapshots at y 90.720, x 114.048, 138.672 and 163.728.

Nothing in this run used a file from another build.
