Runs 56 to 58: release 3.4's layout, record and release
=======================================================

Release 3.4 judges ``OVERFLOW_x`` while a band waits for its release point. The fault showed with ``TB_PERIOD`` = 1000 and ``TB_RELEASE`` = 45 at 5.0 GS/s: both bands armed near count 80 and waited about 965 core cycles, 426 words on band A and 395 on band B, and ``STATUS`` read 0x0000 during the wait. After the starts it read 0x305C, with band A's flags set only because its wrapped fill happened to land between 31 and 47, and band B running on words written laps after its marked word with no flag. The cause was ``rtl/brc_window.sv``, which set ``overflow`` only while ``run`` was high. Commit 148bb0f brings the timebase's armed level to each window and judges the fill while the band is armed or running.

The testbench's ``release_wait`` and ``release_wait_at_grade`` (joined to the sign-off's ``buffer_faults`` run) fail on release 3.3's RTL with the same lines on both products:

::

    ERROR cycle 5896 (4717300 ps): late release, waiting: STATUS 0000, expected 0030 under mask 0CFC
    ERROR cycle 6708 (5367300 ps): late release, started: STATUS 105c, expected 003C under mask 0C3C
    ERROR cycle 11265 (8827300 ps): late release, waiting: STATUS 0000, expected 0030 under mask 0CFC
    ERROR cycle 12035 (9387300 ps): late release, started: STATUS 10ec, expected 003C under mask 0C3C

Run 56 laid the block out from an empty build folder with release 3.3's layout scripts and settings unchanged, 8 threads, in about 20 minutes to GDS. Synthesis gave 60,979 cells with 11,415 registers (release 3.3: 60,833 and 11,415; no register is added, and the cell count moves by the synthesis of a changed netlist). The flow's reports at SS: -6.6 ps after placement, +12.1 ps after the clock trees, +7.9 ps routed, no router violation, 55.1% placed. The sign-off's slack and electrical checks passed with +12.6 ps of setup at SS and +7.8 ps of hold at FF. The project's clock checks passed at both corners, with ``core_clk`` at 269.3 / 55.0 ps (insertion / skew at SS) and the loop at +45.4 / +46.0 ps.

Run 57, the whole sign-off with ``--record`` at e5e45df on run 56's build, gave ``SIGNOFF PASS loughrea_brc: 30 passed; not applicable: frozen, antenna, levels, record`` and wrote 26 figures, committed as 39d5716.

Run 58, ``make THREADS=8 SIGNOFF_JOBS=10 release`` in a fresh clone at 39d5716 with ``build/`` linked to an empty folder, rebuilt the layout (netlist and final DEF equal to run 56's byte for byte) and gave:

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 38 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - figure (SS unless given)
     - release 3.3 (run 55)
     - run 56 (flow, sign-off slack)
     - run 58 (release)
   * - synthesized cells, registers
     - 60,833, 11,415
     - 60,979, 11,415
     - the same
   * - setup: placed, routed (flow), sign-off
     - +5.9, +8.2, +15.8 ps
     - -6.6, +7.9, +12.6 ps
     - +12.6 ps
   * - hold at FF, sign-off
     - +8.6 ps
     - +7.8 ps
     - +7.8 ps
   * - power at the heavier workload (TT)
     - 110.53 mW
     - not run
     - 110.13 mW
   * - static drop VDD / VSS
     - 1.08 / 1.52%
     - not run
     - 1.15 / 1.61%
   * - ``core_clk`` insertion / skew
     - 250.5 / 52.8 ps
     - 269.3 / 55.0 ps
     - 269.3 / 55.0 ps
   * - ``fclk_a``, ``fclk_b`` insertion / skew
     - 103.5 / 25.4, 98.8 / 23.3 ps
     - 105.0 / 31.7, 103.6 / 30.9 ps
     - the same
   * - ``ring_clk`` insertion / skew
     - 201.9 / 51.7 ps
     - 222.2 / 56.9 ps
     - the same
   * - accumulator loop, bands A / B
     - +52.0 / +80.8 ps
     - +45.4 / +46.0 ps
     - the same
   * - lanes, data minus clock; bit spread
     - -52.3 to -23.6 ps; 14.2 ps
     - -48.5 to -21.4 ps; 14.3 ps
     - the same

The new layout moves every tree by a few picoseconds against release 3.3's, and all stay well inside the specification's 80 ps of skew and 350 ps of insertion. The loop's slack on band B fell from +80.8 to +46.0 ps, which is the placement of a new run, not a change of the loop's logic. The lighter workload (both delays at 0), run as ``--only power -D workload=grade`` on run 56's build, draws 102.63 mW (release 3.3: 103.03 mW). The coarser supply feeds were not run on release 3.4.

After the release commit the ``release_wait`` runs were made to compare every output word of their in-range restart with the model (commit bfc65f0, 2,127 words at both rates, all equal). ``signoff run signoff/loughrea_brc.toml --only bench,coverage,mutants,gatesim`` at commit b7ffc64 on run 56's build passed: bench 18 of 18, gate simulation 24 of 24, coverage 99.34% of lines and 97.48% of branches, mutants 29 of 30 and 18 of 20 with the same survivors (17, 93, 106).
