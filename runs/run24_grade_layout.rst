Runs 24 and 25: the 1.375 GHz layout
====================================

Runs 24 and 25 build release 3.0 on main from synthesis on: the functional constraints with ``core_clk`` at 727.3 ps and the seven one-period bounds following it (commit 25684b5), and synthesis mapping ``core_clk`` at 691 ps from a copy of those constraints (commit 8f0a5ec). The RTL is release 2.0's. Both ran with 8 layout threads and 10 sign-off jobs in the build folder of this machine.

Run 24
------

Synthesis gave 60,401 cells (60,392 by the sign-off's count), and placement +9.7 ps at SS against trial 4's +4.8 ps. The route was clean (no overflow, 0 DRC) at +8.0 ps by the flow's estimate. ``make grade-budget GRADE_SLACK=40`` on the routed layout with the sign-off run's extraction found every unit above its trigger: the crossover sums +16.5 ps, the Farrow units +17.4 ps, the mixer +20.6 ps, the accumulator loop +57.9 ps, 386 endpoints below 40 ps and none failing at SS, TT or FF.

``make signoff`` then failed on four things, none of them timing:

::

    FAIL  rebuilt      1 of 7 items passed, 1 s
    power error: power.workload is plusargs, or one of the bench's runs: test=workload, ...
    FAIL utilization 54.1% outside 52.0 +/- 2.0
    FAIL clock gate of u_snapshot.u_ram1.u_macro/wclk lies 14.1 um from the macro's pin edge
    FAIL clock gate of u_snapshot.u_ram1.u_macro/rclk lies 14.1 um from the macro's pin edge

- The committed views were release 2.0's, as expected before ``make views-commit``. The LEF abstract was equal.
- The power workload ``test=grade`` names no run of the bench, and the sign-off reads a run that is not in the list only when it is written as plusargs. It is now ``+test=grade``. On trial 4's layout this run gave the same 103.59 mW as ``cases,grade``, with ``core_clk`` read at 0.72727 ns.
- The floorplan check held the placed utilization to 52 +/- 2%, which releases 1.0 to 2.0 met. The grade's faster mapping starts at 53.4% and places at 54.1%, which the plan expected against the 56% ceiling. The outline is fixed, so the check now holds the placed utilization between 50% and the settings' ceiling of 56%, as the floorplan stage's guard and the final layout's check already did. It fails with the ceiling set to 54%.
- Snapshot RAM 1's two gates were put by their pins and then moved 8 um away by legalization, which the denser placement around the snapshot macros forced. The gates are now put on a legal site of the nearest free row and held there (FIRM), so that legalization moves their neighbours instead. Each snapshot RAM's two gates have pins within a row of each other, so the second takes the next free row.

The hold check passed at +0.9 ps at FF, on ``scan_in[17]`` into the first flop of its chain in the functional mode, whose clock arrives 34 ps after the mean.

Run 25
------

Run 25 is run 24 redone from placement with the gates held. Placement read +9.6 ps, the tree +12.5 ps and routing +7.6 ps by the flow's estimate, with 0 overflow and 0 DRC. The floorplan check passed with all 12 gates by their pins. ``make record`` gave::

    PASS  slack        45 of 45 items passed, 346 s
    PASS  power        6 of 6 items passed, 1129 s
    PASS  ir           2 of 2 items passed, 1255 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 116 s
    SIGNOFF PASS loughrea_brc: 30 passed; not applicable: frozen, antenna, levels, record

The census of the sign-off extraction at 727.3 ps (``make grade-budget GRADE_SLACK=40``):

.. list-table::
   :header-rows: 1

   * - unit at SS
     - endpoints below 40 ps
     - worst setup slack
     - plan's trigger
   * - crossover A / B
     - 156 / 103
     - +13.8 / +21.4 ps
     - 10 ps
   * - mixer
     - 25
     - +23.0 ps
     - 10 ps
   * - Farrow units, band A / B
     - 19 / 20
     - +23.5 / +25.9 ps
     - 10 ps
   * - phase units (output positions), A / B
     - 5 / 1
     - +29.6 / +33.8 ps
     - 10 ps
   * - timebase arming flag
     - 3
     - +34.1 ps
     - 10 ps
   * - merge
     - 1
     - +35.3 ps
     - 10 ps
   * - accumulator loop, A / B (clock checks, next edge)
     - 0
     - +45.4 / +46.0 ps
     - 20 ps

No unit fell below its trigger, so no fallback of the plan was taken: no SLVT cone, no new stage and no RTL change. SLVT stays at 0.01% of instances, from the flow's own repair. The worst hold at FF is +6.7 ps, on ``scan_in[16]`` into ``u_xover_a`` in the functional mode; every register-to-register hold path keeps at least 8.6 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 18, 800 ps)
     - trial 4 (run 23, 727.3 ps)
     - run 25 (727.3 ps)
   * - setup at SS / TT / FF (sign-off)
     - +18.4 / +230.7 / +268.8 ps
     - +13.8 ps at SS (own script)
     - +13.9 / +162.9 / +197.0 ps
   * - hold at FF (sign-off)
     - +8.5 ps
     - +4.6 ps (own script)
     - +6.7 ps
   * - endpoints below 40 ps at SS
     - not counted
     - 305
     - 333
   * - ``core_clk`` insertion / skew at SS
     - 265.9 / 66.8 ps
     - 271.3 / 68.8 ps
     - 270.5 / 64.2 ps
   * - accumulator loop A / B at SS
     - +59.1 / +94.5 ps (800 ps)
     - +59.4 / +60.0 ps
     - +45.4 / +46.0 ps
   * - power (TT)
     - 93.52 mW (5.0 GS/s workload)
     - 103.59 mW (grade)
     - 103.43 mW (grade)
   * - static drop, worst rail
     - 1.44%
     - not run
     - 1.60%
   * - synthesized cells, starting / placed utilization
     - 55,604, 51.1%
     - 60,392, 53.4%
     - 60,392, 53.4% / 54.1%
   * - placed cells without fill, decap and taps
     - 66,033
     - not counted
     - 68,805
   * - SLVT share
     - 0.06%
     - 0.00%
     - 0.01%

The loop lost 14 ps against trial 4 with the same netlist, inside the 32 ps that the trials showed between layouts, and keeps more than twice its trigger. The same layout timed at 800 ps (``make grade-budget GRADE_PERIOD=800``, the 5.0 GS/s configuration) keeps +89.2 ps of setup at SS, with no endpoint below 40 ps.

Not run in these runs: the supply feed cases other than the signed-off bumps (run on run 25's layout afterwards, ``runs/supply_feed.rst``), and power with the delays at 2 or more, which no run of the locked bench sets at the grade's rates.
