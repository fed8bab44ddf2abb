Faults in the own checks
========================

The sign-off command's faults check had nothing to judge, because the configuration listed no fault, and nothing showed that each of the project's own checks fails on a bad input. We listed seven faults under ``# FAULTS`` in the sign-off configuration: one for each own check and one for the floorplan stage's utilization guard. Each is a bad design or a bad built file of the kind that a real failure would give, planted in a copy of the project and its build. The checks themselves were not changed.

The build was run 11, the rebuild with the fixed outline at commit 871db28, whose whole sign-off run gave PASS, with that run's parasitics.

.. list-table::
   :header-rows: 1

   * - fault
     - check (command)
     - what is planted
     - message seen
   * - ``lane_net_load``
     - lane skew (``make lane-skew``)
     - 100 fF more on the pin net of ``adc_a_data[37]`` (band A, lane 3) in the SS and FF parasitics
     - ``FAIL slow band a lane 3: bit spread 61.1 ps``
   * - ``clock_leaf_load``
     - clock checks (``make clock-checks``)
     - 100 fF more on the leaf net ``clknet_leaf_3_fclk_a``, which clocks capture flops of lane 3
     - ``FAIL fclk_a skew 94.1 ps above 80 ps``
   * - ``delay_reset_max``
     - latency (``make latency``)
     - RTL patch: ``DELAY_A`` resets to 64 instead of 0
     - ``FIGURE latency_read_to_pins_a_cycles 91``, then ``LATENCY FAIL: above 40 core cycles``
   * - ``delay_age_no_reset``
     - four-state outputs (``make xcheck``)
     - RTL patch: the age counter of the alignment delay has no reset
     - ``XCHECK FAIL: 3540 unknown control outputs`` (RTL run, ``out_valid`` unknown from 233 ns)
   * - ``macro_off_grid``
     - floorplan check (``make floorplan-check``)
     - ``u_delay_a.u_ram.u_macro`` moved 1.0 um west in the placed DEF, off the 0.432 um grid
     - ``FAIL u_delay_a.u_ram.u_macro: a row at y 77.760 enters its 2.0 um halo``
   * - ``scan_link_cut``
     - scan shift (``make scan-sim``)
     - the scan input of the last flop of chain 3 tied low in the final netlist
     - ``chain  3 core_clk length  495 inversions 1: 125 wrong, 0 unknown of 256 bits``, then ``SCAN SHIFT FAIL``
   * - ``netlist_over_ceiling``
     - floorplan guard (the floorplan stage)
     - every cell of the synthesized netlist two drive strengths larger where the kit has them (41,245 cells, 1,427.7 um2 more)
     - ``Error: the netlist needs 57.9% of the fixed core, above the 56.0% ceiling``

Without the faults every command passed in its copy: ``LANE SKEW PASS``, ``CLOCK CHECKS PASS (0 failures)`` at both corners, ``LATENCY PASS``, ``XCHECK PASS`` on the RTL and on the final netlist, ``floorplan check passed`` and ``SCAN SHIFT PASS: 24 chains``. For the guard, make found the floorplan current and ran nothing, so its pass on the signed-off netlist is the floorplan log's ``starting utilization 51.1% of the fixed core (ceiling 56.0%)``.

Parasitics for the copies
-------------------------

The first faults run passed five items of seven. Lane skew and the clock checks failed on the clean copy, because the copy held no parasitics:

::

    error lane_net_load: the command fails without the fault: Error: lane_skew.tcl, 19 STA-1640
    [ERROR STA-1640] cannot read .../build/signoff/loughrea_brc/parasitics/SS.spef: No such file or directory

The sign-off command leaves the contents of its own output folders out of the copies in which it plants faults, even where a fault names the file under ``needs``. The own checks first read a copy of the sign-off run's parasitics in ``build/parasitics``, which a whole sign-off run would have read from the previous layout. They now read the flow's own extraction, ``build/pnr/6_final.spef`` (``make extract``), made before sign-off with the open extractor and the rules that sign-off uses; ``make parasitics`` checks after each sign-off run that it equals that run's SS and FF files line for line, the date aside.

Run
---

``signoff run signoff/loughrea_brc.toml --only faults -j 4 --out build/signoff/faults`` took 78 s of wall time, and 77 s when repeated after the parasitics copy moved into ``make checks``:

::

    PASS  faults       7 of 7 items passed, 77 s
            pass delay_age_no_reset: the command exited with 2 and printed 'XCHECK FAIL'
            pass macro_off_grid: the command exited with 2 and printed 'u_delay_a.u_ram.u_macro: a row at y'
            pass clock_leaf_load: the command exited with 2 and printed 'FAIL fclk_a skew'
            pass delay_reset_max: the command exited with 2 and printed 'LATENCY FAIL: above 40 core cycles'
            pass scan_link_cut: the command exited with 2 and printed 'SCAN SHIFT FAIL'
            pass netlist_over_ceiling: the command exited with 2 and printed 'above the 56.0% ceiling'
            pass lane_net_load: the command exited with 2 and printed 'band a lane 3: bit spread'

Times of each command, taken from its log files, with four running at once:

.. list-table::
   :header-rows: 1

   * - fault
     - clean copy (s)
     - with the fault, build included (s)
   * - ``lane_net_load``
     - 25
     - 34
   * - ``clock_leaf_load``
     - 25
     - 17
   * - ``delay_reset_max``
     - 22
     - 21
   * - ``delay_age_no_reset``
     - 7
     - 2
   * - ``macro_off_grid``
     - 8
     - 8
   * - ``scan_link_cut``
     - 8
     - 6
   * - ``netlist_over_ceiling``
     - 0
     - 4

A whole run with the release bars on the same build (``signoff run signoff/loughrea_brc.toml --release -j 4 --out build/signoff/faults_release``) took 46 min 37 s and gave ``SIGNOFF PASS loughrea_brc: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with ``PASS  faults       7 of 7 items passed, 52 s``. Its faults check read the parasitics copy taken from run 11's own sign-off run, which belongs to the same layout.

No fault is marked ``release``, because none takes more than 40 s. Every check already printed a failure line that names what failed, so no message was changed.

After the views were added, ``make lane-skew`` wrote its table through ``tee``, which dropped the script's exit status. The faults check caught it on the next run (``lane_net_load``: "the command exited with 0 and printed 'band a lane 3: bit spread'", with ``LANE SKEW FAIL`` in the log). The target now writes the table to a file, prints it and exits with the script's status, and the faults check passed 7 of 7 again (81 s) on the layout with the denser M9 grid.
