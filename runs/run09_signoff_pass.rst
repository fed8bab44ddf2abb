Runs 8 and 9: sign-off pass
===========================

Run 8 carried the fixes of the interrupted sign-off run: a clock buffer of its own for every macro clock pin, a buffer behind each scan output's gate, hold repair under the shift constraints and the reset synchronizer's bypass written as an OR. Its clock-tree log showed a flaw in the first of these: a macro buffer's own net counted as a register leaf for the next macro, so the three snapshot read clocks hung in a chain of three buffers:

::

    clock pin u_snapshot.u_ram1.u_macro/rclk on clkbuf_macro_14_net through clkbuf_macro_16, 24.6 um
    clock pin u_snapshot.u_ram2.u_macro/rclk on clkbuf_macro_16_net through clkbuf_macro_18, 25.1 um

Run 9 skips the macro buffers' nets when it looks for a leaf, so each macro hangs on a register leaf through one buffer. It routed clean with +7.9 ps of setup slack in the flow's own report and 0.1% SLVT.

The whole sign-off run on run 9 passed every check that applies (excerpt in ``excerpts/signoff_run9.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - first run (run 3)
     - run 9
   * - setup slack, slow corner
     - +50.8 ps
     - +15.4 ps
   * - hold slack
     - -89 ps (shift)
     - +7.6 ps (fast corner)
   * - static drop, worst rail
     - 19.4%
     - 1.96% (13.7 mV)
   * - clock-pin slew at typical
     - 114 ps
     - 25.2 ps
   * - ports without a buffer
     - 195
     - 0
   * - unlisted crossings
     - 1578
     - 0
   * - power on the workload
     - 119.8 mW
     - 119.1 mW

Setup slack fell from +50.8 to +15.4 ps because the denser power grid takes tracks on M5 to M7 and the shift-mode hold buffers sit on some crossing paths; it still passes at every corner.

The project's own checks on the same layout, with the sign-off run's parasitics (``excerpts/own_checks_run9.txt``): every lane within 49.2 ps of its clock and 14.6 ps of spread at both corners, the core clock at 280.4 ps of insertion and 71.2 ps of skew at SS over its registers and macro clock pins, the forwarded clocks at 77.4 ps and 3.0 ps, SLVT at 0.13% of instances, the accumulator loops at +46.7 ps and +49.8 ps in one cycle, a latency of 27 core cycles from elastic-buffer read to the east pins for both bands, all 24 scan chains shifting, no unknown control output in four-state runs of the RTL and the final netlist, and the placed design on its floorplan and scan rules.

Run 9's layout stages from the clock tree on ran on 12 threads. Run 10 rebuilt everything from an empty build folder at the default 8 threads (commit 5f1a1ce): its routed DEF is the same as run 9's to the byte, and a second whole sign-off run on it, with the final testbench, passed all 29 checks that apply, the record check included (``excerpts/signoff_run10.txt``).

The ECO stage was tried once on run 10 with that run's parasitics. It found 105 ends under the flow's 10 ps hold margin, padded them and their neighbours with 1,941 buffers, and routed with no markers; the signed-off layout is the one without it.
