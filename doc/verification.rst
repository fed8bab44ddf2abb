Verification
============

The top-level testbench ``loughrea_brc_tb`` (``tb/loughrea_brc_tb.sv`` with the reference functions in ``tb/brc_ref_pkg.sv``) checks ``loughrea_brc`` against the Interface note alone. It instantiates the block once as ``dut``, drives every input port, and watches only the output ports. It needs no DPI and writes no files. The simulator builds it together with the RTL, the project's macro models in ``model/`` and the PDK's sequential cell models, which supply the clock-gate cell.

Stimulus
--------

All four clocks are generated from absolute edge times in picoseconds, so the ratios of the specification hold exactly on average and the markers keep a fixed phase to the timebase. The core clock's edges are computed in segments, each from an origin edge and time at a rational period, so that a test can change the core rate in mid-run.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - edge placement
   * - ``core_clk``
     - 0.800 ns, and 80000/110 ps (0.727 ns) in the ``grade`` test
     - first rising edge at half a period
   * - ``fclk_a``
     - 80000/44 ps (1.818 ns)
     - 44 cycles are exactly 80 ns
   * - ``fclk_b``
     - 80000/41 ps (1.951 ns)
     - 41 cycles are exactly 80 ns
   * - ``ring_clk``
     - 10.0 ns
     - offset 2.3 ns from the core edges

Each test takes its core period from its own rate plan. ``+period_ns`` is read only to be checked: the bench prints it in a note and fails unless it is 0.8 or 0.7273 within 1%. ``timebase_sync`` is high for one cycle in every 100 core cycles, on the edges whose index is a multiple of 100. The ADC marks word 0 and then every 44th word of band A and every 41st word of band B. The marked words are taken 20.4 (A) and 25.2 (B) core cycles after the sync edge, which keeps both away from the ready level after a reset and from the default release point at count 50. ADC data change on the falling edge of their clock, because the bus is centre-aligned. Outputs are sampled half a cycle after the edge that set them.

Each ADC sample is a fixed hash of band, word and lane. Most words use an 8-bit range and every 29th word is full scale, so saturation is reached without dominating the output. The overrange bits are zero except in the runs that test their flag. The ``cases`` run reads the ADC words and the expected output from ``tests/cases/`` instead.

Reference model
---------------

The bench carries its own bit-exact model of the data path, written from the Interface note: the phase accumulator with its modulo residue, the Farrow interpolator with the floor rules, the alignment delay, the NCO mixer with gain, both crossover filters and the merge, and the snapshot values. It also models the register ring byte by byte (forwarding, taken bit, reads, writes, cut packets and reset), so every byte on ``ring_out_data`` is compared with the expected byte three ring cycles after it arrived, and every read of a read-write register is compared with the expected value.

The bench predicts each band start from what it drives. A marked word is taken from the third rising edge of the band's forwarded clock after its capture reset pin rises, and never on the first edge after the core's ready level rises. Both are counted in the clock's own edges, so a forwarded clock that stops in between changes neither count. After a core reset the ready level rises two cycles after the edge that samples the first ``timebase_sync`` on or after the third edge, and once a running receiver's level has been seen low (section Release 3.3 gives the cycles). The band then starts on the first release point more than 4 core cycles after that word was taken. The cycle count from a start to the east pins is not given in the Interface note, so the bench learns it from the first ``out_valid`` of the run and then holds it fixed. Every later word is compared in full (``out_valid``, ``out_marker``, ``out_data``), and ``out_data`` and ``out_marker`` must be zero in every cycle with ``out_valid`` low once the first core reset has been released, reset cycles included. An invalid word carries no marker.

The comparison pauses only where the Interface note leaves the cycle open:

- from a core reset until three cycles after its release,
- around a configuration load that changes the delay, gain or NCO, because the load cycle depends on the handshake synchronizers,
- from a band reset until the last word read before the stop has left the pipeline.

A start that falls within 8 cycles of its arming, or a marked word on the second forwarded-clock edge after the ready level rises, is reported as a note, because the Interface note allows either outcome there.

Runs
----

The sign-off command runs the bench once for each entry below, from the repository root, with ``+period_ns=0.8`` appended. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog at 16 us of simulated time, which the ``grade`` test moves to 24 us after its own start.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - review finding
     - figure
   * - ``+test=workload``
     - Default configuration with both bands for 4000 core cycles after the first word, every word compared. The model checks that each band's fraction repeats every M cycles. ``FILL_A`` and ``FILL_B`` are read at four timebase phases at the start and the end and must match. Within each set of four reads a fill may spread over at most 2 words, because both pointers advance by the same number of words in every timebase period and each moves in whole words across its crossing. STATUS levels while running, and ``OVERRANGE_A`` set by one overrange bit on lane 7 with ``OVERRANGE_B`` clear. This run gives the activity for power.
     - R1
     - ``output_samples_per_cycle``
   * - ``+test=ring``
     - Reset values, three patterns written to and read from every read-write register, writes to read-only and unused addresses ignored, unused addresses read 0, packets for the other three ring addresses passed unchanged, taken bit already set, packets cut after 2 and 3 bytes, back-to-back packets, the forwarding latency of 3 on every byte, and a ring reset with a packet on the third edge (accepted) and on the second edge (dropped).
     -
     -
   * - ``+test=apply``
     - The four-phase ``APPLY_REQ`` and ``APPLY_ACK`` handshake, a gain change while running, ``OVERRANGE_A`` cleared by a load, equal delays of 20 with the marker on its sample, unequal delays, and a new NCO setting taken up at a band B restart.
     - R6, R8
     -
   * - ``+test=delay``
     - ``DELAY_A`` stepped through 0, 1, 62, 63, 64, 100 (taken as 64) and 20 while running, with ``DELAY_B`` on a different setting each time, then both at 64.
     - R7, R8
     -
   * - ``+test=snapshot``
     - NCO, gain and delays set before the core reset, so the reload after the reset is also checked. Two snapshots, each requested just after an ``out_marker``. 33 words of ``SNAP_A``, ``SNAP_B`` and ``SNAP_MERGED`` read back, covering every address bit, and compared with the model. ``SNAP_DONE`` rises and falls with ``SNAP_REQ``.
     - R8
     -
   * - ``+test=resets``
     - Core resets in eight timebase periods in mid-traffic (release point 40), asserted at counts 76 to 79 and held from 0.3 to 4.3 cycles. Both forwarded clocks are shifted by up to 90 ps between resets. The latency from the ADC marker of each start word to its ``out_marker`` is measured on nine starts.
     - R5
     - ``marker_latency_spread_cycles``
   * - ``+test=domain_resets``
     - ``rst_a_n`` alone with the marked word on the third edge (accepted), ``rst_b_n`` alone with it on the second edge (ignored), a ring reset after one apply and after two applies with ``APPLY_REQ`` left high (no load, so the data keep the applied gain and delays), a core reset after those applies with a later ring write and ``timebase_sync`` on the third edge (reload), and a core reset of 0.6 cycles, placed just before the edge of an expected ``out_marker``, after which both receivers restart.
     - R5, R6
     -
   * - ``+test=buffer_faults``
     - A release point 88 cycles after the marker sets ``OVERFLOW_A``. A core reset clears the sticky flags, and a release point in range keeps them clear. Band A slowed to 40 words and band B raised to 45 words per 80 ns set ``UNDERFLOW_A`` and ``OVERFLOW_B``. Data are not compared. The run goes on with ``release_wait`` at both rates (below).
     -
     -
   * - ``+test=rates``
     - Band A at 4r = 4.0 exactly (``fclk_a`` 1.600 ns, a marker every 50 words, S = 4 x 2^32, K = 0) and band B at 4r = 52/25 (``fclk_b`` 3.077 ns, a marker every 26 words, S = 2 x 2^32 + 0x147AE147, M = 25, K = 17), every word compared. From release 3.3 the run goes on with ``phase_mod_load`` at both rates (section Release 3.3).
     - R2, R11
     -
   * - ``+test=offset``
     - Band B's start position stepped in eight eighths of a core cycle (0.41 samples each, through ``B_START_INT`` and ``B_START_FRAC``), each taken up by a band B reset, and finally ``A_START_INT`` = 2, which drops band A's first marker. Every word compared.
     - R3
     -
   * - ``+test=arm_near``
     - Release point moved from 2 counts before to 8 counts after band A's arming count. ``ARM_COUNT_A`` must stay the same, ``ARM_NEAR_A`` must be set exactly when the circular distance is 3 or less, and where it is clear the marker latency must move with the release point. Then ``TB_PERIOD`` = 400, with one sync and one marker per band every 400 cycles and both markers late in the period, so that the bands arm at counts 323 and 328. Two core resets, with release points 360 and 2 counts after band B's arming count. ``ARM_COUNT_A`` and ``ARM_COUNT_B`` must read 0 after each reset until the bands arm, must be above 255 and the same after both resets, and ``ARM_NEAR_x`` must follow the circular distance over 400 counts.
     - R4
     -
   * - ``+test=cases,grade``
     - The ADC words of ``tests/cases/adc_a.hex`` and ``adc_b.hex`` on the default configuration. The bench model is compared with ``out_default.hex`` from the Python model, and the block with the bench model. Then the 5.5 GS/s grade at 1.375 GHz (``grade``, see the last section).
     -
     - ``grade_output_samples_per_cycle``, ``grade_marker_latency_spread_cycles``, ``grade_core_period_ps``, ``grade_window_from_ns``, ``grade_window_to_ns``

Every run prints ``FIGURE cycles`` and the learnt start-to-pins latency. The latency from an elastic-buffer read to the east pins (R11) is read from that line in ``rates`` and ``workload``. Review findings R9, R10 and R12 are covered by the timing, skew and size reports, not by this testbench.

