Run 11: hand-off views
======================

The views for chip integration were built by ``make views`` at commit 5a2ad28 on the layout of run 11, the rebuild at commit 871db28 whose whole sign-off run passed. The command was ``make -o build/pnr/6_final.gds views THREADS=4 SIDE_THREADS=4``, and ``make -n`` showed beforehand that no synthesis or layout stage would run. It took 2 min 30 s. Every view is written from ``build/pnr/6_final.odb`` with the parasitics files of that sign-off run (``build/signoff/loughrea_brc/parasitics/SS.spef`` and ``FF.spef``), so the views are timed on the same extraction as sign-off. A second run from empty view folders gave every committed view again to the byte.

Views
-----

.. list-table::
   :header-rows: 1

   * - file in ``build/views/``
     - bytes
     - contents
   * - ``loughrea_brc.odb``
     - 123,405,776
     - the routed database, a copy of ``6_final.odb``
   * - ``loughrea_brc.def``
     - 68,504,482
     - DEF of the routed database
   * - ``loughrea_brc.gds``
     - 77,927,898
     - a copy of the signed-off GDS, in which the register-file macros are empty cells
   * - ``loughrea_brc.lef``
     - 51,049
     - abstract of 174.528 x 127.44 um: 307 signal pins where they are placed (M4 on the west and east edges, M5 on the north and south edges), VDD and VSS each on 16 M9 straps 2 um wide and on 20 and 21 M8 straps, M1 to M7 obstructed over the whole block, nothing else obstructed
   * - ``loughrea_brc.SS.lib``, ``loughrea_brc.FF.lib``
     - 749,570 and 756,417
     - functional-mode models: 218 setup and 214 hold timing groups at the inputs, 59 outputs with clock-to-output arcs, clock-tree latency, pulse width and period of the four clocks
   * - ``loughrea_brc.shift.SS.lib``, ``loughrea_brc.shift.FF.lib``
     - 806,520 and 815,695
     - shift-mode models, with the arcs of the 24 scan outputs as well
   * - ``loughrea_brc.v``
     - 13,789,410
     - netlist without the 71,389 fill and tap cells
   * - ``loughrea_brc.SS.spef``, ``loughrea_brc.FF.spef``
     - 82,914,630 each
     - the sign-off run's parasitics files, copied unchanged. They are the same file, because the kit has one set of RC rules for both corners.
   * - ``loughrea_brc.func.SS.sdc``, ``.func.FF.sdc``, ``.shift.SS.sdc``, ``.shift.FF.sdc``
     - 98,940, 98,918, 98,872 and 98,862
     - plain constraints of each mode at each corner
   * - ``handoff_sdc.txt``, ``views_timing.txt``, ``lane_skew.txt``, ``reset_latency.txt``
     - 2,981, 2,238, 1,620 and 708
     - the reports below

Each Liberty model is written in a session with one corner and one mode loaded, from the plain constraints of that corner and mode without their ``set_driving_cell`` lines. The LEF abstract, the Liberty files at SS and FF of the functional mode and the four constraint files are committed in ``views/`` and listed under ``[[rebuilt]]`` in the sign-off configuration. Each begins with a line that names its generator, and the writers' own banner line, which names the router, is dropped. The target fails if any text view still names the router, which was seen once on a DEF given that line back.

The scripts' own lines from the run's logs:

::

    views: 16 M9 straps of VDD                                              (views_func_SS.log)
    views: 20 M8 straps of VDD
    views: 21 M8 straps of VSS
    handoff: 238 port delays resolved, 48 from the reference pin's arrival alone   (handoff_plain_func_SS.log)
    handoff: 602 port delays resolved, 0 from the reference pin's arrival alone    (handoff_plain_shift_SS.log)
    views: 307 signal pins in the LEF abstract, 307 in the Liberty model    (views_check_*.log)
    HANDOFF SDC PASS
    VIEWS TIMING PASS
    LANE SKEW PASS

