Integration notes
=================

The chip carries four copies of loughrea-brc, one per channel. Each copy is a flat hard block of 174.528 x 127.440 um in ASAP7 with its own register-ring address (``ring_id``), and the copies share the core clock, the timebase sync and the ring. This note gives what the chip around the block needs and can use. The derivative ``loughrea_brc_d128`` (releases 4.0 and 4.1) drops into the same place with band delays of up to 128 cycles (section Release 4.0), and release 4.1 fixes the re-mix's configuration-load hazard of every earlier release (section Release 4.1). Release 3.4 of the block is signed off with ``core_clk`` at 727.3 ps for the digitizer's 5.5 GS/s part, and the same block runs the 5.0 GS/s grid at 800 ps. It is a new layout of the trunk with ``OVERFLOW_x`` judged while a band waits (section Release 3.4), after release 3.3, a new layout with every configuration load defined (section Release 3.3), and release 3.2, a metal-only change of release 3.1, which is release 3.0's function with spare cells (sections Release 3.1 and Release 3.2). Figures without a release named are release 3.0's, from its release run (run 26) or from run 25, whose layout it rebuilt to the byte, unless the section on release 3.1 gives its own. What the block does at its ports is specified in the interface note (:doc:`interface`).

Views
-----

``make views`` writes every view into ``build/views/`` from the final database. The text views that an integrator reads are also committed in ``views/``, and the sign-off run checks that they equal the ones just built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - routed database, DEF
     - ``loughrea_brc.odb``, ``.def``
     - the layout as signed off, for a top that reads OpenROAD databases or DEF
   * - GDS
     - ``loughrea_brc.gds``
     - stream-out. The nine register-file macros are empty cells in it (see estimates below).
   * - LEF abstract
     - ``loughrea_brc.lef`` (committed)
     - placement and routing of the top: 307 signal pins as placed (M4 on the west and east edges, M5 on the north and south edges), VDD and VSS on their M9 straps and M8 straps, M1 to M7 obstructed over the whole block
   * - Liberty, functional mode
     - ``loughrea_brc.SS.lib``, ``.FF.lib`` (committed)
     - top-level timing at SS and FF. Each was written with one corner loaded. They hold no arcs on ``scan_out``, which is held low in this mode.
   * - Liberty, shift mode
     - ``loughrea_brc.shift.SS.lib``, ``.shift.FF.lib``
     - top-level timing of the scan ports in scan shift
   * - netlist
     - ``loughrea_brc.v``
     - the final netlist without fill and tap cells, for equivalence and gate simulation
   * - SPEF
     - ``loughrea_brc.SS.spef``, ``.FF.spef``
     - the extraction that sign-off times with. The kit has one set of RC rules, so the two files are the same.
   * - constraints
     - ``loughrea_brc.func.SS.sdc``, ``.func.FF.sdc``, ``.shift.SS.sdc``, ``.shift.FF.sdc`` (committed)
     - plain SDC with every value resolved, one file per mode and corner. The port budgets count from the clock arrival inside the block, which differs by corner, so one plain file can't serve both corners. Each gives the same worst slack per clock as the project's constraints. The reasons for each exception are in the project's constraints (``constraints/``).
   * - reports
     - ``lane_skew.txt``, ``reset_latency.txt``, ``handoff_sdc.txt``, ``views_timing.txt``
     - the per-lane capture report at SS and FF, the latency at every start of the repeated-reset run, and the read-back of the constraints and of the Liberty models in a wrapper

The Liberty models match the block's own port timing within 1.6 ps at every functional port and 5 ps at the scan inputs (``runs/run11_views.rst``, and again in run 12). They are 9 to 25 ps pessimistic at the output ports against the sign-off run, because the plain constraints can't carry the clock reconvergence credit that sign-off takes from a reference pin inside the block. A top should apply the same 5% early and late derates to them as the block's constraints do. The timing-model writer leaves out the bounds of the crossings between clocks, which lie inside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (func)
     - insertion at SS / FF
     - skew at SS
   * - ``core_clk``
     - chip PLL, north edge centre
     - 727.3 ps (1.375 GHz, 5.5 GS/s), or 800 ps (1.25 GHz, 5.0 GS/s)
     - 270.5 / 150.9 ps
     - 64.2 ps
   * - ``fclk_a``
     - ADC A, forwarded, west edge (north half)
     - 1,818 ps (4.4 GS/s / 8)
     - 133.1 / 72.8 ps (capture flops 72.0 / 42.5 ps)
     - 63.4 ps
   * - ``fclk_b``
     - ADC B, forwarded, west edge (south half)
     - 1,951 ps (4.1 GS/s / 8)
     - 133.8 / 72.3 ps (capture flops 72.6 / 42.9 ps)
     - 62.8 ps
   * - ``ring_clk``
     - ring controller, north edge
     - 10 ns (100 MHz)
     - 244.8 / 137.7 ps
     - 69.3 ps

Insertion is the latest arrival at a register or macro clock pin after the block's clock pin, and skew counts the register files' clock pins too. The four clocks are asynchronous to each other. The forwarded clocks must be locked in frequency to the core reference, because the phase accumulators advance by an exact ratio (4r = 88/25 and 82/25 at 5.0 GS/s, 16/5 and 164/55 at 5.5 GS/s) and the elastic buffers hold 32 words: an error of 1 ppm would slip one word of band A every 23 us. All four run at 100 MHz in scan shift. The block's timing assumes the specification's uncertainties (setup 25 ps on ``core_clk``, 50 ps on the forwarded clocks, 200 ps on ``ring_clk``, hold 10 ps).

ADC buses
---------

