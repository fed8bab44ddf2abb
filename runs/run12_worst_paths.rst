Run 12: what limits the released layout
=======================================

Run 12 is the release run of 1.0 (``make release`` from an empty build folder at commit a29c287), whose whole sign-off run with the release bars passed. The paths below come from ``make worst-paths`` in that run (``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py``), which times the final database with the layout's extraction (equal to the sign-off run's, checked by ``make parasitics``) and the project's constraints, setup at SS and hold at FF, and classes each path by kind. The excerpts are from the sign-off run's own reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``).

``clock_tree_run12.png`` beside this record shows the four clock trees of the same layout, each buffer joined to its sinks.

In the tables, depth counts cells on the data path, wire is the sum of the net delays, and skew is the capture clock's arrival minus the launch clock's (negative hurts setup and helps hold). Times are in ps. Paths through a register file carry the 10% derate on its typical-only view. Our session and the sign-off run agree within 0.1 ps on every group but the output ports: sign-off applies each output budget against a reference pin inside the block and so credits the clock reconvergence of the launching flop, about 19 ps at SS and 10 ps at FF, in setup and in hold alike. The output rows give sign-off's figure.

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
     - 18.0
     - ``u_xover_b.pair[3][4][3]``
     - ``u_xover_b.group_sum[3][1][26]``
     - 20
     - 3.0
     - -29.5
   * - core registers
     - 18.6
     - ``u_resampler_b.g_farrow[0].u_farrow.scale_high_8[5]``
     - ``...u_farrow.out_y[14]``
     - 18
     - 1.9
     - -32.6
   * - core registers
     - 19.7
     - ``u_xover_a.pair[3][5][9]``
     - ``u_xover_a.group_sum[3][1][27]``
     - 23
     - 3.8
     - -28.2
   * - core registers
     - 21.2
     - ``u_xover_a.pair[0][5][11]``
     - ``u_xover_a.group_sum[0][1][31]``
     - 25
     - 3.8
     - -30.8
   * - core registers
     - 22.6
     - ``u_xover_a.pair[3][5][9]``
     - ``u_xover_a.group_sum[3][1][31]``
     - 21
     - 4.3
     - -27.9
   * - accumulator loop
     - 45.4
     - ``u_resampler_a.u_phase.frac[0]``
     - ``u_resampler_a.u_phase.frac[30]``
     - 18
     - 5.2
     - -29.4
   * - macro read (64x64, +10%)
     - 105.9
     - ``u_delay_b.u_ram.u_macro/rdata_out[61]``
     - ``u_mix.ahead_phase[14]``
     - 9
     - 10.3
     - -88.6
   * - output port (sign-off)
     - 144.4
     - ``u_merge.out_valid``
     - ``out_valid``
     - 4
     - 8.1
     - port
   * - macro write (64x64, +10%)
     - 161.0
     - ``u_delay_b.write_addr[5]``
     - ``u_delay_b.u_ram.u_macro/raddr_in[5]``
     - 18
     - 2.4
     - +20.6
   * - scan input port (func budget)
     - 174.6
     - ``scan_in[23]``
     - a resampler flop's SI
     - 4
     - 1.0
     - port
   * - other input port
     - 307.4
     - ``timebase_sync``
     - ``u_timebase.sync_q``
     - 3
     - 0.8
     - port
   * - ADC input port
     - 312.2
     - ``adc_b_data[30]``
     - ``u_rx_b.cap_data[30]``
     - 1
     - 0.0
     - port
   * - crossing max delay (800 ps)
     - 424.9
     - ``u_rx_a.running``
     - ``u_ebuf_a.u_sync_running.meta``
     - 8
     - 2.7
     - none
   * - forwarded-clock registers
     - 1,068
     - ``u_rx_a.cap_marker``
     - ``u_rx_a.wr_word0[12]``
     - 9
     - 14.8
     - -12.0

