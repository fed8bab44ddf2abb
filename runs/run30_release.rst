Run 30: release 3.1
===================

Run 30 is the release run of release 3.1: ``make release`` in a fresh clone at commit 409342e, with ``build/`` linked to an empty folder, 8 layout threads and 10 sign-off jobs. It rebuilt everything from the committed files in 31 minutes: synthesis, the layout with the spare islands, the views, the whole sign-off run with the release bars, both equivalence proofs, the scan shift simulation, the project's own checks (the spare check among them) and the worst-path report.

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 60 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels

The synthesized netlist equals release 3.0's (run 26) byte for byte, and the routed DEF equals run 28's, so the record check compared every figure with the ones that run 28 wrote (commit ebe6714 holds them). The whole sign-off lines are in ``excerpts/signoff_run30.txt`` and the own checks in ``excerpts/own_checks_run30.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, release bars
     - SIGNOFF PASS, 31 checks (rebuilt 7 of 7 with the LEF abstract of release 1.1, goals 7 of 7 with the period at 0.7273 ns and power at 103.29 mW against 112.0, faults 8 of 8, record 23 of 23)
   * - timing (sign-off)
     - setup +15.2 ps at SS, +161.1 ps at TT, +198.5 ps at FF; shift +7.13 ns; hold +6.9 ps at FF (func), +8.0 ps (shift)
   * - equivalence, synthesized netlist against the RTL, and final netlist against the synthesized one
     - both passed
   * - scan shift simulation
     - 24 chains
   * - clock checks, SS and FF
     - ``core_clk`` 270.9 / 68.4 ps at SS with the register files' pins, forwarded clocks 137.0 / 62.0 and 136.7 / 60.6 ps, loops +56.8 / +34.3 ps, SLVT 0.02%
   * - lane skew, SS and FF
     - -50.0 to -23.7 ps, bit spread 13.4 ps
   * - latency, four-state outputs, floorplan check
     - 27 cycles; no unknown control output; passed (placed utilization 54.6%)
   * - spare check
     - 40 islands, 760 cells, 99.7 um2, reach 22.5 um, every place and master as recorded
   * - drop
     - 1.42% on VDD, 1.85% on VSS

The worst setup paths are the crossover's group sums as in release 3.0 (+15.2 to +16.8 ps), the worst register-file reads keep +98.5 ps, and the forwarded-clock and ring paths keep over 1.2 ns. Nothing here was run on a layout other than run 28's, which this run rebuilt to the byte. The trial metal-only change (run 29) ran on run 28's database and is not part of the release.
