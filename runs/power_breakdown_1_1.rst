Power breakdown of release 1.1
==============================

Release 1.1's sign-off run (run 14, commit de3e770) put 119.19 mW on the bench's workload: the final netlist with its extracted parasitics at TT, the core clock at 800 ps, both bands running, both delays 0 and no snapshot requested. We split that figure with ``scripts/power_breakdown.py``, which reads the run's ``report.json``, ``power/instances.tsv``, the activity that the run annotated and the register files' Liberty views (``make power-breakdown`` runs it on a build's own sign-off output). The script fails on a missing figure, file, table header, activity or view entry. It failed once in this way while it was written, on a memory clock pin looked up by net name where the activity is kept by pin.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - mW
   * - ``power_mw``
     - 119.19
   * - ``macro_power_mw``
     - 67.71
   * - ``sequential_power_mw``
     - 25.10
   * - ``combinational_power_mw``
     - 19.50
   * - ``clock_power_mw``
     - 6.88
   * - ``internal_power_mw``
     - 75.38
   * - ``switching_power_mw``
     - 19.60
   * - ``leakage_power_mw``
     - 1.21

The instances sum to 96.19 mW. The other 23.00 mW is the specification's fixed figure for the drop analysis, 2 mW for each 32x46 and 3 mW for each other register file, which the sign-off command adds to the macros. The design cannot change that part.

Energy per clock edge
---------------------

The register files' views give each clock pin (``wclk``, ``rclk``) an internal power table of 1.345 for the rising and 1.345 for the falling transition, flat over slew, and no condition on the port's enable. The views state ``voltage_unit`` 1 V and ``capacitive_load_unit`` 1 pF, so the unit of energy is 1 pJ. A pin on the 1.25 GHz core clock therefore draws 2 x 1.345 pJ x 1.25 GHz = 3.36 mW, which is what the run shows, and the data and address pins draw 0.013 pJ an edge. These views are typical-only, so every figure below that rests on them is an estimate.

By unit and by kind
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - mW
     - of which
   * - ``u_snapshot``
     - 11.45
     - 11.28 in the three register files
   * - ``u_resampler_a``, ``u_resampler_b``
     - 11.25 each
     - 6.8 flip-flops, 3.4 other logic, 1.1 inverters
   * - ``u_ebuf_a``, ``u_ebuf_b``
     - 10.00, 9.79
     - 9.96, 9.76 in the register files
   * - ``u_delay_a``, ``u_delay_b``
     - 7.36, 7.37
     - 6.85 in the register file
   * - clock tree buffers
     - 6.88
     -
   * - ``u_xover_a``, ``u_xover_b``
     - 6.28, 6.05
     - 3.0 flip-flops, 2.4 and 2.1 other logic
   * - ``u_mix``
     - 3.38
     - 2.50 flip-flops
   * - repair and hold buffers at the top level
     - 2.49
     -
   * - the rest (merge, crossings, receivers, ring, timebase, port buffers)
     - 2.63
     -

By kind of cell: register files 44.71 mW, flip-flops 25.10, other logic 12.40, clock buffers 6.88, inverters 5.01, buffers and delay cells 2.08, the existing clock gates 0.003.

Memory clock pins
-----------------

The clock pins draw 43.48 of the register files' 44.71 mW. The last column is what each pin would draw with its clock passed only while its port's enable is 1, from the share of time the enable pin is high in the same workload.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - MHz
     - mW now
     - enable high
     - mW if gated
   * - delay lines, write (2)
     - ``core_clk``
     - 1250
     - 6.72
     - 1
     - 6.72
   * - delay lines, read (2)
     - ``core_clk``
     - 1250
     - 6.72
     - 0
     - 0
   * - elastic buffers A, read (2)
     - ``core_clk``
     - 1250
     - 6.72
     - 0.417
     - 2.80
   * - elastic buffers B, read (2)
     - ``core_clk``
     - 1250
     - 6.72
     - 0.388
     - 2.61
   * - elastic buffers A, write (2)
     - ``fclk_a``
     - 547.6
     - 2.95
     - 0.953
     - 2.81
   * - elastic buffers B, write (2)
     - ``fclk_b``
     - 509.8
     - 2.74
     - 0.952
     - 2.61
   * - snapshots, write (3)
     - ``core_clk``
     - 1250
     - 10.09
     - 0
     - 0
   * - snapshots, read (3)
     - ``ring_clk``
     - 100.1
     - 0.81
     - 0
     - 0
   * - all 18
     -
     -
     - 43.48
     -
     - 17.56

Ranking
-------

What the design can change, largest first:

1. Snapshot write clocks, 10.1 mW, idle unless a snapshot is requested.
2. Elastic-buffer read clocks, 8.0 mW of 13.45, because the reader takes a word in only about 4r / 8 of the cycles.
3. Delay-line read clocks, 6.7 mW, idle while the delay is 0 or 1 and the line is bypassed. The writes must go on, so that a new delay reads its history at once.
4. Snapshot read clocks, 0.8 mW.
5. Elastic-buffer write clocks, 0.3 mW, since the writers run on almost every forwarded-clock cycle.
6. Data-path flip-flops (25.1 mW), the inverters behind the scan flops' inverting outputs (5.0 mW) and the clock tree (6.9 mW). The data path loads on every cycle, so there is nothing to gate in normal operation, and the other two would reopen the timing of the whole core.

Items 1 to 4 add up to 25.6 mW at the workload, more than the 12.2 mW that the goal of 107.0 mW needs. The plan (``doc/plan.rst``, clock trees and power) takes them and leaves the rest.