The worst path in the sign-off report (34 lines of cells, shortened)::

    Startpoint: u_xover_b.pair[3][4][3]$_DFF_P_  (core_clk)
    Endpoint: u_xover_b.group_sum[3][1][26]$_DFF_P_  (core_clk)
      0.2155 ^ u_xover_b.pair[3][4][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.2910 v u_xover_b.pair[3][4][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...     full adders and a carry chain to bit 26
      0.9413 ^ u_xover_b.group_sum[3][1][26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      0.9860 ^ u_xover_b.group_sum[3][1][26]$_DFF_P_/CLK
     -0.0250    clock uncertainty
      0.0224    clock reconvergence pessimism
     -0.0240    library setup time
      0.0181    slack (MET)

Hold at FF, functional mode
---------------------------

Hold in the functional mode still times the scan inputs (SI), whose mux select is held only by case analysis, so the scan shift paths are the five worst of all (7.9 to 8.7 ps). The functional data pins follow within a few ps.

.. list-table::
   :header-rows: 1

   * - kind
     - slack
     - start
     - end
     - depth
     - skew
   * - scan shift (worst of all)
     - 7.9
     - ``...g_farrow[2].u_farrow.p1_high_6[8]``
     - ``...g_farrow[2].u_farrow.p1_low_6[12]/SI``
     - 0
     - +18.7
   * - core registers
     - 10.8
     - ``u_cfg_cross.u_cfg_sync.meta[223]``
     - ``u_cfg_cross.u_cfg_sync.q[223]``
     - 1
     - +17.6
   * - timebase_sync input
     - 11.1
     - ``timebase_sync``
     - ``u_timebase.sync_q``
     - 3
     - port
   * - ring registers
     - 14.7
     - ``u_cfg_cross.u_flag_sync.meta[1]``
     - ``u_cfg_cross.u_flag_sync.q[1]``
     - 1
     - +11.5
   * - macro write (128x64, -10%)
     - 17.1
     - ``u_snapshot.write_en[1]``
     - ``u_snapshot.u_ram2.u_macro/wen_in``
     - 6
     - +49.3
   * - forwarded-clock registers
     - 18.7
     - ``u_rst_b.meta``
     - ``u_rst_b.settled``
     - 1
     - +6.1
   * - output port (sign-off)
     - 38.6
     - ``u_merge.out_data[31]``
     - ``out_data[31]``
     - 2
     - port
   * - accumulator loop (D pins)
     - 45.1
     - ``u_resampler_a.u_phase.frac[0]``
     - ``u_resampler_a.u_phase.frac[0]``
     - 3
     - +16.5
   * - macro read
     - 206.5
     - ``u_ebuf_b.u_ram0.u_macro/rdata_out[26]``
     - ``u_window.stage_high[24]``
     - 1
     - -10.1
   * - ADC input port
     - 300.8
     - ``adc_a_data[64]``
     - ``u_rx_a.cap_data[64]``
     - 1
     - port

Scan shift mode
---------------

Setup in shift has over 7 ns to spare at the 100 MHz shift clock: the worst path runs from ``rst_ring_n`` (1 ns input budget) through 11 cells to ``u_ring.read_data[14]``, with 7,024 ps of slack. Hold in shift is the same set of SI paths as above, 7.9 ps at FF (sign-off 8.0 ps), since both modes time them alike.

What we would change first for a faster speed grade
---------------------------------------------------

- Core registers: the crossover's group sums and the Farrow output scaling end in carry chains 18 to 25 cells deep, with about 30 ps of capture-early skew from the tree on every one of the five worst. We would first split each group sum into a carry-save stage and a registered final add (one more cycle, inside the 40-cycle latency with 13 to spare), then let the tree builder skew the capture flops of these units.
- Accumulator loop: it is the one path that can't be pipelined, and at 45.4 ps it is next in line. A faster grade would need its 35-bit add split into a carry-select adder on the low and high halves, with the residue carry precomputed a cycle ahead.
- Macro paths: read paths have 106 ps of setup slack although the macros' clock pins arrive about 89 ps after their capture flops', because each macro hangs at the end of the register tree. On the write side the same late clock costs hold: 6-cell delay chains sit in front of the macro inputs. We would first move the macro clock pins to a branch 50 ps earlier, which trades read slack for fewer hold buffers, and then need real slow and fast views of the register files to drop the 10% derate.
- Ports: the output budget is met with 144 ps (sign-off) and the ADC capture with 312 ps. The port budgets follow the tree's mean arrival, so a faster grade moves them with the tree rather than the logic.
- Crossings: the 800 ps maximum delays have over 420 ps of slack. The chains of up to eight BUFx2 on the Gray and running bits are hold repair for the shift mode, whose constraints time the four clocks as one 10 ns family, so the core tree's later arrival (about 200 ps over a forwarded clock's at SS) counts as hold on these D pins although shift never selects them. They cost area and no timing. Holding the functional crossings false in shift as well would remove them, and is the first change we would make to the shift constraints.
- Hold: the worst ends are scan shift paths from a flop to its chain neighbour (7.9 ps at FF). A faster grade leaves hold as it is, since it does not depend on the period, but a chain order that keeps neighbours on one clock leaf would remove most of these delay cells.
