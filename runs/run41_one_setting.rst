Runs 41 to 47: release 4.1's layout and record
==============================================

Release 4.1 changes only the mixer, so each run is a whole layout of the derivative from synthesis, with release 4.0's scripts, floorplan and outline, 8 layout threads.

Run 41 laid out the first version of the fixed RTL (commit 3c274bd). Placement ended at 55.8% (11,698 um2 of 20,956) and +3.5 ps at SS, and the flow's routed timing at +8.0 ps. The mixer's register groups, timed on its final layout (``scripts/mix_paths.tcl``), showed the phase offsets' registers at +22.1 ps after repair, the least margin of the mixer:

::

    FIGURE mix_setup offset           119 registers  worst     22.1 ps
    FIGURE mix_setup residue           17 registers  worst     17.9 ps
    FIGURE mix_setup restart_phase     24 registers  worst     26.3 ps

The design's review (row F1) had found the cause: the tag that picks a word's setting follows ``b_valid``, which reaches the mixer at about 559 ps from the delay RAM, and it sat ahead of the offsets' 26-bit adder. Commit 165789a selects between finished offsets of both settings instead, and gives the setting in use and restart bank 0 the fields' reset values in a core reset (row F2).

Run 42 laid out commit 165789a. Synthesis gave 60,867 cells, the floorplan 54.5% and placement 55.7% (11,681 um2), with +1.6 ps at SS after placement, +2.3 ps after the clock trees, +6.8 ps routed, no router violation and no overflow. The sign-off's slack and electrical checks on it (``--only slack,electrical``) passed, with +13.0 ps of setup and +8.1 ps of hold, and the mixer's offsets moved to +46.8 ps:

::

    PASS  electrical   13 of 13 items passed, 519 s
    PASS  slack        45 of 45 items passed, 521 s
    figures: period_ns=0.7273 setup_slack_ns=0.01303 hold_slack_ns=0.008084

Run 43, the first whole sign-off with ``--record`` (at commit 8c0871b, in a clone with a copy of run 42's build), failed its design check on the bench's 21 runs, where the sign-off command takes at most twelve, and was stopped after its timing checks, all of which passed. The load tests then moved to ``make nco-load-tests`` (commit 7356cb1) and the sign-off's bench kept release 4.0's twelve runs, with the strict test joined to the load-window run.

Run 44, the same at commit 7356cb1, was stopped after 27 minutes in the bench's two-state build: the load tests had taken its conversion from 347 s (release 4.0) to 685 s and its C++ from 39 to 104 MB, which every bench build of the sign-off (bench, coverage, mutants, gate simulation) and both CI lanes would pay again. The load tests now compile only under ``BRC_LOAD_TESTS``, which the project's own runs set, and the build takes 140 s and 49 MB (commit 7bada22).

Run 45, the whole sign-off with ``--record`` at commit 7bada22 on run 42's layout, passed 29 checks and failed one:

::

    ERROR rtl          0 of 1 items passed, 174 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    SIGNOFF FAIL loughrea_brc_d128 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, record

The sign-off's RTL reader took the 24 slot writes into the one array ``restart_weight`` for a memory, which it cannot map, where synthesis had made registers. Commit 36e63a7 gives each slot a register of its own in its generate block, with the reset weight a constant of the block. The cell and register counts are unchanged (60,867 cells, 1,572 registers in the mixer). Its power figure was 109.57 mW at the heavier workload, and every timing, layout, power, drop and function check passed.

Run 46 laid out commit 36e63a7: +3.6 ps at SS after placement, +12.6 ps after the clock trees and +10.8 ps routed, no router violation, 55.7% placed. Its clock trees at SS are ``core_clk`` 277.3 / 74.1 ps (insertion / skew), ``fclk_a`` 134.1 / 63.5, ``fclk_b`` 133.6 / 62.1 and ``ring_clk`` 234.1 / 78.0 ps, and the accumulator loops keep +66.3 and +37.9 ps.

Run 47 is the whole sign-off with ``--record`` at commit 36e63a7 on run 46's layout, in a clone with a copy of run 46's build, 10 sign-off jobs, 47 minutes:

::

    PASS  gatesim      24 of 24 items passed, 1918 s
    PASS  mutants      2 of 2 items passed, 2032 s
    PASS  ir           2 of 2 items passed, 2040 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 151 s
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS loughrea_brc_d128: 30 passed; not applicable: frozen, antenna, levels, record

Its figures were committed as the record (``runs/signoff.csv``, commit 521191d): setup +15.9 ps at SS (TT +148.0, FF +190.2 ps; shift +6.65 ns), hold +8.1 ps at FF (SS +24.2, TT +13.1 ps), 110.26 mW at the heavier workload, drop 1.47% on VDD and 1.59% on VSS, 60,867 synthesized cells, 10,401 um2 of cells. The sign-off's mutants caught 29 of 30 and 18 of 20 (survivors 17, 93 and 106), coverage reached 99.3% of lines and 97.5% of branches, and the gate simulation passed 24 of 24, the strict load test on the synthesized and final netlists among them.

A fresh clone at commit 92528b3 with an empty build folder synthesized and laid out run 42's RTL again: its netlist and final DEF were run 42's byte for byte (DEF md5 b479243e), and its views equal to the ones then committed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run 40)
     - run 41
     - run 42
   * - synthesized cells, registers
     - 60,448, 11,212
     - 61,144, 11,511
     - 60,867, 11,511
   * - utilization at the floorplan, placed
     - 53.9%, 55.1%
     - 54.6%, 55.8%
     - 54.5%, 55.7%
   * - setup at SS: placed, routed (flow), sign-off
     - +7.0, +7.7, +15.6 ps
     - +3.5, +8.0 ps, not run
     - +1.6, +6.8, +13.0 ps
   * - hold at FF, sign-off
     - +8.2 ps
     - not run
     - +8.1 ps
   * - mixer offsets, restart phase, residue, weight (worst slack at SS)
     - +65.3, +78.8 (every ``restart_*`` register), +32.4, +49.5 ps
     - +22.1, +26.3, +17.9, +35.2 ps
     - +46.8, +49.4, +67.6, +30.5 ps

Not checked in runs 41, 42 and 46 alone: the rest of the sign-off, which runs 47 and 48 cover.
