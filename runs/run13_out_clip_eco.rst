Run 13: the output clip flag as a functional ECO on release 1.0
===============================================================

Release 1.1 adds ``STATUS`` bit 13, ``OUT_CLIP``, to release 1.0's routed database. Release 1.0's RTL, bench, constraints and layout scripts are unchanged, and ``make`` still rebuilds and signs off its database. The change is a set of patches in ``eco/out_clip/`` and a layout script that edits 1.0's final database in a build of its own (``build/eco/out_clip``). This run was made in a build whose release 1.0 stages were current at commit d6c7e7f (run 12's figures to the last digit), on 8 layout threads, from commit 2e04345 to the final ECO script at commit 55ceaef and the record at c462f4b.

The patch
---------

.. list-table::
   :header-rows: 1

   * - patch
     - lines added / removed
     - what it changes
   * - ``rtl.patch``
     - 29 / 4 in 5 files
     - the flag in ``brc_merge``, a one-bit ``brc_sync`` into the ring clock in ``brc_cfg_cross``, bit 13 of ``STATUS`` in ``brc_ring``, the status type and the top's wiring
   * - ``tb.patch``
     - 426 / 15
     - ADC levels and tones, the reference's limited words, comma lists of tests, ``+test=out_clip``
   * - ``tests.patch``
     - 268 / 47
     - the merge unit bench with ``clear`` and a cycle-exact reference of the flag
   * - ``model.patch``
     - 38 / 1
     - the flag in the Python model and its self-test

Synthesis of the patched RTL gave 55,598 cells against 55,576 and three new registers. ``eco/cone.py`` compared the patched netlist with release 1.0's final netlist register by register:

::

    registers: 11229 in the patched netlist, 3 new, 1 changed inputs
    changed register: u_ring.read_data\[13\]$_SDFFE_PP0P_/D, sources added [('pin', 'u_cfg_cross.u_clip_sync.q$_DFF_P_', 'QN')], removed []
    whole cone: 148 gates and 3 registers behind the new and changed registers, back to registers, macros and ports
    cone: 57 gates and 3 registers to add, 60 new nets, 75 signals taken from the base

The whole fan-in cone of the three new registers and of ``u_ring.read_data[13]`` is 148 gates. Of these, 91 compute a signal that release 1.0's netlist already has: same sources, same value under 1,024 random patterns shared by both netlists, and a value that is neither almost always 0 nor almost always 1 (a wide decode is copied instead, because two rare functions could agree by chance). Those signals are taken from the base, from the copy whose driver stands nearest the new cell, and never from a port's own net. The first version of the script, with no such matching, copied all 148 gates, among them a second reset-bypass multiplexer from the raw ``rst_core_n``, ``rst_ring_n`` and ``test_mode`` pins. The final equivalence and the sign-off run's ``equiv`` and ``rtl`` checks prove the result, so the matching can only save gates, not change the function.

The ceilings of the ECO's goals come from this cone: at most 151 cells added (the whole cone with its registers) and at most 75 resized (the drivers of the 75 base signals that the patch reads, the only base cells that gain load). No base cell may move.

What the script changed
-----------------------

``eco/out_clip/out_clip.tcl`` read release 1.0's ``6_final.odb``, removed the fill, added the 60 cells and their nets, locked every base cell through legalization, routed the touched nets incrementally and filled again. ``flow/eco.tcl`` then found no failing end with the patched layout's own extraction, and ``flow/finish.tcl`` wrote the database, DEF, netlist and GDS.

