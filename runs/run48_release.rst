Run 48: release 4.1
===================

Run 48 is the release run of release 4.1: ``make TOP=loughrea_brc_d128 release`` in a fresh clone at commit 521191d, with ``build/`` linked to an empty folder, 8 layout threads and 10 sign-off jobs. It synthesized the derivative, laid it out to GDS, built and read back its views, ran the whole sign-off with the release bars, both equivalence proofs, the scan shift simulation, the project's own checks and unit benches, the load tests and the mutants of the mixer, the worst-path report and the unit proof against release 4.0, in 56 minutes (its first 14 beside a CI run).

::

    PASS  rtl          7 of 7 items passed, 2307 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 87 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS loughrea_brc_d128: 31 passed; not applicable: frozen, antenna, levels
    UNIT PROOF PASS: 24 of 24 units proved, 0 failed

The synthesized netlist and the final DEF are run 46's byte for byte, and the record check found every one of the 34 recorded figures equal to run 47's. The floorplan picture and the clock-tree picture drawn from its DEF equal ``doc/layout_d128.png`` and ``clock_tree_run46.png``. The sign-off lines and figures are in ``excerpts/signoff_run48.txt``, the own checks in ``excerpts/own_checks_run48.txt``. The worst setup path at SS is in the low band's crossover (+15.8 ps, ``u_xover_a.pair`` to ``group_sum``), not in the mixer.

.. list-table::
   :header-rows: 1

   * - check
     - release 4.0 (run 40)
     - release 4.1 (run 48)
   * - sign-off, release bars
     - SIGNOFF PASS, 31 checks; goals 10 of 10, faults 9 of 9, record 34 of 34
     - SIGNOFF PASS, 31 checks; goals 10 of 10, faults 9 of 9, record 34 of 34 (against run 47)
   * - setup, func, SS / TT / FF; shift, SS / TT / FF
     - +15.6 / +155.8 / +198.5 ps; +6.59 / +6.99 / +7.22 ns
     - +15.9 / +148.0 / +190.2 ps; +6.65 / +7.03 / +7.24 ns
   * - hold, func and shift, SS / TT / FF
     - +23.2 / +15.4 / +8.2 ps
     - +24.2 / +13.1 / +8.1 ps
   * - power, TT, both delays at 2 (the goal's workload) / both at 0
     - 111.28 / 103.79 mW
     - 110.26 / 102.76 mW (the second by ``-D workload=grade --only power`` on this layout)
   * - power by kind at the goal's workload
     - macros 50.51, flip-flops 28.21, logic 25.23, clock 7.33, leakage 1.22 mW
     - macros 50.52, flip-flops 28.11, logic 24.92, clock 6.71, leakage 1.22 mW
   * - drop, VDD / VSS, at the goal's workload
     - 1.31 / 1.62% (9.1 / 11.4 mV)
     - 1.47 / 1.59% (10.3 / 11.2 mV)
   * - ``core_clk``, ``fclk_a``, ``fclk_b``, ``ring_clk`` insertion / skew at SS
     - 265.1 / 64.3, 134.3 / 64.1, 133.2 / 62.3, 239.4 / 78.0 ps
     - 277.3 / 74.1, 134.1 / 63.5, 133.6 / 62.1, 234.1 / 78.0 ps
   * - lanes, data minus clock; spread
     - -46.3 to -20.6 ps; 13.8 ps
     - -46.7 to -20.1 ps; 14.4 ps
   * - accumulator loop, bands A / B; SLVT
     - +45.6 / +86.6 ps; 0.04%
     - +66.3 / +37.9 ps; 0.03%
   * - synthesized cells, registers; placed cells
     - 60,448, 11,212; 70,351
     - 60,867, 11,511; 70,525
   * - utilization at the floorplan, placed
     - 53.9%, 55.1%
     - 54.5%, 55.7%
   * - coverage, lines / branches; sign-off mutants
     - 99.3 / 97.1%; 28 of 30, 18 of 20
     - 99.3 / 97.5%; 29 of 30, 18 of 20
   * - scan chains: core (longest), ring, forwarded clocks
     - 495 or 496 (496), 390, 203
     - 509 or 510 (510), 390, 203
   * - exceptions
     - 18 on 664 endpoints
     - 18 on 664 endpoints

Not checked in this run: the lighter workload's power (run beside it on the same layout), the coarser supply feeds, a chip-level top, and the listed misses of ``tb/pending``, which are targets of their own and fail as recorded there.
