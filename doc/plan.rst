Implementation plan
===================

loughrea-brc serves one channel of a four-channel wideband digitizer. Two ADCs sample the two bands of the channel at unrelated rates (4.4 GS/s for the low band A, 4.1 GS/s for the upper band B) and forward eight 10-bit samples, their overrange bits and a frame marker on every cycle of their own clock. The block resamples each band onto the common 5.0 GS/s grid with a cubic Lagrange interpolator in Farrow form ("A Configurable Sampling Rate Converter for All-Digital 4G Transmitters", Section III.C), delays each band by a programmable number of core cycles, re-mixes the upper band with an NCO and a gain trim, and merges the bands with complementary crossover filters. It emits four 12-bit samples on every 800 ps core cycle. A daisy-chained register ring configures it and reads calibration snapshots. The chip carries four copies.

The block is built in ASAP7 and hardened as one flat level, ``loughrea_brc``, so the sign-off command's timing, on the whole extracted layout, is the flat timing and no other level's views enter it. Everything that can be seen at the ports and registers is defined in the interface note (:doc:`interface`), which is the functional specification that the model, the RTL and the testbench are built from.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional period
     - shift period
     - setup / hold uncertainty
   * - ``core_clk``
     - chip PLL, north edge
     - 800 ps
     - 10 ns
     - 25 / 10 ps
   * - ``fclk_a``
     - low-band ADC, west edge
     - 1818 ps
     - 10 ns
     - 50 / 10 ps
   * - ``fclk_b``
     - upper-band ADC, west edge
     - 1951 ps
     - 10 ns
     - 50 / 10 ps
   * - ``ring_clk``
     - register ring, north edge
     - 10 ns
     - 10 ns
     - 200 / 10 ps

The four clocks are asynchronous to each other in both modes. In ``func`` the scan enable and the test mode are held at 0, and in ``shift`` both are held at 1, which bypasses the reset synchronizers so that the tester controls every reset from its pin. Each chain shifts on its own domain's clock. Crossings are Gray pointers, synchronized levels or status words held under a request and acknowledge pair of synchronized levels. Each crossing is bounded by a maximum delay of one core period in ``func`` and 2 ns in ``shift``, with no hold check between the asynchronous clocks.

Every domain has its own active-low reset, asserted asynchronously and released by a two-flop synchronizer. All other registers reset synchronously from their domain's synchronized reset, because the ASAP7 scan flops have no reset pin.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``brc_rx`` (2)
     - ``fclk_x``
     - capture flops, marker search, write address and lap bit, Gray write pointer
   * - ``brc_ebuf`` (2)
     - ``fclk_x`` / ``core_clk``
     - two 32x46 register files per band, pointer and running-level crossing
   * - ``brc_timebase``
     - ``core_clk``
     - timebase counter, ready levels, arming and release of each band
   * - ``brc_resampler`` (2)
     - ``core_clk``
     - ``brc_phase`` (advance loop with modulo-M residue), ``brc_window`` (staging buffer and window muxes), four ``brc_farrow``
   * - ``brc_delay`` (2)
     - ``core_clk``
     - 64x64 register file circular buffer, 0 to 64 cycles, valid and marker in the spare bits
   * - ``brc_mix``
     - ``core_clk``
     - NCO with residue correction, quarter-wave cosine table with the gain folded in, one multiplier a sample; low band delayed alike
   * - ``brc_xover`` (2)
     - ``core_clk``
     - 4-parallel 15-tap symmetric FIR, low-pass on band A and its complement on band B
   * - ``brc_merge``
     - ``core_clk``
     - sum, round, saturate, output registers
   * - ``brc_snapshot``
     - ``core_clk`` / ``ring_clk``
     - three 128x64 register files for the calibration snapshots
   * - ``brc_cfg_cross``
     - ``ring_clk`` / ``core_clk``
     - configuration and status crossings, the core's working copy
   * - ``brc_ring``
     - ``ring_clk``
     - packet ring and register file

