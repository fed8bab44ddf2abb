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

For the 1.375 GHz grade the units and their pipelines stay as they are (see the speed grade section, units and pipelines).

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

At the 1.375 GHz grade the pipeline keeps its depth in core cycles, and the marker latency follows the release point (see the speed grade section, latencies).

Floorplan
---------

The outline was fixed at RTL freeze, 1.4 times wider (west to east) than tall, at 52% starting utilization (cells, taps and macros over the core). The die is 174.528 x 127.440 um (22,242 um2) and the core 170.208 x 123.120 um, 2.16 um in from each edge. The locked limits bound the die area to that figure. Its derivation is in the size section below.

- West edge: band A's ADC pins in the north half and band B's in the south half, each forwarded clock at the centre of its group, lanes in pin order. The capture flops are fenced in a 4.3 um column by their pins, and each band's two 32x46 macros are stacked just east of it, in a 16.2 um channel that holds the write logic. Their pins face west, toward the capture column, so that the forwarded-clock write paths stay short and inside the band's small local tree; the read data reach the core logic round the 6 um macro, which costs little against an 800 ps period.
- Band A's read side, resampler and delay macro run west to east across the north half, band B's across the south half, with the mixer east of band B's delay. The crossover filters meet on the horizontal centre line near the east edge, and the merge and output registers line the east edge under the ``out_*`` pins.
- North edge: ``core_clk`` at the centre, with the ring, timebase and scan pins beside it. The ring logic sits under its pins, and the three snapshot macros stand along the north edge east of the centre.
- Macro pins are on M4 on one vertical edge, so macros are placed R0 or MY only, with a halo and channels for hold buffers at their pins. Signals route on M1 to M7, and M8 and M9 carry power.

The 1.375 GHz grade keeps the outline, pins, macro placement and placement guidance (see the speed grade section, floorplan, size and hold).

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

The 1.375 GHz grade keeps the trees and what the tree builder is given (see the speed grade section, clock trees).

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

At the 1.375 GHz grade the power goal is 112.0 mW at the grade's workload (see the speed grade section, power).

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

At the 1.375 GHz grade synthesis at the new period adds about 5,000 cells (see the speed grade section, floorplan, size and hold).

RTL freeze
----------

The RTL was frozen at commit 9471c73, after the first whole sign-off runs, for releases 1.0 and 1.1. Release 2.0 freezes it again with the memory clock gates (commit e5b91c1), whose reason is the power breakdown of release 1.1. Later RTL changes need a reason from a report, a review or a failing test. Release 3.2's change was merged into the trunk's RTL at commit 2121e38, and the derivative's parameters froze the RTL of both products at commit 1f799d4 (section Derivative).

Changes after sign-off
----------------------

Release 2.0 is not such a change: it is a new freeze of the RTL (the memory clock gates, for the power reason given above) and a whole new layout from synthesis, with the same scripts, floorplan, pins, macro placement and power grid, judged by a whole sign-off run of its own. Its power, slack and clock figures are those of its own run, and the figures of release 1.1 above are only the reason for the change.

A signed-off layout is changed only by the ECO stage (``make eco``), which times the routed database in both modes at both corners with the sign-off run's parasitics. It touches only ends whose setup or hold slack is below zero: a failing setup end is mended by sizing cells on its worst path, a failing hold pin by a delay cell in front of it, and an edit is kept only if no other end starts to fail. Each mended end is taken to 5 ps, because its edited nets have no extracted wires until they are routed again. Unchanged cells stay locked while new and resized cells are legalized, and only the nets of changed or moved cells are routed again. The result is written as ``7_eco`` beside ``6_final``, extracted again and timed, and the stage fails if any end is still below zero. With nothing failing, the layout is written unchanged.

Budgets
-------

After the scan swap every flop is an SDFH, whose clock-to-output and setup at SS cost about 120 ps with OCV. With 25 ps of uncertainty and 30 ps of local skew, about 625 ps remain for logic and wires in a core stage. The RTL stages are cut to about 500 ps at synthesis, so that placed timing at SS with scan, clock gates, OCV and uncertainty lands within 5% of the period. Synthesis maps to LVT first, then RVT, so flops and clock buffers are LVT. Only timing repair may use SLVT, which must stay at most 25% of the instances.

At 727.3 ps a stage has 552 ps for logic and wires, and synthesis maps the core clock at 691 ps (see the speed grade section, timing budget).

Speed grade 1.375 GHz
---------------------

Release 3.0 is a faster grade of the same block for the digitizer's 5.5 GS/s part. The output grid is 10% faster, and both ADCs keep their rates, so the core runs at 1.375 GHz (727.3 ps), still a quarter of the output rate. Function, register map, pins, outline, macro placement and LEF abstract stay release 2.0's. The grade was built in two steps. The first gave the bench the grade's rates and wrote this plan while the RTL stayed release 2.0's. The second brought the grade's period into the constraints and synthesis, built the layout against that bench and released 3.0. The plan held as written: no unit fell below its trigger, so no fallback was taken (see Outcome at the end of this section).

Targets
~~~~~~~

Every target of the specification holds as it stands, with ``core_clk`` at 727.3 ps in the functional mode:

- setup and hold met in both modes at SS, TT and FF, with 25 ps of setup and 10 ps of hold uncertainty and 5% OCV. Scan shift stays at 100 MHz. No multicycle or false path is added inside ``core_clk``, and the accumulator loop stays in one cycle with no exception.
- clock skew and insertion, the per-lane window and spread, the elastic-buffer read to the east pins (at most 40 core cycles at delay 0) and a constant marker latency over resets, as specified.
- the LEF abstract equal to release 1.1's, the same outline and macro placement, and the static drop within 3%.
- power at most 112.0 mW at the grade's workload, a goal of the sign-off configuration.

Rates and configuration
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - 5.0 GS/s (releases 1.0 to 2.0)
     - 5.5 GS/s (release 3.0)
   * - ``core_clk``
     - 800 ps
     - 8000/11 = 727.27 ps
   * - interpolation factor, band A / B
     - 1.136 / 1.220
     - 1.25 / 1.341
   * - 4r, band A / B
     - 88/25 / 82/25
     - 16/5 / 164/55
   * - timebase period (core cycles, band-A words, band-B words in 80 ns)
     - 100, 44, 41
     - 110, 44, 41
   * - crossover cutoff (0.3 of the output rate)
     - 1.5 GHz
     - 1.65 GHz

Both ratios still have a finite modulus (5 for band A, 55 for band B), which the residue counters hold, so the buffers never drift. The interface note's register fields cover both grades (``MOD_M`` up to 255, ``TB_PERIOD`` up to 1023). The bench's configuration for the grade, with every value derived, is in :doc:`verification`.

Timing budget at 727.3 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

A core stage now has 727.3 - 120 (SDFH clock-to-output and setup with OCV) - 25 (uncertainty) - 30 (local skew) = 552 ps for logic and wires, against 625 ps at 800 ps. Release 2.0's layout timed at the new period (run 19, ``runs/run19_grade_budget.rst``) misses setup at SS on 955 endpoints by up to 54.4 ps and meets everything at TT and FF and every hold check. The misses are all long arithmetic stages with under 5 ps of wire: the crossover's pair-to-group-sum stage (400 endpoints, -54.4 ps), the Farrow branch filters (325, -52.7 ps), the phase units' output positions (37, -48.9 ps), the mixer's product stage (185, -45.3 ps), the timebase's arming flag (4, -47.0 ps), the accumulator loop (2 endpoints, -19.3 ps from the increment register and -13.6 ps from the position register itself) and two merge sums (-11.5 ps).

Their depths, 14 to 24 cells for additions of 13 to 32 bits, show that synthesis mapped them for 800 ps with small ripple adders. Four trials (runs 20 to 23, ``runs/run20_grade_trials.rst``) were built from uncommitted copies in build folders of their own with the functional constraints at 727.3 ps. Trial 1 is release 2.0's RTL synthesized at 727.3 ps. Trial 4 adds a mapping margin, with synthesis mapping ``core_clk`` at 691 ps. Trials 2 and 3 tried a crossover that sums two tap products into each group sum instead of three, with and without that margin.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - run 19 (release 2.0 at 727.3 ps)
     - trial 1 (run 20)
     - trial 4 (run 23), the plan
     - trial 3 (run 22), regrouped crossover
     - trial 2 (run 21), both
   * - worst setup slack
     - -54.4 ps
     - +12.8 ps
     - +13.8 ps
     - +12.5 ps
     - +15.0 ps
   * - endpoints below 0 / below 40 ps
     - 955 / not counted
     - 0 / 809
     - 0 / 305
     - 0 / 719
     - 0 / 413
   * - worst hold slack at FF
     - met
     - +1.7 ps
     - +4.6 ps
     - +7.0 ps
     - +7.9 ps
   * - synthesized cells
     - 55,604
     - 58,486
     - 60,392
     - 58,296
     - 60,271
   * - starting utilization (ceiling 56%)
     - 51.1%
     - 52.5%
     - 53.4%
     - 52.8%
     - 53.6%
   * - density after routing
     - 55%
     - 57%
     - 57%
     - 57%
     - 57%
   * - ``core_clk`` insertion / skew
     - 265.9 / 66.8 ps
     - 279.7 / 63.8 ps
     - 271.3 / 68.8 ps
     - 285.6 / 69.5 ps
     - 270.2 / 68.0 ps
   * - accumulator loop, band A / B
     - -13.6 / +21.8 ps
     - +49.7 / +75.3 ps
     - +59.4 / +60.0 ps
     - +61.4 / +47.5 ps
     - +50.4 / +43.2 ps
   * - SLVT share
     - 0.06%
     - 0.43%
     - 0.00%
     - 0.43%
     - 0.01%

These are trial figures from the project's worst-path script with the sign-off run's extraction, not sign-off runs. Synthesis at the grade's period closes every core stage without a new register, at 5% more cells, and the mapping margin takes the endpoints below 40 ps from 809 to 305 for another 3%. The regrouped crossover changed its own group sums by no more than the spread between layouts (+15.0 / +13.5 ps in trial 1, +15.2 / +16.1 ps in trial 3), because synthesis builds one carry-save tree for the products and sums of a stage whichever way the RTL groups them. It costs 256 registers and is not taken. In trial 4, what is left at 40 ps and below lies in the crossover sums (204 endpoints, worst +13.8 ps), the Farrow units (78, +30.2 ps), the mixer's products (18, +28.9 ps), the timebase's arming flag (3, +21.7 ps) and the phase units (2, +32.4 ps).

Units and pipelines
~~~~~~~~~~~~~~~~~~~

The grade keeps every latency of release 2.0 in core cycles, because no unit needs a new stage. The stages were cut to about 500 ps of logic at synthesis for 800 ps (budgets below), which is inside the 552 ps that a stage has at 727.3 ps, so the present pipeline fits once synthesis maps it for the new period: an added stage on the data path would move the marker latency, the snapshot's alignment and the mixer's prepared weights, and the trials show that synthesis at the new period closes every stage. The only change for release 3.0 is in synthesis, which maps ``core_clk`` at 691 ps, 5% inside its period, so that adders near the limit are mapped fast enough to leave margin to the layout. The sign-off constraints keep 727.3 ps. The RTL is release 2.0's.