Each bus must be stable from 350 ps before to 350 ps after each rising edge of its forwarded clock, at the block's pins. Inside the block every one of the 89 bits of a band runs from its pin to a capture flop in a column by the pins, on the forwarded clock's own small tree:

- data delay minus clock insertion, per bit, lies between -45.8 and -20.3 ps at SS and FF, against the allowed +/-100 ps;
- the bits of one lane lie within 13.6 ps of each other, against 40 ps;
- the capture flops keep at least 308.7 ps of setup slack at SS and 303.6 ps of hold slack at FF against the pins' window.

``build/views/lane_skew.txt`` lists every lane at both corners.

Resets
------

Every domain has its own active-low reset (``rst_core_n``, ``rst_a_n``, ``rst_b_n``, ``rst_ring_n``), which acts on its domain's clock edges and is released through a two-flop synchronizer in its own domain (interface note, section Ports). They may be asserted at any time, and each acts once its own clock runs. They may be held for any length and released in any order. The effect of a reset of one domain alone is in the interface note (section Resets of one domain). In short, a capture reset restarts its band at the next marked word and the next release point while the other band keeps running; a core reset stops the output and both receivers, which restart after the next ``timebase_sync``; a ring reset returns the registers to their defaults while the core keeps its copy. A ``timebase_sync`` must follow every core reset, because the receivers are held off until the counter is aligned.

Timebase, markers and the release point
---------------------------------------

The shortest period common to all clocks is 80 ns: 110 core cycles at 5.5 GS/s (100 at 5.0 GS/s), 44 words of band A and 41 words of band B. The system sends ``timebase_sync`` once in every such period (or in every multiple of it, with ``TB_PERIOD`` set to match), and each ADC marks one word in the same period with a fixed phase to the sync.

Each band starts reading its elastic buffer at the release point ``TB_RELEASE``, a count of the timebase. The count at which a band arms is shown in ``ARM_COUNT_x``. Integration chooses the release point once, at bring-up:

- It must lie more than 3 counts from both bands' arming counts, on either side (circular distance), or ``ARM_NEAR_x`` is set and the start may move by a period between resets.
- A band must start with fewer than 31 words in its buffer, counted from its marked word, or the writer soon overtakes the reader. ``OVERFLOW_x`` reports a band that breaks the rule, about two words late, because the core sees the fill through the write pointer's synchronizer. At 0.44 and 0.41 words per core cycle (0.40 and 0.37 at 5.5 GS/s) that allows about 70 counts (about 77 at 5.5 GS/s) between the marker and the release. About 15 to 40 counts after the later of the two arming counts keeps both bands inside, with 6 to 17 words in each buffer at the start.
- ``FILL_A`` and ``FILL_B`` read after a start must be the same after every reset. They are the simplest check that the release point is stable.

Once chosen, the release point fixes the marker-to-output latency in core cycles. The latency from a band's elastic-buffer read of its start word to the east pins is 27 core cycles at delay 0, and the programmed delay adds to it. A band's first word is on ``out_*`` 28 ``core_clk`` edges after the edge on which the timebase counter becomes ``TB_RELEASE``, at delay 0. In the testbench's repeated-reset run at 5.0 GS/s (``TB_RELEASE`` 50 of 100) the ADC marker to output marker latency was 49 core cycles at each of its 9 starts (``build/views/reset_latency.txt``). In its grade run at 5.5 GS/s (``TB_RELEASE`` 55 of 110) it was 62 core cycles (45.1 ns) at each of 9 starts. The part before the elastic-buffer read is set in ns and timebase counts, so the count in core cycles differs between the two rates.

Register ring
-------------

The ring is a daisy chain at ``ring_clk``: bytes in on ``ring_in_data`` with ``ring_in_valid``, out on ``ring_out_data`` with ``ring_out_valid``, where the next block samples a byte 3 cycles after this block did. Packets are four bytes. ``ring_id`` (2 bits) must be tied to a different value on each copy. Software writes the fields and then runs the apply handshake (``APPLY_REQ`` and ``APPLY_ACK``). On releases before 4.1, NCO and gain settings must be kept out of the 24 core cycles before band B's first word after a gap and away from a running band B, whose words around the load are undefined there. Release 4.1 takes such a load at any time (section Release 4.1). The register map is in the interface note.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
     - ports
   * - 0
     - ``fclk_a``
     - 203
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1
     - ``fclk_b``
     - 203
     - ``scan_in[1]``, ``scan_out[1]``
   * - 2
     - ``ring_clk``
     - 388 in release 3.2 (387 in releases 2.0 to 3.1, 385 in 1.0 and 1.1)
     - ``scan_in[2]``, ``scan_out[2]``
   * - 3 to 23
     - ``core_clk``
     - 495 (496 on chains 9, 16 and 23)
     - ``scan_in[3..23]``, ``scan_out[3..23]``

Shift runs at 100 MHz on each chain's own clock with ``scan_en`` = 1 and ``test_mode`` = 1. ``test_mode`` bypasses the reset synchronizers, so the tester drives every reset from its pin. Every scan flop has only an inverting output, so a bit leaves a chain complemented once per flop of the chain. ``scan_out`` is held at 0 while ``scan_en`` is 0. Shift setup keeps over 7 ns of slack and shift hold 8.6 ps at FF. The eight reset-synchronizer flops are not on the chains.

Supply
------