The phase accumulator is the only loop in the datapath. Its position register, one 35-bit add of the truncated increment and the residue carry, and the register again must close in one core cycle with no timing exception. The three other output positions of a cycle are formed outside the loop from precomputed offsets. Because the forwarded clocks are locked in frequency to the core reference, the ratio 4r is exact (88/25 and 82/25 at the specified rates), and the residue counter makes the position exact every M cycles, so the elastic buffers never drift.

Word lengths
------------

The input is 10 bits and the output 12 bits, with an output LSB of a quarter of an input LSB. The Farrow branch filters work on exact integers (the coefficients scaled by 6), Horner's steps carry two guard bits, the interpolation fraction is 10 bits and the resampled sample is 15 bits in units of 1/16 of an input LSB. The mixer's coefficient is 13 bits and its product 16 bits, and the crossover sums are exact. The error budget run on the model is in :doc:`error_budget`.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - write clock
     - read clock
     - contents
   * - ``u_ebuf_a.u_ram0``, ``u_ram1``
     - fakeregfile_32x46
     - ``fclk_a``
     - ``core_clk``
     - lanes 0 to 3 and 4 to 7 of band A, with marker and lap bit
   * - ``u_ebuf_b.u_ram0``, ``u_ram1``
     - fakeregfile_32x46
     - ``fclk_b``
     - ``core_clk``
     - the same for band B
   * - ``u_delay_a.u_ram``, ``u_delay_b.u_ram``
     - fakeregfile_64x64
     - ``core_clk``
     - ``core_clk``
     - four 15-bit samples, valid and marker
   * - ``u_snapshot.u_ram0`` to ``u_ram2``
     - fakeregfile_128x64
     - ``core_clk``
     - ``ring_clk``
     - four 16-bit samples a word, 128 cycles

The macros' Liberty views are typical only, so they are timed with a 10% derate and every figure that rests on them is an estimate. Each sits behind a wrapper (``brc_ram_32x46``, ``brc_ram_64x64``, ``brc_ram_128x64``), and the project has its own behavioural models of them because the kit's models have other ports.

Latency
-------

The latency from the elastic-buffer read of a word to the east pins, at delay 0, must be at most 40 core cycles. Because the release point of each band is a fixed count of the timebase and the pipeline has no variable stage, the marker-to-marker latency is the same in core cycles after every reset.

Floorplan
---------

The outline was fixed at RTL freeze, 1.4 times wider (west to east) than tall, at 52% starting utilization (cells, taps and macros over the core). The die is 174.528 x 127.440 um (22,242 um2) and the core 170.208 x 123.120 um, 2.16 um in from each edge. The locked limits bound the die area to that figure. Its derivation is in the size section below.

- West edge: band A's ADC pins in the north half and band B's in the south half, each forwarded clock at the centre of its group, lanes in pin order. The capture flops are fenced in a 4.3 um column by their pins, and each band's two 32x46 macros are stacked just east of it, in a 16.2 um channel that holds the write logic. Their pins face west, toward the capture column, so that the forwarded-clock write paths stay short and inside the band's small local tree; the read data reach the core logic round the 6 um macro, which costs little against an 800 ps period.
- Band A's read side, resampler and delay macro run west to east across the north half, band B's across the south half, with the mixer east of band B's delay. The crossover filters meet on the horizontal centre line near the east edge, and the merge and output registers line the east edge under the ``out_*`` pins.
- North edge: ``core_clk`` at the centre, with the ring, timebase and scan pins beside it. The ring logic sits under its pins, and the three snapshot macros stand along the north edge east of the centre.
- Macro pins are on M4 on one vertical edge, so macros are placed R0 or MY only, with a halo and channels for hold buffers at their pins. Signals route on M1 to M7, and M8 and M9 carry power.

Clock trees
-----------

