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
