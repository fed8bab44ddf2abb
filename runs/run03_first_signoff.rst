Run 3: first whole sign-off run
===============================

The first layout that closed timing in the flow's own reports (run 3, commit 87b7e62) went through a whole sign-off run: 22 checks passed and seven failed. Functional setup slack at the slow corner was +50.8 ps after extraction, hold and every check of function, equivalence, routing, DRC and LVS passed, and the mutation check met its bars with eight survivors.

.. list-table::
   :header-rows: 1

   * - check
     - what the report said
     - cause
     - fix
   * - electrical
     - ``port_buffers: 195 ports meet logic with no buffer or pad between``
     - the capture flops and output registers sat right on their ports
     - ``buffer_ports`` on every input and output before global placement; each lane's bits get the same input stage
   * - slack
     - ``hold/shift/SS: -0.057939 ns ... adc_b_data[49] to u_rx_b.cap_data[49]``, ``removal/shift/SS: -0.089439 ns ... rst_a_n``
     - the shift constraints let the tester change inputs right on the clock edge
     - the tester's inputs change 1 to 2 ns after the edge
   * - crossings
     - ``1578 crossings with no [[crossing]] entry``, among them ``rst_core_n (asynchronous) to u_xover_b.valid_pipe[5]``
     - nothing was listed yet, and synthesis had merged the reset synchronizer's test bypass into downstream gates, so the raw core reset reached 1,255 registers
     - crossings listed with their schemes; the reset and level synchronizers keep hard borders in synthesis
   * - ir
     - ``drop/VDD: 19.369 % (at most 3), 136 mV at u_snapshot.u_ram2.u_macro``
     - about 120 mW on 0.022 mm2; the grid dropped 46 to 60 mV even under the bumps, and the register files hung on single M7-M8 junctions
     - denser grid (see ``flow/pdn.tcl``) and bump pads; a flow-side estimate of the new grid reads 17 and 19 mV
   * - clocks
     - ``slew/func/TT: 114.17 ps (at most 60), u_cfg_cross.u_flag_sync.meta[0]/CLK; 30 of 11130 pins over``
     - two snapshot register files hung on a ring-clock leaf 43 and 68 um away
     - the leaf with the nearest pin is chosen, and long clock wires are buffered
   * - exceptions
     - ``12 of 42 exceptions match no path in any mode``, all in the shift constraints
     - in scan shift every flop takes its scan input, so no crossing path exists
     - the shift constraints carry no crossing bounds
   * - record
     - ``runs/signoff.csv has no row``
     - no run had been recorded
     - the next clean run is recorded

Power was 119.8 mW at the typical corner on the workload run, of which the register files' Liberty views give 44.7 mW before the specification's 2 and 3 mW a macro are added on top.