The block draws 103.3 mW from its 0.7 V supply on the grade's workload at the typical corner in release 3.1 (103.4 mW in release 3.0) (sign-off's power figure, which adds the specification's 2 to 3 mW per macro to the macro views' own power), about 4.7 W/mm2, and 110.8 mW with both delays at 2 or more, measured on release 3.2's layout (run 32), where the drop on the signed-off bumps is 1.43% on VDD and 1.88% on VSS. Release 2.0 drew 93.5 mW on the 5.0 GS/s workload. The supply pins are the block's M9 straps, 2 um wide, one VDD and one VSS strap every 6.0 um, running north to south over the whole block, on an M8 mesh of the same width at 6.0 um. The static drop on each rail depends on how the chip feeds these straps:

.. list-table::
   :header-rows: 1

   * - feed on the M9 straps (points per rail)
     - drop VDD / VSS, release 3.1
     - release 3.0
     - release 2.0
     - release 1.0 and 1.1
   * - 16 um bumps at 43.2 x 42 um per rail, 12 on VDD and 8 on VSS (signed off)
     - 1.42% / 1.85%
     - 1.60% / 1.58%
     - 1.13% / 1.44%
     - 1.34% / 1.77%
   * - every strap fed at both ends, on the north and south edges (56 and 58)
     - 2.74% / 2.51%
     - 2.94% / 2.52%
     - 2.45% / 2.16%
     - 2.96% / 2.71%
   * - 16 um bumps at 43.2 x 84 um per rail (8 on VDD, 4 on VSS)
     - 1.80% / 3.02%
     - 2.01% / 2.73%
     - 1.58% / 2.54%
     - 1.83% / 3.24%
   * - 16 um bumps at 86.4 x 42 um per rail (6 on VDD, 4 on VSS)
     - 2.63% / 3.98%
     - 2.83% / 3.95%
     - 2.43% / 3.62%
     - 3.54% / 4.55%
   * - 16 um bumps at 86.4 x 84 um per rail (4 on VDD, 2 on VSS)
     - 3.21% / 5.81%
     - 3.39% / 5.81%
     - 2.95% / 5.34%
     - 4.20% / 6.80%
   * - every strap fed at its north end only (28 and 29)
     - 7.52% / 6.66%
     - 7.11% / 6.37%
     - 6.52% / 5.89%
     - 8.04% / 7.20%
   * - one point per rail per 80 x 80 um (4 on VDD, 2 on VSS)
     - 3.76% / 9.55%
     - 3.95% / 9.47%
     - 3.21% / 8.60%
     - 4.10% / 10.78%

Each row is a run of the sign-off command's power and drop checks with another set of feed points (``signoff run signoff/loughrea_brc.toml -D feed=NAME --only power,ir``, points written by ``scripts/feed_points.py`` into ``signoff/feed_NAME.toml``), on release 3.1's layout (run 28, the layout of release run 30) at its 103.3 mW, on release 3.0's (run 25) at 103.4 mW, on release 2.0's (run 17) at 93.5 mW, and for the last column on a layout with release 1.0's grid at 119 mW (``runs/supply_feed.rst``). With an M9 strap every 10.8 um, the edge feed dropped 4.05% and the 86.4 x 84 um bumps 7.9% in release 1.0's first pass, so the M9 straps were made as dense as their spacing rule allows. The coarser feeds were not analysed again at 110.8 mW. On the signed-off bumps that power raised the drop from 1.85% to 1.88%, and the both-ends feed's 2.74% would become about 2.8% if it rose in the same proportion, which was not run.

The chip must feed release 3.1 at least as densely as a feed that keeps 3%: the signed-off bumps at 43.2 x 42 um per rail, which leave 1.15%, or a ring that feeds every M9 strap at both its north and south end, which leaves 0.26%. The bumps at 43.2 x 84 um, which kept 3% for releases 2.0 and 3.0, read 3.02% on VSS in release 3.1, at the ``core_clk`` tree buffer ``clkbuf_5_9__f_core_clk`` east of band B's elastic-buffer macros, so they no longer serve. We recommend the signed-off bumps, because the edge feed leaves little room for the 7.4 mW of the delays at 2 or more. Bumps at 86.4 um across, a feed from one edge, or single points at 80 um still exceed 3%, and the block's grid has no denser M8 or M9 left to make up for them, so such a chip grid needs its own analysis with the block's views, or more feed points over the block.

Release 1.1
-----------

Release 1.1 adds the sticky flag ``OUT_CLIP`` (``STATUS`` bit 13), which shows that the output saturation has limited a valid word. It was made as an ECO on release 1.0's routed database, so for integration:

- Ports, pins, pin order, outline and placement are release 1.0's, and the LEF abstract is byte for byte release 1.0's (``views/loughrea_brc.lef`` serves both releases). The sign-off run's frozen check compares the layout with release 1.0's.
- The timing views and plain constraints of release 1.1 are in ``views/out_clip/``, built by ``make eco-views`` into ``build/eco/out_clip/views/``. At the input ports they are within 1 ps of release 1.0's. At the outputs the plain constraints move by up to 10.2 ps at SS and 6.1 ps at FF in functional mode, and by up to 16.9 ps on the scan outputs in shift mode, and the block's own output slack with the project's constraints falls by 5.5 ps in setup and 5.2 ps in hold at SS (3.3 ps in setup and hold at FF). No path at the ports changed. The project's constraints count the output budgets from the register whose clock arrival lies nearest the mean, and the flag's new clock sink moved that choice from ``u_xover_b.in_word[0][14]`` to ``u_mix.step_triple_reg[16]``, whose arrival differs by 0.2 ps but which shares less of the clock tree with the output registers, so it gets less reconvergence credit.
- Scan chain 15 is one flop longer (496), because the flag register joins it. The two flops of the flag's synchronizer into ``ring_clk`` are not on a chain.
- Software that lowers the gain because of ``OUT_CLIP`` clears the flag with the same configuration load, and must wait 1 us after ``APPLY_ACK`` rises before a read of ``OUT_CLIP`` reflects the new settings, because words already in the pipeline were computed with the old ones (see the interface note).

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's function with clock gates in front of the register files' idle ports. For integration:

