Runs 36 and 37: the derivative's first layouts
==============================================

Run 36 is the first layout of ``loughrea_brc_d128`` (``make TOP=loughrea_brc_d128 finish``, 8 threads, commit 0e43229 with the floorplan's delay-RAM query) and a development sign-off run on it with the layout and timing checks (``--only`` without the bench, power, faults, goals and record, which waited for the derivative's bench). Run 37 is the same flow after one change to placement (commit f0cf613).

Run 36
------

The block's scripts took the derivative unchanged apart from the query that finds each delay RAM as either register file. The floorplan started at 53.9% of the fixed core against the 56% ceiling, and the placed DEF reads 55.1% (the block's release 3.1: 53.4% and 54.6%). The flow's own timing at SS followed the block's release layout within a few ps:

.. list-table::
   :header-rows: 1

   * - stage (flow, SS, core_clk)
     - release 3.1 (run 28)
     - run 36
   * - placement
     - +9.4
     - +7.1
   * - clock tree
     - +13.0
     - +12.4
   * - routing
     - +8.4
     - +8.7

Detailed routing left 0 violations. The development sign-off passed every check it ran: placement, grid, structure, lvs, equiv, crossings, electrical, parasitics, slack, corners, macros, routing, constrained, exceptions, clocks, sdc, drc and ir, with antenna not applicable. Worst slack by the sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - +15.8
     - +19.3
   * - func TT
     - +159.9
     - +14.2
   * - func FF
     - +194.2
     - +7.7
   * - shift SS
     - +6,592
     - +19.3

The widened delay logic is nowhere near the worst paths, which stay in the crossover sums as in the block. The derivative therefore closed on its first full pass without a pipeline stage, an SLVT swap beyond repair's 25 cells (0.03%) or a placement region, and its RTL was frozen at 1f799d4 (see the plan).

The project's views check then failed on one port:

::

    scan inputs (shift mode, against each chain's clock)
    corner  ports  setup block  setup model  hold block  hold model  largest port difference
    SS      24     7646.9       7646.6       1024.9      1029.8      10.05
    FAIL scan inputs SS: scan_in[22] setup 7833.6 in the block, 7823.5 in the model
    VIEWS TIMING FAIL

The Liberty model gave 4 to 10 ps less setup slack and 3 to 7 ps more hold slack than the block on every scan input, and the error grew with the wire between the pin and its port buffer. Placement had pulled each scan input's buffer towards its chain's first flop, which leaves up to 120 um of wire behind the pin (``scan_in[22]``: 24.5 ps of wire delay from the pin to ``input208``, with a 92.5 ps slew at the buffer). The block's other ports keep their buffers by their pins or their loads by their pins, and their model errors were 0.1 to 2.2 ps.

Run 37
------

``flow/place.tcl`` now puts each scan input's buffer on the row site nearest its pin after global placement, and holds it there once legalized, because the wire-length moves after legalization pulled them back. The long wire is then inside the block, behind the buffer. Everything else is run 36's.

.. list-table::
   :header-rows: 1

   * - 
     - run 36
     - run 37
   * - flow setup at SS after placement / tree / routing
     - +7.1 / +12.4 / +8.7
     - +7.0 / +12.4 / +7.7
   * - scan inputs, largest model error (SS / FF)
     - 10.05 / 5.23 ps
     - 1.61 / 1.58 ps
   * - views check
     - FAIL
     - PASS

Two builds of run 37, one in a build folder of its own and one in the derivative's build folder, gave byte-equal placed, routed and final DEFs and final netlists at 8 threads.
