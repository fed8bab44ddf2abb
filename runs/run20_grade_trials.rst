Runs 20 and 21: trials of the 1.375 GHz grade
==============================================

Run 19 showed that release 2.0's layout misses setup at 727.3 ps by up to 54.4 ps, in long arithmetic stages that synthesis had mapped for 800 ps. Two trials then built the block at the new period, each from an uncommitted copy of commit 34b1343 in a build folder of its own, with the whole flow from synthesis and 8 layout threads. Neither landed any RTL or constraint. Their figures are trial figures: the project's worst-path script on the final database with the sign-off run's extraction (``scripts/worst_paths.tcl`` with an endpoint census, ``scripts/timing_budget.py``) and the clock checks, not sign-off runs.

- Run 20 (trial 1): release 2.0's RTL, with the functional constraints at 727.3 ps (the core clock and the seven bounds of one core period, as ``make grade-budget`` writes them). Synthesis therefore mapped for 727.3 ps.
- Run 21 (trial 2): trial 1, with synthesis mapping ``core_clk`` at 691 ps (5% inside the period, in the synthesis run only) and the crossover summing two tap products into each group sum instead of three (``PER_GROUP`` 2 in ``brc_xover``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (release 2.0 at 727.3 ps)
     - run 20
     - run 21
   * - synthesized cells
     - 55,604
     - 58,486
     - 60,271
   * - starting utilization (ceiling 56%)
     - 51.1%
     - 52.5%
     - 53.6%
   * - flow's setup estimate at SS: placement / clock tree / routing
     - -
     - -16.6 / +11.8 / +7.6 ps
     - +4.6 / +12.3 / +7.8 ps
   * - worst setup at SS, sign-off extraction
     - -54.4 ps (955 endpoints below 0)
     - +12.8 ps (809 endpoints below 40 ps)
     - +15.0 ps (413 endpoints below 40 ps)
   * - setup at TT / FF
     - met / met
     - met / met
     - +169.7 / +207.3 ps
   * - worst hold at FF
     - met
     - +1.7 ps
     - +7.9 ps
   * - router violations
     - 0
     - 0
     - 0
   * - density after routing
     - 55%
     - 57%
     - 57%
   * - ``core_clk`` insertion / skew at SS
     - 265.9 / 66.8 ps
     - 279.7 / 63.8 ps
     - 270.2 / 68.0 ps
   * - accumulator loop A / B at SS
     - -13.6 / +21.8 ps
     - +49.7 / +75.3 ps
     - +50.4 / +43.2 ps
   * - SLVT share
     - 0.06%
     - 0.43%
     - 0.01%
   * - placed instances (taps, fill and decap excluded)
     - 66,042
     - 69,266
     - 68,313

Endpoints below 40 ps at SS, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - run 20: endpoints, worst
     - run 21: endpoints, worst
   * - ``u_xover_a``, ``u_xover_b``
     - 183, +15.0 / 176, +12.8
     - 131, +18.4 / 134, +15.0
   * - Farrow units, band A / B
     - 164, +16.0 / 149, +16.0
     - 41, +24.9 / 56, +20.4
   * - ``u_mix``
     - 112, +17.3
     - 41, +21.6
   * - phase units and loop
     - 21, +28.2
     - 8, +21.7 (band B's residue carry into ``frac``)
   * - ``u_timebase``
     - 3, +23.1
     - 2, +26.3
   * - ``u_merge``
     - 1, +38.7
     - none

Run 20's worst path was a 16-bit pair sum of the crossover, mapped as a ripple adder of 19 cells:

::

    slow max 12.8 u_xover_b.words[2][32]$_DFF_P_/QN -> u_xover_b.pair[3][1][15]$_DFF_P_/D

Run 21's was a group sum of two tap products, 20 cells deep with 9 ps of skew against it:

::

    u_xover_b   core_clk register   134   15.0   4.10   20   3.1   -9.0   -11.2
                worst: u_xover_b.pair[1][4][9]$_DFF_P_/QN -> u_xover_b.group_sum[1][2][30]$_DFF_P_/D

What they show
--------------

Synthesis at the grade's period alone closes setup with the present stages, at 5% more cells. The mapping margin and the crossover's smaller groups add 2 to 5 ps on the worst stages and halve the endpoints below 40 ps, at another 3% of cells. The figures of the two trials differ by up to 30 ps on single paths that did not change (band B's loop, +75.3 and +43.2 ps), which is the spread between layouts that the plan's margin has to cover.

Found on the way
----------------

The clock checks' loop check took its one-cycle window from a fixed 800 ps. On run 21 at FF the loop's required time was 797.4 ps, and the check failed although the loop was timed to the very next edge:

::

    FAIL band b: loop required time 797.4 ps is not one core cycle

The check now takes the window from the clock's period (0.9 to 1.9 periods). It passes on run 21 and on release 2.0's layout (run 19) with the same slack figures as before.

Not checked: the trials had no sign-off run, no power or drop analysis, no scan shift simulation and no equivalence check, and their lane figures were not measured. The power of trial 2 at the grade's workload is in the plan's power section.