::

    eco changed: u_ring.read_data\[13\]$_SDFFE_PP0P_/D from u_ring._0717_ to eco_out_clip_net_59
    eco scan: u_merge.out_clip$_SDFFE_PP0P_ joins chain 15 between u_xover_a.group_sum\[1\]\[1\]\[10\]$_DFF_P_ and u_xover_a.group_sum\[1\]\[0\]\[12\]$_DFF_P_ (0.0 um longer), scan enable from net746
    eco: 60 cells added, 1 removed, 0 resized, 0 base cells moved, wires of 139 nets taken off and routed again
    eco added: u_merge.out_clip$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L at (157.44, 78.70), on a scan chain
    eco added: u_cfg_cross.u_clip_sync.meta$_DFF_P_ DFFHQNx1_ASAP7_75t_L at (129.98, 93.02)
    eco added: u_cfg_cross.u_clip_sync.q$_DFF_P_ DFFHQNx1_ASAP7_75t_L at (131.06, 93.02)
    eco removed: u_ring._1447_ AO221x1_ASAP7_75t_R
    eco clock: u_merge.out_clip$_SDFFE_PP0P_ clknet_leaf_451_core_clk
    eco clock: u_cfg_cross.u_clip_sync.meta$_DFF_P_ clknet_leaf_29_ring_clk
    eco wiring: 85 nets with other wires, 60 new, 1 gone, of 73161
    eco before: 0 setup ends and 0 hold ends below 0 ps, worst setup 18.0 ps, worst hold 7.9 ps
    eco: nothing fails, 0 cells changed, 0 nets routed again, layout unchanged

- The flag register is a scan flop on chain 15, which grows to 496 flops and one more inversion. The chain list follows, and the scan shift simulation runs every chain. The synchronizer's two flops are plain flops off the chains. Release 1.0 keeps only its reset synchronizers off the chains and has its data synchronizers on them, so this follows the change's own rule rather than 1.0's.
- The 57 new gates are the LVT twins of the synthesized cells (see below). The router left no violation, and the placement check passed.
- The removed gate drove only the old input of ``u_ring.read_data[13]``.

The sign-off run's frozen check, against release 1.0's ``6_final.def``:

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 3 changes
    figures: cells_added=60 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=146

