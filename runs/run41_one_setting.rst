Runs 41 to 44: release 4.1's layout
===================================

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

Run 44 is the whole sign-off with ``--record`` at commit 7356cb1, on run 42's layout (RECORD_RESULT).

A fresh clone at commit 92528b3 with an empty build folder then synthesized and laid out the derivative again: its netlist and final DEF are run 42's byte for byte (DEF md5 b479243e...), and its views equal the committed ones.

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

Not checked in runs 41 and 42: the rest of the sign-off, which run 44 and the release run cover.