- Ports, pins, pin order and outline are release 1.1's, and the LEF abstract is byte for byte the same (``views/loughrea_brc.lef``, checked against the built one by the sign-off run). Register map, latencies and the software rules are unchanged.
- Power at the workload is 93.5 mW against 119.2 mW, about 4.2 W/mm2. The supply section below gives the drop of each feed at that power, and the coarsest feeds that keep 3% are wider than before.
- The Liberty models and plain constraints are those of the new layout, in ``views/``. The ADC inputs are timed against their pins and do not move. The other ports move by up to 11.2 ps at the inputs and 20.2 ps at the outputs at SS in functional mode (12.9 ps on ``out_*``), because the core tree of the new layout reaches its registers 18 ps sooner. The top must be timed again with the new views.
- The scan chains are stitched again by location: chain 2 on ``ring_clk`` holds 387 flops, the two flops of the clip flag's synchronizer now among them, and chains 3 to 23 hold 495 flops (496 on chains 9, 16 and 23). Test patterns must be generated again for the new netlist.

Release 3.0
-----------

Release 3.0 is the block's 1.375 GHz grade for the digitizer's 5.5 GS/s part: release 2.0's RTL, synthesized and laid out again for ``core_clk`` at 727.3 ps. For integration:

- Ports, pins, pin order, outline and macro placement are release 2.0's, and the LEF abstract is byte for byte release 1.1's (``views/loughrea_brc.lef``, checked against the built one by the sign-off run). Register map, software rules and the pipeline's latency in core cycles are unchanged.
- The chip's PLL runs ``core_clk`` at 8000/11 ps on the 5.5 GS/s part, with the settings of the interface note's operating points. The same block runs the 5.0 GS/s grid at 800 ps with the register defaults, and keeps +89.2 ps of setup at SS there (the layout timed at 800 ps, run 25).
- The Liberty models and plain constraints in ``views/`` are written at 727.3 ps: the core clock and the seven one-period bounds on the crossings and resets are at 727.3 ps. The ADC inputs do not move against release 2.0's views. The core ports move by up to 6.6 ps at the inputs and 6.9 ps at ``out_*`` at SS in functional mode, the ring ports by up to 26.5 ps at the inputs and 40.7 ps at the outputs (against budgets of 5 ns), and the scan outputs by up to 32.5 ps in shift mode, because the trees of the new layout differ. A top timed at 800 ps must edit the period and those bounds, or use the project's constraints with ``core_period`` set to 800.
- The scan chains are stitched again by location for the new netlist, with release 2.0's chain lengths. Test patterns must be generated again.
- Power is 103.4 mW at the grade's workload (both delays at 0), against 93.5 mW for release 2.0 at 5.0 GS/s. At 5.0 GS/s release 3.0 draws 95.2 mW on the 5.0 GS/s workload (the sign-off's power check alone, with the functional constraints at 800 ps in a copy outside the repository), 1.7 mW more than release 2.0 for its faster-mapped logic. With both delays at 2 or more, the delay-line reads run on every cycle and add about 7.4 mW (release 2.0's 6.72 mW for them, scaled by the clock ratio), about 110.8 mW. That figure is an estimate, because no run of the locked bench sets the delays at the grade's rates. The supply section gives the drop of each feed at 103.4 mW.
- The latencies are in the interface note's operating points: 27 core cycles (19.6 ns) from the elastic-buffer read to the east pins, and an ADC marker to output marker latency set by the release point, 62 cycles (45.1 ns) at ``TB_RELEASE`` 55 of 110.

Release 3.1
-----------

Release 3.1 is release 3.0's function, constraints and operating points in a new layout that carries 760 spare cells in 40 islands, so that a later fix can be made in the metal and via masks alone. For integration:

- Ports, pins, pin order, outline and macro placement are release 3.0's, and the LEF abstract is byte for byte release 1.1's. Register map, software rules, latencies and operating points are unchanged.
- The Liberty models and plain constraints in ``views/`` are those of the new layout. The ADC inputs are timed against their pins and keep their window (+314.2 / +315.0 ps setup at SS and +300.6 / +299.5 ps hold at FF for bands A and B). Against release 3.0's plain constraints the other ports move by up to 9.2 ps on ``out_*``, 3.9 ps on ``timebase_sync``, 10.5 ps at the ring inputs and 11.7 ps at the ring outputs at SS in functional mode, and by up to 11.7 ps at the scan ports in shift mode, because the trees of the new layout differ. The top must be timed again with the new views.
- The scan chains are stitched again by location with release 3.0's chain lengths. The spare flops are on no chain. Test patterns must be generated again.
- Power is 103.3 mW at the grade's workload, and the drop 1.42% on VDD and 1.85% on VSS on the signed-off bumps. The spares add only leakage. The 43.2 x 84 um bumps that the notes of releases 2.0 and 3.0 allowed now read 3.02% on VSS, so the chip must feed release 3.1 by the signed-off bumps or at both ends of every strap (section Supply).
- Base and metal layers. The base masks of release 3.1 are every layer up to and including M1: wells, fins, gates, gate cuts, active, selects, threshold implants, LIG, LISD, V0 and M1. A metal-only change of this base may change V1 and every layer above it, and leaves the cells, their places, fill and decap, and the M8/M9 supply mesh as they are. It is judged by the sign-off's frozen check against release 3.1's routed DEF (``keep = ["base_layers", "ports", "pins", "pin_order", "outline"]``, ``layers = ["M8", "M9"]``) and by a mask comparison of the base layers with release 3.1's GDS (``scripts/base_masks.py``), as the trial change of run 29 was.
- A fix names the spares that it uses (``spare_<column>_<row>_<cell>``). The plan's section on spare cells gives the mix, where the islands stand, what each usual fix takes and what it costs in timing, and how a spare flop joins a clock tree and a scan chain. Every register lies within 25 um of a spare flop and of an island's 14 gates (22.5 um at most in release 3.1).

Crossover at 5.5 GS/s
~~~~~~~~~~~~~~~~~~~~~

The crossover's cutoff is 0.3 of the output rate, so at 5.5 GS/s it moves from 1.5 to 1.65 GHz, and band A's Nyquist frequency (2.2 GHz) lies inside its transition. The low-pass on band A and its complement on band B have these gains (``model/xover_coefficients.py --response 5.5``):

.. list-table::
   :header-rows: 1

   * - frequency
     - low-pass (band A)
     - complement (band B)
   * - 0.84 GHz
     - -0.1 dB
     - -38.8 dB
   * - 1.65 GHz
     - -6.0 dB
     - -6.0 dB
   * - 1.94 GHz
     - -12.6 dB
     - -2.3 dB
   * - 2.20 GHz
     - -22.2 dB
     - -0.7 dB
   * - 2.46 GHz
     - -39.7 dB
     - -0.1 dB

The merged output equals the input only where both bands carry the signal, so the chip's analog band split must place its crossover at 1.65 GHz and keep both bands carrying the signal from about 0.84 to 2.46 GHz. Band A cannot do so above 2.2 GHz, so the band from 1.94 to 2.46 GHz is degraded at 5.5 GS/s:

- from 2.2 to 2.46 GHz only band B carries the signal, and the output is its complement alone, 0.7 dB low at 2.2 GHz and 0.1 dB low at 2.46 GHz.
- band A's content from 1.94 to 2.2 GHz folds to 2.2 to 2.46 GHz (4.4 GHz minus its frequency), where the low-pass lets it through only 22 to 40 dB down, against 40 dB and more at 5.0 GS/s.
- an anti-alias filter that cuts band A below 2.2 GHz takes out content that the low-pass still weights at -12.6 to -22 dB. Where band A is cut entirely, the output is the complement alone, 2.3 dB low at 1.94 GHz.

At 5.0 GS/s the low-pass is 35.8 dB down at 2.2 GHz and none of this applies. A flat response at 5.5 GS/s would need the cutoff held at 1.5 GHz (13 taps), which is a change of function that release 3.0 does not make.

Release 3.2
-----------

Release 3.2 is a metal-only change of release 3.1: the block now holds the configuration fields still while the core copies them. Its base masks (every layer up to and including M1, every cell's master, place and orientation, fill and decap) are release 3.1's, so wafers built to release 3.1's base take release 3.2's metal and via masks. For integration:

- Software. A ring write to a configuration field (0x002 to 0x019) inside the load window (``APPLY_REQ`` = 1 while ``APPLY_ACK`` still reads 0) stores nothing and sets ``WRITE_DROPPED`` (``STATUS`` bit 14). Writing ``CONTROL`` with bit 2 set clears it, as does a ring reset. A core reset and a load leave it. In normal operation the acknowledge returns before the next packet can arrive, so the flag shows a write that came while the core was held in reset with a request pending, or while its clock was stopped or slow. The rules that stay with software are in the interface note (section Configuration and apply): read ``APPLY_ACK`` = 0 before setting ``APPLY_REQ``, also after a ring reset; keep a core reset with a request pending at least three ``ring_clk`` cycles long, or apply again after it; do not write fields while a core reset can end with ``APPLY_REQ`` = 0. ``ID`` is unchanged, so the release is told by the chip's own identification, not by the block.
- Ports, pins, pin order, outline and macro placement are release 3.1's, and the LEF abstract is byte for byte release 1.1's. Every target of release 3.1 holds on the changed layout (see the README's table).
- Views. The Liberty models and plain constraints of release 3.2 are in ``views/write_hold/``. Against release 3.1's they move by at most 1.5 ps at the ring and scan ports at SS, and by 4.0 ps on ``out_*`` and 8.0 ps on ``scan_out`` in shift at FF, through the extraction of the changed layout. The top can be timed again with them, and nothing else at its ports changes.
- Scan. The flag's flop is spliced into the ring's chain (chain 2), which grows from 387 to 388 flops, so a bit now leaves it uninverted. Every pattern loads all 24 chains, so the whole pattern set must be generated again with the new chain list. The new shift paths keep +17.1 ps of hold at FF into the new flop and +19.3 ps out of it, against +8.0 ps for the worst shift path of the block.
- Power. With both delays at 2 or more the block draws 110.8 mW at the grade's rates, measured on the changed layout. Release 3.1's 103.3 mW is the figure with both delays at 0. The sign-off holds the goal of 112.0 mW on the heavier workload.
- Spares left. Release 3.2 takes 17 spares of the islands ``spare_4_2`` and ``spare_4_3`` (``eco/write_hold/spares_used.txt``). 743 remain: the 38 other islands untouched, and in those two islands five flops, four inverters, six buffers, an XOR2 and an XNOR2. A later change near the ring's write decode has no NAND2, NOR2, AO21 or AO22 left in those two islands, and a register between them has 12 free gates within 25 um rather than 14.

Release 4.0: the derivative loughrea_brc_d128
---------------------------------------------

``loughrea_brc_d128`` is the block with band delays of up to 128 core cycles, for a digitizer whose two bands' ADC paths differ by more than 64 cycles. It is built from the block's RTL with other parameters and laid out by the block's scripts. Everything that this note says of the block holds for it, except what this section names.

- Drop-in. The cell is ``loughrea_brc_d128``, of the same outline, with the same pins on the same layers, at the same places and in the same order as the block's abstract. ``make TOP=loughrea_brc_d128 abstract-check`` holds its abstract to release 1.1's with the cell name mapped, and fails on one pin moved by a track. It takes the block's place in the chip's floorplan, supply bumps and routing unchanged, with the cell name changed in the netlist.
- Timing views. The derivative has its own Liberty models and plain constraints (``views/loughrea_brc_d128/``), and the chip must be timed with them, not with release 3.2's. ``make TOP=loughrea_brc_d128 liberty-compare`` lists every arc that differs from release 3.2's. All of them move, since the layout is new, by the amounts below (largest change of any table value, ps, SS / FF). The constraints' budgets are the block's.

  .. list-table::
     :header-rows: 1

     * - ports
       - arcs
       - change
     * - ``adc_a_*``, ``adc_b_*``
       - setup and hold to the forwarded clock
       - up to 9.2 / 6.0
     * - ``out_*``
       - clock to output
       - up to 17.3 / 13.3 (transition up to 24.0)
     * - ``timebase_sync``
       - setup and hold
       - up to 26.0 / 5.4
     * - ``ring_*``
       - setup, hold, clock to output (5 ns budgets)
       - up to 85.2 / 37.1
     * - ``scan_in``, ``scan_out`` (shift)
       - setup, hold, clock to output (10 ns period)
       - up to 89.6 / 83.8
     * - clock pins
       - insertion (max and min clock tree path), pulse width
       - up to 11.0 / 6.2
     * - clock pins
       - minimum period (the slowest register-to-register path inside, not a limit on the clock)
       - up to 350 / 158

- Software. ``ID`` reads 0x5B80 (block 0x5B2C). ``A_DELAY`` and ``B_DELAY`` hold bits 7:0, 0 to 128 cycles, and a larger value acts as 128. The block keeps bits 6:0 (0 to 64), so a write of 0x0080 gives 128 on the derivative and 0 on the block. ``MARKER_SKEW_B`` still reads the skew modulo the timebase period, so a band skew of a period or more must be known from the system. At a delay near 128, the 24 cycles in which a load must not precede band B's first word after a gap lie beyond the next release point (interface note, upper-band mixer). Every other register and rule is the block's, with release 3.2's write hold.
- Latency. At delay 0 both products take 27 core cycles from the elastic-buffer read to the east pins. Each delay adds its setting, so the marker latency at a delay of 128 is 49 + 128 = 177 cycles at 5.0 GS/s and 62 + 128 = 190 at 5.5 GS/s, the same after every reset.
- Supply. At the heavier workload of the grade (TT, 5.5 GS/s, both delays at 2) the derivative draws 111.28 mW, 0.50 mW more than release 3.2's 110.78 mW, and 103.79 mW with both delays at 0 (release 3.2: 103.29 mW), each against the project's goal of 112.0 mW (run 40). The macros draw 50.51 mW of it, flip-flops 28.21, logic 25.23, clock 7.33 and leakage 1.22 mW. On the block's supply bumps and straps, which are unchanged, the static drop at 111.28 mW is 1.31% on VDD and 1.62% on VSS (9.1 and 11.4 mV), within the 3%. The coarser feeds of the table above were not run again on the derivative; each was run at the block's power.
- Scan. 24 chains as in the block. The ring chain holds 390 flops (388 in release 3.2: the wider delay fields add one bit each) and the 21 core chains 495 or 496, the longest 496. Each chain's scan input now has its buffer by its pin. The chain list is ``build/d128/pnr/scan_chains.txt``, from which patterns for the derivative must be generated afresh.

Release 4.1: one setting per word in the re-mix
-----------------------------------------------

Release 4.1 is the derivative with the re-mix's load hazard fixed, in a new layout of the same outline, pins, macro places and floorplan. Everything that the section on release 4.0 says holds for it, except what this section names.

- Software. ``ID`` reads 0x5B81 (release 4.0: 0x5B80), so software can tell the releases apart. On release 4.1 a configuration load may come at any time: every word of band B takes the previous or the new NCO and gain setting whole, and the word at which band B changes comes at most 17 core cycles after the load's cycle (the interface note gives the word for each case). A load while band B runs switches 15 cycles after it with the phase running on, and a load that comes 3 to 14 cycles before band B's first word after a gap leaves that word and the next two on the previous setting and gives the fourth the phase of a run started on the new one. On release 4.0 and every release of the block, software must still keep NCO and gain loads out of the 24 cycles before band B's first word after a gap (``DELAY_B`` cycles after band B's start at a release point) and away from a running band B, or re-start band B after the load. On every release a band's phase-accumulator fields (``A_STEP_INT`` to ``A_START_FRAC``, and band B's) change only while its capture reset holds it.
- Timing views. Release 4.1 has its own Liberty models and plain constraints (``views/release_4_1/``), and the chip must be timed with them. ``make TOP=loughrea_brc_d128 liberty-compare`` lists every arc that differs from release 4.0's. All of them move, since the layout is new, by the amounts below (largest change of any table value, ps, SS / FF). The constraints' budgets are unchanged.

  .. list-table::
     :header-rows: 1

     * - ports
       - arcs
       - change
     * - ``adc_a_*``, ``adc_b_*``
       - setup and hold to the forwarded clock
       - up to 6.2 / 3.0
     * - ``out_*``
       - clock to output
       - up to 32.9 / 36.7
     * - ``timebase_sync``, ``rst_core_n``
       - setup and hold
       - up to 37.3 / 17.0
     * - ``ring_*``
       - setup, hold, clock to output (5 ns budgets)
       - up to 45.0 / 28.0
     * - ``scan_in``, ``scan_out`` (shift)
       - setup, hold, clock to output (10 ns period)
       - up to 56.1 / 25.2
     * - clock pins
       - insertion (max and min clock tree path), pulse width
       - up to 8.9 / 7.5
     * - clock pins
       - minimum period (the slowest register-to-register path inside, not a limit on the clock)
       - up to 88.4 / 57.5 (ring clock 63.7 / 23.4)

  The ``scan_out`` pins' load figures move by up to 12.3 fF, and every other port's capacitance by at most 2.9 fF (``scan_en``, 5.8 to 8.8 fF, whose buffer tree now also reaches the mixer's 26 new clock gates).
- Scan. 24 chains as before. The 21 core chains hold 509 or 510 flops (release 4.0: 495 or 496), with the mixer's 299 new registers, and the ring and forwarded-clock chains keep 390 and 203. The chain list is ``build/d128/pnr/scan_chains.txt``, and patterns must be generated again for release 4.1.
- Supply. At the heavier workload of the grade (TT, 5.5 GS/s, both delays at 2) release 4.1 draws 110.26 mW, 1.02 mW less than release 4.0's 111.28 mW, and 102.76 mW with both delays at 0 (release 4.0: 103.79 mW), each against the project's goal of 112.0 mW (run 47, and ``-D workload=grade --only power`` on the same layout). The mixer's slot pipeline now runs only in the 15 cycles after a load, and its restart banks and setting in use are clocked only then, which more than pays for the 299 new registers. The macros draw 50.52 mW of it, flip-flops 28.11, logic 24.92, clock 6.71 and leakage 1.22 mW. On the same bumps and straps the static drop at 110.26 mW is 1.47% on VDD and 1.59% on VSS (10.3 and 11.2 mV), within the 3%.

Release 3.3: every configuration load defined
---------------------------------------------

Release 3.3 is the block ``loughrea_brc`` with release 4.1's mixer and the phase accumulator's load hazards fixed, in a new layout of release 3.1's outline, pins, macro places, floorplan and spare islands. Everything that the sections on releases 3.1 and 3.2 say holds for it, except what this section names.

- Software. ``ID`` reads 0x5B2E (release 3.2 and earlier: 0x5B2C), so software can tell release 3.3 from every earlier state of the block. On release 3.3 a configuration load may come at any time. A band's step, K and M switch together from the word that enters the delay 13 cycles after the load's cycle L, and a start takes its start fields and rates from one setting, the new one if the start's first word comes at L + 13 or later. Band B's NCO and gain follow release 4.1's rule. On release 3.2 and earlier, and on the derivative's releases 4.0 and 4.1, software changes a band's fields (``A_STEP_INT`` to ``A_START_FRAC``, and band B's) only while its capture reset holds it, and on release 3.2 and earlier keeps NCO and gain loads out of the 24 cycles before band B's first word after a gap and away from a running band B (interface note, sections Phase accumulator and Upper-band mixer).
- Timing views. Release 3.3 has its own Liberty models and plain constraints (``views/release_3_3/``), and the chip must be timed with them. ``make liberty-compare`` lists every arc that differs from release 3.2's (1,895 at each corner). All of them move, since the layout is new, by the amounts below (largest change of any table value, ps, SS / FF). The constraints' budgets are unchanged.

  .. list-table::
     :header-rows: 1

     * - ports
       - arcs
       - change
     * - ``adc_a_*``, ``adc_b_*``
       - setup and hold to the forwarded clock
       - up to 7.4 / 3.8
     * - ``out_*``
       - clock to output
       - up to 19.8 / 21.2
     * - ``timebase_sync``, ``rst_core_n``
       - setup and hold
       - up to 14.5 / 9.8
     * - ``ring_*``
       - setup, hold, clock to output (5 ns budgets)
       - up to 73.6 / 50.5
     * - ``scan_in``, ``scan_out`` (shift)
       - setup, hold, clock to output (10 ns period)
       - up to 98.3 / 41.1
     * - clock pins
       - insertion (max and min clock tree path), pulse width
       - up to 23.6 / 13.0
     * - clock pins
       - minimum period (the slowest register-to-register path inside, not a limit on the clock)
       - ``core_clk`` 0.7 / 11.6, forwarded clocks up to 0.4 / 8.5, ``ring_clk`` 160.9 / 62.9 (1,283.6 ps at SS against a 10 ns period)

  The scan ports' load figures move by up to 18.0 fF, ``test_mode``'s by 3.7 fF and every other port's capacitance by at most 2.3 fF.
- Clock trees. The register files' clock pins now arrive with the registers. At SS ``core_clk`` has 250.5 ps of insertion and 52.8 ps of skew (release 3.2: 271.0 / 68.5 ps), the forwarded clocks 103.5 / 25.4 and 98.8 / 23.3 ps (137.0 / 62.0 and 136.7 / 60.6 ps) and ``ring_clk`` 201.9 / 51.7 ps (229.8 / 66.2 ps). The capture flops' insertion (79.9 and 77.2 ps) and the lanes (-52.3 to -23.6 ps, bit spread 14.2 ps) are as before.
- Scan. 24 chains as before. The 21 core chains hold 505 or 506 flops (release 3.2: 495 or 496), with release 4.1's mixer registers and 84 fewer in the phase accumulators, the ring chain 388 and the forwarded-clock chains 203. The chain list is ``build/pnr/scan_chains.txt``, and patterns must be generated again for release 3.3.
- Supply. At the heavier workload of the grade (TT, 5.5 GS/s, both delays at 2) release 3.3 draws 110.53 mW (release 3.2: 110.78 mW), and 103.03 mW with both delays at 0 (release 3.2: 103.29 mW), each against the project's goal of 112.0 mW (runs 54 and 53 on the same layout). On the same bumps and straps the static drop at 110.53 mW is 1.08% on VDD and 1.52% on VSS (7.6 and 10.6 mV), within the 3%. The macros draw 50.51 mW of it, flip-flops 27.67, logic 25.20, clock 7.15 and leakage 1.21 mW.

Release 3.4: overflow judged while a band waits
-----------------------------------------------

Release 3.4 is release 3.3's function with ``OVERFLOW_x`` also judged while a band waits for its release point, in a new layout of the same outline, pins, macro places, floorplan, spare islands and scripts. Everything that the section on release 3.3 says holds for it, except what this section names.

- Software. ``ID`` reads 0x5B2F (release 3.3: 0x5B2E). On release 3.4 ``OVERFLOW_x`` is set once a waiting band's fill, as the core sees it, reaches 31 words, so a release point that is too late for a long ``TB_PERIOD`` shows in ``STATUS`` before the band starts. Releases up to 3.3 and the derivative's releases 4.0 and 4.1 judge the flag only once the band runs, and miss a wait of 48 words or more, which only a ``TB_PERIOD`` longer than one 80 ns period allows. With such a period, software for them holds the release point to the rule of section Timebase, markers and the release point by reading ``ARM_COUNT_x``.
- Timing views. Release 3.4 has its own Liberty models and plain constraints (``views/release_3_4/``), and the chip must be timed with them. ``make liberty-compare`` lists every arc that differs from release 3.3's (1,895 at each corner). All of them move, since the layout is new, by the amounts below (largest change of any table value, ps, SS / FF). The constraints' budgets are unchanged.

  .. list-table::
     :header-rows: 1

     * - ports
       - arcs
       - change
     * - ``adc_a_*``, ``adc_b_*``
       - setup and hold to the forwarded clock
       - up to 9.5 / 6.1
     * - ``out_*``
       - clock to output
       - up to 20.6 / 19.6
     * - ``timebase_sync``, ``rst_core_n``
       - setup and hold
       - up to 34.2 / 18.2
     * - ``ring_*``, ``rst_ring_n``
       - setup, hold, clock to output (5 ns budgets)
       - up to 61.0 / 54.2
     * - ``scan_in``, ``scan_out`` (shift)
       - setup, hold, clock to output (10 ns period)
       - up to 88.6 / 41.1
     * - clock pins
       - insertion (max and min clock tree path), pulse width
       - up to 23.6 / 11.6
     * - clock pins
       - minimum period (the slowest register-to-register path inside, not a limit on the clock)
       - ``core_clk`` 4.3 / 4.9 (715.9 ps at SS), ``fclk_a`` 131.0 / 70.2 (657.8 ps at SS against 1,818 ps), ``fclk_b`` 298.0 / 147.3 (840.3 ps against 1,951 ps), ``ring_clk`` 55.1 / 16.7 (1,228.6 ps against 10 ns)

  The scan ports' load figures move by up to 14.4 fF, ``test_mode``'s by 1.6 fF and every other port's capacitance by at most 2.2 fF.
- Clock trees. At SS ``core_clk`` has 269.3 ps of insertion and 55.0 ps of skew (release 3.3: 250.5 / 52.8 ps), the forwarded clocks 105.0 / 31.7 and 103.6 / 30.9 ps (103.5 / 25.4 and 98.8 / 23.3 ps) and ``ring_clk`` 222.2 / 56.9 ps (201.9 / 51.7 ps). The capture flops' insertion is 75.0 and 75.1 ps, and the lanes lie at -48.5 to -21.4 ps with a bit spread of 14.3 ps.
- Scan. 24 chains with the same lengths as release 3.3 (core 505 or 506 flops, ring 388, forwarded clocks 203). The flops stand in other places, so the chain order is new: the chain list is ``build/pnr/scan_chains.txt``, and patterns must be generated again for release 3.4.
- Supply. At the heavier workload of the grade (TT, 5.5 GS/s, both delays at 2) release 3.4 draws 110.13 mW (release 3.3: 110.53 mW) against the project's goal of 112.0 mW. On the same bumps and straps the static drop is 1.15% on VDD and 1.61% on VSS (8.0 and 11.3 mV), within the 3%. The macros draw 50.52 mW of it, flip-flops 27.84, logic 24.38, clock 7.40 and leakage 1.22 mW. With both delays at 0 it draws 102.63 mW (release 3.3: 103.03 mW), from the sign-off's power check alone on the same layout.

Estimates and what was not checked
----------------------------------

- The register files have typical-only timing views. They are timed at SS and FF with a 10% derate, so their read and write paths, and everything that rests on them, are estimates. Their GDS cells are empty, so the DRC and LVS of the block see only their LEF pins and obstructions.
- The power of the register files is what their views state plus the specification's 2 or 3 mW each, so the power and drop figures are estimates at the macros and pessimistic there.
- The drop figures are static. No dynamic drop or electromigration limit was checked (the kit's LEF has no current limits).
- The Liberty models were read with the LEF in a wrapper that was linked and timed, not placed or routed. The LEF abstract was not compared with the GDS by a tool.
- The block was not timed inside a chip-level top, so the top's own clock skew to the block and its flat hold margin are open.
- The chip-level supply and the chip's share of the 3% drop budget are not known here.
