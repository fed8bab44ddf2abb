Run 19: release 2.0's layout timed at 727.3 ps
===============================================

The 1.375 GHz speed grade runs the core at 727.3 ps, 72.7 ps less than release 2.0's 800 ps. Before planning the grade we timed release 2.0's final layout with the functional constraints at the new period. Run 19 is release 2.0 rebuilt with 8 threads in an empty build folder at commit 34b1343. Its routed DEF equals run 17's byte for byte, so its figures are those of release 2.0.

``make grade-budget`` writes a copy of the functional constraints into the build folder with ``core_clk`` at 727.3 ps and the seven bounds of one core period (resets and crossings) at 727.3 ps too. Every other budget stays as it is: ports, uncertainty, OCV, the register files' 10% derate, scan flops and clock gates. It then times the final database with the sign-off run's parasitics at SS, TT and FF with the worst-path script, lists every endpoint that misses setup or hold, and classes them by unit and kind (``scripts/timing_budget.py``). Skew below is capture minus launch arrival with the common path's pessimism added back, so a negative figure takes slack away.

Setup at SS
-----------

955 endpoints miss, all on ``core_clk`` inside one unit's register-to-register paths, with a TNS of -21.97 ns. No endpoint misses at TT or FF, and no hold check misses at any corner.

.. list-table::
   :header-rows: 1

   * - unit
     - kind
     - endpoints
     - worst (ps)
     - depth
     - wire (ps)
     - skew, worst path / mean (ps)
   * - ``u_xover_a``
     - pair to group sum
     - 208
     - -54.4
     - 24
     - 2.9
     - -6.6 / -14.2
   * - ``u_xover_b``
     - pair to group sum
     - 192
     - -53.0
     - 14
     - 3.8
     - -7.5 / -12.4
   * - ``u_resampler_a`` Farrow units
     - window word to branch filter (``c2_1``)
     - 155
     - -52.7
     - 18
     - 3.0
     - -16.8 / -13.2
   * - ``u_resampler_a.u_phase``
     - position to offsets and fractions
     - 19
     - -48.9
     - 20
     - 3.6
     - -22.1 / -21.4
   * - ``u_resampler_b`` Farrow units
     - window word to branch filter
     - 170
     - -48.2
     - 18
     - 2.4
     - -12.3 / -13.5
   * - ``u_resampler_b.u_phase``
     - position to offsets and fractions
     - 18
     - -47.3
     - 18
     - 1.4
     - -12.6 / -18.0
   * - ``u_timebase``
     - working release point to ``arm_near``
     - 4
     - -47.0
     - 19
     - 2.5
     - -24.0 / -24.4
   * - ``u_mix``
     - weight to upper-band product
     - 185
     - -45.3
     - 18
     - 2.9
     - -15.9 / -18.7
   * - ``u_resampler_a.u_phase``
     - accumulator loop (increment to ``frac``)
     - 2
     - -19.3
     - 18
     - 3.5
     - -19.3 / -19.4
   * - ``u_merge``
     - crossover output to sum
     - 2
     - -11.5
     - 17
     - 4.4
     - -18.6 / -18.6

The phase units' 37 other endpoints are the offsets and fractions of the three later output positions (``frac`` plus a prepared offset, then the top bits) and the prepared quarter steps, which are formed from the configuration copy in one stage (``step_quarter``, -40.6 ps).

The kinds that the budget names, at their worst path whether or not they miss:

.. list-table::
   :header-rows: 1

   * - kind
     - SS
     - TT
     - FF
     - depth, wire and skew at SS
   * - crossover sums
     - -54.4
     - +168.1
     - above +269.9
     - 24 cells, 2.9 ps, -6.6 ps
   * - Farrow outputs
     - -52.7
     - +172.5
     - above +269.9
     - 18 cells, 3.0 ps, -16.8 ps
   * - accumulator loop
     - -19.3
     - +208.0
     - +330.5
     - 18 cells, 3.5 ps, -19.3 ps
   * - register-file reads (10% derate)
     - +32.8
     - +154.3
     - +220.5
     - 8 cells, 17.7 ps, -65.4 ps (delay B's valid bit into the mixer's look-ahead)
   * - register-file writes (10% derate)
     - +16.1
     - +229.3
     - +341.0
     - 16 cells, 2.0 ps, +12.4 ps (delay A's read address)
   * - output ports
     - +65.6
     - +151.6
     - +205.3
     - 4 cells, 7.3 ps
   * - configuration crossing (``ring_clk`` to ``core_clk``, bound 727.3 ps)
     - +499.1
     - +575.9
     - +615.8
     - 4 cells, 0.9 ps
   * - memory clock-gate enables
     - +245.7
     - +403.0
     - +485.8
     - 7 cells, 5.6 ps, -35.6 ps

At FF the crossover and Farrow paths are not among the 200 worst register paths that the script keeps, whose last is at +269.9 ps.

What it says
------------

- The misses are the long arithmetic stages, not the wires: every worst path has under 5 ps of wire, and depths of 14 to 24 cells. The crossover's worst stage adds three constant products, each a sum of shifted pairs, in one cycle (about 650 ps of logic at SS). The Farrow branch filters and the mixer's product stage are shallow in function but were mapped to small, slow adders, because synthesis saw an 800 ps clock.
- The worst misses are 54 ps, 7.5% of the new period. The clock tree takes 7 to 24 ps from them after CRPR, because launch and capture flops of one stage sit on different leaves of a 266 ps tree under 5% OCV.
- The accumulator loop misses by 19.3 ps at SS with 19.3 ps of skew against it: its increment and position registers sit on different leaves.
- The register-file reads keep 32.8 ps and the writes 16.1 ps. The memory clock-gate enables, the configuration crossing and the output ports keep hundreds of ps and need no change.
- Hold is met at every corner with the new period, as expected: no hold check depends on the period.

What was not checked: scan shift is at 100 MHz in both grades and was not timed again; the timing views and port budgets of the hand-off were not rebuilt at 727.3 ps.
