Layout runs
===========

Figures are the flow's own reports at the slow corner (SS, 0.63 V, 100 C, 5% OCV, extracted estimates before sign-off) unless the run says sign-off. WNS and hold are the worst slack of any clock in ps, TNS in ps, area the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells (synthesis)
     - area (um2)
   * - 1
     - 3dd5b96 + layout scripts
     - first full pass, 15-tap crossover
     - GDS
     - 6.8
     - 0
     - 2.2
     - 0
     - 0
     - 60,551
     - 11,883
   * - 2
     - 3cf6a54 + layout scripts
     - 11-tap crossover
     - clock tree (stopped: SLVT 28%)
     - -4.7 (placed)
     -
     -
     -
     -
     - 58,003
     - 11,142 (placed)
   * - 3
     - 87b7e62
     - SLVT only for paths that still fail after LVT/RVT repair
     - GDS
     - 36.6
     - 0
     - 1.6
     - 0
     - 0
     - 58,003
     - 11,506
   * - 4
     - 479e3e7 + fixes of run 3's sign-off
     - port buffers, gated scan outputs, synchronizer borders
     - clock tree (stopped: SLVT 26.9%)
     - -11.5 (placed)
     -
     -
     -
     -
     - 57,994
     - 10,883 (placed)
   * - 5
     - 4484549 + hold repair on LVT/RVT
     - hold repair with SLVT barred
     - GDS
     - 6.1
     - 0
     - 10.0
     - 0
     - 0
     - 57,994
     - 11,484
   * - 6
     - cb6006e
     - denser power grid, clock-wire repair
     - GDS
     - 10.2
     - 0
     - 10.0
     - 0
     - 45 (M8 spacing)
     - 57,994
     - 11,551
   * - 7
     - bf4f26e
     - M8 straps 1.0 um apart
     - GDS
     - 8.8
     - 0
     - 10.0
     - 0
     - 0
     - 57,994
     - 11,524
   * - 8
     - 9471c73 + clock-tree edits
     - macro clock buffers, buffered scan outputs, shift hold repair
     - GDS
     - 4.1
     - 0
     - 10.0
     - 0
     - 0
     - 55,576
     - 11,550
   * - 9
     - 08391c4
     - macro clock buffers hang on register leaves only
     - GDS, sign-off PASS
     - 15.4 (sign-off)
     - 0
     - 7.6 (sign-off, FF)
     - 0
     - 0
     - 55,576
     - 9,733 (sign-off)
   * - 10
     - 5f1a1ce, empty build folder, 8 threads
     - clean rebuild; routed DEF identical to run 9
     - GDS, sign-off PASS (record too)
     - 15.4 (sign-off)
     - 0
     - 7.6 (sign-off, FF)
     - 0
     - 0
     - 55,576
     - 9,733 (sign-off)
   * - 11
     - 871db28, empty build folder, 8 threads
     - outline as fixed numbers; every sign-off figure equal to run 10's
     - GDS, sign-off PASS (28 checks), own checks pass; views, ECO trial and faults on this build
     - 15.4 (sign-off)
     - 0
     - 7.6 (sign-off, FF)
     - 0
     - 0
     - 55,576
     - 9,733 (sign-off)
   * - 12
     - a29c287, empty build folder, 8 threads, ``make release``
     - M9 strap of each rail every 6.0 um (was 10.8); extraction stage; release 1.0
     - GDS, sign-off PASS with the release bars (31 checks), own checks, views, records ``run12_release.rst`` and ``run12_worst_paths.rst``
     - 18.1 (sign-off)
     - 0
     - 8.0 (sign-off, FF)
     - 0
     - 0
     - 55,576
     - 9,751 (sign-off)
   * - 13
     - d6c7e7f build with 2e04345 to 55ceaef, 8 threads
     - release 1.1's ECO on run 12's database: 57 gates and 3 flops added, 1 gate removed; three placements tried
     - ECO GDS, ECO sign-off PASS with ``--record`` (31 checks), own checks; record ``run13_out_clip_eco.rst``
     - 18.1 (sign-off)
     - 0
     - 8.0 (sign-off, FF)
     - 0
     - 0
     - 55,598
     - 9,756 (sign-off)
   * - 14
     - de3e770, empty build folder, 8 threads, ``make release``
     - release 1.1: release 1.0's layout rebuilt, then the ECO on it
     - both GDS, both sign-offs PASS with the release bars, own checks on both; record ``run14_release.rst``
     - 18.1 (sign-off)
     - 0
     - 8.0 (sign-off, FF)
     - 0
     - 0
     - 55,598
     - 9,756 (sign-off)
   * - 15
     - e5b91c1 with 93f49ed, empty build folder, 8 threads
     - release 2.0: twelve memory clock gates (the wrapper's ICGx1) beside their macros, each on its nearest leaf through a buffer
     - GDS, sign-off FAIL (slew at the 12 gated pins, 388 ps against 320); clock checks 226 ps of skew with the macro pins; record ``run17_memory_clock_gates.rst``
     - 7.7
     - 0
     - 0 (route)
     - 0
     - 0
     - 55,604
     - 11,622 with macros (flow)
   * - 16
     - 93f49ed with the gates sized up, 8 threads, from placement
     - gates as ICGx4 (LVT)
     - GDS; clock checks 93.3 ps of ``core_clk`` skew (gated pins 38 ps behind the latest register)
     - 9.9
     - 0
     - 0 (route)
     - 0
     - 0
     - 55,604
     - 11,637 with macros (flow)
   * - 17
     - 2e22498, 8 threads, from placement; views 259a3f5
     - each gate's buffer on the net one level above its nearest leaf
     - GDS, sign-off 30 passed and the record failed (power 93.5 mW against release 1.0's 119.2), own checks pass; record renewed
     - 18.4 (sign-off)
     - 0
     - 8.5 (sign-off, FF)
     - 0
     - 0
     - 55,604
     - 9,784 (sign-off)
   * - 18
     - e0c045a, empty build folder, 8 threads, ``make release``
     - release 2.0 rebuilt from the committed files
     - GDS, sign-off PASS with the release bars (31 checks), own checks, worst paths; record ``run18_release.rst``
     - 18.4 (sign-off)
     - 0
     - 8.5 (sign-off, FF)
     - 0
     - 0
     - 55,604
     - 9,784 (sign-off)

   * - 19
     - 34b1343, empty build folder, 8 threads
     - release 2.0 rebuilt (DEF equal to run 17's) and timed with the functional constraints at 727.3 ps (``make grade-budget``); record ``run19_grade_budget.rst``
     - GDS; timing at 727.3 ps only
     - -54.4 (727.3 ps, sign-off extraction)
     - -21,970 (955 endpoints)
     - met at FF
     - 0
     - 0
     - 55,604
     - 11,606 with macros (flow)
   * - 20
     - uncommitted copy of 34b1343, functional constraints at 727.3 ps, 8 threads
     - trial 1 of the 1.375 GHz grade: release 2.0's RTL synthesized at 727.3 ps; record ``run20_grade_trials.rst``
     - GDS, own timing and clock checks only
     - +12.8 (727.3 ps, sign-off extraction)
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 58,486
     - 11,925 with macros (flow)
   * - 21
     - as run 20, with two taps a crossover group and synthesis at 691 ps
     - trial 2 of the 1.375 GHz grade: the regrouped crossover and the mapping margin; record ``run20_grade_trials.rst``
     - GDS, own timing and clock checks only
     - +15.0 (727.3 ps, sign-off extraction)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 60,271
     - 11,946 with macros (flow)
   * - 22
     - as run 20, with two taps a crossover group
     - trial 3 of the 1.375 GHz grade: the regrouped crossover alone; record ``run20_grade_trials.rst``
     - GDS, own timing and clock checks only
     - +12.5 (727.3 ps, sign-off extraction)
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 58,296
     - 11,944 with macros (flow)
   * - 23
     - as run 20, with synthesis at 691 ps
     - trial 4 of the 1.375 GHz grade: the mapping margin alone, the plan; record ``run20_grade_trials.rst``
     - GDS, own timing and clock checks, power at the grade's workload
     - +13.8 (727.3 ps, sign-off extraction)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 60,392
     - 11,980 with macros (flow)
   * - 24
     - 391dd92 without its placement change (commits 25684b5 and 8f0a5ec), 8 threads
     - release 3.0's first layout: functional constraints at 727.3 ps, synthesis at 691 ps; the sign-off failed on the power workload's name, the floorplan check's utilization band and two displaced memory clock gates; record ``run24_grade_layout.rst``
     - GDS, sign-off
     - +16.5 (727.3 ps, sign-off extraction)
     - 0
     - +0.9 (FF, sign-off)
     - 0
     - 0
     - 60,392
     - 11,975 with macros (flow)
   * - 25
     - 391dd92, 8 threads
     - run 24 from placement with the memory clock gates held by their pins; ``make record``; record ``run24_grade_layout.rst``
     - GDS, sign-off (SIGNOFF PASS, 30 checks)
     - +13.9 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 0
     - 0
     - 60,392
     - 10,119 (sign-off)
   * - 26
     - 3ba8383, fresh clone, empty build folder, 8 threads
     - release 3.0's release run (``make release``); DEF equal to run 25's; record ``run26_release.rst``
     - GDS, sign-off with the release bars (SIGNOFF PASS, 31 checks)
     - +13.9 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 0
     - 0
     - 60,392
     - 10,119 (sign-off)
   * - 27
     - c7ea311's stage before its clock-pin fix (uncommitted), 8 threads
     - release 3.0's netlist with 40 spare islands inserted after global placement; the spare flops' clock pins left on no net (the spare check failed on 120 pins); development base of the metal-only trial; record ``run27_spare_cells.rst``
     - GDS
     - +8.0 (global route)
     - 0
     - not timed
     - 0
     - 0
     - 60,392
     - 12,009 (design area with macros)
   * - 28
     - 8a966dc, 8 threads
     - spare flops' clock pins tied; ``make signoff SIGNOFF_FLAGS=--record``: 29 checks passed, the clock-leaf fault no longer failed its check and now plants 0.2 pF (faults then 8 of 8); record ``run27_spare_cells.rst``
     - GDS, sign-off (faults failed, then passed alone)
     - +15.2 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0
     - 60,392
     - 10,220 (sign-off)
   * - 29
     - 409342e, 4 threads, ``build/metal_trial``
     - trial metal-only change on a copy of run 28: four spare inverter pairs, 16 nets routed again; frozen, equiv, lvs, drc, slack passed; base masks equal; record ``run29_metal_trial.rst``
     - GDS, sign-off of five checks (SIGNOFF PARTIAL, 5 passed)
     - +15.2 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0
     - 60,392
     - 10,220 (sign-off)
   * - 30
     - 409342e, fresh clone, empty build folder, 8 threads
     - release 3.1's release run (``make release``); synthesized netlist equal to run 26's, DEF equal to run 28's; record ``run30_release.rst``
     - GDS, sign-off with the release bars (SIGNOFF PASS, 31 checks)
     - +15.2 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0
     - 60,392
     - 10,220 (sign-off)
   * - 31
     - 1297b93, release 3.1's final database (run 28), 8 threads
     - release 3.2's metal-only change (17 spares, 40 nets) and its first whole sign-off; record ``run31_write_hold.rst``
     - GDS, sign-off (30 passed; faults and record failed)
     - +15.2 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0
     - 60,425 (patched RTL)
     - 10,220 (sign-off)
   * - 32
     - 1d8586b, run 31's layout
     - the change's record run (``make eco-record``), power on both workloads; record ``run32_record.rst``
     - sign-off with ``--record`` (30 passed; faults failed under make's variables)
     - +15.2 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0
     - 60,425 (patched RTL)
     - 10,220 (sign-off)
   * - 33
     - 616ced5, fresh clone, empty build folder, 8 threads
     - release 3.2's first release run; stopped after size, equiv and gatesim found no reference netlist; record ``run33_release_failed.rst``
     - GDS, sign-off (22 passed when stopped)
     - +15.2 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0
     - 60,392 (base)
     - 10,220 (sign-off)
   * - 34
     - e7b3664, fresh clone, empty build folder, 8 threads
     - release 3.2's release run (``make release``); base equal to runs 26 and 28, change equal to run 31; record ``run34_release.rst``
     - GDS, sign-off with the release bars (SIGNOFF PASS, 32 checks)
     - +15.2 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0
     - 60,425 (patched RTL)
     - 10,220 (sign-off)
   * - 35
     - 2121e38 and 1f799d4, 4 threads
     - release 3.2's change merged into the trunk (netlist equal to release 3.2's), then the depth, field width and ``ID`` made parameters (strict proof against release 3.2's netlist); record ``run35_merge.rst``
     - synthesis and equivalence
     - 
     - 
     - 
     - 
     - 
     - 60,444 (block), 60,448 (derivative)
     - 
   * - 36
     - 0e43229, 8 threads
     - ``loughrea_brc_d128``'s first layout and development sign-off (layout and timing checks); views check 10.05 ps off on ``scan_in[22]``; record ``run36_derivative_first_pass.rst``
     - GDS, sign-off without bench, power and faults (19 passed)
     - +15.8 (sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - 0
     - 0
     - 60,448
     - 10,248 (sign-off)
   * - 37
     - f0cf613, 8 threads
     - scan input buffers by their pins; views check passes (1.6 ps); two builds byte-equal; record ``run36_derivative_first_pass.rst``
     - GDS, views
     - +7.7 (flow, routed)
     - 0
     - 
     - 0
     - 0
     - 60,448
     - 
   * - 38
     - 6fa2907's sources, 8 threads
     - the derivative's whole sign-off with ``--record`` (``make TOP=loughrea_brc_d128 record``): SIGNOFF PASS, 30 passed (record not applicable), figures written to ``signoff.csv``; power 111.28 mW (both delays at 2), drop 1.31 / 1.62%
     - GDS, whole sign-off
     - +15.6 (sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - 0
     - 0
     - 60,448 (60,439 in the sign-off's count)
     - 10,286 (sign-off)
   * - 39
     - 6fa2907, fresh clone, empty build folder, 8 threads
     - release 4.0's first release run; SIGNOFF PASS with the release bars (31 passed, record 34 of 34 against run 38), then the worst-path report and the merge proof stopped; record ``run39_release_failed.rst``
     - GDS, sign-off with the release bars, own checks
     - +15.6 (sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - 0
     - 0
     - 60,448
     - 10,286 (sign-off)
   * - 40
     - e1bc913, fresh clone, empty build folder, 8 threads
     - release 4.0's release run (``make TOP=loughrea_brc_d128 release``); netlist and DEF equal to run 39's, record 34 of 34 against run 38; worst paths and merge proof pass; record ``run40_release.rst``
     - GDS, sign-off with the release bars (SIGNOFF PASS, 31 checks), own checks, merge proof
     - +15.6 (sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - 0
     - 0
     - 60,448
     - 10,286 (sign-off)
   * - 41
     - 3c274bd
     - release 4.1's first layout of the fixed mixer; the phase offsets' registers keep +22.1 ps through the late tag (review row F1); record ``run41_one_setting.rst``
     - GDS
     - +8.0 (flow, routed)
     - 0
     - 
     - 0
     - 0
     - 61,144
     - 
   * - 42
     - 165789a
     - the offsets selected behind their adders, reset values of the setting in use; sign-off slack and electrical only: +13.0 / +8.1 ps
     - GDS, sign-off slack and electrical
     - +13.0 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0
     - 60,867
     - 
   * - 43
     - 8c0871b, clone with run 42's build
     - whole sign-off with ``--record``: design check failed on the bench's 21 runs (at most 12); stopped after the timing checks
     - sign-off (stopped)
     - +13.0 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0
     - 60,867
     - 
   * - 44
     - 7356cb1, the same clone
     - the same with twelve runs; stopped in the bench's build (685 s of conversion, 104 MB of C++ with the load tests)
     - sign-off (stopped)
     - 
     - 
     - 
     - 
     - 
     - 60,867
     - 
   * - 45
     - 7bada22, the same clone
     - the same with the load tests compiled only under their define: 29 passed, rtl failed (the restart banks read as a memory); power 109.57 mW
     - whole sign-off
     - +13.0 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0
     - 60,867
     - 10,354 (sign-off)
   * - 46
     - 36e63a7
     - one register per restart slot; sign-off rtl check passes alone
     - GDS
     - +10.8 (flow, routed)
     - 0
     - 
     - 0
     - 0
     - 60,867
     - 
   * - 47
     - 36e63a7, clone with run 46's build
     - the derivative's whole sign-off with ``--record`` (``make TOP=loughrea_brc_d128 record``): SIGNOFF PASS, 30 passed (record not applicable), 32 figures written to ``signoff.csv``; power 110.26 mW (both delays at 2), drop 1.47 / 1.59%
     - GDS, whole sign-off
     - +15.9 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0
     - 60,867
     - 10,401 (sign-off)
   * - 48
     - 521191d, fresh clone, empty build folder, 8 threads
     - release 4.1's release run (``make TOP=loughrea_brc_d128 release``): SIGNOFF PASS, 31 checks, record 34 of 34 against run 47; netlist and DEF equal to run 46's; unit proof 24 of 24, worst paths, every own check; record ``run48_release.rst``
     - GDS, sign-off with the release bars, own checks, unit proof
     - +15.9 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0
     - 60,867
     - 10,401 (sign-off)
   * - 49
     - b5cc98d, 8 threads
     - release 3.3's first layout (phase accumulator's fix); sign-off slack and electrical +16.0 / +8.6 ps; record ``run49_phase_loads.rst``
     - GDS, sign-off slack and electrical
     - +7.3
     - 0
     - +8.6 (FF, sign-off)
     - 0
     - 0
     - 60,791
     - 11,544 (placed)
   * - 50
     - 2bba010, 8 threads
     - no carry while K is 0 (review row G5); ``core_clk`` skew 71.0 ps, set by the delay RAMs' write clocks
     - GDS
     - +6.5
     - 0
     - not run
     - 0
     - 0
     - 60,833
     - 11,547 (placed)
   * - 51
     - b73fe88, 8 threads
     - register-file clock pins one level above their leaf: ``core_clk`` skew 53.3 ps, forwarded clocks 25.4 / 23.3 ps
     - GDS, sign-off slack and electrical
     - +8.0
     - 0
     - +6.0 (FF, sign-off)
     - 0
     - 0
     - 60,833
     - 11,547 (placed)
   * - 52
     - 1917983, 8 threads
     - the ring's snapshot read gates two levels up: ``ring_clk`` skew 51.7 ps; release 3.3's layout
     - GDS, sign-off slack and electrical
     - +8.2
     - 0
     - +8.6 (FF, sign-off)
     - 0
     - 0
     - 60,833
     - 11,547 (placed)
   * - 53
     - 4b2f110, clone with run 52's build
     - whole sign-off with ``--record`` (power at the lighter workload, 103.03 mW): SIGNOFF PASS, 30 checks; not kept as the record, because the block's configuration then judged power at the lighter workload
     - sign-off
     - +15.8 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 0
     - 0
     - 60,824
     - 10,395 (sign-off)
   * - 54
     - a62200f, clone with run 52's build
     - whole sign-off with ``--record``, power at the heavier workload (110.53 mW): SIGNOFF PASS, 30 checks; the record, committed as 3c9813d
     - sign-off
     - +15.8 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 0
     - 0
     - 60,824
     - 10,395 (sign-off)
   * - 55
     - 3c9813d, fresh clone, empty build folder, 8 threads
     - release 3.3's release run (``make release``): SIGNOFF PASS, 31 checks, record 28 of 28 against run 54; netlist and DEF equal to run 52's; unit proof 23 of 23, worst paths, every own check; record ``run49_phase_loads.rst``
     - GDS, sign-off with the release bars, own checks, unit proof
     - +15.8 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 0
     - 0
     - 60,824
     - 10,395 (sign-off)
   * - 56
     - 148bb0f, empty build folder, 8 threads
     - ``OVERFLOW_x`` judged while a band waits (armed level into each reader); release 3.3's scripts unchanged; release 3.4's layout
     - GDS, sign-off slack and electrical
     - +7.9
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 60,979
     - 11,540 (placed)
   * - 57
     - e5e45df, run 56's build
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; the record, committed as 39d5716
     - sign-off
     - +12.6 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 60,970
     - 10,311 (sign-off)
   * - 58
     - 39d5716, fresh clone, empty build folder, 8 threads
     - release 3.4's release run (``make release``): SIGNOFF PASS, 31 checks, record 28 of 28 against run 57; netlist and DEF equal to run 56's; unit proof 22 of 22, worst paths, every own check; record ``run56_release_wait.rst``
     - GDS, sign-off with the release bars, own checks, unit proof
     - +12.6 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 60,970
     - 10,311 (sign-off)
