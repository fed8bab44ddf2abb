Runs 20 to 23: trials of the 1.375 GHz grade
=============================================

Run 19 showed that release 2.0's layout misses setup at 727.3 ps by up to 54.4 ps, in long arithmetic stages that synthesis had mapped for 800 ps. Four trials then built the block at the new period, each from an uncommitted copy of commit 34b1343 in a build folder of its own, with the whole flow from synthesis and 8 layout threads. Neither landed any RTL or constraint. Their figures are trial figures: the project's worst-path script on the final database with the sign-off run's extraction (``scripts/worst_paths.tcl`` with an endpoint census, ``scripts/timing_budget.py``) and the clock checks, not sign-off runs.

- Run 20 (trial 1): release 2.0's RTL, with the functional constraints at 727.3 ps (the core clock and the seven bounds of one core period, as ``make grade-budget`` writes them). Synthesis therefore mapped for 727.3 ps.
- Run 21 (trial 2): trial 1, with synthesis mapping ``core_clk`` at 691 ps (5% inside the period, in the synthesis run only) and the crossover summing two tap products into each group sum instead of three (``PER_GROUP`` 2 in ``brc_xover``).
- Run 22 (trial 3): trial 1 with the regrouped crossover alone, to separate its effect from the mapping margin's, as the plan's review asked (G1).
- Run 23 (trial 4): trial 1 with the mapping margin alone. This is the plan for release 3.0.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (release 2.0 at 727.3 ps)
     - run 20
     - run 21
     - run 22
     - run 23
   * - synthesized cells
     - 55,604
     - 58,486
     - 60,271
     - 58,296
     - 60,392
   * - starting utilization (ceiling 56%)
     - 51.1%
     - 52.5%
     - 53.6%
     - 52.8%
     - 53.4%
   * - flow's setup estimate at SS: placement / clock tree / routing
     - -
     - -16.6 / +11.8 / +7.6 ps
     - +4.6 / +12.3 / +7.8 ps
     - -19.3 / +12.1 / +7.6 ps
     - +4.8 / +12.8 / +8.3 ps
   * - worst setup at SS, sign-off extraction
     - -54.4 ps (955 endpoints below 0)
     - +12.8 ps (809 below 40 ps)
     - +15.0 ps (413 below 40 ps)
     - +12.5 ps (719 below 40 ps)
     - +13.8 ps (305 below 40 ps)
   * - setup at TT / FF
     - met / met
     - met / met
     - +169.7 / +207.3 ps
     - not run / met
     - +167.1 ps / met
   * - worst hold at FF
     - met
     - +1.7 ps
     - +7.9 ps
     - +7.0 ps
     - +4.6 ps
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - density after routing
     - 55%
     - 57%
     - 57%
     - 57%
     - 57%
   * - ``core_clk`` insertion / skew at SS
     - 265.9 / 66.8 ps
     - 279.7 / 63.8 ps
     - 270.2 / 68.0 ps
     - 285.6 / 69.5 ps
     - 271.3 / 68.8 ps
   * - accumulator loop A / B at SS
     - -13.6 / +21.8 ps
     - +49.7 / +75.3 ps
     - +50.4 / +43.2 ps
     - +61.4 / +47.5 ps
     - +59.4 / +60.0 ps
   * - SLVT share
     - 0.06%
     - 0.43%
     - 0.01%
     - 0.43%
     - 0.00%
   * - placed instances (taps, fill and decap excluded)
     - 66,042
     - 69,266
     - 68,313
     - 67,840
     - 69,304

Endpoints below 40 ps at SS, by unit (count, worst):

