Runs 49 to 54: release 3.3's layout, record and release
=======================================================

Release 3.3 is a new layout of the block from the trunk, with release 3.1's outline, pins, macro places, floorplan, power grid and spare islands, at 727.3 ps. Each layout run goes from synthesis (or from the first stage whose inputs changed) to GDS with 8 layout threads.

Run 49 laid out the first version of the phase-accumulator fix (commit b5cc98d). Synthesis gave 60,791 cells with 11,415 registers, and the whole flow took about 20 minutes: +1.4 ps at SS after placement, +12.5 ps after the clock trees and +7.3 ps routed, no router violation, 55.1% placed. The sign-off's slack and electrical checks passed, with +16.0 ps of setup and +8.6 ps of hold. The phase units, timed on the final layout with the flow's extraction (``scripts/phase_paths.tcl``), kept +58.3 / +64.9 ps at the carry registers and +45.9 / +52.2 ps on the loop (bands A / B).

The review then added the carry gate for K = 0 (row G5, commit 2bba010), and run 50 laid it out: 60,833 cells, +5.9 ps placed, +6.5 ps routed. Its trees had grown to 71.0 ps of skew on ``core_clk`` and 74.9 ps on ``ring_clk``. ``scripts/clock_spread.tcl`` showed what sets them, on run 50 and on release 4.1's run 46 alike:

::

    core_clk: 10632 pins, 195.7 to 266.7 ps
    LATE    260.1  u_delay_b.g_ram.u_ram.u_macro/wclk      leaf clkbuf_macro_3   gate none
    LATE    266.7  u_delay_a.g_ram.u_ram.u_macro/wclk      leaf clkbuf_macro_1   gate none
    GATE u_mix.g_bank[0].g_slot[11].u_gate.u_icg  13 pins  223.1 to 223.7 ps
    ring_clk: 396 pins, 148.6 to 223.5 ps
    LATE    223.5  u_snapshot.u_ram1.u_macro/rclk          leaf u_snapshot.u_ram1.u_read_gate.u_icg

The registers of ``core_clk``, the mixer's 26 gates of release 4.1 among them, end by about 224 ps. The skew is set by the two delay RAMs' write clocks, which hung on a register leaf through a buffer of their own and so came a buffer's delay and a wire after the leaf's registers, and on release 4.1 in the same way (277.3 ps against 228.8 ps for the latest gated register). The mixer's gates do not set it. ``ring_clk``'s skew is set by the three snapshot read gates, which stand 23 to 32 um from the ring's leaves, and the forwarded clocks' by the elastic buffers' write clocks (134 to 138 ps against 76 to 78 ps for the band's registers).

Run 51 (commit b73fe88) gives every register-file clock pin's buffer the net one level above its leaf, as the gated pins' buffers already had, so the buffer stands in for the leaf's driver. The delay RAMs' write side had +341 ps of setup at SS on run 50, so the earlier write clock costs nothing there. Run 52 (commit 1917983) takes the ring's snapshot read gates one level higher again, because those reads have a whole 10 ns cycle. On the core clock the read address paths into the register files keep the gate's delay (the delay RAM of band A had +33.8 ps on its read side on run 50).

.. list-table::
   :header-rows: 1

   * - figure (SS unless given)
     - release 3.2 (run 34)
     - run 49
     - run 50
     - run 51
     - run 52
   * - synthesized cells, registers
     - 60,425
     - 60,791, 11,415
     - 60,833, 11,415
     - 60,833, 11,415
     - 60,833, 11,415
   * - setup: placed, routed (flow), sign-off
     - sign-off +15.2 ps
     - +1.4, +7.3, +16.0 ps
     - +5.9, +6.5 ps, not run
     - +5.9, +8.0, +13.1 ps
     - +5.9, +8.2, +15.8 ps
   * - hold at FF, sign-off
     - +6.9 ps
     - +8.6 ps
     - not run
     - +6.0 ps
     - +8.6 ps
   * - ``core_clk`` insertion / skew
     - 271.0 / 68.5 ps
     - 286.0 / 65.5 ps
     - 266.7 / 71.0 ps
     - 250.3 / 53.3 ps
     - 250.5 / 52.8 ps
   * - ``fclk_a``, ``fclk_b`` insertion / skew
     - 137.0 / 62.0, 136.7 / 60.6 ps
     - 136.2 / 62.4, 135.6 / 60.5 ps
     - 137.9 / 61.8, 133.9 / 60.3 ps
     - 103.4 / 25.4, 98.8 / 23.3 ps
     - 103.5 / 25.4, 98.8 / 23.3 ps
   * - ``ring_clk`` insertion / skew
     - 229.8 / 66.2 ps
     - 227.0 / 68.0 ps
     - 223.5 / 74.9 ps
     - 223.9 / 75.2 ps
     - 201.9 / 51.7 ps
   * - accumulator loop, bands A / B
     - +56.8 / +34.3 ps
     - +45.9 / +52.2 ps
     - +58.9 / +84.1 ps
     - +51.3 / +80.8 ps
     - +52.0 / +80.8 ps
   * - placed utilization
     - 54.6%
     - 55.1%
     - 55.1%
     - 55.1%
     - 55.1%