The trials of one netlist moved single paths by up to 32 ps between layouts (band B's loop, +75.3 and +43.2 ps), so every unit has its fallback set now, taken in this order when a layout of the second step leaves a unit below 10 ps at SS (below 20 ps for the loop): first the ECO stage's sizing with SLVT, which costs no area and no cycle, and then the stage below. SLVT is at 0.00% to 0.43% in the trials against the limit of 25%, and its leakage is counted in the power section.

.. list-table::
   :header-rows: 1

   * - unit
     - stage
     - expected gain
     - cost
     - what stays aligned
   * - ``brc_xover`` (2), the least margin (+13.8 ps in trial 4)
     - first, SLVT on the pair and group-sum cones (about 3,000 cells a filter). Then each tap product registered, with the second plain input word register removed so that the filter keeps six stages
     - SLVT: about 80 ps on a 450 ps cone. Product registers: about 200 ps on the group stage
     - SLVT: about 0.5 mW of leakage (6,000 cells at about five times LVT leakage, against 1.21 mW for the whole block). Product registers: no cycle, about 700 registers a filter, 2.8 points of utilization, which fit under the ceiling only without the mapping margin (trial 1's 52.5% + 2.8 = 55.3%)
     - none to move: latency, valid and marker stay
   * - ``brc_farrow`` (8)
     - a tenth stage that splits the stage the layout leaves worst. The stages alternate partial products and three-operand sums of like depth. For a product stage (stage 4 in trial 2, H2 x u) the partial-product rows are reduced to a carry-save pair and registered, and the carry-propagate add moves to the new stage
     - about 150 ps on that stage
     - 1 cycle on both bands (28 read to east pins), 30 to 60 registers a unit
     - valid and marker pipes grow with the data (9 to 10 stages) in both bands alike, so the bands and the snapshot's A and B taps stay aligned
   * - ``brc_mix``
     - the low product (15 x 7 bits) split into two (15 x 4 and 15 x 3), so that three partial products are registered and summed in the existing output stage
     - about 40 ps on the product stage
     - no cycle, about 80 registers
     - the weight select and the prepared restart weights come before the product and do not move, so the first three words after a gap keep their weights and the 24-cycle lead stays
   * - ``brc_phase`` (2), output positions
     - the three later output positions formed from the loop's next value. With ``step + O_j`` prepared in the configuration stage, each is ``frac + (step + O_j) + c`` (``start_frac + O_j`` before the start), one add beside the loop's. Its offset bits are then corrected by the loop's own carry out of bit 31, a 2-bit subtraction, because the position wraps modulo 2^32. They are registered a cycle early and pass one plain register, which restores their present cycle
     - about 150 ps on the offsets and fractions
     - no cycle, about 250 registers a band and their hold cells
     - offsets and fractions leave the unit in the cycle they leave it now
   * - ``brc_phase`` (2), the loop
     - no stage is possible. Its registers and adder are placed in a region of their own (see the loop below), and the repair may use SLVT on the adder
     - 20 to 40 ps
     - no cycle, no register
     - nothing moves
   * - ``brc_timebase``, the arming flag (+21.7 ps in trial 4)
     - first SLVT. Then the window of counts within 3 of ``TB_RELEASE`` is formed in a configuration stage, so the flag compares the counter with registered bounds
     - about 150 ps
     - no cycle on the data path, about 40 registers. The timebase takes a loaded ``TB_RELEASE`` and ``TB_PERIOD`` one cycle after the rest of the copy, for the start compare as well, so both stay consistent. The interface note would say so
     - the release point's cycle after a load moves by one cycle, which only a load in the cycle before an arming could see

A stage that costs a cycle goes into both bands, because the bands must keep equal latency.

Latencies that a user sees
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline keeps its depth, so every latency inside the block stays release 2.0's in core cycles and is shorter in time by the ratio of the periods. The marker latency is different, because it also holds the capture and write on the forwarded clock and the wait for the release point, which are set in ns and in timebase counts, not in core cycles:

.. list-table::
   :header-rows: 1

   * - latency
     - 5.0 GS/s (800 ps)
     - 5.5 GS/s (727.3 ps)
   * - elastic-buffer read to east pins, delay 0 (at most 40 cycles)
     - 27 cycles, 21.6 ns
     - 27 cycles, 19.6 ns
   * - configuration load ahead of band B's first word after a gap
     - 24 cycles, 19.2 ns
     - 24 cycles, 17.5 ns
   * - ADC marker to output marker, constant over resets
     - 49 cycles, 39.2 ns (``TB_RELEASE`` = 50 of 100)
     - 62 cycles, 45.1 ns (``TB_RELEASE`` = 55 of 110), measured by the bench's grade test at 9 starts

The marker latency is whatever the release point makes it. What the specification asks is that it be the same after every reset, and the grade test shows that at the grade's rates (spread 0 over 9 starts). At 55 of 110 the bands arm at counts 25 and 31 and start 13 and 10 words after their marked words. The release rule is given in the integration notes (section Timebase, markers and the release point). Integration chooses ``TB_RELEASE`` for the chip's marker phase as before, and the arming count and ``ARM_NEAR_x`` tell it where each band armed. The interface note gives both operating points with their settings and latencies, and the integration notes give the grade's latencies, the crossover's consequences and the power.

Accumulator loop
~~~~~~~~~~~~~~~~

The loop is the 35-bit add of the data-flow section: the 32-bit position fraction, the 35-bit increment and the registered residue carry. Its low 32 bits return to the position register, and its top 3 bits (the samples consumed) are registered beside it, as are the residue and the next carry. In run 19 the worst path into the position register missed by 19.3 ps (from the increment register, -13.6 ps from the position register itself), with a ripple-mapped adder of 18 cells and 19 ps of skew between the two registers' leaves. Synthesized at the grade's period the adder maps to 15 or 16 cells, and the loop kept +49.7 / +75.3 ps (trial 1), +50.4 / +43.2 ps (trial 2), +61.4 / +47.5 ps (trial 3) and +59.4 / +60.0 ps (trial 4) for bands A / B, still with 22 to 35 ps of skew against it. Band B's figure moved by 32 ps between two layouts of the same loop, so the loop gets its fallback now, because it cannot take a stage. If a layout leaves it below 20 ps, its position, increment, residue and carry registers and the adder between them are placed in a region of their own of about 10 x 10 um per band, so that their clock comes from neighbouring leaves of one branch, and the repair may size the adder's cells to SLVT. Both cost no cycle and no register. The clock checks time the loop against the very next edge at both corners on every layout. The check took its one-cycle window from a fixed 800 ps until trial 2 showed a false failure at 727.3 ps, and now takes it from the clock's period.

Register files, outputs and clock-gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Register-file reads, timed with the 10% derate: +32.8 ps in run 19, +124.5 ps in trial 4. The worst is delay B's valid bit into the mixer's look-ahead, which waits for the gated macro clock (about 60 ps of skew against it).
- Register-file writes: +16.1 ps in run 19, +120.0 ps in trial 4. The worst is delay A's address, whose hold the channel buffers at the macro pins also serve.
- Output ports: the 360 ps output delay leaves 367 ps from the clock edge at the pins, and the output registers under the east pins kept +65.6 ps in run 19 and +123.6 ps in trial 4 at SS. The output budget is the specification's and needs nothing new.
- Memory clock-gate enables: +245.7 ps in run 19 and +291.1 ps in trial 4. They are registers one cycle ahead of their gates, so the shorter period leaves them hundreds of ps.
- The configuration crossing into ``core_clk`` is bounded to one core period, so its bound falls to 727.3 ps with the period, and it kept +499.1 ps in run 19 and +480.8 ps in trial 4.

Clock trees
~~~~~~~~~~~

The trees and what the tree builder is given stay release 2.0's: one ``core_clk`` tree from the north centre with the memory gates hung one level above their nearest leaf, one local tree for each forwarded clock, one for ``ring_clk``. The targets do not depend on the period. Trial 4 kept ``core_clk`` at 271.3 ps of insertion and 68.8 ps of skew with the macro pins (the four trials: 270.2 to 285.6 ps and 63.8 to 69.5 ps), ``fclk_a`` at 136.3 / 62.4 ps, ``fclk_b`` at 133.4 / 61.6 ps and the capture flops at 75.4 and 74.0 ps, where release 2.0 had them. The clock OCV that the tree costs is a larger share of the shorter period: after CRPR, launch and capture flops on different leaves lose 10 to 30 ps on the worst paths, which the slack figures above already include.

Floorplan, size and hold
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, pins, macro placement, power grid and placement guidance stay release 2.0's, and no path of the trials asks for a change: every failing path of run 19 and every near path of the trials lies inside one unit with under 7 ps of wire. Synthesis at the grade's period adds cells: 58,486 in trial 1 and 60,392 in trial 4 with the mapping margin, a starting utilization of 53.4% against the floorplan's ceiling of 56%, and 57% after routing against about 60%, where the legalizer starts to move cells far. The fallback stages above would add at most about 480 (Farrow), 80 (mixer), 500 (phase) and 40 (timebase) registers and their hold cells, together about 2.2 points, and stay under the ceiling with trial 4's netlist (55.6%), though with little left. After routing the density would then be about 59%. The crossover's product registers (2.8 points) fit only in place of the mapping margin. The size estimate becomes about 60,400 synthesized cells and 69,300 placed instances (trial 4), inside the ceiling of 100,000. The floorplan check had held the placed design to 52 +/- 2% since release 1.0. For the grade it holds the placed utilization between 50% and the ceiling of 56%, because the outline is fixed and the faster mapping is expected to start above 52%.

Hold at FF kept +1.7 to +7.9 ps in the four trials (+4.6 ps in trial 4) after the flow's hold repair, on scan-input and register paths whose hold does not depend on the period, so that repair serves unchanged. The plan adds no register. The fallbacks do add short paths: the phase unit's plain register (about 100 bits a band) and the Farrow stage's pass-through of ``u``, the later branch words, valid and marker (about 30 bits a unit) go register to register with no logic, and with up to 35 ps of leaf skew and 10 ps of hold uncertainty at FF most of them will take a delay cell. We count one BUFx2 (about 0.06 um2) for each, about 450 cells or 0.13 points, in the figures above.

Power
~~~~~

Release 2.0 draws 93.52 mW at its workload (run 18, TT). Of it, the specification's fixed 23 mW for the register files and the 1.21 mW of leakage do not depend on the clock, and the elastic-buffer writes (on the forwarded clocks, 5.69 mW) and the gated elastic-buffer reads (5.45 mW) follow the input rate, which does not change. Scaling the rest, 58.17 mW, by 1.1 gives 93.52 + 5.82 = 99.3 mW. Trial 4 has 8.6% more cells, mostly faster adders that switch with the data, which adds their share again: about 3 mW. So we expect about 102 mW against the goal of 112.0 mW at the grade's workload, which is the bench's sustained grade run with both delays at 0 and no snapshot, as in release 2.0.

Trial 4 (run 23) was estimated by the sign-off's power check alone, on its own layout with the functional constraints at 727.3 ps and the bench's grade run (``+test=cases,grade``) as the workload, over the grade's steady window (2,868 to 18,868 ns). The check took the run's ``core_clk`` at 0.7332 ns against the constraints' 0.7273 ns, within its 1%. The run's data differ from release 2.0's workload (the reference case's words, then the bench's pattern), and its NCO is at 0 Hz, as in release 2.0's. It gave 103.59 mW:

.. list-table::
   :header-rows: 1

   * - figure (TT, mW)
     - release 2.0 at 800 ps (run 18)
     - trial 4 at 727.3 ps (run 23)
   * - ``power_mw``
     - 93.52
     - 103.59
   * - ``macro_power_mw`` (23.00 of it the specification's fixed figures)
     - 42.06
     - 43.06
   * - ``sequential_power_mw``
     - 24.97
     - 28.37
   * - ``combinational_power_mw``
     - 19.87
     - 25.00
   * - ``clock_power_mw``
     - 6.62
     - 7.16
   * - ``leakage_power_mw``
     - 1.21
     - 1.21

The logic rose by more than the clock ratio (combinational +26%), as the faster adders predicted, and the estimate of 102 mW was 1.6 mW low. With both delays at 2 or more, the delay-line reads are enabled on every cycle and add 6.72 x 1.1 = 7.4 mW, about 111.0 mW. The fallback stages, if all were needed, add about 1,060 registers with their inverters, clock-tree share and hold cells, about 3.7 mW, and SLVT on the crossover about 0.5 mW. A layout with every fallback would still meet the goal at delays 0 (about 107.8 mW) but not with both delays at 2 or more (about 115.2 mW). The goal is therefore stated, and checked, at the grade's workload with delays 0, integration gets the estimate at delays of 2 or more as a figure of its own, and each fallback's power is counted before it is taken. Every figure rests on the register files' typical-only views and is an estimate.

Crossover and the chip's band split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossover's cutoff is a fixed 0.3 of the output rate, so at 5.5 GS/s it lies at 1.65 GHz, and its whole response scales by 1.1 (``model/xover_coefficients.py --response 5.5``):

.. list-table::
   :header-rows: 1

   * - low-pass gain
     - at 5.0 GS/s
     - at 5.5 GS/s
   * - within 0.1 dB up to
     - 0.76 GHz
     - 0.84 GHz
   * - 6 dB down (the crossover)
     - 1.50 GHz
     - 1.65 GHz
   * - at 2.2 GHz, band A's Nyquist frequency
     - -35.8 dB
     - -22.2 dB
   * - 40 dB down from
     - 2.24 GHz
     - 2.46 GHz

The merged output is the low-pass of band A plus the complement of band B, which sums to the input only where both bands carry the signal. The chip's analog band split must therefore move its crossover from 1.5 to 1.65 GHz and keep both bands carrying the signal across the whole transition, about 0.84 to 2.46 GHz at 5.5 GS/s. Band A cannot do so above its Nyquist frequency of 2.2 GHz, and at 5.0 GS/s that cost nothing, because the low-pass was already 36 dB down there. At 5.5 GS/s it is only 22 dB down, so:

- from 2.2 to 2.46 GHz, where only band B carries the signal, the output is the complement alone, 0.7 dB low at 2.2 GHz and 0.1 dB at 2.46 GHz.
- band A's content from 1.94 to 2.2 GHz has images at 4.4 GHz minus its frequency, 2.2 to 2.46 GHz, where the low-pass passes them only 22 to 40 dB down, against 40 dB and more at 5.0 GS/s.
- an anti-alias filter on band A that cuts below 2.2 GHz removes content that the low-pass still weights at -12.6 to -22 dB. Where band A is cut entirely the output is the complement alone, 2.3 dB low at 1.94 GHz.

Release 3.0 keeps the function, so the crossover keeps its taps and its cutoff of 0.3 of the output rate. The integration notes of release 3.0 state the band from 1.94 to 2.46 GHz as degraded by these amounts and what the chip's band split must do. A flat response at 5.5 GS/s would need the cutoff held at 1.5 GHz (0.273 of the output rate) with 13 taps, a change of function that this release does not make. The re-mix frequency stays a multiple of 12.5 MHz, which makes whole turns in the 80 ns timebase period of both grades.

Outcome
~~~~~~~

Release 3.0 was built as planned (runs 24 and 25, ``runs/run24_grade_layout.rst``). Synthesis mapped ``core_clk`` at 691 ps into 60,392 cells, and the layout kept +13.9 ps of setup at SS and +6.7 ps of hold at FF by the sign-off, with no failing endpoint at SS, TT or FF. Every unit stayed above its trigger: the crossover at +13.8 ps (the least, as expected), the mixer at +23.0 ps, the Farrow units at +23.5 ps, the phase units' output positions at +29.6 ps, the timebase's arming flag at +34.1 ps and the loop at +45.4 / +46.0 ps. No fallback was taken, so the RTL, the pipeline and every latency are release 2.0's, and SLVT stays at 0.01%. Power at the grade's workload is 103.43 mW against the estimate of about 102 mW and trial 4's 103.59 mW.

Two things of the layout changed on the way, neither in the plan. The denser placement let legalization push snapshot RAM 1's two clock gates 8 um from their pins, so the gates are now held on a legal site by their pins, and the placed utilization (54.1%) left the floorplan check's old band of 52 +/- 2%, which now ends at the ceiling. The same layout timed at 800 ps keeps +89.2 ps of setup at SS, so the block also serves the 5.0 GS/s grid.

Spare cells and the metal-only boundary
---------------------------------------

Release 3.1 is release 3.0's RTL, function, outline, pins, macro placement and constraints in a new layout that carries spare cells. Its base masks can then go to the fab before the function is final, and a later fix changes only the metal and via masks. Release 3.1 is the base that such a change is judged against.

Base and metal layers
~~~~~~~~~~~~~~~~~~~~~

An ASAP7 standard cell draws its own wells, fins, gates and gate cuts, active, selects and threshold implants (LVT, RVT, SLVT), the local interconnect to source, drain and gate (LISD, LIG), V0 and its first metal (M1), which holds its pins and internal wiring. The row's rails lie on M1 and M2. The router uses M2 to M7 for signals (M4 to M7 for clocks), and M8 and M9 carry the supply mesh. V1 is the first cut that the router draws.

- The base is everything up to and including M1: the cells, their places and orientations, fill and decap, and every shape on M1. A cell's function and drive are set there, so a spare can only be used as it was placed.
- A metal-only change may change V1 and every layer above it. Every connection between cells is made there, so a spare's inputs can be cut from their tie and joined to new nets by V1 and M2 alone. M1 carries no routing in this flow, so freezing it costs no routing freedom.

The sign-off's frozen check judges a metal-only change of this base with:

::

    [frozen]
    start = "build/pnr/6_final.def"     # release 3.1's routed DEF, rebuilt from its commit
    keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
    layers = ["M8", "M9"]

``base_layers`` holds the same cells in the same places and orientations, fill included, and so every shape that the cells draw, M1 among them. ``layers`` holds the supply mesh, which no spare connection needs. The netlist, the clock tree and the signal wiring are left free, because using a spare changes all three.

M1 is not in ``layers``, although it belongs to the base. The check counts a via on every layer that it spans, and landing a spare's input needs a VIA12, whose bottom enclosure lies on M1. The trial change (run 29) failed an M1 entry on exactly its 16 new and removed VIA12s, while the merged M1 mask was the same as the start's, because each landing lies inside the cell's own M1 pin. The base's masks (wells, fins, gates, gate cuts, active, selects, threshold implants, LIG, LISD, V0 and M1) are therefore compared as masks by ``scripts/base_masks.py``, which merges each layer of both GDS files and fails on any difference. A changed cell, such as a spare swapped to another threshold voltage, must fail both ``base_layers`` and the mask comparison, and the trial plants one to show it (``make metal-trial-base-fault``).

Mix of an island
~~~~~~~~~~~~~~~~

Every island holds the same 19 cells, all of masters that the design itself uses, on three rows of 3.19 um (2.49 um2):

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - count
     - reason
   * - scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - every register of the design. A status bit takes one, a two-stage synchronizer two.
   * - reset flop
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - 1
     - the reset synchronizers' flop (seven of their eight are this RVT cell), for a new stage that must reset asynchronously
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - decodes, gated terms, synchronous clears
   * - inverter
     - ``INVx1_ASAP7_75t_R`` (2), ``INVx2_ASAP7_75t_L`` (1)
     - 3
     - polarity, the scan flop's inverting output, and a pair as a delay
   * - buffer
     - ``BUFx2_ASAP7_75t_R`` (2), ``BUFx4_ASAP7_75t_R`` (1)
     - 3
     - BUFx2 is the flow's hold cell. BUFx4 drives a longer net for setup.
   * - XOR2, XNOR2
     - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - a compare or a controlled inversion
   * - AND-OR
     - ``AO21x1_ASAP7_75t_L``, ``AO22x1_ASAP7_75t_L``
     - 1 each
     - a set-or-hold term, a 2:1 mux with an inverter on the select
   * - tie
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - the island's inputs

The mix is sized against the fixes that such a block usually needs after its base is taped out:

.. list-table::
   :header-rows: 1

   * - fix
     - cells
   * - a new sticky status bit, set and cleared in the core domain, read by the ring
     - in the core: one scan flop, NOR2 (hold = not QN and not clear) and AO22 (D = reset_n and set, or reset_n and hold), where reset_n is the domain's synchronized reset. By the ring: two scan flops as the synchronizer, whose two inverting outputs give the bit inverted, an inverter, and an AO21 onto a free bit of the status read data. Two islands.
   * - a changed decode or field in the ring domain
     - a decode: one to three of NAND2, NOR2, INV, XOR2. A new field bit with its synchronous reset: one scan flop, NOR2 (hold = not QN and not write), NAND2 and an inverter (load = write and data), AO22 (D = reset_n and load, or reset_n and hold), an inverter and an AO21 into the read data. One island by the ring. A field that the core uses also needs the core's working copy, one more scan flop with the same load mux in a core island.
   * - an inversion or a gated term in a datapath control
     - an inverter, or a NAND2, NOR2 or AO21 in series with the control net. The nearest island.
   * - setup or hold buffers
     - up to two BUFx2 for hold, a BUFx4 to split a long net, and two inverters as a further delay. The nearest island, or its neighbours.

Count and spread
~~~~~~~~~~~~~~~~

The islands stand on a regular grid of 8 columns by 5 rows over the core, 40 islands of 21.28 x 24.62 um, each centred in its cell of the grid. An island whose place falls on a macro's halo (2.0 um plus 0.5 um), within 3.0 um of a memory clock gate or within 1.0 um of a capture column is moved to the nearest place where it fits, on legal sites of three whole rows and clear of taps. The first column lies in the receivers' channel by the west edge, between the capture columns and the elastic-buffer macros, and the top row runs along the north edge by the ring. Every unit's region holds at least one island, and the islands between the snapshot macros serve the crossovers and the ring.

The reach figure holds every register of the design within 25 um (centre to centre, Manhattan) of a spare flop and within 25 um of the 14 spare gates of at least one island. The grid gives at most about 23 um for a register at a cell's corner, and the moved islands add some, so the check measures the figure on every layout. The distance is a straight line that may cross a macro, which a wire cannot, so a register beside a macro may need a longer wire than the figure says.

The reach is a placement figure, not a timing promise. The wire's own delay is small, but its load is not: 25 um of M2 and M3 is about 4.6 fF, which slows an INVx1 at SS by about 22 ps. A gate put in series with a control at that distance adds a leg to the island, the gate and a leg back, about 50 to 60 ps at SS, and about 25 ps from an island 10 um away. A ``core_clk`` control needs that much slack to take a spare, and release 3.0 had 305 endpoints within 40 ps. A fix on such a path takes the nearest island, drives the return leg with the BUFx4, or is not possible in metal alone. The trial change (run 29) measured an inserted inverter pair at 33 to 56 ps at SS (15 to 25 ps at FF) with its island 0.5 to 6 um from the driver, and the worst setup through the pair fell by 21 to 38 ps.

The 40 islands hold 760 cells: 120 flops, 560 gates and 80 ties, 99.7 um2. That is 1.04% of release 3.0's standard-cell area (9,628 um2 placed) and 0.5 points of utilization. The islands come after the floorplan stage, whose starting figure stays 53.4% against the ceiling of 56%, so the placed utilization is expected at about 54.6% against release 3.0's 54.1%.

Connections
~~~~~~~~~~~

- Every input of an island is tied through the island's own ``TIELOx1`` (36 pins on a net of a few um), except the reset flop's SETN, which goes to the ``TIEHIx1``. The reset flop therefore rests in reset, and no spare has a floating input. Outputs are left open.
- The spare flops' clock pins are tied low, so a spare flop belongs to no clock domain until a change gives it one, adds no load to a tree and draws no clock power. A fix that uses one joins its clock pin to the nearest leaf net of its domain. That adds one sink to a leaf buffer that drives 20 to 30, about 1 fF and a short wire, so the leaf's arrival moves by 1 to 3 ps, and the change's own sign-off times the new flop and the leaf's other flops with it. A spare on the tree would have fixed every island's domain in advance, which the receivers' and the ring's islands cannot know.
- The spare flops are on no scan chain. The chains are stitched after the first, quick global placement and the islands are inserted after the second, so the stitcher never sees them. A fix's scan flop that feeds logic is spliced into the nearest chain of its domain by metal (scan input from the chain's previous flop, output to the next, SE to the ``scan_en`` tree), which lengthens that chain by one and needs new patterns. Left off the chains, such a flop would hold an unknown value through capture and mask faults downstream as well as its own. The reset flop has no scan input and stays off the chains, as the reset synchronizers do. In the shift mode the tester drives its reset from the pin, as for every domain.
- Every spare is named ``spare_<column>_<row>_<cell>`` (for example ``spare_3_4_nand2_0``, column 0 at the west edge and row 0 at the south edge), and its tie nets ``spare_<column>_<row>_lo`` and ``_hi``. A change lists the spares that it used by these names.

Cost and how the flow keeps them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Area 99.7 um2, utilization +0.5 points, and the leakage of 760 small cells, about 13 uW at TT at the design's mean of 17 nW a cell. The inputs are static and the clocks tied, so there is no dynamic power. Routing adds 80 tie nets of a few um.
- The risk to release 3.0's +13.9 ps of setup at SS is the room that the islands take from the placement around them, and the spread between layouts of one netlist, which moved single paths by up to 32 ps in the grade's trials. The islands hold their sites while the legalizer moves their neighbours, as the memory clock gates do, by at most the island's size. The worst paths of release 3.0 lie inside units with under 5 ps of wire, so we expect no more than a few ps of change, and the placement stage is judged as release 3.0's was. The RTL cannot change in this release, so the grade's RTL fallbacks are closed. A miss is mended by the flow's repair with SLVT, then by the ECO stage on the routed database, and one that three attempts leave goes to the pending list.
- The islands are inserted by ``flow/spares.tcl`` right after global placement, ahead of repair and legalization. Their cells are placed FIRM, so the legalizer, the detailed placer, mirroring and the tree builder's legalization leave them. The gates, ties and tie nets are set do-not-touch, so that repair neither sizes nor buffers them. The flops are left free of do-not-touch, because the tree builder stops on a do-not-touch flop, and with their clocks, data and scan pins tied no repair has a path through them. The stage writes a record of every spare's master, place and orientation.
- ``scripts/check_spares.py`` reads the final DEF against that record and fails on a spare that is missing, moved, resized or swapped, an input that is not on its island's tie, a driven output, a name outside the scheme, an island inside a keep-out, or a register beyond the reach figure. ``make checks`` runs it on the routed layout, and CI on the placed one.

Functional hold at scan inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's worst functional hold at FF, +6.7 ps, is the path from ``scan_in[16]`` through its port buffer (``input201``) into the SI pin of ``u_xover_a.words[2][21]$_DFF_P_``, an ``SDFHx1_ASAP7_75t_L`` at the head of chain 16. The functional constraints hold ``scan_en`` at 0, and all 11,191 SE pins of the design are at the constant 0 in that mode. The kit's Liberty gives the SI pin three hold checks: two with ``when : "(D * SE)"`` and ``when : "(!D * SE)"``, which the constant disables, and one with no condition, whose tables are the larger of the two at every entry. OpenSTA times such a condition-default check unless ``sta_cond_default_arcs_enabled`` is 0, and here it is the only one timed (library hold time 6.44 ps, slack +6.64 ps with release 3.0's parasitics). With the variable at 0 the check disappears. The worst functional hold at any other endpoint, with the default settings, is +11.0 ps (``u_xover_b.in_word[0][8]`` into ``in_word[1][8]``). The cell's next state with SE at 0 is D alone, so SI cannot change a flop in the functional mode.

The path is therefore the analysis's pessimism, not the design's. The shift mode times the same pin with its own port budget and kept +1,006.7 ps there. 7,571 of the 11,191 SI pins have a functional hold check below 20 ps at FF for the same reason. We change nothing and add no exception, so the functional checks at the scan inputs stay in the sign-off figures, where they can only understate the functional hold. They still bind the layout: on run 27, a layout of release 3.1 that was not signed off, the same kind of check at ``scan_in[18]`` read -2.0 ps, and the sign-off failed it. The flow's hold repair treats these checks like any other, and release 3.1's layout keeps +6.9 ps there. ``scripts/scan_in_hold.tcl`` (``make scan-in-hold``) shows the path, the arc, the constant and the check with condition-default arcs off on any routed layout.

Outcome
~~~~~~~

Release 3.1 was built as planned (runs 27 to 30, ``runs/run27_spare_cells.rst``). Synthesis gave release 3.0's netlist byte for byte, and the 40 islands stood where the grid put them, the farthest 7.6 um from its grid point. The layout kept +15.2 ps of setup at SS and +6.9 ps of hold at FF by the sign-off, against release 3.0's +13.9 and +6.7 ps, and every register lies within 22.5 um of a spare flop and of an island's 14 gates. The placed utilization is 54.6% against release 3.0's 54.1%, and power 103.29 mW against 103.43 mW, with leakage at 1.214 mW in both, so the spares' share is lost among the other differences of the layout. The first insertion left the spare flops' clock pins on no net, because the stage skipped pins of the clock type, and the spare check found all 120 on the placed layout. The trial change (run 29) passed the five checks, but showed that the frozen check cannot hold M1 for a metal-only change, so the table and the mask comparison above replaced the plan's first table.

Release 3.2: field writes held off during a load
------------------------------------------------

The change's files (``eco/write_hold/``, ``signoff/loughrea_brc_write_hold.toml``, ``views/write_hold/``, the DRC-window step) are held at commit e7b3664, where release 3.2 is rebuilt. From commit 2121e38 the trunk carries the change in its sources instead, so any new layout of either product has it (section Derivative).

Release 3.2 makes the block enforce the interface rule that the fields stay still while the core copies them. A ring write to a configuration field (0x002 to 0x019) that comes while ``APPLY_REQ`` is 1 and the synchronized ``APPLY_ACK`` is 0 stores nothing and sets the sticky ring-domain flag ``WRITE_DROPPED`` (``STATUS`` bit 14). A ``CONTROL`` write with bit 2 set clears it, as does a ring reset. The interface note gives the window to the ring cycle and every outcome at its edges and resets. This is the island mix's row "a changed decode or field in the ring domain", and it is made as a metal-only change of release 3.1: no cell is added, and the base masks (M1 and below, every cell's master, place and orientation) stay release 3.1's.

RTL and build
~~~~~~~~~~~~~

- The function is ``eco/write_hold/rtl.patch`` on ``brc_ring``: a ``load_window`` term (``control[0]`` and not ``apply_ack``) in each field's clock-gate enable, the flag register ``write_dropped`` with its synchronous reset, clear and set, and the flag in bit 14 of the status word. Release 3.1's RTL, bench and scripts stay as they are, so make rebuilds release 3.1's database, and ``make eco-TARGET`` runs a target in the change's build on patched copies of the RTL, bench, model and unit benches.
- ``eco/write_hold/write_hold.tcl`` is the change. It reads release 3.1's final database, joins the spares below to the base netlist, removes the wires of every net whose pins changed, routes those nets again (incremental global route, then detailed route on M2 to M7) and writes the final views. It fails if a cell's master, place or orientation changed, a net that it did not touch was rewired, a net gained or lost wiring on M1, the special nets changed or the router left a violation.
- The patched RTL is synthesized alone as the sign-off's reference (``files.synth``), and the project proves that netlist against the patched RTL. The sign-off's equiv check proves the changed layout's netlist against it, register by register. It pairs the RTL's ``u_ring.write_dropped`` with ``spare_4_3_sdff_0`` by function, since renamed registers are within what it handles, and the project's own proof of the changed netlist against that synthesized netlist (``make eco-equiv-final``) does the same.
- The change has its own sign-off configuration, ``signoff/loughrea_brc_write_hold.toml``, with release 3.1's locked limits and goals, the frozen table of a metal-only change (start: release 3.1's routed DEF as make rebuilds it) and goals of no cell added, removed, resized or moved and at most 40 nets rerouted.

Logic in spare cells
~~~~~~~~~~~~~~~~~~~~

The base netlist already holds every signal that the function needs, each on one net:

.. list-table::
   :header-rows: 1

   * - signal
     - base net, by its driver
   * - ``APPLY_REQ``, inverted
     - ``u_ring.control[0]`` QN
   * - synchronized ``APPLY_ACK``
     - ``u_cfg_cross.u_ack_sync._04_`` (the inverter after the synchronizer's QN)
   * - ``write_now`` and its inverse
     - ``u_ring._1075_`` and the OR5 ``u_ring._1071_`` ahead of it
   * - write address 11:8, 7:5 and 7:4 zero
     - ``u_ring._1077_``, ``u_ring._1072_``, ``u_ring._1074_``
   * - write address bits 1 and 2, bits 3 and 4 inverted
     - ``u_ring._1084_``, ``u_ring._1078_``, the QN of ``write_address[3]`` and ``[4]``
   * - ``CONTROL`` gate enable (a ``CONTROL`` write or reset)
     - ``u_ring._1083_``
   * - write data bit 2 or reset
     - ``u_ring._1470_``, the OR that loads the reset-to-1 field bits
   * - a read of the status page, and its entry 0
     - ``u_ring._1209_``, ``u_ring._1168_``
   * - next value of ``read_data[14]``
     - ``u_ring._1435_``

The nets that the change cuts and joins:

- Field write enables. ``write_now`` reaches the 24 field clock gates only through four AND gates (``u_ring._1076_``, ``_1103_``, ``_1107_``, ``_1112_``), whose ``write_now`` inputs move to a new net, ``write_now`` and not the window. The first of them also feeds the ``CONTROL`` gate, whose enable input moves to a new copy of ``write_now`` and address 7:4 zero, so that a ``CONTROL`` write is never held off.
- The clear's decode. The ``CONTROL`` gate enable already is a ``CONTROL`` write or reset, and ``u_ring._1470_`` is write data bit 2 or reset, so their AND is the clear or a reset.
- The flag. Its next value is reset or clear to 0, else the flag or a dropped write, where a dropped write is ``write_now``, the window and a field address (address 11:5 zero and address 4:0 from 2 to 25).
- ``STATUS`` read path of bit 14. The status word's bit 14 is a constant 0 in the base, so it has no gate of its own. The D pin of ``u_ring.read_data[14]`` moves to a new net, its old next value or (status read, entry 0 and the flag). The status read term already carries the read strobe and the reset.

Seventeen spares of two islands do it, and ``eco/write_hold/spares_used.txt`` lists them:

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - farthest connection (um)
   * - window = ``APPLY_REQ`` and not ``APPLY_ACK``
     - ``spare_4_3_nor2_0``
     - 24.6
   * - field enable = ``write_now`` and not window
     - ``spare_4_2_nor2_0``
     - 34.6
   * - ``CONTROL`` decode = ``write_now`` and address 7:4 zero
     - ``spare_4_2_ao21_0`` (B tied low)
     - 31.2
   * - address 2 or 1
     - ``spare_4_2_ao22_0`` (A2 and B2 tied high)
     - 16.8
   * - address 3 equals address 4
     - ``spare_4_2_xnor2_0``
     - 17.0
   * - address 3 equals (address 2 or 1)
     - ``spare_4_2_xor2_0``
     - 17.0
   * - address 4:0 from 2 to 25 (NAND of the two compares)
     - ``spare_4_2_nand2_0``
     - 1.1
   * - and address 7:5 zero
     - ``spare_4_2_nand2_1``
     - 14.3
   * - address 11:8 zero and ``write_now``
     - ``spare_4_3_nand2_0``
     - 26.3
   * - field write
     - ``spare_4_2_nor2_1``
     - 24.9
   * - dropped write, inverted
     - ``spare_4_3_nand2_1``
     - 24.9
   * - flag hold or clear (AO22), inverted for D
     - ``spare_4_3_ao22_0``, ``spare_4_3_inv_1``
     - 37.6, 1.3
   * - status entry 0 inverted, flag term
     - ``spare_4_3_inv_0``, ``spare_4_3_nor2_1``
     - 10.9, 7.3
   * - ``read_data[14]`` next value
     - ``spare_4_3_ao21_0``
     - 9.6
   * - ``WRITE_DROPPED``
     - ``spare_4_3_sdff_0``
     - 10.6

Island ``spare_4_3`` (grid point 97.9, 88.3 um) stands inside the ring's logic, and ``spare_4_2`` (97.9, 63.7 um) by its write decode. The decode takes both NAND2s of ``spare_4_2``, so the address range uses the XOR2, the XNOR2 and the AO22 as an OR (the range 2 to 25 on five bits is: bits 4:1 not all zero, and not bits 4 and 3 with bit 2 or 1). Every new path is a ``ring_clk`` path of 10 ns, so the farthest connection, 37.6 um, costs no more than about 40 ps. The change touches 40 nets: the 17 outputs above, 20 nets of the base that gain or lose a pin, and the tie nets ``spare_4_2_lo``, ``spare_4_2_hi`` and ``spare_4_3_lo``. The 17 other spares of the two islands (flops, inverters, buffers, an XOR2 and an XNOR2) stay tied and open, and 38 islands are untouched.

The flag flip-flop
~~~~~~~~~~~~~~~~~~

- Clock: the nearest ``ring_clk`` leaf, ``clknet_leaf_18_ring_clk`` (its buffer 5.5 um from the flop), which drives 10 flops of the ring. One more sink of about 1 fF moves that leaf by a few ps, and the flop is timed in the ring's figure of the clock check.
- Scan: the flop is spliced into the ring chain (chain 2) between two consecutive flops on the same leaf, ``u_ring.stage2_index[0]`` and ``u_ring.stage2_data[4]``, 13.2 um of detour: the first's QN now drives the flag's SI, and the flag's QN drives the second's SI. SE joins ``net494`` of the ``scan_en`` tree, the first flop's. Chain 2 grows from 387 to 388 flops and from 387 to 388 inversions, so the scan shift simulation runs at the new length. Every pattern loads all 24 chains, so the whole pattern set must be generated again, and chain 2's flush pattern now leaves the chain uninverted. Both neighbours hang on the flag's leaf, so the shift path adds no clock skew, and its hold at FF is a QN-to-SI path of a few um, like the chain's others.
- The flop's D comes from an inverter and its QN drives the flag term, the AO22 and the next SI, three loads.

Expected outcome
~~~~~~~~~~~~~~~~

No cell changes, so leakage, area and utilization stay release 3.1's, and the dynamic power of the new logic moves only with ring writes. Core timing is not touched: the 20 base nets are ring-domain nets, whose paths have several ns of slack at SS (those from the ring ports have a 5 ns budget). Each base net that gains a load becomes a few fF heavier. At FF, the moved clock-gate enables and ``read_data[14]``'s D pin now see longer paths than before, so their hold can only gain. The paths into the new gates and the flag flop are new and have their own hold figures, and the new SI path is a short QN-to-SI wire on one leaf.

The spare check reads the changed layout against release 3.1's record and ``eco/write_hold/spares_used.txt``: the listed spares must be connected, every other spare must stand tied and open as release 3.1 left it. Its reach figure then counts only the spares left. With both NAND2s and NOR2s of ``spare_4_2`` and ``spare_4_3`` taken, a register between the two islands has 12 free gates within 25 um rather than 14. The reach rule binds the base, and for a change the figure is reported, not held to it.

Outcome
~~~~~~~

Release 3.2 was built as planned (runs 31 to 34, ``runs/run31_write_hold.rst``). The change's script used the 17 spares of the table above, touched the 40 planned nets and no other, and left every cell where it was. The sign-off's frozen check counted 40 nets rerouted and no cell added, removed, resized or moved, and the base masks and the rebuilt base's digest equal release 3.1's. Setup stays +15.2 ps at SS and hold +6.9 ps at FF, as in release 3.1. The ring's tree moved by 0.1 ps (229.8 / 66.2 ps at SS), and the spliced shift paths keep +17.1 and +19.3 ps of hold at FF. Power with both delays at 2 is 110.78 mW, which replaces the estimate, and the drop at that power 1.88%. Three things came out differently from the plan: the change's floorplan check now reads the base's placed DEF, because the final DEF's utilization (57.5%) is not the placed figure that the ceiling holds; the DRC of the changed windows had to allow the new markers on rules that the start or a stock block also breaks (37 of them, mostly via widths), since the flow's deck marks those wherever the router draws a via; and the review added the cases of a short core reset and of a request under an old acknowledge, which no metal change can cover and which the interface note now gives to software.

Derivative loughrea_brc_d128
----------------------------

``loughrea_brc_d128`` is the same channel for a digitizer whose two bands' ADC paths differ by more than 64 core cycles. Each band delay runs from 0 to 128 core cycles on one ``fakeregfile_128x64`` with both ports on ``core_clk``, so the derivative carries four 32x46 elastic buffers and five 128x64 register files (two delays and three snapshots). Every other unit, rate, clock, mode, port, constraint and target is release 3.2's, at the 1.375 GHz grade with 800 ps still served. The derivative is a drop-in for the block: the same outline (174.528 x 127.440 um) and the same pins, layers, positions and order as release 1.1's abstract, so that only the cell name differs.

One RTL
~~~~~~~

- The trunk first took in release 3.2's change (the write hold and ``WRITE_DROPPED``), so any new layout of either product carries release 3.2's function.
- The delay depth, the width of the delay field and ``ID`` are parameters of the top (``DELAY_DEPTH``, ``ID``), passed into ``brc_ring`` (``DELAY_BITS``, ``ID_VALUE``), ``brc_cfg_cross`` (``DELAY_BITS``) and ``brc_delay`` (``DEPTH``). The field width is ``$clog2(DELAY_DEPTH) + 1``.

  .. list-table::
     :header-rows: 1

     * - parameter
       - ``loughrea_brc``
       - ``loughrea_brc_d128``
     * - ``DELAY_DEPTH``
       - 64 (``fakeregfile_64x64``)
       - 128 (``fakeregfile_128x64``)
     * - delay field
       - bits 6:0, 0 to 64
       - bits 7:0, 0 to 128
     * - ``ID``
       - 0x5B2C
       - 0x5B80

- The delay fields left the shared configuration type (``brc_pkg::band_cfg_t``), whose width is common to both products, and travel beside it as vectors of the product's width. The crossing assembles the fields and the two delays into one word in the bit order of release 3.2's type, each delay below its band's fields, so the block's synchronizer and working-copy registers keep their names and bit numbers.
- The top's name comes from two top files, ``rtl/loughrea_brc.sv`` and ``rtl/loughrea_brc_d128.sv``, which differ only in the module name and the parameters' values and include the same port list (``rtl/brc_top_ports.svh``) and body (``rtl/brc_top_body.svh``). There is no wrapper level, so the capture-flop fences, crossing and fault instance names and the loop registers of the clock checks are the same in both products.
- One set of instance paths changes in both products: ``brc_delay`` picks its memory wrapper in a generate block named ``g_ram``, so the delay RAM is ``u_delay_x.g_ram.u_ram.u_macro`` with its read clock gate ``u_delay_x.g_ram.u_ram.u_read_gate.u_icg``. The flow finds macros by master and pattern, and the one fault that names the macro (``macro_off_grid``) names the new path. The derivative's delay RAM sits behind ``brc_delay_ram_128x64``, a wrapper with a read gate only, because its write port runs on every cycle. The snapshots' ``brc_ram_128x64`` gates both ports.
- The merge is proven by ``make merge-proof``: the trunk's block netlist against the synthesized netlist of release 3.1's RTL with release 3.2's patch (built from commit e7b3664), register by register, with the golden's delay-RAM paths renamed to ``g_ram``. The trunk's netlist is proven against the trunk's RTL by ``make equiv-synth``. The proof is run again at the derivative's RTL freeze.

Floorplan
~~~~~~~~~

- Macro places: the block's, found by master and pattern. Each delay RAM keeps its band's row and its x (66.528 to 74.888 um, 0.38 of the core width), centred on the band's centre line as before and snapped to the 2.16 um row grid, and is 5.6 um taller: band A's from y 75.600 to 109.200 um (block 79.920 to 107.920, so 4.32 um further south and 1.28 um further north), band B's from 15.120 to 48.720 um (block 17.280 to 45.280, 2.16 um further south and 3.44 um further north). Pins stay on the west edge (R0), facing the resampler that writes them, and the data flow stays west to east. The taller RAMs meet nothing: band A's keeps 16.1 um to the core's north edge and 39.2 um to the first snapshot RAM east of it, and band B's keeps 13.0 um to the south edge.
- Halos and channels: the 2.0 um halo of every macro and the M5 obstruction along each pin edge stay, and the logic on either side of each delay RAM keeps its channel.
- Supply: the macro grid puts M5, M6 and M7 straps over each macro's M4 supply bars (pitches 1.08, 1.35 and 2.7 um) up to the M8/M9 mesh. It finds the macros by master, so the taller RAMs are covered over their whole height. The drop analysis draws 3 mW for each 128x64 as for the 64x64.
- Clock gates: each gate stands beside its RAM's clock pin, just outside the halo, held on the row nearest the pin: the read gates of the two delays and four elastic buffers, and the read and write gates of the three snapshots, 12 in all as before. The delay RAMs' write clock pins hang on the register tree.
- Spares: the same 40 islands on the 8 x 5 grid, placed by the block's rule. Island ``spare_3_0`` (grid point 76.626, 14.472 um) now falls within the clearance of band B's taller RAM (its halo and half a micron reach x 77.39 and y 12.62), so the rule moves it 1.3 um east and one row north, and the other 39 islands keep the block's places. The reach on the first placement is 22.7 um (block 22.5).
- Utilization: the taller RAMs add 93.6 um2 and the wider delay logic 12 registers, so the floorplan starts at 53.9% against the project's 56% ceiling (block 53.4%), and placement, the tree and repair are expected at about 55%.
- Scan chains: 24 as before, one per forwarded clock (203 flops each), one ring chain of 390 (the block's 387, plus the write hold's flag and one more bit in each delay field) and 21 core chains of 495 or 496 flops, the longest 496.

Closure
~~~~~~~

The block closes with +15.2 ps of setup at SS and 1.2 mW under the 112.0 mW goal at the heavier workload, and starts at 53.4% against the 56% ceiling. The plan's pipeline stages would cost about 2.2 points of utilization and up to 3.7 mW for the full set, which fits neither margin. Timing is therefore closed by repair, SLVT within 25% and placement regions first. A stage is costed before it is taken, stays under the depth parameter, and all stages together stay within 2.1 points and 1.2 mW. The points are counted against the placed utilization, which the floorplan check also holds to 56% and which runs about 1.2 points above the start (54.6% placed from 53.4% in release 3.1), so a derivative at about 55% placed has room for about 0.9 points, roughly 450 registers. A stage also adds a core cycle to the derivative's latency and marker latency, which the interface note gives once for both products, so any stage taken must come with per-product latencies in the note and the bench. Long paths are fixed in the RTL until the derivative's first full pass, after which the RTL is frozen and a later change needs a reason from a report, a review or a failing test. The first full pass (run 36) met every timing target without a stage, an SLVT swap beyond repair's or a placement region, so the derivative's RTL is frozen at commit 1f799d4, the commit that made the parameters. The merge proof and the derivative's own equivalence proofs are run again on that RTL in the release run.

- The widened delay logic adds one bit to the write and read addresses, the age count and the clamp. It must close in one cycle at SS without an exception.
- Power: the 128x64 view charges the same 1.345 pJ on each clock edge as the 64x64 and has the same leakage (the two views differ only in the address width and the area), so at the heavier workload (both delays at 2 or more, both delay RAMs read and written on every cycle) the derivative is expected at the block's 110.8 mW plus its 12 registers and the wider address and age logic, well under 0.1 mW. The derivative's power is judged at that workload, with the lighter one reported beside it.

Release 4.1: one setting per word in the re-mix
-----------------------------------------------

Release 4.1 is the derivative with the mixer's load hazard removed at its cause. In release 4.0 a configuration load 3 or 12 core cycles before band B's first word after a gap gives that word and the next two weights that mix the previous and the new NCO step, phase offsets and gain (``make nco-hazard-strict``, the one row of ``tb/pending``). The interface note now gives, for a load at any cycle, the word W at which band B changes setting, and the RTL is changed to meet it. The trunk carries the change for both products. The block's layout stays at release 3.2.

Cause
~~~~~

We read ``brc_mix`` of release 4.0 for every value that it prepares from the configuration. Three of them mix settings:

- The restart weights. The weights of the first three words after a gap depend on the setting alone, so a bank of 12 weights (three words of four samples) is refreshed one slot a cycle, in turn, from the live fields through a three-stage pipeline (fold, cosine, gain). The residue carries behind slots 4 to 11 settle up to three cycles after a load, and the slot offsets are summed slot by slot from the live step. For about 20 cycles after a load the bank therefore holds weights of both settings, and often weights computed from parts of both, and a run that starts then takes them for its first three words. This is the failing test.
- The restart phase. The phase of a run's fourth word, base + 3 x step + carries, comes from a five-stage pipeline, so a run that starts 3 or 4 cycles after a load can take a phase whose carries are the previous setting's. The bench's settings give no carry in three words, so no test saw it.
- The words of a running band. One word reads the setting at four different cycles: the phase advance reads the live step and residue fields four cycles ahead of the word, the phase offsets are registered from them one cycle later, the gain's two halves are applied two cycles ahead and the ones'-complement correction one cycle ahead from a single gain register. A load while band B runs therefore gives up to three words whose advance, offsets and gain come from different settings. The bench skips the words around each load that changes the datapath, so no test saw this either.

The other units that prepare state from the configuration were read for the same kind of hazard, with what was found:

.. list-table::
   :header-rows: 1

   * - unit
     - prepared state
     - finding
   * - ``brc_phase``
     - step, quarter offsets, residue increments and start values, registered from the copy
     - a running band's positions take every value from one edge of the copy, but the residue carry of a cycle is decided one cycle ahead with the previous cycle's ``MOD_K`` and ``MOD_M``, and a start reads ``START_FRAC`` two cycles after ``start`` and ``START_INT`` two and three cycles after it
   * - ``brc_timebase``
     - period and release compare
     - read from the copy in the cycle of use, no prepared state
   * - ``brc_delay``
     - delay clamp and read address
     - read in the cycle of use; the interface note gives the change at L
   * - ``brc_xover``, ``brc_farrow``, ``brc_window``
     - fixed coefficients, no configuration
     - none
   * - ``brc_snapshot``
     - start on band A's marker under ``SNAP_REQ``
     - no configuration field
   * - ``brc_cfg_cross``
     - the working copy
     - loaded whole on one edge (release 3.2 holds the fields still in the window)

The phase accumulator is the one other unit where a load can meet prepared state, in two places. The early carry matters only for a load that changes a running band's ``MOD_K`` or ``MOD_M``. The start sequence matters for a load that changes ``START_INT`` or ``START_FRAC`` in the three cycles after a band's start: with ``START_INT`` changed from 0 to 2 at the third cycle, the band fetches and loads two words, takes the new base and the previous fraction, and runs on neither setting until it starts again. Neither is a change that software makes on a running band, since a new step moves the buffer's fill and a new start position only means something at a start. Each gets a strict test of the same form, and both are listed, not changed, so that ``brc_phase`` stays release 4.0's. The interface note now asks software to change a band's fields only while its capture reset holds it.

Design
~~~~~~

The mixer keeps the setting in use (``active``) beside the live copy and two restart banks, one in use and one being filled, and changes setting on a fixed schedule after each load. L is the cycle at which a changed delay first reaches the delay's output. The crossing's ``cfg_load`` is high in cycle L - 1, the first cycle of the new copy, and sets a 4-bit age count, which is 0 while idle and runs from 1 at L to 15 at L + 14:

- Restart bank. Slot k of the new setting is computed at age k + 1 and written into the idle bank three cycles later, at age k + 4, the last at L + 14. At the end of age 15 the banks swap, the setting in use and its restart phase take the live values, and the age count stops. The slot pipeline reads the copy's fields and gain directly, runs only in those 15 cycles, and each slot register of each bank has its own clock gate, so the banks' write-enable multiplexers go and nothing toggles between loads.
- First three words. The word that starts a run takes its weights from the bank in use, and the run's next two words from the bank that its first word took, held in one register. A run's first three words therefore never span a swap.
- Restart phase. Its pipeline is cut from five stages to three (the carries of the three restart steps, then the carry-select of base + 3 x step), so the live restart phase holds the new setting from L + 2. A run that starts at L + 3 or later takes it for its fourth word, and an earlier one the restart phase in use.
- Later words. A one-bit tag decided four cycles ahead of each word selects the live setting or the one in use for that word at every stage: the phase offsets, the phase advance (step, K and M in registers of their own, so that the one-cycle loop reads local flops), the gain's halves and, one cycle later, the correction, from a second gain register. The tag is the live setting when the run started at L + 3 or later, or when the word comes at L + 15 or later. It depends on ``b_valid``, which arrives late from the delay RAM, so it selects between finished offsets of both settings (a second 3 x step adder) and never drives an adder's input. A run-start flag holds the choice of the run in progress: ``cfg_load`` clears it, and a run that starts at age 3 to 14 sets it.
- Reset. A core reset stops the age count, resets the bank pointers, and gives the setting in use, its restart phase and bank 0 (the bank in use after the reset) the fields' reset values. The load on the third cycle after the reset fills bank 1 and swaps at L + 15. A request that follows within 15 cycles replaces that load, and the reset values then serve a run that starts before the second swap.

Cost, counted on the RTL:

.. list-table::
   :header-rows: 1

   * - logic
     - flops
     - gates (estimate)
   * - second restart bank, 12 x 13 bits
     - 156
     - 156 bank-select multiplexers on the read side
   * - slot clock gates, 12 for each bank, and one for the slot pipeline
     - 
     - 25 clock gates, 24 four-bit decodes; release 4.0's 156 write-enable multiplexers removed
   * - setting in use (step 26, K 8, M 8, gain 12) and its restart phase and residue (32)
     - 86
     - one clock gate
   * - advance registers (step 24, K 8, M 8)
     - 40
     - 40 select multiplexers
   * - offset, gain and restart-phase selects, and the in-use 3 x step adder
     - 
     - 50 + 12 + 32 multiplexers, one 26-bit adder
   * - correction gain register
     - 12
     - 
   * - age count (4), bank in use and bank of the run (2, with a core reset), run-start flag, two tag bits
     - 9
     - about 20
   * - restart phase pipeline of three stages (+24), slot counter and slot tags (-16), carries (-2)
     - +6
     - the carry-select adder in place of one add
   * - total
     - about 308
     - about 340 gates and 25 clock gates

At about 0.35 um2 for a scan flop and 0.09 um2 for a gate this is about 0.7 points of utilization (160 um2 of the core's 20,956 um2), inside the 0.9 points that the derivative's closure plan leaves, so the layout is expected at about 55.8% placed against the 56% ceiling. The flops that clock on every cycle (advance registers, correction gain, control) are about 60, and the slot pipeline and the 156 flops of the bank in use now clock only after a load, so the dynamic power is expected to fall slightly against release 4.0's.

New paths at SS, estimated from release 4.0's routed database (run 40, ``scripts/mix_paths.tcl`` on its final layout and extraction):

.. list-table::
   :header-rows: 1

   * - path
     - release 4.0, worst slack at SS
     - release 4.1, estimate
   * - phase advance into ``ahead_phase`` and ``ahead_residue``
     - +26.3 ps, from the copy's gated tree through the residue step
     - from local advance registers on the main tree; the existing loop path from ``ahead_residue`` measures +46.6 ps, so above +26 ps
   * - restart phase (last stage)
     - +32.4 ps for ``residue3``, from the copy through one residue step
     - one residue compare and a 24-bit carry select, about as long; about +20 ps
   * - offsets
     - +65.3 ps
     - the select moves behind the adders, about 25 ps, with ``b_valid`` (at 559 ps) on its control; about +40 ps
   * - weight select
     - +49.5 ps, the continuing weight's correction add
     - the bank select lies on the restart inputs, which start at flops; the add is unchanged
   * - gain registers, slot pipeline
     - above +35 ps
     - a select ahead of a register, or unchanged
   * - bank clock-gate enables
     - 
     - from the age count through a four-bit decode; above +100 ps

Every estimate is positive, but several are within the 50 to 60 ps that a control taking a spare gate at an island's distance would add.

Route
~~~~~

A metal-only change on release 4.0's base does not fit. The second restart bank alone needs 156 flops and the fix about 308, against three spare flops in each island. The mixer's cells (11,195 on run 40) lie between x 63 and 140 um, most of them in the south half and 520 of them above y 70 um. Thirteen islands have 100 or more of them within 25 um of their grid point: ``spare_3_0``, ``spare_3_1``, ``spare_3_3``, ``spare_4_0``, ``spare_4_1``, ``spare_4_2``, ``spare_4_3``, ``spare_5_0``, ``spare_5_1``, ``spare_5_2``, ``spare_5_3``, ``spare_6_0`` and ``spare_6_1``, with 39 flops and 182 gates. All 40 islands hold 120 flops. Release 4.1 is therefore a new layout of the derivative from the fixed RTL, with release 4.0's outline, pins, macro places, floorplan, power grid and scripts, judged by a whole sign-off of its own.

Software tells release 4.1 from 4.0 by ``ID``: the derivative's ``ID`` becomes 0x5B81 (release 4.0: 0x5B80). The trunk's block takes 0x5B2D for any later release with the fix; releases 3.2 and earlier read 0x5B2C. (Release 3.3 reads 0x5B2E, because it also changes the phase accumulator; 0x5B2D was never released.) The ring is unchanged, because ``ID`` is a parameter of the top.

Proofs and bench
~~~~~~~~~~~~~~~~

- Every unit other than ``brc_mix`` is proven equal to release 4.0's (commit e1bc913) by the equivalence checker, unit by unit at the derivative's parameters (``make unit-proof``). The top differs only in the mixer's connections and ``ID``.
- The merge proof of release 4.0 (the trunk at the block's parameters against release 3.2) no longer holds by design, because the block's trunk carries the fix. Release 4.1 keeps the block's layout at release 3.2, so its rebuild stays at commit e7b3664.
- The sign-off's equiv check proves the layout's netlist against the fixed RTL's synthesized netlist, and ``make equiv-synth`` proves that netlist against the fixed RTL.
- The bench's model takes the rule of the interface note, and the strict test, the load-window tests and new load tests compare every word with it, on both products at both rates.

Outcome
~~~~~~~

The fix was built as planned, with the review's rows taken in (runs 41 to 47, ``runs/run41_one_setting.rst``). The first layout (run 41) kept only +22.1 ps at the offsets' registers, through the late tag that row F1 found, and the offsets now select behind their adders (+46.8 ps on run 42). Synthesis gives the mixer 1,572 registers (release 4.0: 1,273), 11,669 cells (11,236) and 26 clock gates, and the whole derivative 60,867 cells against 60,448, so the fix costs 299 registers and about 130 other cells. The floorplan starts at 54.5% and placement ends at 55.7% (release 4.0: 53.9% and 55.1%), under the 56% ceiling. The sign-off's RTL reader took the restart banks, written slot by slot into one array, for a memory, so each slot became a register of its own (run 45). The release's layout (run 46) keeps +15.9 ps of setup at SS and +8.1 ps of hold at FF by the sign-off (release 4.0: +15.6 and +8.2 ps), and ``core_clk``'s tree grew to 277.3 ps of insertion with 74.1 ps of skew with the new gates.

Release 3.3: every configuration load defined
---------------------------------------------

Release 3.3 is the block ``loughrea_brc`` with the last two load hazards of the trunk removed at their cause, in a new layout of the trunk. It carries release 4.1's mixer (one setting per word of band B) and fixes the phase accumulator, where a load that changes a running band's ``MOD_K`` or ``MOD_M``, or a band's start fields in the three cycles after its start, gives positions on neither setting. The derivative's trunk carries the same RTL, and its layout stays at release 4.1. The section also records why ``make nco-reset-merge`` failed, which turned out to be a fault of the bench's model, not of the RTL.

The reset-merge difference
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make nco-reset-merge`` brings band B up after a core reset with its marked word 14.5 cycles after the ``timebase_sync`` and ``TB_RELEASE`` at 23. The model starts the band from that word, at count 23 of the first period; the RTL starts it one period later, from the next marked word. We traced the band's reset, the forwarded clock, the ready level on both sides of its synchronizer, the running level, the arm and the start cycle by cycle in trial 0 at 800 ps (a monitor in a copy of the bench, not kept):

.. list-table::
   :header-rows: 1

   * - time (ns)
     - core cycle
     - event
   * - 3257.300
     - 4071
     - ``rst_core_n`` falls. The ready level falls and reaches ``fclk_b``'s side at 3263.476, which stops the receiver.
   * - 3273.200
     - 4091
     - ``rst_b_n`` rises (the test releases band B's capture reset while the core is in reset)
   * - 3273.232
     - 4091
     - ``fclk_b`` edge 1 with the reset pin high, then no edge for 90.8 ns (the test moves the clock's phase)
   * - 3348.900
     - 4185
     - ``rst_core_n`` rises; the core's load comes on the third cycle, the sync restarts the counter and the ready level rises at cycle 4193
   * - 3364.000
     - 4204
     - ``fclk_b`` edge 2 samples the marked word; the band's reset synchronizer releases on this edge
   * - 3365.951
     - 4206
     - edge 3: the receiver's logic leaves reset, and the ready level is through its synchronizer only on this edge, so the marked word is not taken
   * - 3367.902 on
     - 4209 on
     - the receiver waits for the next marked word, 41 words (100 core cycles) later; the arm and the start follow one period later

The interface note (section Ports) states that a domain's logic is out of reset from the third rising edge of its clock at which its reset pin is high, and that a transfer on an earlier edge is ignored. The marked word comes on the second, so the RTL is right and the model is wrong: it let band B take a marked word on the first edges after its capture reset, and it took the ready level as seen by the receiver at a fixed time after the sync, which holds only while the forwarded clock runs. ``ARM_NEAR_B`` is not involved, because band B never arms in the first period. The note is silent on the ready level's own synchronizer, so it gets the rule: the receiver never takes a marked word sampled on the first rising edge of its forwarded clock after the ready level has risen, always takes one sampled on the third or a later edge, and the second is the synchronizer's uncertain edge. The model now applies the reset rule and the ready rule to every marked word.

The test's stimulus stays as it is. With the model fixed, band B starts from the next marked word, 112 cycles after the request's load, so the test no longer reaches the case it was written for (band B's first word 3 to 14 cycles after a request that replaces the core's load) and fails its own check on that distance. It stays in ``tb/pending`` with this reason. A new test, ``nco_reset_merge_edges``, brings the forwarded clock back three words before the marked word, so that the band is out of reset and sees the ready level when that word comes. The receiver then takes the word and every output word agrees with the model, but the test showed a second fault of the model: it placed the core's own load 14 cycles late against the request loads, which the bench finds at the pins, so the two loads of ``nco_reset_merge`` are 27 cycles apart, not 13, and do not merge. The merged case cannot be reached at the ports at all. A request that merges with the core's own load needs band B's first word within 16 cycles of the reset's release edge at ``DELAY_B`` 0, and the earliest start with a defined arm comes about 19 cycles after it. Both tests stay listed, and the mixer's unit bench keeps the case (``make unit-mutants``). The same fault of the model had made ``nco_double_load``'s loads of release 4.1, meant 1, 3 and 12 cycles apart, 15, 17 and 26 apart. The test now releases the reset so that they are 1, 3 and 12 apart, and passes. No release carries an RTL fault here.

The phase accumulator
~~~~~~~~~~~~~~~~~~~~~

Release 3.2's ``brc_phase`` registers every field from the core's copy once (the configuration stage) and runs the loop of cycle t from those registers, which hold the copy of cycle t - 1. Two values break that rule:

- The carry. The carry of cycle t is registered in cycle t - 1 from the residue and the registered M - K, which is the setting of cycle t - 1. In the one cycle after a load that changes K or M, the carry is decided with the previous K and M, while the step and the residue's increment are already the new ones.
- The start. ``start`` comes in cycle s and the loop's first cycle is s + 3. The fraction is loaded from a register of ``START_FRAC`` at s + 2 (the copy of s + 1), the staging request for the second word reads a register of ``START_INT > 0`` at s + 2 (the copy of s + 1) and the load at s + 3 (the copy of s + 2), and the word base takes ``START_INT - 1`` at s + 3 (the copy of s + 2). A load at s + 1 or s + 2 therefore mixes the two settings.

The fix decides both from the copy itself:

- The carry register takes ``residue_next >= M - K`` with M - K computed from the copy in the same cycle, which is the setting that the next cycle will use. At the start it takes ``K >= M`` from the copy. The registered M - K and ``K >= M`` go.
- The carry is also held at 0 while the copy's K is 0. Q runs on across a load, so a load that lowers M can leave Q at M or more, and the release 3.2 rule would then carry even with K = 0. At a step of 4.0 and F = 2^32 - 1 that gives an advance of 5, which the window cannot take (row G5 of release 3.3's review in doc/design_review.rst). The gate is an 8-input OR and an AND in the carry's D cone, outside the loop.
- The fraction loads ``START_FRAC`` from the copy directly while the loop waits, so at s + 2 it takes the copy of s + 2, and the second word's staging request at s + 2 reads ``START_INT > 0`` from the copy. The load request at s + 3 and the word base keep their registers, which hold the copy of s + 2. The ``START_FRAC`` register goes.

So every value of the loop's cycle t, from its first cycle on, comes from the copy of cycle t - 1, and a start takes its start fields with the setting of its first cycle. In the note's time, where a load's L is the cycle from which a changed delay takes effect at the delay's output and the copy holds the new setting from L - 1, the word that enters the delay in cycle t was computed in the loop's cycle t - 13 from the copy of cycle t - 14, so the first word on the new setting enters the delay in cycle L + 13. With the bench's model taking the setting at L + X and a start's fields from the setting of its own cycle, trial 0 of ``make phase-mod-load`` (a change of the step alone) compares clean only at X = 13 (11 errors at X = 10, 4 at 12, 8 at 14), and with X = 13 both ``phase-mod-load`` and ``phase-start-load`` pass at both rates on the fixed RTL. The rule for the note is therefore:

- Words of cycle t >= L + 13 are computed with the new ``STEP``, ``MOD_K`` and ``MOD_M``, every earlier word with the previous ones, and B, F and Q run on across the switch.
- A start at cycle s takes ``START_INT``, ``START_FRAC`` and its step, K and M from one setting: the new one if s >= L + 13, the previous one otherwise.

Two loads at any distance each follow the rule, so two loads one cycle apart give one cycle on the first load's setting. Valid, marker, the latency of 27 cycles at delay 0, the marker latency, the throughput and the mixer's and the write hold's rules do not change, because no cycle of the start sequence or of the loop moves.

Cost and timing, counted on the RTL and timed on release 4.1's routed database (run 46 as rebuilt in run 48, ``scripts/phase_paths.tcl`` with its SS extraction). Release 3.2's routed database is not on hand here, and rebuilding it would take a layout; its recorded loop slack (run 34, +56.8 / +34.3 ps) is quoted instead.

.. list-table::
   :header-rows: 1

   * - path
     - release 4.1, worst slack at SS
     - release 3.3, estimate
   * - the loop, ``frac`` to ``frac`` (and ``carry`` into the add)
     - +66.3 ps (band A), +28.4 ps (band B, from ``carry``)
     - unchanged: the loop's add and its multiplexer keep their inputs, the start value only comes from the copy instead of a local register
   * - ``carry`` (residue step and compare)
     - +60.7 / +57.8 ps; M - K reaches its register at 715.7 ps (+140.8 ps)
     - M - K from the copy arrives about 70 ps before the residue step, so the compare waits for the residue as before; about +55 ps
   * - start fraction into ``frac``
     - +512.6 / +529.8 ps into the ``START_FRAC`` register
     - the copy's bits through the loop's multiplexer; about +490 ps
   * - second word's request from ``START_INT``
     - +323.2 / +270.6 ps from the ``START_INT > 0`` register into the window
     - the copy's OR of three bits arrives at 351.6 ps, before that register's output (about 370 ps); about +270 ps

The fix adds no register and no gate inside the loop's cycle. It removes 42 registers (``START_FRAC`` 32, M - K 9, ``K >= M`` 1 in each band's accumulator, 84 in all) and moves a 9-bit subtractor and a 3-bit OR in front of registers that already existed. Synthesis keeps every register bit, the constant half of the ``START_FRAC`` register included, so the count is exact: the trunk at release 4.1's RTL synthesizes at the block's parameters to 60,948 cells with 11,499 registers, and release 3.3 to 60,833 cells with 11,415 registers (release 3.2: 60,425 cells). The release point, the arm and the loop keep their cycles, and no timing exception is added.

On the first layout of the fix (run 49, before the K gate of release 3.3's review row G5) the carry registers kept +58.3 and +64.9 ps and the loop +45.9 and +52.2 ps at SS with the flow's extraction, so the estimate above held.

Software tells release 3.3 from every other state of the trunk by ``ID``: the block reads 0x5B2E (release 3.2 and earlier: 0x5B2C; the trunk's block at release 4.1's RTL, never released: 0x5B2D), and the derivative's trunk 0x5B82 (release 4.1: 0x5B81, 4.0: 0x5B80).

Layout and proofs
~~~~~~~~~~~~~~~~~

- A new layout of the block from the trunk, with release 3.1's outline, pins, macro places, floorplan, power grid and 40 spare islands, at 727.3 ps, signed off against the block's locked limits. The fix shrinks the design, so the mixer's 299 new registers of release 4.1 (about 0.6 points) are the main change of utilization: we expect about 55.2% placed, against 54.6% for release 3.1 and the 56% ceiling.
- ``core_clk``'s skew grew from 64.3 ps (release 4.0) to 74.1 ps (release 4.1) with the mixer's 26 new clock gates. The new layout is read for the leaves and gates that set it, and the tree is balanced by their placement, within the same scripts.
- Every unit other than ``brc_mix`` and ``brc_phase`` is proven equal to release 3.2's (release 3.1's RTL with release 3.2's patch) at the block's parameters, ``brc_resampler`` with this tree's ``brc_phase`` on both sides, and ``brc_mix`` equal to release 4.1's at the block's parameters (``make unit-proof``). Release 4.0 took the delays out of the configuration types, so ``brc_cfg_cross``, ``brc_ring`` and ``brc_resampler`` have other port widths than release 3.2's. Their release modules are proved through adapters (``tests/unit_proof/``) that have this tree's ports and only rewire them: the delays sit at the end of each band's fields in both trees, and the resampler never reads its band's delay. ``brc_ring`` is proved at release 3.2's ``ID`` value (0x5B2C, its parameter's default), because only the top's value changes. The tops themselves are proved by no unit job; their netlist is the one that the sign-off's equivalence check proves against the RTL.

Outcome
~~~~~~~

The fix was built as planned, with the review's rows taken in (runs 49 to 55, ``runs/run49_phase_loads.rst``). The gate that holds the carry at 0 while K is 0 (row G5 of the review) is the one change to the design after the review. Synthesis gives 60,833 cells with 11,415 registers (the sign-off counts 60,824), 84 registers and 115 cells fewer than the trunk at release 4.1's RTL, and placement ends at 55.1%. The loop keeps +52.0 and +80.8 ps at SS and the carry registers +61.4 and +78.9 ps. The skew read found that the register files' clock pins, and not the mixer's gates, set the trees' skew, because they hung a buffer or a gate below the registers' leaves. Taking their buffers one level up (two on the ring clock) brought ``core_clk`` to 52.8 ps, the forwarded clocks to 25.4 and 23.3 ps and ``ring_clk`` to 51.7 ps, with the write sides of the register files keeping over +300 ps. The release's layout (run 52) keeps +15.8 ps of setup at SS and +8.6 ps of hold at FF by the sign-off, and draws 110.53 mW at the heavier workload. Two tests written for the reset-merge case stay listed, because that case cannot be reached at the ports.

Release 3.4: overflow judged while a band waits
-----------------------------------------------

Release 3.4 is the block ``loughrea_brc`` with ``OVERFLOW_x`` set while a band waits for its release point. Up to release 3.3, and in the derivative's releases 4.0 and 4.1, ``brc_window`` judged the fill only while the band ran. A waiting band reads nothing, so its fill is the number of words written since its marked word. With ``TB_PERIOD`` at 100 a band waits at most one period (44 words of band A), and a fill of 31 to 47 at the start still set the flag. With ``TB_PERIOD`` a multiple of the period and a release point late in it, a band can wait hundreds of words. The 6-bit fill then wraps, a fill of 48 or more reads as a reader past the writer, and the band starts on words written laps after its marked word with neither flag set. A case with ``TB_PERIOD`` = 1000 and ``TB_RELEASE`` = 45 waits 426 words on band A and 395 on band B, and ``STATUS`` read 0x0000 during the wait.

Fix
~~~

- The timebase's armed level of each band (high from the band's arming to its start) goes through the resampler to the window, and the window judges the fill while the band is armed or running, against the same range of 31 to 47.
- The fill of a waiting band steps by at most one word a core cycle, because the writer's words come at 550 or 512.5 MHz against a core clock of 1.25 or 1.375 GHz. It therefore passes every value from 31 to 47 before it can wrap, and the sticky flag is set after 31 words written.
- No register is added. The change is an OR of the armed and run levels in each flag's enable. Its path starts at a core register and ends at a core register in the same cycle, so it needs no exception.
- ``ID`` reads 0x5B2F for the block (release 3.3: 0x5B2E) and 0x5B83 for the derivative's trunk (0x5B82), so software can tell whether the flag covers the wait.

Layout and proofs
~~~~~~~~~~~~~~~~~

- The block is laid out again from the trunk with release 3.3's scripts and settings unchanged: release 3.1's outline, pins, macro places, floorplan, power grid and 40 spare islands, at 727.3 ps. A metal-only change of release 3.3 would need new wiring from the timebase's armed registers to both windows and an own configuration with a frozen base. The trunk carries the fix for both products, and a new layout is rebuilt by ``make`` from the trunk alone, so we take the new layout. The scripts and patches of the earlier changes (release 1.1's functional change in ``eco/out_clip``, release 3.2's metal-only change in ``eco/write_hold``) stay in the tree and run at their own commits.
- Every unit other than ``brc_window``, ``brc_timebase``, ``brc_resampler`` (which carries the armed level) and the tops is proven equal to release 3.3's at the block's parameters (``make unit-proof``). The derivative's units are proven against release 4.1's, with the same three units and ``brc_phase`` left out.
- The derivative's layout stays at release 4.1.

Outcome
~~~~~~~

The fix was built as planned (runs 56 to 58, ``runs/run56_release_wait.rst``). Synthesis gives 60,979 cells with the same 11,415 registers as release 3.3, and placement ends at 55.1%. The layout from release 3.3's unchanged scripts met every target in its first run: +12.6 ps of setup at SS and +7.8 ps of hold at FF by the sign-off, ``core_clk`` at 269.3 / 55.0 ps (insertion / skew at SS), the loop at +45.4 and +46.0 ps, 110.13 mW at the heavier workload and a drop of 1.15% and 1.61%. The release run at commit 39d5716 gave SIGNOFF PASS with the release bars and rebuilt the layout byte for byte.