.. list-table::
   :header-rows: 1

   * - unit
     - run 20
     - run 21
     - run 22
     - run 23
   * - ``u_xover_a`` / ``u_xover_b``
     - 183, +15.0 / 176, +12.8
     - 131, +18.4 / 134, +15.0
     - 146, +15.2 / 189, +12.5
     - 129, +13.8 / 75, +15.8
   * - Farrow units, band A / B
     - 164, +16.0 / 149, +16.0
     - 41, +24.9 / 56, +20.4
     - 135, +16.9 / 137, +19.8
     - 30, +30.9 / 48, +30.2
   * - ``u_mix``
     - 112, +17.3
     - 41, +21.6
     - 88, +17.3
     - 18, +28.9
   * - phase units and loop
     - 21, +28.2
     - 8, +21.7 (band B's residue carry into ``frac``)
     - 21, +21.3
     - 2, +32.4
   * - ``u_timebase``
     - 3, +23.1
     - 2, +26.3
     - 3, +31.6
     - 3, +21.7
   * - ``u_merge``
     - 1, +38.7
     - none
     - none
     - none

The crossover's own registers, worst slack by kind of endpoint (group sums, pair sums):

.. list-table::
   :header-rows: 1

   * - run
     - group sums A / B
     - pair sums A / B
   * - 20 (three taps a group)
     - +15.0 / +13.5
     - +17.4 / +12.8
   * - 22 (two taps a group)
     - +15.2 / +16.1
     - +21.9 / +12.5
   * - 21 (two taps a group, margin)
     - +18.4 / +15.0
     - +23.5 / +31.7

Run 20's worst path was a 16-bit pair sum of the crossover, mapped as a ripple adder of 19 cells:

::

    slow max 12.8 u_xover_b.words[2][32]$_DFF_P_/QN -> u_xover_b.pair[3][1][15]$_DFF_P_/D

Run 21's was a group sum of two tap products, 20 cells deep with 9 ps of skew against it:

::

    u_xover_b   core_clk register   134   15.0   4.10   20   3.1   -9.0   -11.2
                worst: u_xover_b.pair[1][4][9]$_DFF_P_/QN -> u_xover_b.group_sum[1][2][30]$_DFF_P_/D

Run 23's was a group sum of three tap products, 21 cells deep with 22.6 ps of skew against it:

::

    crossover sums   13.8   21   3.6  -22.6  u_xover_a.pair[1][5][7]$_DFF_P_/QN -> u_xover_a.group_sum[1][1][28]$_DFF_P_/D

What they show
--------------

Synthesis at the grade's period alone closes setup with the present stages, at 5% more cells. The regrouped crossover moved its own group sums by no more than the layouts' spread (run 22 against run 20), because synthesis builds one carry-save tree for a stage's products and sums however the RTL groups them, so it is not worth its 256 registers. The mapping margin halves the endpoints below 40 ps or better (run 23 against run 20, 305 against 809) and lifts the Farrow units and the mixer by 12 to 14 ps, for 3% more cells, and it is the plan. The figures of one netlist differ by up to 30 ps on single paths between layouts (band B's loop, +75.3 and +43.2 ps in runs 20 and 21), which is the spread that the plan's margin and fallbacks have to cover. ``ring_clk``, which has no skew target, reached 80.0 ps of skew in run 23 (75.6 ps in release 2.0).

Found on the way
----------------

The clock checks' loop check took its one-cycle window from a fixed 800 ps. On run 21 at FF the loop's required time was 797.4 ps, and the check failed although the loop was timed to the very next edge:

::

    FAIL band b: loop required time 797.4 ps is not one core cycle

The check now takes the window from the clock's period (0.9 to 1.9 periods). It passes on run 21 and on release 2.0's layout (run 19) with the same slack figures as before. With a two-cycle path planted on the loop in a copy of run 21's constraints (``set_multicycle_path 2 -setup`` from and to ``u_resampler_*.u_phase.frac*``) it fails as it should:

::

    FAIL band a: loop required time 1597.0 ps is not one core cycle
    FAIL band b: loop required time 1590.0 ps is not one core cycle

Not checked: the trials had no whole sign-off run, no drop analysis, no scan shift simulation and no equivalence check, and their lane figures were not measured. Run 23's power at the grade's workload was estimated by the sign-off's power check alone, and is in the plan's power section.
