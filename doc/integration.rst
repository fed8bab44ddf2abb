Integration notes
=================

The chip carries four copies of loughrea-brc, one per channel. Each copy is a flat hard block with its own register-ring address (``ring_id``), and the copies share the core clock, the timebase sync and the ring. This note gives what the chip around the block must provide for the block to work as the interface note describes.

Clocks
------

- ``core_clk`` comes from the chip PLL at 1.25 GHz, a quarter of the 5.0 GS/s output rate.
- ``fclk_a`` and ``fclk_b`` are forwarded by the two ADCs. They are asynchronous in phase to the core clock, but the system must lock their frequency to the core reference, because the phase accumulators advance by an exact ratio (4r = 88/25 and 82/25 at the specified rates) and the elastic buffers hold only 32 words. A frequency error of 1 ppm would slip one word of band A every 23 us.
- ``ring_clk`` is free-running at 100 MHz and unrelated to the others.
- The block's timing assumes the uncertainties of the specification (setup 25 ps on ``core_clk``, 50 ps on the forwarded clocks, 200 ps on ``ring_clk``, hold 10 ps) and an ADC bus that is stable from 350 ps before to 350 ps after each rising edge at the block's pins.

Timebase, markers and the release point
---------------------------------------

The shortest period common to all clocks is 80 ns: 100 core cycles, 44 words of band A and 41 words of band B. The system must send ``timebase_sync`` once in every such period (or once in every multiple of it, with ``TB_PERIOD`` set to match) and each ADC must mark one word in the same period, with a fixed phase to the sync.

Each band starts reading its elastic buffer at the release point ``TB_RELEASE``, a count of the timebase. The count at which a band arms is shown in ``ARM_COUNT_x``. Integration chooses the release point once, at bring-up:

- It must lie at least 4 counts after both bands' arming counts (circular distance), or ``ARM_NEAR_x`` is set and the start may move by a period between resets.
- A band must start fewer than 32 words after its marked word was written, or the writer overtakes the reader. At 0.44 and 0.41 words per core cycle that allows about 70 counts between the marker and the release. About 15 to 40 counts after the later of the two arming counts keeps both bands well inside, with 6 to 17 words in each buffer at the start.
- ``FILL_A`` and ``FILL_B`` read after a start must be the same after every reset. They are the simplest check that the release point is stable.

Once chosen, the release point fixes the marker-to-output latency in core cycles. The latency from a band's elastic-buffer read of its start word to the east pins is 27 core cycles at delay 0 (measured by ``scripts/latency.sh``), and the programmed delay adds to it.

Resets
------

Each domain's reset may be asserted at any time, for any length, and released independently. A core reset takes effect only after the next ``timebase_sync``, because the receivers are held off until the counter is aligned, so a sync must follow every core reset. After power-up the order of the releases does not matter.

Supply
------

The block draws about 120 mW from its 0.7 V supply on the sustained workload at the typical corner, about 5.4 W/mm2 over its 0.022 mm2. It must be fed from above through supply bumps (or chip-level straps of the same reach) on its M9 straps: the drop analysis assumes 16 um bumps on each rail at a 43.2 x 42 um pitch, VDD and VSS staggered so that neighbours stand 22 um apart, at the positions listed in the sign-off configuration. With them the block's own static drop is under 2% of the supply, which leaves the rest of the 3% budget for the levels above only if the chip-level grid is nearly ideal, so the share between levels has to be agreed at integration. A coarser bump pitch needs a new analysis.

Configuration
-------------

Software writes the fields, then runs the four-phase apply handshake (``APPLY_REQ`` and ``APPLY_ACK``). NCO and gain settings should be applied at least 24 core cycles away from a release point, or the first three words of band B after a gap can use the previous settings. The defaults of the registers are the specified rates with delay 0, no re-mix (NCO step 0) and unity gain.

Levels
------

One output LSB is a quarter of an input LSB, so a full-scale input of one band comes out close to full scale. The interpolator overshoots by up to 25% between samples and the two bands add near the crossover at 1.5 GHz, so the ADC levels must leave that headroom or the output saturates.