Ports, pins, pin order, outline, placement and the clock tree are unchanged but for the three new flops and the removed gate, each listed with its reason in ``signoff/loughrea_brc_out_clip.toml``. The LEF abstract written from the ECO's database equals release 1.0's to the byte (``make same-lef``, and the sign-off run's ``rebuilt`` check against ``views/loughrea_brc.lef``).

Before and after
----------------

Release 1.0 is run 12's record (``runs/signoff.csv``); release 1.1 is this run's sign-off with ``--record`` (commit 55ceaef's layout) and the own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - figure (SS unless said)
     - release 1.0
     - release 1.1
   * - setup, func, SS / TT / FF
     - +18.1 / +231.3 / +275.8 ps
     - +18.1 / +231.3 / +275.9 ps
   * - setup, shift, SS
     - +7.030 ns
     - +7.026 ns
   * - hold, FF / SS / TT
     - +8.0 / +24.8 / +13.5 ps
     - +8.0 / +24.8 / +13.6 ps
   * - ``core_clk`` insertion / skew
     - 280.8 / 71.3 ps
     - 280.8 / 71.3 ps
   * - ``ring_clk`` insertion / skew
     - 224.8 / 73.6 ps
     - 224.8 / 73.6 ps
   * - accumulator loop, band A / B
     - +45.4 / +48.7 ps
     - +45.0 / +48.7 ps
   * - lane window / spread
     - -49.2 to -22.5 / 13.8 ps
     - -49.2 to -22.5 / 13.8 ps
   * - static drop, VSS
     - 1.77% (12.4 mV)
     - 1.77% (12.4 mV)
   * - power at TT, workload
     - 119.17 mW
     - 119.19 mW
   * - cells, synthesis / placed
     - 55,576 / 65,344
     - 55,598 / 65,403
   * - standard-cell area
     - 9,750.5 um2
     - 9,756.4 um2
   * - wire length
     - 255,688 um
     - 256,242 um

The loop's 0.4 ps comes from none of its nets, which kept their wires. Its launch clock arrives 0.1 ps later and its data 0.3 ps later, from the extra clock sink and the rerouted wires around the merge, so no margin was taken from it by a choice of the script. The output ports' own slack with the project's constraints moved by 5.5 ps in setup and 5.2 ps in hold at SS, because the constraints' reference register for the output budgets moved (see the integration notes); no path at the ports changed.

Worst paths through the new logic
---------------------------------

``make eco-worst-paths``, kind "through new logic", with the extracted parasitics:

::

    setup, SS, func
       154.2  u_merge.sum[1][18]$_DFF_P_/QN -> u_merge.out_clip$_SDFFE_PP0P_/D  core_clk>core_clk  depth 17  data 594.6  wire 2.7
       652.1  u_merge.out_clip$_SDFFE_PP0P_/QN -> u_cfg_cross.u_clip_sync.meta$_DFF_P_/D  core_clk>-  depth 1  data 129.8  wire 2.9
      9010.0  u_ring.stage1_data[7]$_SDFF_PP0_/QN -> u_ring.read_data[13]$_SDFFE_PP0P_/D  ring_clk>ring_clk  depth 13  data 757.3
    hold, FF, func
        14.3  u_cfg_cross.u_clip_sync.meta$_DFF_P_/QN -> u_cfg_cross.u_clip_sync.q$_DFF_P_/D  ring_clk>ring_clk  depth 1
        14.6  u_merge.out_clip$_SDFFE_PP0P_/QN -> u_xover_a.group_sum[1][0][12]$_DFF_P_/SI  core_clk>core_clk  depth 0
        51.2  u_cfg_cross.cfg_load$_SDFF_PP0_/QN -> u_merge.out_clip$_SDFFE_PP0P_/D  core_clk>core_clk  depth 1

The clip decision from the sum registers is the deepest new path, 17 cells, with 154 ps to spare. The crossing into the ring clock uses 148 ps of its 800 ps bound.

What failed on the way
----------------------

- The first placement put each new gate at the mean place of its neighbours. The flag's next-state gate reads the configuration load from the west of the block, and the mean pulled it and the flag 40 um away from the clip logic at the east edge. With the synthesized RVT gates the clip path missed setup by 2.6 ps at SS; ``flow/eco.tcl`` mended it by one LVT swap to +5.7 ps. We then placed each new register at the mean of its whole input cone's base signals and each gate at the median of its neighbours, and mapped the new gates to LVT, which left nothing to repair and 154 ps on the path.
- That placement put the synchronizer's flops at the mean of all eleven status-flag synchronizers, a point in the middle of the block, and gave them the ``ring_clk`` leaf with the nearest buffer, one high in the tree: ``ring_clk`` skew rose from 73.6 to 92.3 ps at SS, and the sign-off run's ``clock_skew_ns`` from 16.8 to 30.5 ps. They now stand between the two flops of ``out_valid``'s synchronizer and take the leaf of their nearest flop, which gives release 1.0's skews.
- The first merge unit bench expected the flag on the edge that puts the limited word on ``out_data`` and failed against the RTL, which sets it one edge earlier. The interface note had not said which; it now gives the rounding-stage edge, and the bench follows it.
- The top-level bench cannot see which side wins when a clip and a load's clear meet, because a load reaches the merge after the words in flight. Only the merge unit bench checks that the clip wins (``doc/verification.rst``).

Sign-off
--------

``make eco-record`` (commit 55ceaef's layout, ``build/eco/out_clip/signoff/record``):

::

    PASS  frozen       7 of 7 items passed, 307 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1045 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 35 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS loughrea_brc_out_clip: 31 passed; not applicable: antenna, levels, record

The own checks on the same layout (``make eco-equiv-final eco-scan-sim eco-checks``) passed: the equivalence with the patched netlist (strict, register by register, ``scan_en`` held at 0), the scan shift simulation through all 24 chains, the flow's extraction equal to the sign-off run's, lane window and spread as in release 1.0, the latency to the east pins, the four-state runs of the patched RTL and of the final netlist, the floorplan check of the final layout (55.2% against the 56% ceiling) and every unit bench on the patched RTL. The release run (run 14) repeats all of them from an empty build folder.