- ``core_clk``: one tree from the north centre, skew at most 80 ps (aim 50) and insertion at most 350 ps at SS (aim 280). The macros' clock pins hang on the register tree.
- ``fclk_a``, ``fclk_b``: one local tree each. A bit's path from pin to capture flop is about 30 ps at SS, so the capture flops' insertion must stay at most about 130 ps for data delay minus clock insertion to lie within +/-100 ps. The rest of each band's flops and both macro write clocks stay within 80 ps of them. The 11 bits of a lane must lie within 40 ps of each other at SS and FF.
- ``ring_clk``: one small tree.
- Clock gates (ICG cells behind ``brc_clock_gate``) sit on the ring registers, the core's configuration copy and the snapshot capture path. Their test enable is ``scan_en``.
- Memory clock gates (release 2.0). A register file draws its clock pin's energy on every edge, enabled or not, so each memory port that idles in normal operation gets a clock gate of its own inside its wrapper. The gate's enable is the port's own enable, the same signal that drives the macro's ``ren_in`` or ``wen_in``, and ``scan_en`` forces the gate open. The gate's latch takes the enable while the clock is low and passes the next rising edge only if it was 1, which is exactly the edge on which the macro would have acted. A port therefore sees the same reads and writes as in release 1.1, and its read data hold between reads as before. The table lists the gated ports, and the power section below gives the reason for each and for the ports left free.

  .. list-table::
     :header-rows: 1

     * - port
       - clock
       - enable
       - enable formed
     * - read of ``u_ebuf_a.u_ram0``, ``u_ram1`` (band B alike)
       - ``core_clk``
       - ``u_resampler_x.u_window.rd_en``
       - a register, loaded at the edge before the read from the window's fetch request
     * - read of ``u_delay_a.u_ram``, ``u_delay_b.u_ram``
       - ``core_clk``
       - working ``DELAY_x`` above 1
       - from the core's configuration copy, which changes only at a configuration load. The stage takes the macro's data through a register of the same enable, so it uses a read only from the edge that the new delay first enables, as in release 1.1
     * - write of ``u_snapshot.u_ram0``, ``u_ram1``; of ``u_ram2``
       - ``core_clk``
       - ``u_snapshot.write_en[0]``; ``write_en[1]``
       - registers, loaded at the edge before each captured word
     * - read of ``u_snapshot.u_ram0`` to ``u_ram2``
       - ``ring_clk``
       - the ring's snapshot read strobe, decoded for the macro
       - from the ring's registers in the cycle of the read

  The enables are formed one cycle ahead of the edge they gate and are timed at the gate, against its clock pin, with no exception. After a core reset every core enable above is 0 (the registers reset synchronously and the configuration copy resets to delay 0), so the gated ports stay idle until the logic first asks for them, and the first access after the reset is passed like any other. A ring reset clears the read strobe in the same way. The forwarded-clock domains get no gate, so their resets change nothing here. In scan shift every gate is open and the macros are clocked on every shift cycle, as in release 1.1. The write and read ports of a snapshot macro are gated independently, on their own clocks, so a snapshot request that arrives while the ring reads the snapshot memories does what it did before: the capture writes on ``core_clk`` and the read uses ``ring_clk``, and the interface's rule that software reads only while ``SNAP_DONE`` is 1 still decides what a read returns.
- The memory gates stand at their macros' clock pins, on the macro side of the tree, sized up in the layout (ICGx4) to drive the macro's 25 fF clock pin within the slew limit. The tree builder balances the registers only, and each gate's clock pin then hangs through a buffer of its own on the net one level above the nearest register leaf, so that the buffer and the gate take the place of the leaf's own buffer. A gate adds its own delay (about 20 ps at SS) to its macro's clock arrival, which moves the read paths out of the macros by that much against the 106 ps of slack they had. It makes hold at the macros' input pins harder by the same amount, and the channels at their pins hold the buffers for it. The gated macro clock pins are counted in ``core_clk``'s skew and insertion, and the ``ring_clk`` ones in that tree's figures.

Power and test
--------------

