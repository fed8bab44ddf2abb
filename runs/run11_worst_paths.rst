Run 11: what limits the signed-off layout
=========================================

Run 11 rebuilt the layout from an empty build folder at commit 871db28, with the outline fixed in the settings, at 8 threads. Its sign-off gave SIGNOFF PASS with every recorded figure equal to run 10's (wire length, cell area, slacks, power), so the paths below are those of the signed-off layout. They come from ``make worst-paths`` (``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py``), which times the final database with the sign-off run's extracted parasitics and the project's constraints, setup at SS and hold at FF, and classes each path by kind. Its worst setup and hold slack equal the sign-off reports' to 0.1 ps (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of the sign-off run), from which the excerpts below are taken.

In the tables, depth counts cells on the data path, wire is the sum of the net delays, and skew is the capture clock's arrival minus the launch clock's (negative hurts setup and helps hold). Times are in ps. Paths through a register file carry the 10% derate on its typical-only view.

Setup at SS, functional mode
----------------------------

.. list-table::
   :header-rows: 1

   * - kind
     - slack
     - start
     - end
     - depth
     - wire
     - skew
   * - core registers (worst of all)
     - 15.4
     - ``u_xover_a.pair[2][5][4]``
     - ``u_xover_a.group_sum[2][1][31]``
     - 22
     - 3.9
     - -31.1
   * - core registers
     - 17.9
     - ``u_mix.gain[4]``
     - ``u_mix.slot_low[17]``
     - 19
     - 5.9
     - -27.9
   * - core registers
     - 17.9
     - ``u_xover_a.pair[3][5][9]``
     - ``u_xover_a.group_sum[3][1][31]``
     - 21
     - 3.5
     - -28.3
   * - core registers
     - 18.7
     - ``u_xover_b.words[1][1]``
     - ``u_xover_b.pair[0][4][16]``
     - 18
     - 2.4
     - -30.4
   * - accumulator loop
     - 46.7
     - ``u_resampler_a.u_phase.frac[0]``
     - ``u_resampler_a.u_phase.frac[30]``
     - 18
     - 5.1
     - -29.3
   * - macro read (64x64, +10%)
     - 108.8
     - ``u_delay_b.u_ram.u_macro/rdata_out[61]``
     - ``u_mix.ahead_residue[7]``
     - 9
     - 10.6
     - -90.1
   * - macro write (64x64, +10%)
     - 146.6
     - ``u_cfg_cross.cfg_core[173]``
     - ``u_delay_a.u_ram.u_macro/raddr_in[5]``
     - 18
     - 7.4
     - +17.4
   * - output port (sign-off's figure; 116.7 in our session, see below)
     - 141.5
     - ``u_merge.out_valid``
     - ``out_valid``
     - 4
     - 7.9
     - port
   * - scan input port (func budget)
     - 174.3
     - ``scan_in[23]``
     - a resampler flop's SI
     - 4
     - 1.2
     - port
   * - other input port
     - 305.9
     - ``timebase_sync``
     - ``u_timebase.sync_q``
     - 3
     - 1.1
     - port
   * - ADC input port
     - 311.6
     - ``adc_b_data[24]``
     - ``u_rx_b.cap_data[24]``
     - 1
     - 1.0
     - port
   * - crossing max delay (800 ps)
     - 427.6
     - ``u_rx_a.running``
     - ``u_ebuf_a.u_sync_running.meta``
     - 8
     - 2.5
     - none
   * - forwarded-clock registers
     - 1,067
     - ``u_rx_a.cap_marker``
     - ``u_rx_a.wr_word0[12]``
     - 9
     - 13.5
     - -12.0

The output ports are the one group where our session and the sign-off run differ: sign-off applies each output budget against a reference pin inside the block and so credits the clock reconvergence of the launching flop, about 25 ps at SS and 13 ps at FF, in setup and in hold alike. Our session, and the plain hand-off constraints, take the budget as a number and are that much more pessimistic (``run11_views.rst``). Every other group agrees with the sign-off reports within 0.1 ps.

The worst path in the sign-off report::

    Startpoint: u_xover_a.pair[2][5][4]$_DFF_P_  (core_clk)
    Endpoint: u_xover_a.group_sum[2][1][31]$_DFF_P_  (core_clk)
      0.2159 ^ u_xover_a.pair[2][5][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.2869 ^ u_xover_a.pair[2][5][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.3755 ^ u_xover_a._09460_/CON (FAx1_ASAP7_75t_L)
      ...     six full adders and a majority chain to bit 31
      0.9249 ^ u_xover_a.group_sum[2][1][31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      0.9849 ^ u_xover_a.group_sum[2][1][31]$_DFF_P_/CLK
     -0.0250    clock uncertainty
      0.0054    clock reconvergence pessimism
     -0.0251    library setup time
      0.0154    slack (MET)

Hold at FF, functional mode
---------------------------

Hold in the functional mode still times the scan inputs (SI), whose mux select is held only by case analysis, so the scan shift paths are the five worst of all. The functional data pins follow within a few ps.

.. list-table::
   :header-rows: 1

   * - kind
     - slack
     - start
     - end
     - depth
     - skew
   * - scan shift (worst of all)
     - 7.6
     - ``u_resampler_a.u_window.near_mu[6]``
     - ``...g_farrow[1].u_farrow.c0_1[7]/SI``
     - 0
     - +18.7
   * - scan shift
     - 8.1
     - ``...g_farrow[2].u_farrow.p1_high_6[8]``
     - ``...g_farrow[2].u_farrow.p1_low_6[12]/SI``
     - 0
     - +18.6
   * - core registers
     - 11.1
     - ``u_cfg_cross.u_cfg_sync.meta[223]``
     - ``u_cfg_cross.u_cfg_sync.q[223]``
     - 1
     - +17.4
   * - timebase_sync input
     - 11.5
     - ``timebase_sync``
     - ``u_timebase.sync_q``
     - 3
     - port
   * - ring registers
     - 14.4
     - ``u_cfg_cross.u_flag_sync.meta[1]``
     - ``u_cfg_cross.u_flag_sync.q[1]``
     - 1
     - +11.9
   * - forwarded-clock registers
     - 18.7
     - ``u_rst_b.meta``
     - ``u_rst_b.settled``
     - 1
     - +6.1
   * - macro write (32x46, -10%)
     - 18.9
     - ``u_resampler_a.u_window.rd_addr[3]``
     - ``u_ebuf_a.u_ram0.u_macro/raddr_in[3]``
     - 6
     - +52.1
   * - accumulator loop
     - 20.9 (SI), functional D pins above 28
     - ``u_resampler_a.u_phase.frac[26]``
     - ``u_resampler_a.u_phase.frac[27]/SI``
     - 0
     - +16.7
   * - output port (sign-off 38.2)
     - 25.0
     - ``u_merge.out_data[31]``
     - ``out_data[31]``
     - 2
     - port
   * - macro read
     - 206.5
     - ``u_ebuf_b.u_ram0.u_macro/rdata_out[12]``
     - ``u_window.stage_high[11]``
     - 1
     - -10.1

Scan shift mode
---------------

Setup in shift has more than 7 ns to spare at the 100 MHz shift clock: the worst path runs from ``rst_ring_n`` (1 ns input budget) through 11 cells to ``u_ring.read_data[15]``, with 7,026 ps of slack. Hold in shift is the same set of SI paths as above, 7.6 ps at FF, since both modes time them alike.

What we would change first for a faster speed grade
---------------------------------------------------

- Core registers: the crossover's group sums and the mixer's gain products end in ripple carries 18 to 22 cells deep, with about 30 ps of capture-early skew from the tree. We would first split each group sum into a carry-save stage and a registered final add (one more cycle, inside the 40-cycle latency with 13 to spare), then let the tree builder skew the capture flops of these two units (the placed registers' skew is -28 to -31 ps on every one of the five worst).
- Accumulator loop: it is the one path that can't be pipelined. At 46.7 ps it is second in line. A faster grade would need its 35-bit add split into a carry-select adder on the low and high halves, with the residue carry precomputed a cycle ahead.
- Macro paths: read paths have 109 ps of setup slack although the macros' clock pins arrive 90 ps late, because each macro hangs at the end of the register tree. On the write side the same late clock costs hold: 6-cell delay chains sit in front of every macro input. We would first move the macro clock pins to a branch 50 ps earlier, which trades read slack for fewer hold buffers, and then need real slow and fast views of the register files to drop the 10% derate.
- Ports: the output budget is met with 141.5 ps (sign-off) and the ADC capture with 311 ps. The port budgets follow the tree's mean arrival, so a faster grade moves them with the tree rather than the logic.
- Crossings: the 800 ps maximum delays have over 420 ps of slack. The chains of up to eight BUFx2 on the Gray and running bits are hold repair for the shift mode, whose constraints time the four clocks as one 10 ns family, so the core tree's later arrival (about 200 ps over a forwarded clock's at SS) counts as hold on these D pins although shift never selects them. They cost area and no timing. Holding the functional crossings false in shift as well would remove them, and is the first change we would make to the shift constraints.
- Hold: the worst ends are scan shift paths from a flop to its chain neighbour (7.6 ps at FF). A faster grade leaves hold as it is, since it does not depend on the period, but a chain order that keeps neighbours on one clock leaf would remove most of these delay cells.
