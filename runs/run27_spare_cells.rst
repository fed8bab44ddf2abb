Runs 27 and 28: the layout with spare cells
============================================

Release 3.0's RTL and constraints, synthesized as before, with the 40 spare islands of the plan (section Spare cells and the metal-only boundary) inserted by ``flow/spares.tcl`` after global placement. Commits c7ea311 (stage and check), 06272a5 (plan) and 8a966dc (views). 8 layout threads.

Synthesis
---------

The synthesized netlist equals run 26's byte for byte (60,392 cells), since nothing in the RTL, the constraints or the synthesis script changed. Every difference below therefore comes from the islands and the layout around them.

Run 27: spare flops with floating clock pins
--------------------------------------------

The first insertion connected each spare input to its island's tie net, but skipped every pin whose type is not a plain signal. The flops' clock pins are of the clock type, so all 120 spare flops were placed with their clock pins on no net. The layout routed cleanly and CTS, repair and the router passed it without a word, but the spare check read the placed DEF and failed:

::

    FAIL spare_0_0_sdff_0/CLK: on None, not tied by spare_0_0_lo
    ...
    SPARES FAIL: 120 failures

The stage now skips only supply pins, and ties every other input. Run 27 was routed to the end and served as the first base for the metal-only trial's development, and was not signed off. It also showed that the legalizer keeps the held islands in place, and that repair leaves the do-not-touch tie nets alone (its own message: 40 constant outputs "were left so").

Run 28: the layout of release 3.1
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure (flow's estimate unless sign-off)
     - release 3.0 (run 25)
     - run 28
   * - starting utilization (floorplan stage)
     - 53.4%
     - 53.4% (the islands come after it)
   * - placed utilization (floorplan check)
     - 54.1%
     - 54.6%
   * - ``core_clk`` setup at SS, placement / tree / global route
     - +9.6 / +12.5 / +7.6
     - +9.4 / +13.0 / +8.4
   * - global route overflow
     - 1
     - 2 gcells of overflow 1, at delay A's east edge, cleared by detailed routing
   * - detailed route violations
     - 0
     - 0
   * - setup at SS / TT / FF, func (sign-off)
     - +13.9 / +162.9 / +197.0 ps
     - +15.2 / +161.1 / +198.5 ps
   * - hold at FF, func (sign-off)
     - +6.7 ps
     - +6.9 ps (``scan_in[0]`` into ``u_rx_a.cap_over[7]``'s scan input)
   * - power at the grade's workload (TT)
     - 103.43 mW
     - 103.29 mW
   * - drop VDD / VSS
     - 1.60 / 1.58%
     - 1.42 / 1.85%
   * - ``core_clk`` insertion / skew at SS
     - 270.5 / 64.2 ps
     - 270.9 / 68.4 ps
   * - accumulator loop, band A / B at SS
     - +45.4 / +46.0 ps
     - +56.8 / +34.3 ps
   * - SLVT share
     - 0.01%
     - 0.02%

The islands took the placement where the plan put them: 40 islands of 19 cells, 99.7 um2, the farthest 7.56 um from its grid point (the ones by the snapshot and delay macros). Placement, the tree and global route read within 0.8 ps of release 3.0's at SS, and the sign-off's worst setup path is again a crossover group sum (``u_xover_a.pair[0][3][1]`` into ``group_sum[0][1][26]``), now 1.3 ps better. The worst functional hold is once more a scan input timed through the Liberty's condition-default check (the plan, section Functional hold at scan inputs). Global route left the same two gcells at delay A's east edge as release 3.0, and the congestion report names no net of an island. The layout picture in ``doc/layout.png`` rings the islands in green.

The census of the sign-off extraction at 727.3 ps (``make grade-budget GRADE_SLACK=40``) reads the worst setup path of each unit at SS against release 3.0's (run 25):

.. list-table::
   :header-rows: 1

   * - unit at SS
     - release 3.0
     - run 28 (endpoints below 40 ps)
   * - crossover A / B
     - +13.8 / +21.4 ps
     - +15.2 / +22.1 ps (144 / 85)
   * - mixer
     - +23.0 ps
     - +18.2 ps (66)
   * - Farrow units, band A / B
     - +23.5 / +25.9 ps
     - +29.4 / +29.4 ps (46 / 41)
   * - phase units, A / B
     - +29.6 / +33.8 ps
     - +31.4 / +25.0 ps (1 / 4)
   * - timebase
     - +34.1 ps
     - +22.4 ps (2)
   * - merge
     - +35.3 ps
     - +33.2 ps (2)
   * - accumulator loop, A / B (clock checks, next edge)
     - +45.4 / +46.0 ps
     - +56.8 / +34.3 ps

392 endpoints lie below 40 ps at SS, none at TT or FF. Single units moved by up to 12 ps each way (the timebase and band B's loop down, the Farrow units and band A's loop up), the spread between layouts of one netlist that the plan expects, and every unit stays above the grade plan's triggers (10 ps, 20 ps for the loop). Every worst path lies inside its unit with under 6 ps of wire. The hold census at SS, TT and FF is led by scan inputs, as in release 3.0.

The spare check on the final DEF:

::

    FIGURE spare_islands 40
    FIGURE spare_cells 760
    FIGURE spare_area_um2 99.7
    FIGURE spare_reach_flop_um 22.5
    FIGURE spare_reach_gates_min 14
    FIGURE registers 11199
    SPARES PASS: 40 islands, 760 cells

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` gave 29 passed checks and one failure, the faults check: ``fail clock_leaf_load: the command exited with 0 and did not print 'FAIL fclk_a skew'``. The fault adds load to ``clknet_leaf_3_fclk_a``, which in the new tree clocks capture flops of band A. 0.1 pF moved them from 76.4 to 126.8 ps, inside the spread of the other ``fclk_a`` registers, so the skew stayed at 62.0 ps and the clock check rightly passed. With 0.2 pF the leaf reaches 175.4 ps and the check fails (``FAIL fclk_a skew 100.5 ps above 80 ps``), so the fault now plants 0.2 pF (commit ebe6714). ``signoff run --only faults`` then passed 8 of 8, the new spare fault among them. Every own check passed in the same run, with the equivalence proofs and the scan shift simulation on 24 chains, and the record was written to ``runs/signoff.csv``.

Not run here: the release bars, which the release run applies (run 30).