Run 52's lanes lie from -52.3 to -23.6 ps (data delay minus clock insertion, SS and FF) with a bit spread of 14.2 ps, and the marker latency over nine starts is 49 cycles at 5.0 GS/s. The phase units keep +61.4 / +78.9 ps at the carry registers and +287 / +296 ps on the paths from the start flag. Run 52 is release 3.3's layout. Its hand-off views are in ``views/release_3_3`` (commit b4c7120).

On run 52 the core tree's registers span 197.7 to 224.4 ps (26.7 ps, the latest being registers of the mixer's restart banks behind their gates), and its skew of 52.8 ps is now set by the snapshot RAMs' gated write clocks at 249.7 and 250.5 ps. The ring's registers span 150.2 to 160.9 ps and its skew of 51.7 ps is set by the snapshot read clocks (201.9 ps). Band A's registers span 78.1 to 79.9 ps and the elastic buffers' write clocks come at 102.0 and 103.5 ps.

Run 53 is the whole sign-off with ``--record`` at commit 4b2f110 on run 52's layout, in a clone with a copy of run 52's build, 10 sign-off jobs. It passed every check (``SIGNOFF PASS loughrea_brc: 30 passed; not applicable: frozen, antenna, levels, record``), with +15.8 ps of setup at SS (TT +152.4, FF +191.6 ps; shift +6.93 ns), +8.6 ps of hold at FF (SS +22.6, TT +14.9 ps) and 103.03 mW. That power was the lighter workload's (both delays at 0): the block's configuration still judged the goal there, where release 3.2's configuration had judged it at the heavier one, both delays at 2. Commit a62200f moved the block's goal to the heavier workload, as the derivative's is, so run 53 was not kept as the record and stands as the lighter workload's figure (drop 1.07% on VDD and 1.49% on VSS at 103.03 mW).

Run 54 is the same at commit a62200f, 33 minutes:

::

    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
            1.0793 % (at most 3), 7.55 mV at u_resampler_b.u_window._1887_ (26.649, 33.75)
            1.5177 % (at most 3), 10.6 mV at u_resampler_b.g_farrow[1].u_farrow.h1_5[14]$_DFF_P_ (21.627, 10.8)
    PASS  faults       8 of 8 items passed, 66 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS loughrea_brc: 30 passed; not applicable: frozen, antenna, levels, record

Its figures were committed as the record (``runs/signoff.csv``, commit 3c9813d): setup +15.8 ps and hold +8.6 ps as run 53, 110.53 mW at the heavier workload (release 3.2: 110.78 mW), of which the macros draw 50.51 mW, flip-flops 27.67, logic 25.20, clock 7.15 and leakage 1.21 mW, 60,824 cells counted by the sign-off and 10,395 um2 of cells. The sign-off's mutants caught 29 of 30 and 18 of 20 (survivors 17, 93 and 106), coverage reached 99.3% of lines and 97.5% of branches, and the gate simulation passed 24 of 24.

Run 55 is release 3.3's release run: ``make release`` in a fresh clone at commit 3c9813d with an empty build folder, 8 layout threads and 10 sign-off jobs, 50 minutes. Synthesis, placement, clock trees and routing gave run 52's netlist and final DEF byte for byte (DEF md5 e8ea530b), and the sign-off passed with the release bars:

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 81 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS loughrea_brc: 31 passed; not applicable: frozen, antenna, levels

Both equivalence proofs, the scan shift simulation through the 24 chains, the parasitics, lane, clock, latency, X, floorplan and spare checks, the unit benches, the mutants of the write hold, the mixer and the phase accumulator, the load tests of both releases, the worst-path report and the unit proof (23 of 23) passed in the same run (``runs/excerpts/signoff_run55.txt``). Not run again on this layout: the coarser supply feeds of ``runs/supply_feed.rst`` and the DRC windows outside the sign-off's sample of 47.
