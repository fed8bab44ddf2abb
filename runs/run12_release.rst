Run 12: release 1.0
===================

Run 12 is ``make release`` in a fresh clone at commit a29c287, with ``build/`` an empty folder, 8 layout threads and 10 sign-off cores. It took 31 min 23 s: 6 min for synthesis, layout, extraction and views, 25 min for the sign-off run, and the final equivalence, scan shift simulation, own checks and worst paths after it. It gave ``SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels`` with the release bars, and every own check passed (``excerpts/signoff_run12.txt``, ``excerpts/own_checks_run12.txt``).

What changed from run 11
------------------------

- The power grid has an M9 strap of each rail every 6.0 um in place of 10.8 um, so that a feed of the straps at the block's north and south edges keeps 3% (``supply_feed.rst``). M9 carries no signals, yet the clock tree's repair came out slightly different, so this is a new layout. Its routed DEF equals the one of the feed analysis at commit 807400b to the byte.
- The flow extracts the final layout itself (``make extract``), so the views exist before sign-off and the sign-off run's ``rebuilt`` check compares them with ``views/``. ``make parasitics`` then found the extraction equal to the sign-off run's SS and FF files.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - run 11
     - run 12
   * - setup, func, SS
     - +15.4 ps
     - +18.1 ps
   * - hold, func, FF
     - +7.6 ps
     - +8.0 ps
   * - cell area
     - 9,733 um2
     - 9,751 um2
   * - wire length
     - 255,940 um
     - 255,688 um
   * - power, TT
     - 119.1 mW
     - 119.2 mW
   * - static drop, bumps at 43.2 x 42 um
     - 1.96% (13.7 mV)
     - 1.77% (12.4 mV)
   * - ``core_clk`` skew / insertion, SS (own check)
     - 71.2 / 280.4 ps
     - 71.3 / 280.8 ps
   * - lane window / spread (own check)
     - -49.2 to -22.4 / 14.6 ps
     - -49.2 to -22.5 / 13.8 ps
   * - accumulator loop, SS (own check)
     - +46.7 / +49.8 ps
     - +45.4 / +48.7 ps
   * - placed instances
     - 65,347
     - 65,353

Views
-----

``make views`` in the same run wrote all views into ``build/views/`` (database 123,295,325 bytes, DEF 68,526,533, GDS 78,025,612, LEF 52,143, Liberty 750,000 and 756,190 for the functional mode at SS and FF, 807,464 and 815,112 for shift, netlist 13,789,444, SPEF 82,896,543 for each corner, four constraint files of about 99,000 bytes). The plain constraints gave the same worst slack per clock and path group as the project's at both corners and modes (core_clk setup +17.97 ps at SS, hold +7.93 ps at FF), and the Liberty models in the wrapper matched the block's ports within 1.54 ps in the functional mode and 5.0 ps at the scan inputs. The sign-off run's ``rebuilt`` check found the seven committed views equal to these.

What failed on the way
----------------------

The first release attempt at commit fc76053 asked the sign-off command for ``--release --record`` together. It refused ("CI and releases compare figures with the record; write it in a run of your own"), and ``make signoff`` carried on, so the own checks ran and ``make parasitics`` failed on the missing sign-off parasitics, as it should. The release target now leaves the record out, and ``make record`` writes it in a run of its own after the release. The release run compared its figures with run 11's record and passed all 18 (setup slack 18.1 against 15.4 ps, within the 16 ps that 2% of the period allows).

Record
------

``make record`` then ran the whole sign-off once more on the same build, in its own output folder, and wrote run 12's figures to ``runs/signoff.csv``: ``SIGNOFF PASS loughrea_brc: 30 passed; not applicable: frozen, antenna, levels, record`` (``excerpts/record_run12.txt``). Later runs are compared with these figures.
