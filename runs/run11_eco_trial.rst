ECO stage on run 11 and on a damaged copy of it
===============================================

The first ECO stage reran the flow's whole repair on the signed-off database, with the flow's 10 ps hold margin, so on run 10 it padded 105 hold ends that sign-off had passed with 1,941 buffers. The stage now times the routed database in both modes (``func`` and ``shift``) at both corners with the sign-off run's parasitics, and edits only the ends below zero: setup ends by sizing cells on their worst path, hold pins by a delay cell in front. An edit is undone if any other end starts to fail. Unchanged cells are locked through legalization, the wires of the changed cells' nets are taken off, and the router closes them incrementally. The routed result is then extracted again and timed, and the stage fails if any end is still below zero.

Runs were made on run 11, a build at commit 871db28 whose routed DEF is the one signed off (the stage reads ``6_final.odb`` and the sign-off run's ``parasitics/SS.spef`` and ``FF.spef``), on 4 threads.

Signed-off layout
-----------------

``make eco`` found nothing to do and wrote ``7_eco`` unchanged (its DEF equals ``6_final.def`` to the byte), in 22 s:

::

    eco before: 0 setup ends and 0 hold ends below 0 ps, worst setup 15.3 ps, worst hold 7.6 ps
    eco: nothing fails, 0 cells changed, 0 nets routed again, layout unchanged

The binding slacks are within 0.11 ps of the sign-off run's report on the same layout (setup at SS 15.27 against 15.39 ps, hold at FF 7.61 against 7.60 ps). Setup at FF reads 265.2 ps here against 275.9 ps there, which binds nothing.

Damaged copy
------------

``make eco-trial`` runs ``tests/faults/eco_damage.tcl`` on a copy of ``6_final.odb`` in ``build/eco_trial``. It swaps 18 cells to another threshold voltage of the same outline, so every wire and the sign-off parasitics still fit: the worst paths of three core-clock setup ends go to RVT, and the worst hold paths of three ends that pass through logic go to SLVT, with the capturing leaf clock buffer in RVT where that was not yet enough. Three setup ends and two hold ends then fail (the third hold end stopped at +0.1 ps):

::

    damage: setup end u_mix.slot_low[17]$_DFF_P_/D at -27.1 ps
    damage: hold end u_timebase.sync_q$_SDFF_PP0_/D at -5.6 ps
    damage: hold end u_xover_a.words[0][4]$_DFF_P_/SI at -4.7 ps
    damaged: 3 setup ends and 2 hold ends below 0 ps, worst setup -27.1 ps, worst hold -5.6 ps

The ECO stage on that copy changed six cells and routed 16 nets again:

::

    eco setup: u_mix.slot_low[17]$_DFF_P_/D -27.1 -> 7.2 ps
    eco setup: u_xover_a.group_sum[2][1][31]$_DFF_P_/D -21.5 -> 5.5 ps
    eco hold: u_timebase.sync_q$_SDFF_PP0_/D -5.6 -> 6.7 ps
    eco hold: u_xover_a.words[0][4]$_DFF_P_/SI -4.7 -> 8.9 ps
    eco: 6 cells changed (2 added, 4 resized), 3 cells moved, wires of 16 nets taken off and routed again
    eco resized: u_mix._16135_ XOR2x1_ASAP7_75t_R -> XOR2x2_ASAP7_75t_SL
    eco added: eco_hold19982 HB1xp67_ASAP7_75t_R
    eco wiring: 11 nets with other wires, 2 new, 0 gone, of 73107

Three of the four resized cells are threshold swaps that keep their place. The other and the two delay cells were the only cells that moved, since every other cell was locked. Of the 16 nets whose wires were taken off, 13 came back different from the start, and no other net changed. The router left no markers and the placement check passed. SLVT stays at 0.1% of instances (191).

.. list-table::
   :header-rows: 1

   * - figure
     - damaged copy, before
     - after the ECO
   * - setup ends below 0
     - 3
     - 0
   * - hold ends below 0
     - 2
     - 0
   * - ``core_clk`` setup, func, SS
     - -27.1 ps
     - +5.5 ps
   * - ``core_clk`` hold, func, SS
     - -4.7 ps
     - +6.2 ps
   * - ``core_clk`` hold, func, FF
     - -5.6 ps
     - +0.1 ps
   * - ``core_clk`` hold, shift, FF
     - +0.1 ps
     - +0.1 ps
   * - ``fclk_a`` / ``fclk_b`` setup, func, SS
     - +313.0 / +311.6 ps
     - +313.0 / +311.6 ps
   * - ``fclk_a`` / ``fclk_b`` hold, FF
     - +8.9 / +9.8 ps
     - +8.9 / +9.8 ps
   * - ``ring_clk`` setup, func, SS / hold, FF
     - +4550.0 / +9.2 ps
     - +4550.0 / +9.2 ps
   * - cells changed (added, resized)
     - 
     - 6 (2, 4)
   * - nets rerouted (wiring changed)
     - 
     - 16 (13)
   * - run time, 4 threads
     - 
     - 128 s (eco), 158 s with the damage step

The +0.1 ps hold end after the ECO is the third damaged end (``u_cfg_cross.u_cfg_sync.q[223]``), which passed before the ECO and was therefore left alone. A shift-mode setup slack is over 7 ns in every case and is left out of the table.

How it was judged, and what was not
-----------------------------------

- The sign-off configuration now takes the judged layout as a variable, so the sign-off command's timing group was run on both databases of the trial, each in its own output folder (``signoff run signoff/loughrea_brc.toml -D layout=build/eco_trial/pnr/6_final --only timing`` and the same with ``7_eco``). On the damaged copy it failed ``slack`` with setup -27.0 ps at SS (3 of 22,926 ends, ``u_mix.gain[4]`` to ``u_mix.slot_low[17]``) and hold -4.6 ps (``timebase_sync`` to ``u_timebase.sync_q`` at TT and FF, ``scan_in[18]`` to ``u_xover_a.words[0][4]/SI`` at SS). On ``7_eco`` all eight timing checks passed, with worst setup +5.6 ps and worst hold +0.2 ps.
- Inside the stage the flow's own timer judges the ECO, with parasitics extracted from ``7_eco.def`` by OpenROAD with the platform's rules (``flow/extract.tcl``). On the signed-off layout that extraction writes the sign-off run's SPEF to the byte, and the timer then reads the binding slacks within 0.11 ps of the sign-off report. A first version of the extraction, without the libraries and wire values loaded, merged 330,000 segments against the sign-off run's 447,000 and gave other slacks; that was corrected before the results above.
- The damage is in cells only, so the damaged copy's own figures are timed with the sign-off parasitics, which fit its wires.
- Not run on ``7_eco``: DRC and LVS decks, equivalence, the drop analysis, the project's own checks and the GDS merge, since the stage writes no GDS.