``release_wait`` and ``release_wait_at_grade`` check ``OVERFLOW_x`` while a band waits for its release point. The sync and ``TB_PERIOD`` are set to ten 80 ns periods (1000 cycles, or nine periods and 990 cycles at the grade, because the field has 10 bits), with the marked words 60 ns and 64 ns after each sync. With the release point at 45, both bands wait most of a period, 426 and 395 words (380 and 352 at the grade). A ``STATUS`` read made 100 ns after the 48th word past each marked word, before either start, must show ``OVERFLOW_A`` and ``OVERFLOW_B`` set and ``UNDERFLOW_x``, ``RUNNING_x`` and ``ARM_NEAR_x`` clear, and both overflow flags must still be set after the starts. Underflow and data are not judged after such a start. A release point 55 counts after the later arming count on the same period, where the bands start with 28 and 24 words in their buffers (26 and 22 at the grade), must leave both flags clear, so a flag raised early in the wait also fails, and every output word of that restart is compared with the model. The bench counts the words waited from its own model of each start and fails the run if the late case waits fewer than 48 words or the in-range case starts with 31 or more words in a buffer. The resampler's unit bench has the same case at its own ports: a band armed and not running, with the writer 40 words ahead of address 0, sets the flag, and 20 words ahead does not.

On release 3.3's RTL (commit 3c9813d) the run fails on both products at both rates, first with no flag while the bands wait (the block at 5.0 GS/s)::

    ERROR cycle 5896 (4717300 ps): late release, waiting: STATUS 0000, expected 0030 under mask 0CFC
    ERROR cycle 6708 (5367300 ps): late release, started: STATUS 105c, expected 003C under mask 0C3C

The mutant ``buffer_overflow_run_only`` judges the overflow only once the band runs, as release 3.3 did, and fails with the same lines. ``make bench-mutants`` runs it with ``+test=buffer_faults,release_wait,release_wait_at_grade`` on both products. The earlier ``buffer_faults`` run and ``arm_near,offset`` do not catch it.

Weaknesses of these runs: the late case waits 48 words or more and the in-range case starts with 28 and 24, so the word at which the flag rises is not pinned. A trial at the pins found no ``OVERFLOW_A`` with 32 words in band A's buffer at the start (33 at the grade), because the core sees the fill through the write pointer's synchronizer, and the interface note gives that lag instead of a word count. Band B's flag was not isolated from band A's in that trial. ``arm_near`` and ``rates`` set up their timebase only as the first test of a run, and fail when another test comes before them in the same run, as they did before ``release_wait``.

Four-state simulation
---------------------

The bench also runs in the four-state simulator. Its own variables are all set before use, it uses no ``$urandom``, and it judges no output until the first core reset has been released. The same runs pass or fail there as in the two-state build.

Results against the RTL
-----------------------

All twelve runs pass under the sign-off command's bench check (18 of 18 items). The runs take 1.2 s together, and the check 74 s with the build, with ``output_samples_per_cycle`` at 4.000 and ``marker_latency_spread_cycles`` at 0 over nine core resets. The bench model agrees with all 2048 lines of the Python model's default case.

The first runs against the RTL failed in seven places, and each was traced to a cause rather than eased:

- ``NCO_STEP_HI`` and the cosine table: the bench followed an older reading of the NCO, with a 24-bit step and a 256-entry table. The interface note now gives a 26-bit step and a 1024-entry table indexed by phase bits 21 to 12, which the bench, the model and the RTL follow.
- ``out_data`` held a word for up to two cycles after a core reset was asserted while ``out_valid`` was already low. The output data register is now reset with ``out_valid``.
- A receiver took a marked word on the second edge of its forwarded clock after its reset was released, because the capture flops have no reset. The write stage now ignores the word captured on the releasing edge, so the first word accepted is the one on the third edge.

Surviving mutants
-----------------

