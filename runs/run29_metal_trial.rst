Run 29: a trial metal-only change on the base of release 3.1
=============================================================

The trial shows that the router, the GDS writer and the frozen check serve a metal-only change of release 3.1's base. It ran on a copy of run 28's routed database, in a build folder of its own (``build/metal_trial``), at commit 409342e, and is not released. The lines below are excerpted in ``runs/excerpts/metal_trial_run29.txt``.

The change
----------

``flow/metal_trial.tcl`` picks one net in each clock domain that a register of the domain drives, that reaches one to four cells and no data pin of another register, and whose setup and hold slack are wide. It leaves out synchronizer stages and any net with a path into another domain. The two inverters ``inv_0`` and ``inv_1`` of the nearest island are cut from their tie and put in series between the driver and all of the net's loads, so that the function is unchanged. The wires of the touched nets are taken off (the chosen nets, the new nets and each used island's tie net, whose old wire still reached the cut pins), and only those nets are routed again, incrementally.

.. list-table::
   :header-rows: 1

   * - domain
     - net (driver)
     - island, distance
     - pair delay, SS / FF
     - setup at SS, before / after
     - hold, before (worse corner) / after (FF)
   * - ``core_clk``
     - ``u_resampler_a.g_farrow[3].u_farrow._0087_`` (``p1_high_6[12]``)
     - ``spare_4_4``, 0.5 um
     - 43.0 / 20.2 ps
     - 189.7 / 168.3 ps
     - 25.4 / 32.6 ps
   * - ``fclk_a``
     - ``u_rx_a._0196_`` (``wr_word1[44]``)
     - ``spare_0_3``, 2.0 um
     - 33.4 / 15.4 ps
     - 1379.8 / 1352.7 ps
     - 22.5 / 32.7 ps
   * - ``fclk_b``
     - ``u_rx_b._0031_`` (``wr_word0[19]``)
     - ``spare_0_1``, 5.9 um
     - 38.1 / 17.5 ps
     - 1489.0 / 1450.7 ps
     - 22.2 / 37.2 ps
   * - ``ring_clk``
     - ``u_ring._0011_`` (``read_data[0]``, 4 loads)
     - ``spare_4_3``, 5.2 um
     - 56.2 / 25.3 ps
     - 9557.2 / 9526.5 ps
     - 20.6 / 30.7 ps

The "before" slack is the stage's own reading of the start with the flow's extraction at both corners, and the "after" figures come from ``make metal-trial-timing``, one corner a session, with the trial's sign-off parasitics. A pair costs 33 to 56 ps at SS even with its island 0.5 to 6 um away, which the plan's reach paragraph now states.

Results
-------

- The stage took 39 s. The router left 0 violations and changed the wiring of exactly the 16 touched nets (8 changed, 8 new) on M2 to M6 and V1 to V5, and of no other net. No cell changed master, place or orientation.
- ``scripts/base_masks.py`` found all 20 base layers of the GDS equal to the start's, M1 among them, although the DEF holds 16 new or moved VIA12s. Each landing lies inside its cell's M1 pin.
- The spare check fails on the trial's DEF with 16 lines, four for each used pair (two inputs no longer tied, two outputs driven), as it must for any used spare.
- ``make metal-trial-signoff``: ``SIGNOFF PARTIAL metal_trial (not signed off): 5 passed``, with frozen 7 of 7 (``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 16), equiv 6 of 6 (11,211 register next states), lvs 7 of 7, drc 3 of 3 and slack 45 of 45 (setup +15.2 ps at SS and hold +6.9 ps at FF, as the start).
- The base-layer fault (``make metal-trial-base-fault``): one spare of the changed layout swapped from LVT to RVT in a copy fails both checks, the mask comparison on the LVT implant layer (98/0) and the frozen check on ``base_layers`` (``spare_4_4_inv_2 (INVx2_ASAP7_75t_L gone ...)``).

The first frozen table
----------------------

The configuration first held ``layers = ["M1"]``, as the plan had it. On the development run (the same stage on run 27's layout) the frozen check failed only that entry: ``fail layer/M1: 16 changes: spare_0_1_lo (VIA12 gone from 12.879 39.069), spare_0_3_lo (VIA12 new at 11.421 87.093), ...``. The check counts a via on each layer that it spans, and a spare's input can only be landed through a VIA12, whose bottom enclosure is on M1. The merged M1 mask of that GDS was unchanged. The table now holds the cells (``base_layers``) and the M8/M9 supply mesh (``layers``), and the M1 mask and the layers below it are compared by ``scripts/base_masks.py``.

The development run also failed ``slack`` by 2.0 ps of hold at FF, on ``scan_in[18]`` into a scan input of ``u_xover_a``, which the start database failed alone by the same amount. That is the Liberty's condition-default check at a scan input (the plan, section Functional hold at scan inputs), on run 27's layout, which was never signed off. Run 28's layout has +6.9 ps there.

What the trial cannot show
--------------------------

- That a real functional change closes timing. The nets were chosen for their slack, and a ``core_clk`` path with under about 45 ps could not take a pair this way.
- A change that uses a spare flop: its clock pin joined to a leaf of the tree, the skew and hold that follow, and its place on a scan chain.
- Test patterns and coverage with spares in use.
- The sign-off checks other than the five: crossings, structure, antennas, routing, parasitics, power and drop were not run on the trial. The DRC deck ran on its own draw of 47 of the die's 234 windows and was not pointed at the four changed areas in this run. On the development run, the deck run on windows round the four areas found the same markers in the start and the change, all in the rules that stock blocks break.
