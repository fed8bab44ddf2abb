Run 34: release 3.2
===================

Run 34 is the release run of release 3.2: ``make release`` in a fresh clone at commit e7b3664, with ``build/`` linked to an empty folder, 8 layout threads and 10 sign-off jobs. It rebuilt release 3.1's layout from the committed files, applied the change, made the change's views and reference netlist, and ran the change's whole sign-off with the release bars, both equivalence proofs, the scan shift simulation, the project's own checks, the DRC of the changed windows and the worst-path report, in 66 minutes.

::

    PASS  frozen       7 of 7 items passed, 408 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 142 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS loughrea_brc_write_hold: 32 passed; not applicable: antenna, levels

The rebuilt base equals release 3.1's: the synthesized netlist and the final DEF are byte for byte those of runs 26 and 28, and the base layers' digest equals the one recorded from release 3.1's release run. The change's final DEF equals run 31's, so the record check compared every figure with the ones that run 32 wrote. The sign-off lines are in ``excerpts/signoff_run34.txt`` and the own checks in ``excerpts/own_checks_run34.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - release 3.1 (run 30)
     - release 3.2 (run 34)
   * - sign-off, release bars
     - SIGNOFF PASS, 31 checks (frozen not applicable)
     - SIGNOFF PASS, 32 checks (frozen 7 of 7: no cell added, removed, resized or moved, 40 nets rerouted)
   * - setup, func, SS / TT / FF; shift, SS
     - +15.2 / +161.1 / +198.5 ps; +7.13 ns
     - +15.2 / +160.8 / +198.4 ps; +7.12 ns
   * - hold, func, SS / TT / FF; shift, FF
     - +23.7 / +14.1 / +6.9 ps; +8.0 ps
     - +23.6 / +14.0 / +6.9 ps; +8.0 ps
   * - power, TT
     - 103.29 mW (delays 0)
     - 110.78 mW (delays 2, the goal's workload); 103.29 mW (delays 0, run 31)
   * - drop, VDD / VSS
     - 1.42 / 1.85% at 103.29 mW
     - 1.43 / 1.88% at 110.78 mW
   * - ``core_clk``, ``ring_clk`` insertion / skew at SS
     - 270.9 / 68.4 ps, 229.7 / 66.2 ps
     - 271.0 / 68.5 ps, 229.8 / 66.2 ps
   * - lanes, loops, latency, SLVT
     - -50.0 to -23.7 ps, spread 13.4 ps; +56.8 / +34.3 ps; 27 cycles; 0.02%
     - the same
   * - scan shift simulation
     - 24 chains, chain 2 of 387
     - 24 chains, chain 2 of 388
   * - equivalence
     - synthesized netlist against the RTL, final against synthesized
     - the same on the patched RTL and the changed layout's netlist
   * - bench, coverage, mutants
     - 18 of 18; 99.3 / 97.1%; 28 of 30, 18 of 20
     - 18 of 18 with the change's tests; 99.3 / 97.1%; 28 of 30, 18 of 20; the change's 14 mutants all caught
   * - spare check
     - 760 spares as recorded
     - 17 used as listed, 743 as release 3.1 left them
   * - base masks
     - 
     - 20 base layers equal to the rebuilt base, whose digest equals release 3.1's record
   * - DRC of the changed windows
     - 
     - 9 windows with changed wiring; the sign-off's sample held window 136, and the flow's deck on clips of the other eight found no new marker beyond the start's and the stock rules (37 listed), router report clean (``excerpts/drc_windows_run34.txt``)

The first release run at 616ced5 (run 33, ``run33_release_failed.rst``) stopped on the missing reference netlist. Nothing in this run used a file from another build.