The writers printed two warnings. The timing-model writer warned in both functional sessions that it leaves out exceptions with ``-through`` or ``-to`` and that the model may then be too tight. These are the crossing bounds between clocks, and no port was seen to depend on them below. When the functional models were read back, the timer warned that the 24 scan outputs have no timing arcs. That is expected, since the scan outputs are held low in functional mode; the shift models carry their arcs. The repeated-reset simulation printed one warning of its own, that ``brc_pkg`` has no time unit. The log lines are kept in the Tools document, section Log excerpts.

Stand-alone constraints
-----------------------

The project's constraints source Tcl procedures of the sign-off installation, and take the budgets of the ports on ``core_clk`` and ``ring_clk`` and of the scan ports, and of every port in shift mode, from the clock arrival at a register near the mean (``at_mean_arrival``). ``scripts/handoff_sdc.tcl`` writes them without those procedures in three sessions of the router's timer on the final database with the sign-off parasitics. The first reads the project's constraints and records every port's worst setup and hold slack. The second reads the constraints as the timer holds them with the reference pins taken out, and shifts each of those port delays by the change in its port's worst slack. The third reads the result in a fresh session and records the slacks again, which ``scripts/handoff_compare.py`` compares with the first.

The resolved budgets differ by corner, because the reference registers' clock arrival does (core_clk at 184.6 ps early and 214.8 ps late at SS, 108.1 and 124.6 ps at FF). An output's budget also carries the clock-reconvergence credit of its own worst path, so it is written per port. For example, the project's 360 ps on ``out_data[0]`` becomes 170.0 ps at SS and 249.0 ps at FF, counted from the clock at the port. One plain file per mode can't hold both corners, so there are four, one per mode and corner. In functional mode the scan outputs have no timed path, and their 48 delays take the reference pin's arrival alone.

Each file was read back with no error and no warning. Every path group and every port gives the same worst slack as the project's own constraints (550 port slacks in functional mode and 602 in shift at each corner, largest difference 0.0005 ps, from the four-digit numbers):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - path group
     - setup, project's constraints
     - setup, hand-off
     - hold, project's constraints
     - hold, hand-off
   * - func, SS
     - core_clk
     - +15.27
     - +15.27
     - +24.77
     - +24.77
   * - func, SS
     - fclk_a
     - +313.04
     - +313.04
     - +31.79
     - +31.79
   * - func, SS
     - fclk_b
     - +311.60
     - +311.60
     - +33.36
     - +33.36
   * - func, SS
     - ring_clk
     - +4549.02
     - +4549.02
     - +26.20
     - +26.20
   * - func, SS
     - path delay
     - +427.59
     - +427.59
     - --
     - --
   * - func, SS
     - asynchronous
     - +710.73
     - +710.73
     - --
     - --
   * - func, FF
     - core_clk
     - +266.81
     - +266.81
     - +7.61
     - +7.61
   * - func, FF
     - fclk_a
     - +311.10
     - +311.10
     - +8.91
     - +8.91
   * - func, FF
     - fclk_b
     - +310.85
     - +310.85
     - +9.76
     - +9.76
   * - func, FF
     - ring_clk
     - +4676.56
     - +4676.56
     - +9.16
     - +9.16
   * - func, FF
     - path delay
     - +621.53
     - +621.53
     - --
     - --
   * - func, FF
     - asynchronous
     - +757.81
     - +757.81
     - --
     - --
   * - shift, SS
     - core_clk
     - +7362.97
     - +7362.97
     - +24.77
     - +24.77
   * - shift, SS
     - fclk_a
     - +7683.88
     - +7683.88
     - +31.79
     - +31.79
   * - shift, SS
     - fclk_b
     - +7683.96
     - +7683.96
     - +33.36
     - +33.36
   * - shift, SS
     - ring_clk
     - +7026.83
     - +7026.83
     - +26.20
     - +26.20
   * - shift, SS
     - asynchronous
     - +7767.66
     - +7767.66
     - +961.41
     - +961.41
   * - shift, FF
     - core_clk
     - +7662.53
     - +7662.53
     - +7.61
     - +7.61
   * - shift, FF
     - fclk_a
     - +7818.02
     - +7818.02
     - +8.91
     - +8.91
   * - shift, FF
     - fclk_b
     - +7818.91
     - +7818.91
     - +9.76
     - +9.76
   * - shift, FF
     - ring_clk
     - +7428.29
     - +7428.29
     - +9.16
     - +9.16
   * - shift, FF
     - asynchronous
     - +7784.54
     - +7784.54
     - +970.03
     - +970.03