The sign-off command's mutation check passed its bars on its default draw but left eight survivors. We answered five of them with new checks, each of which follows from the Interface note and was seen to fail on its mutant. The other three cannot change any port under inputs that the Interface note allows, so we left them as they are. The design was not changed for any of them.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
     - what was done
   * - 17: ``rd_en`` held at 1 on the read enable of band B's low-lane RAM (``brc_ram_32x46.sv`` line 13)
     - The read address only moves on a fetch, so the extra reads return the word that was already fetched. They differ only if the writer rewrites that address between the fetch and the load of the word, which needs the writer a whole buffer (32 words) ahead of the reader. That is an overflow, for which the Interface note requires a different release point and defines only the ``OVERFLOW_B`` flag, not the data.
     - None. Not observable in allowed operation.
   * - 20: bit 2 of band A's synchronized write pointer stuck at 0 (``brc_ebuf.sv`` line 70)
     - ``FILL_A`` read 7 to 11 instead of 11 at every phase. Band A writes 44 words per period, which flips the bit every period, so the reads at the start and at the end matched.
     - Spread check on each set of four fill reads in ``workload``. Caught there: "fill level spread A 7..11".
   * - 25: over bit of lane 7 of band A stuck at 0 (``brc_window.sv`` line 70)
     - The ``workload`` overrange bit was on lane 4, and ``apply`` set lanes 4 to 0 together, so another lane always set the flag.
     - The ``workload`` overrange bit moved to word 1503, which puts it on lane 7 alone. Caught: STATUS 100c at the end, 110c expected.
   * - 29: bit 8 of the arming count stuck at 0 in the distance to the release point (``brc_timebase.sv`` line 99)
     - Every arming count was below 100.
     - ``arm_near`` adds a 400-cycle timebase period with arming counts 323 and 328. Caught: ``ARM_NEAR_B`` clear at count 328 with release point 330.
   * - 95: reset term removed from the reader's arrival flag of band A (``brc_window.sv`` line 40)
     - The flag is still cleared whenever the band's run level is low, and the same core reset clears run on its first edge. The flag is read only together with run, by ``UNDERFLOW_A`` and ``OVERRANGE_A``, which are themselves held in reset on that edge and the next. The synchronized core reset always covers two edges, and in test mode, where it can cover one, run is already low on the edge after.
     - None. Not observable.
   * - 106: reset removed from ``out_marker`` (``brc_merge.sv`` line 23)
     - No core reset was asserted on the edge at which a marker reaches the output register, and ``out_marker`` was not checked with ``out_valid`` low.
     - ``out_marker`` must be 0 in every cycle with ``out_valid`` low, and the short core reset in ``domain_resets`` is placed just before an expected ``out_marker``. Caught: "out_marker 1 while out_valid is 0" on the first reset edge.
   * - 107: flush removed from the marker pipe of band B's interpolator (``brc_farrow.sv`` line 25)
     - A marker left in the nine-stage pipe at a stop leaves it within eight cycles. Before a restart the band's word is masked by its run level. After a restart the marker can only ride an invalid word, because the first valid word needs the reader and all nine stages. The alignment delay keeps a marker only on a valid word, and band B's marker reaches the ports only through ``MARKER_SKEW_B``, behind that delay.
     - None. Not observable.
   * - 112: band B's arming count held in reset (``brc_timebase.sv`` line 105)
     - ``ARM_COUNT_B`` was printed by ``workload`` but never checked.
     - ``arm_near`` checks both arming counts on the long period: 0 after a core reset until the band arms (the register's reset value, for a count that the core holds), then above 255 and the same after both resets. Caught: "arming counts 323 and 0". The reset-value check was seen to fail on a copy of the timebase without the arming count's reset.

With these checks the default draw gives these verdicts:

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught now
     - survived now
     - proved equivalent
   * - all modules
     - 26
     - 29
     - 1 (17)
     - 1
   * - control logic
     - 16
     - 18
     - 2 (95, 107)
     - 3

Faults in the own checks
------------------------

Each of the project's own checks is seen to fail on one planted fault. The sign-off command's faults check plants each fault in a copy of the project and its build, runs the check's command there, and passes it only if the command fails with the check's own message and passes without the fault. The faults are listed in the sign-off configuration and their patches and scripts are in ``tests/faults/``.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - failure printed
   * - lane skew
     - 100 fF more on the pin net of ``adc_a_data[37]``
     - bit spread of band A, lane 3 above 40 ps
   * - clock checks
     - 200 fF more on a leaf net of ``fclk_a`` (100 fF until release 3.0)
     - ``fclk_a`` skew above 80 ps
   * - latency
     - ``DELAY_A`` resets to 64 instead of 0
     - latency above 40 core cycles
   * - four-state outputs
     - the alignment delay's age counter has no reset
     - unknown ``out_valid`` in the RTL run
   * - floorplan check
     - a delay RAM 1.0 um off its place and grid
     - a row inside the RAM's halo
   * - scan shift
     - the scan input of chain 3's last flop tied low
     - wrong bits on chain 3
   * - floorplan guard
     - every cell of the synthesized netlist two drive strengths larger
     - starting utilization above the 56% ceiling
   * - spare check
     - one spare gate moved one site in the final DEF
     - the spare named as moved from its recorded place

The clock fault's leaf (``clknet_leaf_3_fclk_a``) clocks band A's capture flops, the earliest registers of that tree. In release 3.1's tree, 100 fF moved them from 76.4 to 126.8 ps, still inside the spread of the other registers, so the skew stayed at 62.0 ps and the check passed as it should. The fault now plants 200 fF, which takes the leaf to 175.4 ps and the skew to 100.5 ps.

The spare check (``scripts/check_spares.py``) was also seen to fail on a real fault: on the first layout with spares (run 27) it found all 120 spare flops with their clock pins on no net, which the flow had left without a message. The trial change's DEF fails it too, on the 16 pins of the eight inverters that the change used, as it must for any used spare.

The lane skew and clock faults load the parasitics of the final layout, which the flow extracts before sign-off (``make extract``) because the sign-off command does not copy its own folders into the fault copies. ``scripts/same_parasitics.py`` (``make parasitics``) checks that this extraction equals the sign-off run's; it was seen to fail on a copy with changed net totals and on a missing file.

Release 1.1: the output clip flag
---------------------------------

At tag v1.1, release 1.1's RTL, bench, model and merge unit bench are patches in ``eco/out_clip/`` that ``make eco-sources`` applies to copies in ``build/eco/out_clip/src/``. Since then they are folded into the sources, and the folded bench is the locked bench of release 2.0. The bench patch was written from the interface note, not from the RTL patch.

- The bench drives each band with a DC level or a tone near the crossover (1.4 GHz on band A, 1.6 GHz on band B) and marks every word of its reference as limited, or as over the limit while invalid. Each stimulus checks itself against the reference, so a level that stops clipping fails the run instead of passing it.
- ``+test=out_clip`` runs after ``+test=resets`` in the same simulation (``+test=resets,out_clip``), which keeps the sign-off command's limit of twelve runs. It reads the flag through the ring: 0 at -2045 and at exactly +2047 and -2048 with both bands near the crossover, 0 after a filter tail over the limit with ``out_valid`` low, 1 at -2049, still 1 through clean traffic, 0 after a load, 1 after a load in the cycle of the last limited word, 0 at the first read that a core reset guarantees and 1 at a read inside the synchronizer's delay, 1 through a ring reset in mid-traffic and through a band reset.
- ``brc_merge_tb`` checks the flag cycle by cycle: the limits at each sample position and one LSB beyond, invalid words with the largest sums, clears on every edge around a clip and held through one, and resets.
- All twelve runs of release 1.0's bench and every unit bench pass on the patched RTL (``make eco-unit``).

.. list-table::
   :header-rows: 1

   * - check on the patched RTL
     - result
   * - sign-off bench (twelve runs)
     - 18 of 18 items, 1.2 s of simulation
   * - coverage
     - 99.3% of lines, 97.1% of branches
   * - mutants
     - 29 of 30 and 18 of 20 caught, the same three survivors as release 1.0 (17, 95, 107). The draw put no mutant into the change.
   * - hand-made faults in the change, top-level bench
     - caught: no valid qualifier, no clear, each limit off by one, the flag on bit 12, the synchronizer bypassed. Not caught: the clear winning over a clip.
   * - hand-made faults in the change, ``brc_merge_tb``
     - caught on three seeds in both simulators: the clear winning over a clip, no valid qualifier, each limit off by one, a missing sample position (0 or 3), no reset of the flag

Misses and weaknesses:

- The top-level bench cannot tell which side wins when a clip and a load's clear meet, because a load's clear reaches the merge after the words already in the pipeline. Only ``brc_merge_tb`` checks that the clip wins.
- The two levels that reach exactly +2047 and -2048 (423.25 and -108.65 input LSBs) are tuned to the reference. A change of stimulus timing makes their self-checks fail loudly rather than pass.
- The delay, crossover and probably the mix unit benches reseed their random stimulus only when ``+seed`` is given, which the simulator hook never passes, so their three seeds run the same stimulus. The merge bench's patch fixes this for the merge bench only; the others are release 1.0's and are left as they are.

Release 2.0: memory clock gates
-------------------------------

Release 2.0 changes no port, register or cycle, so the locked bench of release 1.1 runs unchanged on its RTL and netlists. A clock gate changes only which macro clock edges occur, which no port can show, so each gate is checked by a unit bench that counts its macro's clock edges against the port's enable:

- ``brc_delay_tb`` counts the delay line's read-clock edges against the cycles with the read enable or ``scan_en`` high, with ``scan_en`` asserted at random in 2% of the cycles and random delay changes on any cycle.
- ``brc_capture_tb`` counts both elastic-buffer macros' read-clock edges per band against ``rd_en``.
- ``brc_ring_tb`` counts each snapshot macro's write-clock edges against its write enable and its read-clock edges against its read enable, and requires some of each.

Each count was seen to fail on a copy of the RTL with a gate held open: 20000 read edges against 16613 in the delay bench, 145662 write edges against 768 in the ring bench, and 8590 against 2796 in the capture bench, also with ``scan_en`` held at 1 on the elastic-buffer gates.

.. list-table::
   :header-rows: 1

   * - check on the RTL of release 2.0 (run 17's sign-off run)
     - result
   * - sign-off bench (twelve runs, locked)
     - 18 of 18 items
   * - netlists (synthesized and final, four starts each)
     - 24 of 24 items
   * - coverage
     - 99.3% of lines, 97.1% of branches
   * - mutants
     - 28 of 30 and 18 of 20 caught. Survivors 17, 95 and 107 as before, and 14 (new, below)
   * - unit benches (``make unit``)
     - all pass, three or four seeds each

Misses and weaknesses:

- Mutant 14 holds ``scan_en`` at 1 on one elastic-buffer read gate, so that macro's read clock runs on every cycle. The read enable still decides every read, so nothing at the ports changes, and the sign-off command's proof left it undecided. ``brc_capture_tb`` catches it. The top-level bench is locked and cannot.
- The top-level bench cannot see any gate. The sign-off power figure is the only check of the gates on the final netlist.
- The delay bench's three seeds still run the same stimulus, as in release 1.0.


Speed grade 1.375 GHz bench
---------------------------

The next speed grade puts the output on a 5.5 GS/s grid, so ``core_clk`` runs at 1.375 GHz (80000/110 ps, 727.27 ps) while both ADCs keep 4.4 and 4.1 GS/s. Each 80 ns timebase period then holds 110 core cycles, 44 words of band A and 41 words of band B, and the bands are interpolated by 1.25 and 1.341. The RTL is unchanged. The top-level bench gains the test ``grade``, which brings the block up at these rates and checks it as ``workload`` and ``resets`` check it on the 5.0 GS/s grid.

Configuration
~~~~~~~~~~~~~

Every value follows from the exact rate fractions. The fraction of S is truncated to 32 bits, and K carries in every M cycles add back what was cut, so that M x S + K is a whole number of samples.

.. list-table::
   :header-rows: 1

   * - register
     - value
     - derivation
   * - ``A_STEP_INT``, ``A_STEP_FRAC``
     - 3, 0x33333333
     - 4r = 4 x 4.4 / 5.5 = 16/5. The fraction 2^32 / 5 = 858993459.2 is truncated to 858993459.
   * - ``A_MOD_M``, ``A_MOD_K``
     - 5, 1
     - The 0.2 LSB cut in each cycle is one carry in 5 cycles. 5 cycles take exactly 16 samples.
   * - ``B_STEP_INT``, ``B_STEP_FRAC``
     - 2, 0xFB586FB5
     - 4r = 4 x 4.1 / 5.5 = 164/55 = 2 + 54/55, and 54/55 x 2^32 = 4216876981 + 29/55.
   * - ``B_MOD_M``, ``B_MOD_K``
     - 55, 29
     - 29 carries in 55 cycles. 29 and 55 have no common factor, so no shorter modulus is exact. 55 cycles take exactly 164 samples.
   * - ``TB_PERIOD``
     - 110
     - 80 ns at 80000/110 ps
   * - ``TB_RELEASE``
     - 55
     - 40 ns after the sync, where the default release of 50 in 100 lies on the 5.0 GS/s grid
   * - ``NCO_STEP``, ``NCO_MOD_M``, ``NCO_MOD_K``
     - 0, 25, 0 (reset values)
     - The workload runs the NCO at its reset setting, which is 0 Hz and therefore a step of 0 at any core rate.
   * - the same, after the resets
     - 0x4A7904, 55, 36
     - 400 MHz, the re-mix of ``apply``. 400/1375 = 16/55 of a turn per cycle, and 16/55 x 2^24 = 4880644 + 36/55, so 55 cycles make exactly 16 turns.

The bench marks an ADC word 16.3 ns (band A) and 20.15 ns (band B) after a sync edge, as on the 5.0 GS/s grid, which is count 22.4 and 27.7 of 110. With the release point at 55 the bands arm at counts 25 and 31, 30 and 24 counts away from it, and start 13 and 10 words after their marked words, well inside the 32 that the interface note allows. The test reads both arming counts and fails if either lies within 3 counts of the release point or if a band starts 32 or more words after its marked word.

Where the test runs
~~~~~~~~~~~~~~~~~~~

All twelve runs that the sign-off command allows are taken, so ``grade`` runs after ``cases`` in one simulation (``+test=cases,grade``). The tests of the bench are written to start from a fresh simulation, and only ``resets,out_clip`` and ``cases,grade`` are built to follow one another: ``cases`` followed by ``arm_near``, ``offset``, ``ring``, ``apply`` or ``rates``, and eight other pairs that we tried (among them ``ring,apply``, ``delay,snapshot`` and ``rates,offset``), all failed on a core reset that the second test does not expect (``out_valid 1 during core reset``). So no other test can share a run, and ``grade`` cannot have a run of its own among the twelve.

The sign-off's power check therefore runs the grade alone. Its workload is the plusargs ``test=grade``, which is not one of the twelve runs: the bench then takes the grade's rate plan from its first edge, so ``core_clk`` runs at 80000/110 ps for the whole run, and the check reads 0.72727 ns against the constraints' 0.7273 ns. The window is the one that the run prints (``grade_window_from_ns`` 1,058.5 ns to ``grade_window_to_ns`` 17,058.5 ns), 22,000 core cycles of sustained traffic at 5.5 GS/s with both delays at 0.

The run ``cases,grade`` stays in the list for the bench, gate-level and mutant checks, and for the grade's figures of the sign-off configuration (``bench_grade_output_samples_per_cycle``, ``bench_grade_marker_latency_spread_cycles``). The bench check asks that some run applies ``core_clk``'s period from ``design.json`` (0.7273 ns) within 1%. Only this run does, at a mean of 0.733197 ns (0.81%), because its first 2,362 cycles of ``cases`` run at 800 ps. The mean is taken over every cycle of the run that lies within 20% of the mean so far, so 800 ps and 727 ps cycles are averaged together. The margin to the 1% limit (734.6 ps) is 1.4 ps, which about 600 more cycles at 800 ps before the grade part, or a grade part some 5,500 cycles shorter, would use up. The bench is locked, so neither can change in this release.

``cases`` and ``rates`` used to set up their case files and clock periods only when the whole ``+test`` value matched their name. The set-up now follows the first test of the list, so ``cases`` still runs exactly as before.

Clock switch
~~~~~~~~~~~~

The core clock is built from segments, each with an origin edge, an origin time and a rational period (num/den ps), as the forwarded clocks are. ``edge_time``, ``edge_fall_time``, ``edge_at_or_after``, ``edge_at_or_before`` and ``core_cycles_ps`` look up the segment that holds their edge or time, so they are exact on both sides of a switch, and ``core_cycles_ps`` replaces every direct use of the period. A new segment starts two edges after the latest one, because the clock generator has already placed the next edge, and it starts at the time where the old segment would have put that edge, so no cycle is cut short. The timebase count is taken from an origin edge (``sync_origin``), so the sync pulses, the release points and the counter waits follow the new period.

``grade`` brings the block up as follows:

1. It asserts the core, band and ring resets (the core reset only if the previous test left it released).
2. On the next falling core edge it starts the 80000/110 ps segment, with the timebase origin on the segment's first edge and a period of 110.
3. It sets the model state again with ``init_model_state``, the task that the main initial block calls too, and moves the watchdog to 24 us after this point.
4. It restarts both forwarded clocks at 80000/44 and 80000/41 ps, with a marked word 16.3 and 20.15 ns after a sync edge at least 8 ns ahead.
5. It releases the ring reset, writes the configuration above through the ring, releases the band resets and releases the core reset at count 33, which is ``bring_up(30)`` scaled to 110 counts.

Each test takes its core period from its own rate plan. ``+period_ns`` is read, printed in a note and checked, and a run fails unless it is 0.8 or 0.7273 within 1%. With either value, the logs of the eleven other runs and of ``cases`` are the same line for line as before the change (the note aside), in the two-state build that the sign-off uses.

Checks
~~~~~~

- Every output word is compared with the bench model, as in every run. The start-to-pins latency is learnt again and must equal the one learnt at 800 ps earlier in the run.
- A steady window of 22,000 core cycles (200 timebase periods) follows the bring-up. ``STATUS`` at its start and end shows both bands running and no sticky flag, ``MARKER_SKEW_B`` is 0, and ``out_valid`` is counted in every cycle. ``FILL_A`` and ``FILL_B`` are read at four timebase phases at the start and at the end of the window. Each set must lie within 1 to 30 words and spread over at most 2 words, and the two sets must be equal.
- The configuration is checked against the clocks. Each band's fraction must come back exactly every M cycles, each band must take exactly 8 samples for every word of its marker period in every timebase period (352 and 328), and the NCO phase must come back every ``NCO_MOD_M`` words.
- The mean core period is measured from the clock's own rising edges over the window and must lie within 1% of 727.3 ps, and every step between edges must be 727 or 728 ps.
- Eight core resets follow, at counts 84 to 87, each asserted 40 to 600 ps after a core edge and held from 0.3 to 4.3 cycles, so that neither of its edges comes within 37 ps of a clock edge, with both forwarded clocks moved by up to 90 ps, as in ``resets``. The latency from the ADC marker of each start word to its ``out_marker`` is measured at nine starts and must be the same at each.
- A 400 MHz NCO setting is then applied and taken up at a band B restart, with every word compared.
- The first 2048 output cycles are compared with ``tests/cases/out_grade.hex``.

The existing repeat check in the model runs only where M x S + K is a whole number of samples, and in that case the fraction returns by construction, so it checks the model and never the configuration. The grade's check is unconditional, so a configuration that is not exact fails.

Reference case
~~~~~~~~~~~~~~

We did add one. The bench model's data path (phase accumulator, resampler, mixer and crossover) has no constant tied to the 100-cycle period, but it had never run with a modulus above 25, with ``STEP_INT`` 2 and a fraction close to 1, or on a timebase of 110, and the fill reads had the 100-cycle period built in. An independent model covers those paths. ``python3 model/make_cases.py --grade`` writes ``tests/cases/out_grade.hex`` from the ADC words of ``adc_a.hex`` and ``adc_b.hex`` at the grade's configuration, and ``--grade --check`` compares it with the file. The grade test drives the case's 1,024 words of each band from the marked word that the band starts from, and the bench pattern after them, and the bench model agrees with all 2048 lines.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure (run ``cases,grade``)
     - value
   * - ``grade_output_samples_per_cycle``
     - 4.000
   * - ``grade_marker_latency_spread_cycles``
     - 0, at 62 core cycles on each of 9 starts
   * - ``grade_core_period_ps``
     - 727.273, over 22,001 edges 727 to 728 ps apart
   * - ``grade_window_from_ns``, ``grade_window_to_ns``
     - 2868.181, 18868.181
   * - ``cycles``
     - 28,996 (the run's whole length, 2,347 of them in ``cases``)
   * - start to east pins
     - 29 core cycles, at 800 ps and at 727.27 ps
   * - ``ARM_COUNT_A``, ``ARM_COUNT_B``
     - 25, 31
   * - fill levels at the start and the end of the window
     - A 10, B 7 words
   * - ``core_clk`` over the whole run, in the sign-off's probe
     - 0.733197 ns
   * - grade case
     - 0 of 2048 lines differ

The sign-off's own figures from the other runs did not move: ``bench_output_samples_per_cycle`` 4 and ``bench_marker_latency_spread_cycles`` 0, with ``bench_cycles`` 4758. The longest run is now ``cases,grade``, at 0.51 s of the 1.7 s that the twelve runs take together (1.4 s before).

``signoff run signoff/loughrea_brc.toml --only lock,design,bench,coverage,mutants -j 4`` gave:

.. list-table::
   :header-rows: 1

   * - check
     - before (release 2.0)
     - with ``grade``
   * - lock, design
     - pass
     - pass (2 and 14 items)
   * - bench
     - 18 of 18 items
     - 18 of 18 items, ``core_clk`` applied at 0.7332 and 0.8 ns
   * - coverage
     - 99.3% of lines, 97.1% of branches
     - 99.306% of lines (715 of 720), 97.071% of branches (232 of 239)
   * - mutants
     - 28 of 30 and 18 of 20, survivors 14, 17, 95, 107
     - 28 of 30 and 18 of 20, survivors 14, 17, 95, 107

The first attempt failed in the mutation check's run with no mutant on, which simulates the sign-off command's own netlist of the RTL, at the grade's first reset: ``ERROR cycle 25878 (18992909 ps): out_valid 1 during core reset``. That reset was asserted at the same instant as a core edge, as ``resets`` does at its first reset, and that build ordered the reset and the clock differently from the plain RTL build. The grade now asserts and releases each reset at least 37 ps away from a core edge, and the run passes in every build.

Failure demonstrations
~~~~~~~~~~~~~~~~~~~~~~

Both faults were planted in copies of the project outside the repository and run in the two-state build and in the simulator, with the same lines in both.

A wrong configuration (``tests/faults/grade_step_b_high.patch``) writes band B's ``STEP_FRAC`` one LSB high (0xFB586FB6) with ``MOD_K`` 0. The fraction then drifts by 26/55 LSB in each cycle, about 3e-6 of a sample over the whole run, so the fill levels and the output rate do not move, and the block still matches the bench model, because both follow the register. The rate check and the Python case catch it::

    ERROR cycle 3461 (2689272 ps): band 1 fraction 000000000000001a does not repeat after 55 cycles (0000000000000000)
    NOTE model and case file differ on line 28: 2487fdcec7ec3 against 2486fddec7ec3
    NOTE grade start fill A 10..10, B 7..7 words
    NOTE grade end fill A 10..10, B 7..7 words
    FIGURE grade_output_samples_per_cycle 4.000
    ERROR cycle 25857 (18977300 ps): band position did not repeat every M cycles at the grade's rates
    NOTE grade: 53 of 2048 case lines differ from the bench model
    ERROR cycle 25857 (18977300 ps): bench model and grade case file disagree
    BENCH FAIL

An RTL fault that only the grade reaches (``tests/faults/phase_residue_bit5.patch``) holds bit 5 of the phase accumulator's residue counter at 0. Every other run uses a modulus of 25 at most, where the residue never exceeds 24, and only band B's modulus of 55 sets that bit. All eleven other runs passed on it, and ``cases`` passed inside ``cases,grade``, which failed with 481 errors from band B's first cycles on::

    NOTE 0 of 2048 case lines differ from the bench model
    ERROR cycle 3464 (2691818 ps): output: expected valid 1 marker 0 data 486fddec7ec3, got 1 0 487fdcec7ec3
    ERROR cycle 3506 (2722363 ps): output: expected valid 1 marker 0 data d3bd0ee3f134, got 1 0 d3bd0ee40134
    NOTE cases,grade: 28996 core cycles, 26651 valid words compared, 481 errors
    BENCH FAIL

The RTL patch was drawn again on release 3.3's RTL after its design review (section Release 3.3 after the design review). It still fails ``cases,grade`` with the lines above and 481 errors, and of today's twelve sign-off runs it fails the seven that run band B at the grade's M = 55.

Neither patch is listed among the sign-off's faults, which are the project's own checks. The bench patch's line numbers follow the bench, so it must be made again after the bench changes.

Not checked
~~~~~~~~~~~

- ``signoff run signoff/loughrea_brc.toml --only lock,design,bench,coverage,mutants,gatesim`` then passed on release 2.0's RTL, its synthesized netlist and its final netlist (run 19, whose DEF equals release 2.0's): gatesim 24 of 24 items, mutants 28 of 30 and 18 of 20 with the same four survivors, coverage 99.3% / 97.1% (``runs/excerpts/function_run19.txt``).
- With ``design.json`` at 0.7273 ns, the sign-off run of release 3.0's layout (run 25) passed bench (18 of 18 items, ``core_clk`` applied at 0.7332 and 0.8 ns), gatesim (24 of 24 on the netlists synthesized and laid out for 727.3 ps), mutants (28 of 30 and 18 of 20, survivors 14, 17, 95 and 107 as before) and coverage (99.3% / 97.1%), and its goals on ``bench_grade_output_samples_per_cycle`` (4) and ``bench_grade_marker_latency_spread_cycles`` (0).
- In step one the power check was run once with ``cases,grade`` as its workload, on the layout of trial 4 (run 23), and accepted the run's mean of 0.7332 ns. For release 3.0 the workload is ``test=grade`` alone, which gave the same 103.59 mW on that layout, with ``core_clk`` read at 0.72727 ns.
- The mean of ``cases,grade``, 1.4 ps inside the bench check's 1%, was read from the RTL run only, and the netlist runs the same cycles.
- The grade runs at one set of ADC phases and one release point. A release within 3 counts of arming is covered only at 100 and 400 counts (``arm_near``).
- Band A resets, the alignment delays, snapshots and the clip flag were not run at the grade's rates. Band B's only reset there is the one that restarts the NCO.
- The bench's model and its start prediction were written for the 5.0 GS/s grid and only generalised where the grade needs them. The ``resets`` test still asserts its first reset on a core edge, which both builds order the same way today.

Release 3.2: field writes held off during a load
------------------------------------------------

Release 3.2's RTL and bench changes are patches in ``eco/write_hold/`` (``rtl.patch``, ``tb.patch``, ``model.patch``) that ``make eco-sources`` applies to copies in ``build/eco/write_hold/src/``. Release 3.1's bench stays in ``tb/`` as it was. The bench patch was written from the interface note, not from the RTL patch. The twelve runs of the change's ``design.json``:

.. list-table::
   :header-rows: 1

   * - run
     - change from release 3.1's list
   * - ``ring,write_hold,write_hold_edges``
     - the change's two tests join ``ring``. The sign-off takes at most twelve runs, and ``write_hold`` assumes the 5.0 GS/s settings and clean status flags that ``ring`` leaves.
   * - ``delay,delay_at_grade``, ``snapshot,snapshot_at_grade``, ``resets,out_clip,out_clip_at_grade``, ``cases,domain_resets,domain_resets_at_grade``
     - each test also runs at the grade's rates (727.3 ps core, the grade's increments, moduli, timebase and release point), through a rate flag of the same task
   * - ``grade_delay,grade``
     - replaces ``cases,grade``: ``grade_delay`` runs the grade's rates from the first edge with both delays at 2, so this run applies 727.3 ps from its first edge to its last

``write_hold`` checks, with the bench's ring model holding ``WRITE_DROPPED`` and comparing ``STATUS`` bits 15 and 14 in every test:

- a ``GAIN`` write inside the window, in mid-traffic, dropped and flagged, with every output word checked and a later load confirming the old gain. The window is held open by one core cycle stretched to 24 ns right after the request, followed by cycles at the grade's period that put every later core edge back in place. A stopped clock would overflow band A's buffer after about 35 ns.
- the same write outside the window stored, with the flag staying 0, and writes to ``ID``, 0x01A and a status address inside the window neither stored nor flagged
- ``CONTROL`` written inside the window (``SNAP_REQ`` set and ``APPLY_REQ`` cleared while the flag is 0), stored and not flagged
- the clear, alone and together with ``APPLY_REQ`` set
- a ring reset alone and a core reset alone in mid-handshake, with the first field write and the first ``STATUS`` read in the first ring cycle after each reset ends
- the window's edges around a core reset with ``APPLY_REQ`` = 1: resets asserted and released 2.3 ns after a ring edge, at the same phase to ``core_clk``, so that ``APPLY_ACK`` changes on the same ring edges each time. Some resets find those edges by ``STATUS`` reads, and others put a write's byte 3 on them: a write on the last open edge is dropped and one on the first closed edge is stored, at the window's opening as at its closing. ``APPLY_ACK`` read 0 from the second ring edge after the reset's assertion and 1 from the second after its release.

``write_hold_edges`` takes the two review rows that no logic can fix (W1 and W2 in the design review):

- core resets of 0.8, 10, 20, 30 and 40 ns, at 2.3, 6.3 and 8.3 ns after a ring edge, with a ``GAIN`` write on the last or the second-last ring edge before each reset ends. Each case runs twice at the same timing, first reading ``APPLY_ACK`` through ``STATUS`` on the write's edge, then writing there, and the write must be dropped exactly when that read showed the window open. It was in all 30 cases. From 30 ns every such write was dropped and flagged, at 20 ns the window was open on the last edge only, and below that never. No torn load can show in RTL simulation, since every bit crosses on the same core edge, but in four of the six short cases with the write on the last edge the ring stored the new ``GAIN`` while the core kept the old one, with ``APPLY_ACK`` at 1 and no flag. The output check's trial mode counts the words that differ to tell which value the core holds.
- ``core_clk`` slowed to 400 ns (a stopped clock cannot resume in the bench's clock process) with a request acknowledged, then a ring reset alone and a new request: ``STATUS`` shows the old acknowledge, a field write is stored and not flagged, and the core never loads the request. Following the documented order (request cleared, ``APPLY_ACK`` = 0 awaited, request set again, the window held open by a 200 ns core reset), a write inside the window is dropped and flagged. The outputs are not compared while the core runs slowly, and at least 100 words are compared after the core reset.

``test_ring`` leaves the output check off, so both tests turn it on at their start. In the first version of the bench ``write_hold`` did not, and its stretched-cycle part compared no output word in the ``ring,write_hold`` run; with the check on it passes in that run and alone.

``model/brc_model.py`` gains ``ring_registers()``, the register file's window and flag over a list of ring events, with ten self-test cases.

Fourteen mutants of the new logic (``tests/faults/write_hold_*.patch``: the window without the acknowledge or without the request, one ring cycle late, the flag not sticky or cleared by any write, the clear ignored or on bit 0, bit 14 read as 0, ``CONTROL`` dropped in the window, a dropped write stored anyway, the field range one wider or narrower at either end) each make ``+test=ring,write_hold`` fail, and the unchanged RTL passes it (``make eco-bench-mutants``, ``scripts/bench_mutants.sh``, in the four-state simulator, also in CI). In a first version of the test the mutant that counts ``CONTROL`` as a field survived, because every ``CONTROL`` write inside the window came with the clear bit or with the flag already set, and the test then gained the ``CONTROL`` write with the flag at 0.

The carried bench items:

- ``grade_delay`` (both delays at 2, which reads and writes both delay memories on every cycle where 0 and 1 bypass them) checks every output word, 4.000 samples a cycle and a constant marker latency (64 cycles at nine starts, 62 with the delays at 0), and prints its own 16 us power window. The expected words come from the bench's model and match ``tests/cases/out_grade.hex`` held back by the delay, which ``model/make_cases.py --grade --delay 2 --check`` confirms.
- The bench check's period match now reads ``grade_delay,grade``: ``core_clk`` 0.727273 ns over 37,002 steps, against 0.733197 ns for release 3.1's ``cases,grade``.
- ``delay``, ``snapshot``, ``domain_resets`` and ``out_clip`` run at the grade's rates as well. At those rates ``domain_resets`` writes the grade's settings again after each ring reset, which returns them to the 5.0 GS/s defaults, and ``out_clip`` adds an offset to band A, because two equal tones at full scale cannot reach the output limits at 5.5 GS/s.

Misses and weaknesses:

- ``write_hold`` fails after ``rates``, ``buffer_faults`` and ``domain_resets_at_grade`` in one simulation, because it assumes the 5.0 GS/s settings and clear status flags. It passes after ``ring``, ``apply``, ``offset`` and ``arm_near``, and runs after ``ring``.
- Where the window closes after a stretched core cycle was not measured; the bench model is told only that it cannot close before the next packet. Writes on exact window edges are tried around core resets only, not around a slowed clock.
- The core's reset load and the acknowledge cannot be ordered from the ring at either operating point, so the note's statement that the acknowledge rises after the load is not tested with ``core_clk`` stopped just after a reset.

Both products
-------------

From release 4.0 the trunk carries release 3.2's RTL and bench changes in ``rtl/`` and ``tb/`` (the patches are held at commit e7b3664), and one bench and one model serve both products. The bench instantiates ``loughrea_brc_d128`` when the design description defines ``BRC_D128`` (``design_d128.json``) and ``loughrea_brc`` otherwise, and takes the delay depth (64 or 128), the field mask and the expected ``ID`` from the same define. The model takes the depth as an argument. The tests were written from the interface note, not from the RTL change.

.. list-table:: Tests added for the derivative (both products unless noted)
   :header-rows: 1

   * - test
     - rates
     - checks
   * - ``deep_delay``, ``deep_delay_at_grade``
     - 5.0, 5.5
     - each band at 64, 65, 127, 128, 200, 255, 30 and 100 against another setting on the other band, every word against the model, changes across 64 both ways, read-back, and a core reset with ``B_DELAY`` = 0xFF (old words masked up to the full depth)
   * - ``delay_field``, ``delay_field_at_grade``
     - 5.0, 5.5
     - 0x0080 and 0x00FF on both fields: read back (block 0x0000 and 0x007F, derivative 0x0080 and 0x00FF), applied (block 0 and 64, derivative 128 and 128) and seen at the pins, also through the core's reset load
   * - ``delay_switch``, ``delay_switch_at_grade``
     - 5.0, 5.5
     - one band goes from 40 to 100 and back to 40 cycles in mid-traffic, and exactly one load cycle must explain every word around each change (repeats or skips only)
   * - ``delay_ram``, ``delay_ram_at_grade``
     - 5.0, 5.5
     - both delays at the full depth for 384 consecutive words, each checked and none repeated, so every address of both RAMs is written and read and an aliased address would corrupt one word in each depth; ``MARKER_SKEW_B`` at equal and unequal delays
   * - ``resets_deep``
     - 5.0
     - marker latency over nine starts at the full depth (177 cycles on the derivative, 49 + 128), ``FIGURE resets_deep_marker_latency_spread_cycles``
   * - ``grade_deep``
     - 5.5
     - ``A_DELAY`` = 0xFF and ``B_DELAY`` = 100 against ``tests/cases/out_grade_d128.hex`` (``out_grade_d64.hex`` on the block), throughput and marker latency (190 cycles on the derivative), ``FIGURE grade_deep_*``
   * - ``nco_load_window``, ``nco_load_window_at_grade``
     - 5.0, 5.5
     - a configuration load 3, 12 and 20 cycles before band B's first word after a gap at the full depth: every word outside band B's first three is compared exactly with the new settings, valid and marker on all of them; the fit of the first three words to the previous or new weights is reported

``nco_hazard`` and ``nco_hazard_at_grade`` run the same procedure and also require that each sample of the first three words fits the previous or the new weights, as the interface note said before release 4.0. They failed on both products for the loads 3 and 12 cycles before the word, where the mixer's prepared slots mixed parts of both settings, until release 4.1 (section Release 4.1 below).

Ten mutants of the derivative's changed logic (``tests/faults/d128_*.patch``: 128 and above taken as 127, no clamp above 128, 65 to 127 clamped to 64, the write address or the age one bit short, the age saturating at 64, a 64-word RAM, bit 7 lost in the ring register or in the crossing, the block's ``ID``) and the fourteen write-hold mutants are each caught by ``+test=ring,write_hold,deep_delay`` on the derivative, and the write-hold mutants by ``+test=ring,write_hold`` on the block (``make bench-mutants``, also in CI). The mutant script first simulated the unpatched RTL for the trunk's relative file paths, so a mutant could not fail; with that fixed, the mutant ``write_hold_bit14_zero``, which had passed, is caught.

Weaknesses: the deep-delay checks rest on the bench's own model, cross-checked against the Python model only through ``grade_deep``'s unequal case; ``delay_switch`` on band B needs the NCO at rest; ``nco_load_window`` reaches its load distances by moving ``TB_RELEASE`` between 51 and 67, because the ring's edges keep a fixed phase to the timebase; and the ``ring`` and ``grade`` runs use about 55,000 and 53,500 of the bench's 65,536 cycles.

Release 4.1: one setting per word in the re-mix
-----------------------------------------------

The bench's model weights band B by the interface note's load rule: it keeps the setting in use and, for each load at its cycle L, the new one, swaps them at L + 15, gives a run that starts at L + 3 or later the new setting from its fourth word with the phase of a run started on it, and weights a run's first three words with one setting from their own ``NCO_PHASE``. After a core reset the setting before the first load is the fields' reset values. Loads whose cycle the bench knows are the core's load after a reset, ``request_at`` and ``apply_config``. The words around an ``apply_config`` load that changes the datapath are skipped as before. The tests were written from the note, not from the RTL, and every word of band B is compared with the model. Each test finds the switch word W at the pins (the first word that fits only the new setting) and prints it against the rule.

.. list-table:: Load tests of release 4.1 (both products, ``make nco-load-tests``)
   :header-rows: 1

   * - test
     - rates
     - checks
   * - ``nco_hazard``, ``nco_hazard_at_grade``
     - 5.0, 5.5
     - release 4.0's strict test: loads 20, 12 and 3 cycles before band B's first word after a gap, every word against the model; the first three words take the new setting at 20 and the previous one at 12 and 3 (W - L = 20, 15, 6); in the sign-off's bench, joined to ``nco_load_window``
   * - ``nco_offsets``, ``nco_offsets_d64``, ``nco_offsets_d128`` and their ``_at_grade`` forms
     - 5.0, 5.5
     - a load at every offset from 30 cycles before to 5 cycles after band B's first word, 36 trials at ``DELAY_B`` 0, 64 and (derivative) 128, four NCO settings of which two carry within three words, the gap from a band B reset and in four trials from a core reset; W - L is g - L for g - L from 15 to 30, g - L + 3 from 3 to 14, and 15 below
   * - ``nco_release_load``, ``nco_release_load_at_grade``
     - 5.0, 5.5
     - a load in the core cycle in which ``rst_b_n`` rises
   * - ``nco_double_load``, ``nco_double_load_at_grade``
     - 5.0, 5.5
     - a request load 1, 3 and 12 cycles after the core's load that follows a core reset
   * - ``nco_running``, ``nco_running_at_grade``
     - 5.0, 5.5
     - a load while band B runs with no gap, in a run that started long after the previous load: W - L = 15, with the phase running on
   * - ``nco_delay_load``, ``nco_delay_load_at_grade``
     - 5.0, 5.5
     - a load that changes ``DELAY_B`` (between 0, half and full depth) with ``NCO_STEP`` while band B runs
   * - ``nco_restart_carry``, ``nco_restart_carry_at_grade``
     - 5.0, 5.5
     - ``NCO_STEP`` 0x000AAA, ``NCO_MOD_M`` 21 and ``NCO_MOD_K`` 14 (carries 0, 1, 1), so that the fourth word's phase, 3 x 0xAAA + 2 = 0x2000 above ``NCO_PHASE``, sits on a boundary of the cosine index, and a lost restart carry moves it

The mixer's unit bench (``tests/unit/brc_mix_tb.sv``) pulses the load with each change of the fields and first fills both restart banks with another setting through two loads, then resets the mixer and runs band B on the reset values without a load, from the bank that the reset refills.

Seventeen mutants of the changed logic (``tests/faults/mix_*.patch``) are each caught, on both products (``make bench-mutants``, also in CI):

.. list-table::
   :header-rows: 1

   * - mutants
     - caught by
   * - the swap one cycle early (``mix_swap_early``), a running band's switch a cycle early or late (``mix_late_word_early``, ``mix_late_word_late``), a run from L + 2 taken as new or one from L + 3 as old (``mix_past_start_early``, ``mix_past_start_late``), slot 11 never written (``mix_stale_slot``), the first word always on bank 0 (``mix_bank_stuck``), the second and third words on the bank in use (``mix_run_bank_follows``), the phase offset, the advance or the gain stuck on the setting in use (``mix_offset_stuck``, ``mix_advance_stuck``, ``mix_gain_stuck``), the restart phase stuck on the setting in use (``mix_restart_stale``), the run-start flag never set (``mix_run_new_stuck``), the correction a cycle early (``mix_correction_early``)
     - ``+test=nco_offsets``
   * - a load before the previous swap not restarting the count (``mix_second_load_missed``)
     - ``+test=nco_double_load``
   * - the third restart carry dropped (``mix_carry3_dropped``)
     - ``+test=nco_restart_carry``
   * - a reset leaving the restart banks as they were (``mix_reset_bank_kept``)
     - ``brc_mix_tb`` (``make unit-mutants``)

In a first version of the tests, ``mix_carry3_dropped`` and ``mix_reset_bank_kept`` survived every run, because a one-LSB phase error shows only on a boundary of the cosine index and the reset values serve only a request load that replaces the core's load before band B's first word. ``nco_restart_carry`` and the unit bench's reset case were added for them.

The sign-off's bench keeps release 4.0's twelve runs, because the command takes at most twelve runs of 40 s together, with ``nco_hazard`` joined to ``nco_load_window`` (33,073 cycles on the derivative). The other load tests run in ``make nco-load-tests``, which ``make signoff`` and CI run on each product.

The sign-off's default draw on release 4.1 (runs 47 and 48) caught 29 of 30 mutants over all modules and 18 of 20 in control logic. The survivors, 17, 93 and 106, sit at the sites of survivors 17, 95 and 107 above, argued there, because the mixer's new lines moved the draw's numbers by one. Release 4.0's survivor 14, a clock gate that only a unit bench sees, is not in this draw.

Listed misses (``tb/pending``):

- ``make nco-reset-merge``: the top-level form of the unit bench's reset case. With ``timebase_sync`` 2 cycles after the core's load, band B's marker 14.5 cycles after the sync and ``TB_RELEASE`` 23, the model puts band B's first word 12 cycles after the request's load, and the RTL gives it one timebase period later. The cause, the model's ready or arming timing near the release point against the RTL's, was not found.
- ``make phase-mod-load``: a load that changes a running band's ``A_STEP_FRAC`` by one bit gives about 45 words that differ from the note's accumulator with the new step from L. The seven loads that change ``A_MOD_K`` from 24 to 20, which aim at the accumulator's carry decided a cycle ahead, show no difference, because none came where that carry differs.
- ``make phase-start-load``: a load that changes ``B_START_INT`` and ``B_START_FRAC`` from two cycles before band B's start to four after it gives a run that follows neither start setting (every word for loads 0 to 2 cycles before the start). The note asks software to change a band's fields only while its capture reset holds it.

Weaknesses: ``nco_double_load`` cannot tell two loads from one, since band B starts hundreds of cycles after them; two loads exactly 15 cycles apart (the swap cancelled by the second) are not reached by any test; the ``nco_offsets`` runs use 33,000 to 46,000 of the bench's 65,536 cycles and so each takes a run of its own; and no test drives release 4.0's RTL with a load while band B runs, whose undefined words the note now lists.

Release 3.3: every load defined in the phase accumulator
--------------------------------------------------------

Release 3.3's ``brc_phase`` switches a band's step, K and M on one cycle and gives a start its fields from one setting (interface note, section Phase accumulator). We changed the bench's model to the note's rule for every load and wrote the new tests from the note, not from the RTL change. The derivative's trunk carries the same RTL, so every run below was made on both products.

The model
~~~~~~~~~

- The model keeps each band's ``STEP_INT``, ``STEP_FRAC``, ``MOD_M``, ``MOD_K``, ``START_INT`` and ``START_FRAC`` for every cycle as the core's copy holds them, with the reset values while the copy is reset. The word of cycle t is resampled with the fields of cycle t - 13, and a start on cycle s takes its start fields and its first step, K and M from cycle s - 13. B, F and Q run on across a change. With this the strict tests ``phase_mod_load`` and ``phase_start_load`` pass unchanged on both products at both rates, so their rows left ``tb/pending``.
- The rule holds in every test. ``follow_loads`` no longer decides whether a running band takes a load's rate fields. It now states that the test places its loads to the cycle, and the model fails a run in which a running band's step, K or M is changed by a load whose cycle the bench does not know, because ``apply_config`` takes the copy when the write is sent, some cycles before the load. No existing run does that, and every one passes on both products.
- A marked word is taken only from the third rising edge of the forwarded clock after the band's capture reset pin rises, and never on the first edge after the core's ready level rises. The second edge is the ready synchronizer's uncertain one, where the model takes the word, as a zero-delay synchronizer does, and prints a note. No run reaches that edge.
- After a core reset the ready level rises two cycles after the edge that samples the aligning ``timebase_sync``, not before the fifth edge after the release edge, and three cycles after the first core edge that follows the fall of a running receiver's level, which falls on the third forwarded-clock edge after the core reset is asserted. Before, the model took the ready level at a fixed time after the sync, which holds only while the forwarded clock runs.
- The model counts a band's cycles from its start at the release point, so its cycle t is the cycle of the word at the delay's output, and a request's L is found at the pins in those cycles. The core reset and the core's own load act on the copy at the ports, on the reset's first edge and on the fourth edge after the release edge, which is 16 model cycles later (the start sequence's 3 cycles and the accumulator's 13 ahead of the delay). A trace of ``nco_reset_merge_edges`` showed the RTL's copy loading on edges 4190 and 4217 for the model's own load at 4188 and request at 4201. The model now writes the own load into its cycles from the release edge - 12 and still takes the copy from the ring on the second edge after the release.

The last point moves two earlier tests. ``nco_double_load`` put its request 1, 3 and 12 cycles after an own load that the model placed 14 cycles late, so the RTL saw the loads 15, 17 and 26 cycles apart. The test now releases the reset 14 cycles later and places them 1, 3 and 12 apart. It passes on both products at both rates, and ``mix_second_load_missed`` is still caught by it. Release 4.1's weakness that no test reaches two loads exactly 15 cycles apart was wrong: the first trial did. ``nco_reset_merge``'s two loads are 27 cycles apart, and the test now also fails its own check of the core's load cycle.

Tests
~~~~~

The tests compile under ``BRC_LOAD_TESTS`` and run in ``make phase-load-tests`` on each product (also in ``make checks`` and in both CI lanes), each group in one simulation at both rates. Every output word is compared with the model. Each test also judges its loads at the pins alone: the band's run is replayed from the model's state of one cycle under another hypothesis (the load's fields from another cycle, the switch cycle's carry decided with the previous K and M, or other start fields), and the output words that the replayed words reach are compared with the pins. Each trial prints a NOTE line with L, the start or switch cycle, what the pins follow and its errors.

.. list-table:: Load tests of release 3.3 (both products, both rates)
   :header-rows: 1

   * - test
     - loads
     - result on both products at both rates
   * - ``phase_start_offsets``
     - ``B_START_INT`` and ``B_START_FRAC`` loaded together at every s - (L + 13) from -5 to 5 of band B's start, 11 trials, each with both fields changed (0 and 2 against 0x0000 and 0xA3C5)
     - at -5 to -1 the pins follow the previous fields and at 0 to 5 the new ones, and neither mix of the two fits anywhere; 29,970 cycles
   * - ``phase_running``
     - band A on a tone of 480 LSB through loads of K alone, M alone, K to 0, K from 0, K and M, step, K and M, and 4.0 with K = 0, and six loads of the step alone before them
     - every switch at L + 13 at the pins; a step load fits one switch cycle of the seven tried (L + 10 to L + 16), a load of K or M alone fits four (L + 10 to L + 13); the carry of every K or M load's switch cycle differs between the two settings (residues 4, 22, 28, 28, 8, 4, 11 at 5.0 GS/s and 2, 3, 11, 11, 5, 2, 6 at 5.5 GS/s), and the carry decided with the previous K and M never fits the pins; 27,366 cycles (block)
   * - ``phase_double_load``
     - the core's own load and a request 1 and 3 cycles later, new start fields and K and M of the same ratio for both bands
     - both bands start on the loads' fields, not on the reset values or a mix; 22,839 cycles with ``phase_release_load`` (block)
   * - ``phase_release_load``
     - a request whose copy changes in the cycle in which band B's, then band A's, capture reset pin rises, and the core's own load at a core reset's end
     - each band starts 79 to 123 cycles after the load on the new fields
   * - ``phase_mod_load``, ``phase_start_load``
     - release 4.1's strict tests, unchanged
     - pass; their K loads come too late in a run for the carry to show

``phase_running`` places each load that changes K or M where the model predicts a residue at which the two carries of its switch cycle differ, and sets the fraction one LSB short of a 2^22 boundary there, so that this carry moves sample 0 of the next word across an interpolation step. The step of the step load before it, or the step of the load itself, is solved for that, and the trial is placed only where one carry moves that sample by 7 or more at the interpolator's output, which moves the output word at the centre tap by at least one LSB. The moduli have no factor 5 or 11, because the ring's loads come every 12.5 or 13.75 cycles and a modulus of 25 gave only two residues at them. The step at 4.0 drains band A's buffer, so its trial compares 24 words and then resets band A.

``phase_double_load`` cannot show which of its two loads the accumulator took, because both copy the same fields: a field write and the ``CONTROL`` write are separate packets at least four ring cycles apart, and a field write inside the load window is dropped, so no field can change between two loads 1 to 3 cycles apart.

Mutants
~~~~~~~

The patches in ``tests/faults/phase_*.patch`` change the new logic of ``brc_phase`` in a copy of the RTL (``scripts/bench_mutants.sh``, ``PHASE_MUTANT_RUNS`` in ``make bench-mutants``).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by (both products)
   * - ``phase_switch_early``
     - the loop and the output positions take the step, K and M of the copy in their own cycle
     - ``+test=phase_running``
   * - ``phase_switch_late``
     - one more register on the step, K, M, the carry's M - K and its K = 0 gate
     - ``+test=phase_running``
   * - ``phase_carry_previous``
     - release 3.2's timing of the carry, with M - K, K >= M and the K = 0 gate registered from the copy a cycle earlier
     - ``+test=phase_running`` (the pins follow a switch at L + 14 for K and M, and the previous carry fits them)
   * - ``phase_start_frac_previous``
     - ``START_FRAC`` from a register a cycle old, so a start at L + 13 takes it from the previous setting and ``START_INT`` from the new one
     - ``+test=phase_start_offsets``
   * - ``phase_carry_k0``
     - the K = 0 gate removed, release 3.2's carry rule
     - ``+test=phase_step4_load`` (section Release 3.3 after the design review)
   * - ``phase_second_load_missed``
     - a change of the copy within three cycles of the one before is not taken
     - none: it passes every run of the sign-off's bench and every load run on the block, and is left out of ``make bench-mutants``

The last mutant cannot be caught, because two loads 1 to 3 cycles apart always copy the same fields (see Tests). The early and late mutants are caught by the step loads, which fit one switch cycle only. ``phase_start_offsets`` does not catch them, because it changes no rate field, and ``phase_running`` does not catch the start mutant.

Sign-off runs and the two-state build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``phase_mod_load`` and ``phase_mod_load_at_grade`` left the guard and run in the sign-off's bench after ``rates`` (33,186 cycles on the block, 43,167 on the derivative with ``delay_ram``), so both products keep twelve runs. ``phase_start_load`` stays under the guard: it calls ``offset_trial`` and ``release_shift``, which the sign-off's build otherwise drops, and the build's C++ grows by 32% with it.

We measured the sign-off's own bench check (``signoff run ... --only design,bench``), which converts the bench with Verilator 5.046 and its own probe module, compiles it and runs the twelve runs, at the commits before and after the move on both products, with the machine otherwise idle. The other variants were converted alone with the same options on the derivative, without the probe and beside another build, so only their sizes compare.

.. list-table::
   :header-rows: 1

   * - bench
     - converter alone, derivative
     - sign-off's bench check, block / derivative
   * - release 4.1's bench (commit b5cc98d)
     - 42.76 MB, 188 s
     -
   * - this section's model, load tests under the guard (0c6f761)
     - 42.15 MB, 172 s
     - 42.18 MB of C++, 84 / 81 s of conversion, 259 / 240 s for the check
   * - ``phase_mod_load`` outside the guard (cad4ae9)
     - 44.87 MB (+6.5%), 170 s
     - 44.79 / 44.78 MB (+6.2%), 84 / 88 s, 285 / 274 s
   * - ``phase_start_load`` outside the guard alone
     - 55.58 MB (+32%), 186 s
     -
   * - both outside the guard
     - 58.31 MB (+38%), 208 s
     -
   * - every load test (``BRC_LOAD_TESTS``)
     - 241.2 MB, 1,239 s
     -

Both checks passed (design 14 of 14, bench 18 of 18 on each product), and the runs, which the check starts side by side, ended within two seconds of each other. The simulator's own converter (``tools/README.rst``) writes no C++ but a program of its own, which took 1.4 to 2.3 s for every variant and was 16 to 26 MB, varying from run to run on the same sources. Its build ran the twelve runs one after another in 9.2 s on the block and 9.9 s on the derivative, and ``phase_mod_load`` took the ``rates`` run from 0.12 to 0.71 s and from 0.38 to 1.04 s.

Listed misses
~~~~~~~~~~~~~

- ``make nco-reset-merge`` (both products): its two loads are 27 cycles apart, so it fails its check of the core's load cycle. Its marked word for band B comes on the second rising edge of ``fclk_b`` after band B's capture reset ends and on the first after the ready level rises, because the clock is stopped while the core is in reset, so the receiver ignores it and band B starts from the next marked word, 112 cycles after the request's load at 5.0 GS/s and 122 at 5.5 GS/s, where the test wants 3 to 14. Every output word agrees with the model.
- ``make nco-reset-merge-edges`` (both products): the same with ``fclk_b`` brought back three words before the marked word, which the receiver then takes, so band B's first word comes 12 cycles after the request's load and every output word agrees with the model. The core's own load has swapped before the request, so band B's first three words take the request's setting, which is also the own load's, rather than the reset values, and the test fails its check of the core's load cycle and of the switch word that a merge gives. No placement reaches the merge at the ports: a request that merges with the own load needs band B's first word within 16 model cycles of the reset's release edge at ``DELAY_B`` 0, and the earliest start with a defined arm comes about 19 cycles after it (sync on the third edge, ready level two cycles later, marked word on the third ``fclk_b`` edge after that, arm count more than 3 from the release point). The mixer's unit bench covers the case.

Weaknesses
~~~~~~~~~~

- The ready rule's second edge, where the model takes the word, is not reached by any run, so the model's choice there is untested.
- The ready level's cycle after a short core reset that stops a running receiver rests on the model's count of the receiver's level through two synchronizers, which the note does not give.
- ``START_TO_DELAY`` (16) comes from one trace and the plan's accumulator lag, not from the note. A request's load is calibrated at the pins, but the core's own load cannot be, because no word crosses a core reset.
- A load of K or M alone fixes its switch to L + 13 or earlier at the pins. The step loads fix the switch exactly and catch the early mutant.
- ``phase_running`` shows the carry on sample 0 of one word per load, on a tone, and on band A only. Band B's accumulator has the same RTL and is covered by ``phase_start_offsets`` and the strict tests.
- Loads while a band runs in ``apply_config``'s way, with the copy taken at the write, are refused by the model rather than modelled.

Runs made
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - block
     - derivative
   * - the sign-off's twelve runs, without ``BRC_LOAD_TESTS``, in the four-state simulator
     - 12 of 12 pass
     - 12 of 12 pass
   * - the sign-off's function checks of CI (``--only lock,design,bench,mutants,coverage``)
     - pass: 99.3% of lines, 97.5% of branches, 29 of 30 and 18 of 20 mutants caught (survivors 17, 93 and 106, as at release 4.1)
     - pass, the same figures
   * - ``make nco-load-tests``
     - pass
     - pass
   * - ``make phase-load-tests``
     - pass
     - pass
   * - ``make phase-mod-load``, ``make phase-start-load``
     - pass
     - pass
   * - ``make bench-mutants``
     - pass (14 write hold, 14 + 2 mixer, 4 accumulator, the mixer's unit mutant)
     - pass (24 write hold and derivative, 14 + 2 mixer, 4 accumulator, the mixer's unit mutant)
   * - ``make nco-reset-merge``, ``make nco-reset-merge-edges``
     - fail, listed
     - fail, listed

Not run: the rest of the sign-off command, among it the gate simulation of the new runs on the netlists, CI itself, and the unit benches other than the mixer's reset case.

Release 3.3 after the design review
-----------------------------------

The design review of release 3.3 changed ``brc_phase`` and the interface note (commit 2bba010). The accumulator takes no carry while the copy's K is 0, a word's cycle is counted where the word enters the delay whatever ``DELAY_x``, and a start takes the step, K and M of its first word. The receiver's ready and reset edges are counted from the rise of the ready level and of the capture reset pin, and a stopped forwarded clock changes neither count. We changed the model's carry rule, checked its receiver rules against the new wording, drew the accumulator's mutants again on the new RTL and wrote four tests from the note. The RTL was not changed.

The model
~~~~~~~~~

- The carry is c = 1 if K > 0 and Q + K >= M (``phase_carry``), in the model's words and in the load tests' replays and predictions. The Python model's accumulator takes the same rule. No earlier run leaves Q at M or above with K at 0, so the twelve sign-off runs of both products and the runs of ``make phase-load-tests`` gave the same logs line for line before and after the change.
- The receiver rules were already counted in forwarded-clock edges. A marked word is taken from the third word after the capture reset pin rises, and the ready rule counts the words from the ready level's core edge. A stop moves the words in time but keeps their order, so a band whose reset or ready level rose during a stop counts from its first word after the stop, and a band that waited through both takes its first marked word. The ready level rises on the later of two edges, as the note now gives them. One is the second edge after the one that samples ``timebase_sync``, and the other the third edge after the first core edge that follows the fall of the running level, or the sixth edge after the release if the level was low already. ``capture_reset_edges`` and ``phase_restart_edges`` confirm these rules at the pins, so they were left as they were.
- The replays of the load tests judge a hypothesis on the output words whose band words were all replayed or come before the replay. The last three words of the old window also held the model's own next words, so a hypothesis whose change lasts beyond the 48 replayed words could never fit. With ``phase_carry_k0`` the pins follow release 3.2's carry, and its replay fits them only with the narrower window. Every earlier load test gave the same notes with it.

Tests
~~~~~

The four tests compile under ``BRC_LOAD_TESTS`` and run in ``make phase-load-tests`` on each product, each at both rates in one simulation, with every output word compared with the model. The two receiver tests find a band's first word at the pins as the first output word that differs from the model's output with that band's words taken out, and require it to be the word that the note's choice of marked word gives and the model's start to be that choice. In ``make phase-load-tests`` the two receiver tests share one simulation (25,055 cycles on the block, 27,885 on the derivative).

.. list-table:: Tests of release 3.3 after the design review (both products, both rates)
   :header-rows: 1

   * - test
     - stimulus
     - result on both products at both rates
     - cycles, block and derivative
   * - ``capture_reset_edges``
     - ``rst_a_n``, then ``rst_b_n``, released so that the band's marked word comes on edge 1, 2, 3 or 4 after the pin rises, 100 ps after the edge before or 100 ps ahead of the edge after, with the clock running and the ready level high, 16 trials a rate
     - a marker on edge 1 or 2 is not taken and the band starts from the next marked word, one on edge 3 or 4 is taken
     - 13,385 and 15,245
   * - ``phase_restart_edges``
     - ``fclk_b`` stopped for 74 to 256 ns and started 0, 1 and 2 words before band B's marked word, with ``rst_b_n`` rising during the stop, with the ready level rising during the stop (a core reset released in it, the level up 14.6 to 18.7 ns before the first edge), and with band B waiting, its reset and ready level long through, 9 trials a rate
     - after the reset's rise the word is taken 2 words after the restart (the third edge) and not before, after the ready level's rise it is taken from 1 word after (the second edge) and not on the first, and a waiting band takes it on the first edge
     - 11,555 and 12,625
   * - ``phase_delay_load``
     - on each band, a step load while it runs at ``DELAY_x`` 0 and at 5 and a step load that changes ``DELAY_x`` from 0 to 5 and one from 5 to 0 (steps 2^25 LSB apart), each switch tried at the pins from L + 7 to L + 19, and ``START_INT`` with ``START_FRAC`` loaded at s - (L + 13) of -5, -1 and 0 at ``DELAY_x`` 0 and 5, 20 trials a rate
     - every step switch fits L + 13 alone (1 of 13 cycles), and every start takes the previous fields at -5 and -1 and the new ones at 0, at both delays
     - 51,080 and 53,296
   * - ``phase_step4_load``
     - band A's clock at 4r = 4.0 (50 words per 80 ns at 5.0 GS/s, 55 at 5.5 GS/s) on M = 2, K = 1 and S = 4 x 2^32 - d, switched to S = 4.0, M = 1, K = 0 on a cycle where Q = 1 and F = 2^32 - 1, two loads a rate, 300 words compared after each
     - no carry at the switch, so the band advances by 4, and release 3.2's carry (an advance of 5) does not fit the pins
     - 22,768 and 22,894

A rule counted where the word leaves the delay would switch at L + 8 at a delay of 5 and would start a band on the new fields from -5, so ``phase_delay_load`` tells the two apart. The step changes alternate in sign, so band A's and band B's buffers keep their fill.

In ``phase_step4_load`` the carry falls on every odd cycle of a run, so F on an odd cycle t is F0 - d x t + (t - 1) / 2 modulo 2^32. For the switch's t we take d = ((t + 1) / 2) x t^-1 modulo 2^16 and F0 = d x t - (t + 1) / 2, whose low 16 bits are then 0, so ``START_FRAC`` sets it. A d below 2^16 keeps the rate within 2^-16 of a sample a cycle of the clock's. The switches came on cycles 27 and 127 of their runs at 5.0 GS/s (d = 60,682 and 57,280, both products), and on cycles 71 (block, d = 54,460) or 17 (derivative, d = 30,841) and 113 (d = 57,417) at 5.5 GS/s. The carry moves F from 2^32 - 1 to 0 and B one sample on, which changes every later sample by its interpolation at u = 1023 against an input sample, about half an LSB at the pins. The test therefore compares 300 words and does not rest on a single word.

To see that the receiver tests can fail, two faults were planted in copies of ``brc_rx`` outside the repository and run through both tests on the block. With the write stage out of reset one edge later, the markers on the third edge were missed in both tests (1,090 errors). With one more register on the synchronized ready level, the word on the second edge after a ready rise during the stop was missed (218 errors), which only ``phase_restart_edges`` reaches.

Mutants
~~~~~~~

The patches ``phase_carry_previous``, ``phase_switch_late`` and ``phase_residue_bit5`` no longer applied to ``brc_phase`` and ``phase_start_frac_previous`` applied only with fuzz, so we drew them again with the same meaning (section Release 3.3, Mutants, for the changes). The K = 0 gate goes with the timing that each mutant moves, so ``phase_carry_previous`` registers it with M - K and ``phase_switch_late`` delays it with the loop's fields, while the start's carry stays on the copy. The new ``phase_carry_k0`` removes the gate.

.. list-table:: Accumulator mutants against the runs (both products)
   :header-rows: 1

   * - mutant
     - ``make bench-mutants``
     - also fails
   * - ``phase_switch_early``
     - ``phase_running``
     - ``phase_delay_load``, ``phase_step4_load``
   * - ``phase_switch_late``
     - ``phase_running``
     - ``phase_delay_load``
   * - ``phase_carry_previous``
     - ``phase_running``
     - ``phase_step4_load``
   * - ``phase_start_frac_previous``
     - ``phase_start_offsets``
     - ``phase_delay_load``
   * - ``phase_carry_k0``
     - ``phase_step4_load`` (841 errors on the block, release 3.2's carry fits the pins)
     - none of the other load runs (block)
   * - ``phase_residue_bit5``
     - not listed, ``cases,grade`` fails with 481 errors
     - the four new runs (band B at M = 55), 7 of the block's 12 sign-off runs
   * - ``phase_second_load_missed``
     - not listed
     - none of the new runs

Runs made
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - block
     - derivative
   * - the sign-off's twelve runs, without ``BRC_LOAD_TESTS``, in the four-state simulator, before and after the carry rule
     - 12 of 12 pass, logs equal
     - 12 of 12 pass, logs equal
   * - ``make phase-load-tests`` (8 runs)
     - pass
     - pass
   * - ``make phase-mod-load``, ``make phase-start-load``, ``make nco-load-tests``
     - pass
     - pass
   * - ``make bench-mutants``
     - pass (14 write hold, 14 + 2 mixer, 5 accumulator, the mixer's unit mutant)
     - pass (24 write hold and derivative, 14 + 2 mixer, 5 accumulator, the mixer's unit mutant)
   * - ``make nco-reset-merge``, ``make nco-reset-merge-edges``
     - fail, listed, as before
     - fail, listed, as before
   * - ``signoff run ... --only lock,design,bench,mutants,coverage``
     - pass: lock 2, design 14, bench 18 of 18 items, coverage 99.34% of lines and 97.48% of branches, mutants 29 of 30 and 18 of 20 (survivors 17, 93, 106)
     - pass, with the block's items, coverage and mutant figures and the same survivors

The sign-off's bench build converts no load test, and its figures equal the ``FIGURE`` lines of the simulator's runs before this work (``bench_cycles`` 4758, ``bench_max_cycles`` 54,998). Not run: the sign-off's gate simulation and its other checks, the unit benches other than the mixer's reset case, and a new layout.

Weaknesses
~~~~~~~~~~

- The model takes a marked word on the ready synchronizer's second edge however late the level rose, with a note. The note now takes it only if the level rose early enough, and the only trials that reach that edge have the level up about 15 ns before the first edge.
- ``word_time`` reads the next word's time from ``cap_time`` while the forwarded clock is still high, before ``run_fclk`` has placed that word, and then gets an older lap's time. The new tests use their own lookup. The receiver's own checks read it only for words already sampled, except the running level's fall after a core reset, where a wrong time can only move the ready edge for half a forwarded-clock cycle. It is compiled outside ``BRC_LOAD_TESTS`` and was left as it is while the sign-off record is made.
- ``phase_restart_edges`` stops band B's clock only. Band A's receiver is the same RTL, and ``capture_reset_edges`` covers both bands with the clock running. The ready level rises only after a core reset, so that case also restarts band A.
- ``phase_delay_load`` runs at delays of 0 and 5, so a rule that counted a few cycles into the delay would show, but one tied to the delay's depth would be seen only through the earlier tests at 64 and 128.
