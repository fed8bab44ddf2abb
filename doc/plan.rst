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

Power and test
--------------

- Power: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um, and an M8/M9 mesh of 2 um straps, a strap of each rail every 6.0 um on both layers, that carries the supply pins on M9. Each macro has M5, M6 and M7 straps of its own over its M4 supply bars, up to the M8 mesh. The static IR drop on each rail must stay within 3% (21 mV at 0.7 V). For the analysis each 32x46 macro draws 2 mW and each other macro 3 mW on top of its Liberty view's own power. The first, sparser grid dropped 19% at about 120 mW (run 3). With the M9 straps at 10.8 um the drop was 1.96% on supply bumps at a 43.2 x 42 um pitch per rail (run 9) but 4.05% when the chip feeds the straps only at the block's north and south edges, so M9 was made as dense as its spacing allows. The feeds that keep 3% are listed in the integration notes.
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

The RTL is frozen at commit 9471c73, after the first whole sign-off runs. Later RTL changes need a reason from a report, a review or a failing test.

Changes after sign-off
----------------------

A signed-off layout is changed only by the ECO stage (``make eco``), which times the routed database in both modes at both corners with the sign-off run's parasitics. It touches only ends whose setup or hold slack is below zero: a failing setup end is mended by sizing cells on its worst path, a failing hold pin by a delay cell in front of it, and an edit is kept only if no other end starts to fail. Each mended end is taken to 5 ps, because its edited nets have no extracted wires until they are routed again. Unchanged cells stay locked while new and resized cells are legalized, and only the nets of changed or moved cells are routed again. The result is written as ``7_eco`` beside ``6_final``, extracted again and timed, and the stage fails if any end is still below zero. With nothing failing, the layout is written unchanged.

Budgets
-------

After the scan swap every flop is an SDFH, whose clock-to-output and setup at SS cost about 120 ps with OCV. With 25 ps of uncertainty and 30 ps of local skew, about 625 ps remain for logic and wires in a core stage. The RTL stages are cut to about 500 ps at synthesis, so that placed timing at SS with scan, clock gates, OCV and uncertainty lands within 5% of the period. Synthesis maps to LVT first, then RVT, so flops and clock buffers are LVT. Only timing repair may use SLVT, which must stay at most 25% of the instances.