Sign-off's own timing gave +15.4 ps of setup and +7.6 ps of hold. The router's timer reads the same parasitics files 0.1 ps lower in setup. The check was seen to fail once: with one output delay changed (``out_data[0]`` at 300 ps) and a line naming a port that does not exist added to the SS file, the comparison listed both and failed.

Views that load together
------------------------

``scripts/wrapper_netlist.py`` writes a wrapper module with every port of the block on a port of its own, wired straight to the block's pin. ``scripts/views_check.tcl`` reads the kit's technology LEF and the block's LEF abstract, the block's Liberty model of one mode and corner, the kit's buffer library for the port drivers and the macros' views for the derate lines, links the wrapper, and checks that the LEF abstract and the Liberty model have the same pins with the same directions (307 in each). It then times the wrapper with the plain constraints of that mode and corner, as written, and ``scripts/views_compare.py`` compares each port's worst slack with the block's own timing from the first session above. A port that has a timed path in the block and none in the model would be listed as a missing arc. Each port may differ by up to 10 ps. Slacks are in ps.

Low-band ADC inputs against fclk_a at the pins:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - setup, block
     - setup, model
     - hold, block
     - hold, model
     - largest difference at a port
   * - SS
     - 89
     - +313.0
     - +313.1
     - +281.9
     - +281.7
     - 0.33
   * - FF
     - 89
     - +311.1
     - +311.1
     - +300.8
     - +300.7
     - 0.20

Upper-band ADC inputs against fclk_b at the pins:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - setup, block
     - setup, model
     - hold, block
     - hold, model
     - largest difference at a port
   * - SS
     - 89
     - +311.6
     - +311.6
     - +284.1
     - +284.0
     - 0.20
   * - FF
     - 89
     - +310.8
     - +310.8
     - +301.4
     - +301.4
     - 0.11

Outputs (out_data, out_valid, out_marker) against core_clk:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - setup, block
     - setup, model
     - hold, block
     - hold, model
     - largest difference at a port
   * - SS
     - 50
     - +116.7
     - +115.4
     - +66.5
     - +67.0
     - 1.25
   * - FF
     - 50
     - +266.8
     - +266.1
     - +24.7
     - +25.2
     - 0.80

timebase_sync against core_clk:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - setup, block
     - setup, model
     - hold, block
     - hold, model
     - largest difference at a port
   * - SS
     - 1
     - +306.2
     - +306.8
     - +43.8
     - +43.1
     - 0.77
   * - FF
     - 1
     - +378.6
     - +379.1
     - +11.6
     - +11.0
     - 0.58

Ring inputs (ring_in_data, ring_in_valid, ring_id) against ring_clk:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - setup, block
     - setup, model
     - hold, block
     - hold, model
     - largest difference at a port
   * - SS
     - 11
     - +4549.0
     - +4549.9
     - +55.0
     - +53.7
     - 1.26
   * - FF
     - 11
     - +4676.6
     - +4677.5
     - +15.5
     - +14.2
     - 1.25

Ring outputs (ring_out_data, ring_out_valid) against ring_clk:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - setup, block
     - setup, model
     - hold, block
     - hold, model
     - largest difference at a port
   * - SS
     - 9
     - +4563.7
     - +4562.2
     - +98.3
     - +99.3
     - 1.58
   * - FF
     - 9
     - +4687.8
     - +4686.4
     - +44.3
     - +45.3
     - 1.48

Scan inputs in shift mode, each against its chain's clock:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - setup, block
     - setup, model
     - hold, block
     - hold, model
     - largest difference at a port
   * - SS
     - 24
     - +7661.4
     - +7661.1
     - +1036.3
     - +1037.3
     - 4.96
   * - FF
     - 24
     - +7728.2
     - +7728.1
     - +1012.7
     - +1012.7
     - 3.99

