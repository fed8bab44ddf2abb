Run 1: first full pass
======================

The first synthesis of the whole RTL, with the 15-tap crossover, went through every stage to GDS in about six minutes on eight threads.

- Synthesis counted 60,551 cells and 11,818 flops (core 11,021, ``fclk_a`` and ``fclk_b`` 205 each, ``ring_clk`` 387). The two crossovers were 8,340 and 8,575 cells, the mixer 11,048 and each resampler 12,750. With scan flops at their final size the outline came to a core of 175.8 x 127.4 um (die 180.1 x 131.8 um) at 52%.
- Placed, the core clock had -8.6 ps to +6.1 ps of setup slack at SS over two placements, and after repair and routing +6.8 ps, with 2.2 ps of hold slack and no router violations. Timing repair swapped 12,173 cells to another threshold and left 18.3% SLVT.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_resampler_a``, ``u_resampler_b``
     - 12,767 / 12,729
     - 2,604 each
   * - ``u_mix``
     - 11,048
     - 1,273
   * - ``u_xover_a``, ``u_xover_b``
     - 8,340 / 8,575
     - 1,424 / 1,418
   * - ``u_cfg_cross``
     - 1,659
     - 852
   * - ``u_merge``
     - 1,190
     - 310
   * - ``u_ring``, ``u_snapshot``, ``u_timebase``
     - 872 / 657 / 391
     - 314 / 237 / 50
   * - ``u_rx_a``, ``u_rx_b``, ``u_delay_a``, ``u_delay_b``
     - 436 / 435 / 424 / 404
     - 201 / 201 / 139 / 139

The size was 21% over the specification's estimate of about 50,000, and placed instances (with taps, clock and repair buffers) came to about 71,000. The crossover length is the trim that the specification names, so the next run took the shortest accepted length, 11 taps. Note that 11,700 of the cells are inverters behind the scan flops, whose only output is inverting: synthesis keeps every register's polarity so that equivalence can be proved register by register.
