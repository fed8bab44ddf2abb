Run 26: release 3.0
===================

Run 26 is the release run of release 3.0: ``make release`` in a fresh clone at commit 3ba8383, with ``build/`` linked to an empty folder, 8 layout threads and 10 sign-off jobs. It rebuilt everything from the committed files in 35 minutes: synthesis, the layout, the views, the whole sign-off run with the release bars, both equivalence proofs, the scan shift simulation, the project's own checks and the worst-path report.

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 49 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels

The synthesized netlist and the routed DEF equal run 25's byte for byte, and the record check compared every figure with the ones that ``make record`` wrote from run 25 (commit 3ba8383 holds them). The whole sign-off lines are in ``excerpts/signoff_run26.txt`` and the own checks in ``excerpts/own_checks_run26.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, release bars
     - SIGNOFF PASS, 31 checks (rebuilt 7 of 7 with the LEF abstract of release 1.1, goals 7 of 7 with the period at 0.7273 ns and power at 103.43 mW against 112.0, faults 7 of 7, record 23 of 23)
   * - timing (sign-off)
     - setup +13.9 ps at SS, +162.9 ps at TT, +197.0 ps at FF; shift +7.11 ns; hold +6.7 ps at FF (func), +8.6 ps (shift)
   * - equivalence, synthesized netlist against the RTL, and final netlist against the synthesized one
     - both passed
   * - scan shift simulation
     - 24 chains
   * - clock checks, SS and FF
     - ``core_clk`` 270.5 / 64.2 ps at SS with the register files' pins, forwarded clocks 133.1 / 63.4 and 133.8 / 62.8 ps, loops +45.4 / +46.0 ps, SLVT 0.01%
   * - lane skew, SS and FF
     - window -45.8 to -20.3 ps, spread 13.6 ps
   * - latency, reset latency, X check, floorplan, parasitics, hand-off constraints, unit benches
     - all pass (27 cycles, 49 cycles at 9 starts at 5.0 GS/s, 12 memory clock gates by their macros, placed utilization 54.1%)
   * - worst paths
     - setup: the crossover's group sums (+13.8 ps); capture flops +308.7 ps of setup at SS and +303.6 ps of hold at FF against the ADC window; register-file reads +85.1 ps, writes +73.3 ps

Not run in this run: the supply feed cases other than the signed-off bumps, which ran on run 25's identical layout (``runs/supply_feed.rst``, fourth pass), the layout timed at 800 ps (``make grade-budget GRADE_PERIOD=800`` on run 25, +89.2 ps), and power with the delays at 2 or more. The sign-off run's equivalence of the RTL with the synthesized netlist rests on 20,000 random cycles for 1,767 of 35,428 compare points, as it noted. The own proof of the synthesized netlist covers them through the outputs.