- Power: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um, and an M8/M9 mesh of 2 um straps, a strap of each rail every 6.0 um on both layers, that carries the supply pins on M9. Each macro has M5, M6 and M7 straps of its own over its M4 supply bars, up to the M8 mesh. The static IR drop on each rail must stay within 3% (21 mV at 0.7 V). For the analysis each 32x46 macro draws 2 mW and each other macro 3 mW on top of its Liberty view's own power. The first, sparser grid dropped 19% at about 120 mW (run 3). With the M9 straps at 10.8 um the drop was 1.96% on supply bumps at a 43.2 x 42 um pitch per rail (run 9) but 4.05% when the chip feeds the straps only at the block's north and south edges, so M9 was made as dense as its spacing allows. The feeds that keep 3% are listed in the integration notes.
- Power at the workload (the bench's sustained run at the core's full rate, both bands running, delays 0 and no snapshot) was 119.19 mW in release 1.1's sign-off run. Of it, 67.7 mW is in the nine register files: the fixed 23 mW that the specification gives them for the drop analysis, and 44.7 mW from their Liberty views, of which 43.5 mW is the clock pins. Each view charges 1.345 pJ on each rising and each falling edge of a clock pin (its internal power tables in V x pF), 3.36 mW for a pin on the 1.25 GHz core clock, whether or not the port is enabled. The flip-flops draw 25.1 mW, the clock tree's buffers 6.9 mW and the rest of the logic 19.5 mW, nearly all of it in the data path, which carries four samples on every core cycle and so has no idle cycles to gate. Release 2.0 aims at 107.0 mW or less at the same workload, corner and mode, with no target of the specification relaxed.

  .. list-table:: Memory clock pins at the workload and the gates of release 2.0
     :header-rows: 1

     * - pins
       - release 1.1
       - enable high at the workload
       - gated
       - saving
     * - elastic-buffer reads (4, ``core_clk``)
       - 13.45 mW
       - 0.417 (A), 0.388 (B)
       - yes
       - 8.0 mW at every delay; about 4r / 8 of the edges remain
     * - delay-line reads (2, ``core_clk``)
       - 6.72 mW
       - 0 at delays 0 and 1
       - yes
       - 3.4 mW for each band whose delay is 0 or 1, none for a band at 2 or more
     * - snapshot writes (3, ``core_clk``)
       - 10.09 mW
       - 0 without a request
       - yes
       - 10.1 mW between snapshots; a snapshot costs 128 edges of each pin, about 1 nJ
     * - snapshot reads (3, ``ring_clk``)
       - 0.81 mW
       - 0 without ring reads
       - yes
       - 0.8 mW
     * - delay-line writes (2, ``core_clk``)
       - 6.72 mW
       - 1
       - no
       - none: the line is written on every cycle, so that a change of the delay reads the stream of the new delay at once, as the interface requires
     * - elastic-buffer writes (4, forwarded clocks at the bench's 547.6 and 509.8 MHz)
       - 5.69 mW
       - 0.95
       - no
       - 0.3 mW at most, for four gates on the forwarded-clock trees, whose 80 ps skew bound and lane window they would share

  The gates take 25.6 mW off at the workload, about 93.5 mW in all, and 18.9 mW (about 100.3 mW) with both delays at 2 or more. The goal holds in both configurations, so the plan relies on no particular delay setting and on no snapshot being idle for more than the workload's own time. The gates themselves are a dozen ICG cells and add well under 0.1 mW. Every one of these figures rests on the register files' typical-only views and is an estimate.
- What else the breakdown ranks, and why it stays: the data-path flip-flops (25.1 mW) load on every cycle, so a gate would never close in normal operation. The inverters behind the scan flops' inverting outputs (5.0 mW) and the clock tree's buffers (6.9 mW) follow from the kit's SDFH cell and the tree that the 80 ps skew bound needs, and changing either reopens the timing of the whole core, while a reworked tree still needs most of its buffers. Leakage is 1.2 mW at the typical corner, so a Vt swap cannot reach the goal either. These are the next steps if the memory gates fall short.
- Scan: flops are swapped for scan flops after the floorplan and stitched by location after global placement, 24 chains (chain 0 on ``fclk_a``, 1 on ``fclk_b``, 2 on ``ring_clk``, 3 to 23 on ``core_clk``), none longer than about 1,000 flops and none mixing clocks. The reset-synchronizer flops stay off the chains, and ``scan_en`` gets its own buffer tree. The SDFH scan flop has only an inverting output, so chains invert.

Size
----

The specification estimates about 50,000 placed instances. The first synthesis of the whole RTL (run 1 in ``runs/``) counted 60,551 cells with the planned 15-tap crossover, and about 71,000 placed instances with taps and clock and repair buffers. The crossover length is the trim the specification gives, so it is set to 11 taps, the shortest accepted length, which brought synthesis to 58,003 cells, and 55,576 at RTL freeze. The design still misses the estimate, by about 11% at synthesis and about 31% in placed instances, for reasons that are not word lengths:

- 11,700 cells are inverters behind the scan flops, whose only output is inverting, because every register keeps its polarity for register-by-register equivalence.
- The eight Farrow units with their window muxes take 25,500 cells, and the mixer 11,200 with its four 1024-entry cosine tables (the 12-bit table phase that the error budget asks for) and the prepared restart weights.

The planned size is therefore corrected to about 55,600 synthesized cells and 65,300 placed instances, well inside the ceiling of 100,000 in the locked limits. The layout of release 1.0 (run 12) has 55,576 synthesized cells and 65,353 placed instances, taps, fill and decap excluded (65,347 on runs 9 to 11, before the denser M9 grid).

The outline was derived once from the frozen netlist and is now fixed in the floorplan settings:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 55,576 cells, each flop counted as the scan flop that replaces it
     - 8,869.3
   * - of which the growth from the scan swap
     - 815.6
   * - nine register-file macros
     - 1,719.4
   * - tap cells (rows of 0.27 um, a tap every 25 um)
     - 119.7
   * - total at 52% utilization
     - 20,593
   * - core, 1.4:1 rounded up to the macro grid (0.432 um across, 2.16 um up): 170.208 x 123.120 um
     - 20,956
   * - die, with a 2.16 um margin: 174.528 x 127.440 um
     - 22,242

The frozen netlist fills 51.1% of the fixed core. The floorplan stage prints the starting utilization of every later netlist against the fixed core and stops above 56%. Placement, the clock tree and repair add about 4 points (55% after routing on runs 10 to 12), and the legalizer starts to move cells far once the final density passes 60% in this kit, so a netlist above 56% needs a new outline rather than a quieter flow.

RTL freeze
----------

The RTL was frozen at commit 9471c73, after the first whole sign-off runs, for releases 1.0 and 1.1. Release 2.0 freezes it again with the memory clock gates (commit e5b91c1), whose reason is the power breakdown of release 1.1. Later RTL changes need a reason from a report, a review or a failing test.

Changes after sign-off
----------------------

Release 2.0 is not such a change: it is a new freeze of the RTL (the memory clock gates, for the power reason given above) and a whole new layout from synthesis, with the same scripts, floorplan, pins, macro placement and power grid, judged by a whole sign-off run of its own. Its power, slack and clock figures are those of its own run, and the figures of release 1.1 above are only the reason for the change.

A signed-off layout is changed only by the ECO stage (``make eco``), which times the routed database in both modes at both corners with the sign-off run's parasitics. It touches only ends whose setup or hold slack is below zero: a failing setup end is mended by sizing cells on its worst path, a failing hold pin by a delay cell in front of it, and an edit is kept only if no other end starts to fail. Each mended end is taken to 5 ps, because its edited nets have no extracted wires until they are routed again. Unchanged cells stay locked while new and resized cells are legalized, and only the nets of changed or moved cells are routed again. The result is written as ``7_eco`` beside ``6_final``, extracted again and timed, and the stage fails if any end is still below zero. With nothing failing, the layout is written unchanged.

Budgets
-------

After the scan swap every flop is an SDFH, whose clock-to-output and setup at SS cost about 120 ps with OCV. With 25 ps of uncertainty and 30 ps of local skew, about 625 ps remain for logic and wires in a core stage. The RTL stages are cut to about 500 ps at synthesis, so that placed timing at SS with scan, clock gates, OCV and uncertainty lands within 5% of the period. Synthesis maps to LVT first, then RVT, so flops and clock buffers are LVT. Only timing repair may use SLVT, which must stay at most 25% of the instances.
