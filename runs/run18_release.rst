Run 18: release 2.0
===================

Run 18 is the release run of release 2.0: ``make release`` in a fresh clone at commit e0c045a, with ``build/`` linked to an empty folder, 8 layout threads and 10 sign-off jobs. It rebuilt everything from the committed files in 37 minutes: synthesis, the layout, the views, the whole sign-off run with the release bars, the final equivalence, the scan shift simulation, the project's own checks and the worst-path report.

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 94 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels

The routed DEF equals run 17's byte for byte, and every figure of the sign-off report equals run 17's but the simulator's run time. The record check compared them with the figures that ``make record`` wrote from run 17 (commit e0c045a holds them). The whole sign-off lines are in ``excerpts/signoff_run18.txt`` and the own checks in ``excerpts/own_checks_run18.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, release bars
     - SIGNOFF PASS, 31 checks (rebuilt 7 of 7 with the LEF abstract of release 1.1, goals 4 of 4 with power at 93.52 mW against 107.0, faults 7 of 7, record 18 of 18)
   * - final equivalence
     - passed, register by register, ``scan_en`` held at 0
   * - scan shift simulation
     - 24 chains
   * - clock checks, SS and FF
     - ``core_clk`` 265.9 / 66.8 ps at SS with the register files' pins, forwarded clocks 133.1 / 61.5 and 135.3 / 61.2 ps, loops +59.1 / +94.5 ps
   * - lane skew, SS and FF
     - window -49.3 to -21.0 ps, spread 13.9 ps
   * - latency, reset latency, X check, floorplan, parasitics, hand-off constraints, unit benches
     - all pass (27 cycles, 49 cycles at 9 starts, 12 memory clock gates by their macros)

Not run in this run: the supply feed cases other than the signed-off bumps, which ran on run 17's identical layout (``runs/supply_feed.rst``). The sign-off run's equivalence of the RTL with the synthesized netlist rests on 20,000 random cycles for 1,808 of 35,419 compare points in the mixer's multipliers, as it noted. The own final equivalence check covers the layout netlist against the synthesized one in full.