Scan outputs in shift mode, each against its chain's clock:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - setup, block
     - setup, model
     - hold, block
     - hold, model
     - largest difference at a port
   * - SS
     - 24
     - +7593.0
     - +7591.9
     - +84.8
     - +85.3
     - 1.40
   * - FF
     - 24
     - +7709.2
     - +7707.8
     - +36.0
     - +36.4
     - 1.36

No view failed to load and no arc was missing. The functional models have no scan-output arcs, so the scan ports were timed with the shift models. The largest difference, 4.96 ps at ``scan_in[1]`` at SS, moves setup and hold by the same amount, as if the data reached the first flop later in the model. Its cause was not traced. The comparison was seen to fail on a model with one of the timing groups of ``out_marker`` deleted (hold 102.9 ps in the block, 120.9 ps in the model), and on a port without arcs.

The constraints' 5% derates were applied to the model as well. The result agrees with the block's flat timing within the figures above, so the chip should time the model with the same 5% derates.

Reports for integration
-----------------------

``make views`` runs the lane-skew check with the sign-off parasitics and the testbench's repeated-reset run, and copies both tables into ``build/views/``. ``runs/excerpts/lane_skew_run11.txt`` has every lane at SS and FF. Each lane stays within 49.2 ps of its clock and 14.6 ps of bit spread, as on run 9. ``runs/excerpts/reset_latency_run11.txt`` has all nine starts of the repeated-reset run. The testbench now prints each start, and ``scripts/reset_latency.sh`` fails unless all nine are read. The ADC marker reaches the output marker 49 core cycles later at every start, whatever the release cycle and the forwarded clocks' steps. The script was seen to fail with one start line left out. ``runs/excerpts/views_run11.txt`` repeats the two comparisons above as the scripts print them.

The sign-off's rebuilt check passed on the seven committed views (``signoff run signoff/loughrea_brc.toml --only rebuilt``). It failed with one delay of ``views/loughrea_brc.func.SS.sdc`` changed, and with one clock-to-output figure of ``views/loughrea_brc.SS.lib`` raised by 5%. Each file was then restored, and the check passed again.

Not checked
-----------

- The wrapper was linked and timed but not placed or routed, so the abstract's pins were not reached by any chip-level wiring. The abstract was not compared with the GDS by any tool.
- The shift-mode models are built and read back but not committed.
- After the testbench gained its per-start lines, the sign-off's bench check was run again (18 of 18 passed). The mutant and coverage checks were not run again.
- The hand-off files carry the timer's own layout of the constraints and none of the project's comments. The reasons for each exception stay in ``constraints/``.

Against the sign-off run's port slacks
--------------------------------------

The comparison above is made in our own timer session, with the project's constraints and with the plain ones. The sign-off run reads the same project constraints but keeps each output budget tied to a reference pin inside the block, so its timer credits the clock reconvergence between that pin and the launching flop. Its port slacks (from its ``sta.tsv`` at SS and FF, functional mode) agree with ours at every input group within 1.3 ps, and are better at the outputs, in setup and in hold alike:

.. list-table::
   :header-rows: 1

   * - port group
     - corner
     - setup, sign-off / hand-off
     - hold, sign-off / hand-off
   * - ``out_*``
     - SS
     - 141.5 / 116.7
     - 91.4 / 66.5
   * - ``out_*``
     - FF
     - 280.2 / 266.8
     - 38.2 / 24.7
   * - ring outputs
     - SS
     - 4,580.8 / 4,563.7
     - 116.7 / 98.3
   * - ring outputs
     - FF
     - 4,696.8 / 4,687.8
     - 53.8 / 44.3

The plain hand-off constraints and the Liberty models written from them are therefore pessimistic at the outputs by 9 to 25 ps, in both setup and hold. This is listed as open in the README: an integrator who times the block with them sees less output margin than sign-off did, never more.
