Run 14: release 1.1
===================

Run 14 is ``make release`` in a fresh clone at commit de3e770, with ``build/`` an empty folder, 8 layout threads and 10 sign-off cores. It took 72 min: release 1.0's synthesis, layout and views, its sign-off run with the release bars, its final equivalence, scan shift simulation and own checks; then release 1.1's patches, synthesis of the patched RTL, the ECO stages and views, its sign-off run with the release bars and the same own checks; then the worst paths of both. It exited with 0.

::

    SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS loughrea_brc_out_clip: 32 passed; not applicable: antenna, levels

Release 1.0's run repeated run 12's figures to the last digit (record 18 of 18, faults 7 of 7, rebuilt 7 of 7), and its final DEF equals run 13's base to the byte. Release 1.1's run passed the release bars: nothing open, frozen 7 of 7, goals 6 of 6 (moved 0 of at most 0, added 60 of at most 151, resized 0 of at most 75), faults 2 of 2, rebuilt 7 of 7 (the LEF against release 1.0's committed LEF) and record 18 of 18 against run 13's record. The ECO's final DEF equals run 13's to the byte, so every figure of ``run13_out_clip_eco.rst`` holds for this run.

.. list-table::
   :header-rows: 1

   * - own check on release 1.1's layout
     - result
   * - equivalence with the patched netlist
     - passed, register by register, ``scan_en`` held at 0
   * - scan shift simulation
     - 24 chains, chain 15 of 496 flops
   * - flow extraction against the sign-off run's
     - equal, SS and FF
   * - lane window / spread, SS and FF
     - -49.2 to -22.5 ps / 13.8 ps
   * - ``core_clk``, ``fclk_a``, ``fclk_b``, ``ring_clk`` insertion / skew at SS
     - 280.8 / 71.3, 77.4 / 2.9, 76.1 / 2.8, 224.8 / 73.6 ps
   * - accumulator loop, SS
     - +45.0 / +48.7 ps
   * - SLVT share
     - 0.13%
   * - latency to the east pins
     - 27 core cycles, both bands
   * - marker latency over repeated resets
     - 49 core cycles at all 9 starts
   * - four-state runs, patched RTL and final netlist
     - passed
   * - floorplan check of the final layout
     - passed, 55.2% against the 56% ceiling
   * - unit benches on the patched RTL
     - all passed (ring, capture, resampler, delay, mix, crossover, merge)
   * - LEF abstract against release 1.0's
     - equal to the byte

Excerpts: ``excerpts/signoff_run14.txt`` (both sign-off runs) and ``excerpts/own_checks_run14.txt``. The floorplan picture in ``doc/layout.png`` was drawn from this run's final DEF of release 1.1, with the added cells ringed.

Not run here: CI's flow through global placement and its early sign-off (``make ci`` in its own clone), and any timing inside a chip-level top.
