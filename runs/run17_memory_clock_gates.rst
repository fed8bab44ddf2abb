Runs 15 to 17: release 2.0, memory clock gates
==============================================

Release 2.0 is release 1.1's function with a clock gate in front of each register-file port that idles at the workload (the plan's clock-tree and power sections, ``runs/power_breakdown_1_1.rst``). The RTL change is commit e5b91c1. Each run below is a whole layout from synthesis with 8 threads, in an empty build folder for run 15 and from placement on for runs 16 and 17.

Runs
----

Run 15 (commit 93f49ed) placed each gate beside its macro's clock pin and hung the gate's clock pin on the nearest register leaf through a buffer, as the macro pins were before. It routed clean at +7.7 ps, and its sign-off run measured 92.8 mW at the workload. Two checks failed:

::

    fail slew/func/SS: 12 pins over; worst u_delay_b.u_ram.u_read_gate.u_icg/GCLK 0.3884 ns (at most 0.32)
    FAIL core_clk skew 226.2 ps above 80 ps
    FAIL core_clk insertion 431.7 ps above 350 ps

The wrapper's ICGx1 cannot drive a register file's 25 fF clock pin within the 320 ps slew limit, and its slow edge put the gated pins 150 ps behind the registers. The clock figures come from the clock checks, which from this run on count the register files' clock pins with the registers (commit e943a36). Before that they had left every macro pin out, in releases 1.0 and 1.1 too.

Run 16 sized the gates up to ICGx4 (LVT) in the placement stage (``memory_gate_master`` in ``flow/settings.tcl``). The slew was then in limit, but the gated pins still came a buffer and a gate behind their leaf's registers:

::

    core_clk: 11 register-file clock pins, arrival 262.1 to 291.5 ps
    FAIL core_clk skew 93.3 ps above 80 ps

Run 17 (commit 2e22498) hangs each gate's buffer on the net one level above its nearest leaf, which the leaf's driver feeds, so the buffer and the gate take the place of the leaf's own buffer. The gated pins then arrive with the registers:

::

    core_clk: 11 register-file clock pins, arrival 243.5 to 265.9 ps
    core_clk: 10406 register clock pins, arrival 199.1 to 253.8 ps
    FIGURE slow_core_clk_skew_ps 66.8

Run 17's sign-off run (``make signoff`` at commit 259a3f5, with the views committed from the same layout) passed every check but the record, which compares with release 1.0's figures and was renewed afterwards:

::

    PASS  power        6 of 6 items passed, 780 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 660, recorded as 658 (within 0.02)
            fail power_mw: 93.519, recorded as 119.17 (within 2.38)
    SIGNOFF FAIL loughrea_brc (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The two new excepted endpoints are the flag synchronizer's of release 1.1, which the record of release 1.0 did not have. The final equivalence, the scan shift simulation through 24 chains and every own check passed on the same layout.

Power before and after
----------------------

From the two sign-off runs by ``scripts/power_breakdown.py``, in mW at the workload (TT, both bands running, delays 0, no snapshot):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 14)
     - release 2.0 (run 17)
     - change
   * - ``power_mw``
     - 119.19
     - 93.52
     - -25.67
   * - ``macro_power_mw``
     - 67.71
     - 42.06
     - -25.65
   * - ``sequential_power_mw``
     - 25.10
     - 24.97
     - -0.13
   * - ``combinational_power_mw``
     - 19.50
     - 19.87
     - +0.37
   * - ``clock_power_mw``
     - 6.88
     - 6.62
     - -0.26
   * - ``internal_power_mw``
     - 75.38
     - 49.92
     - -25.46
   * - ``switching_power_mw``
     - 19.60
     - 19.39
     - -0.21
   * - ``leakage_power_mw``
     - 1.21
     - 1.21
     - 0

What each gate saved, from the clock pins' own power (the gated pins' power ahead of their gates equals release 1.1's to the last digit):

.. list-table::
   :header-rows: 1

   * - ports
     - release 1.1
     - release 2.0
     - saved
   * - elastic-buffer reads (4)
     - 13.45
     - 5.41
     - 8.04
   * - delay-line reads (2)
     - 6.72
     - 0
     - 6.72
   * - snapshot writes (3)
     - 10.09
     - 0
     - 10.09
   * - snapshot reads (3)
     - 0.81
     - 0
     - 0.81
   * - the twelve gates
     - 0
     - 0.04
     - -0.04

The rest moved by less than 1 mW: the repair buffers at the top level rose by 0.74 mW and the clock tree fell by 0.30 mW in the new placement. The whole saving on the memories, 25.66 mW, rests on the register files' typical-only Liberty views, so it is an estimate, as is every power figure of the block. The saving is 8.0 + 10.1 + 0.8 = 18.9 mW with both delays at 2 or more, about 100.3 mW in all, which also meets the goal.

Worst paths through the new enables
-----------------------------------

From ``make worst-paths`` on run 17's layout (kind "through new logic", paths through the twelve gates), in ps:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - start
     - end
   * - setup, SS
     - 318.4
     - ``u_snapshot.write_en[0]``
     - ``u_snapshot.u_ram0.u_write_gate.u_icg/ENA``
   * - setup, SS
     - 439.9
     - ``u_resampler_b.u_window.rd_en``
     - ``u_ebuf_b.u_ram0.u_read_gate.u_icg/ENA``
   * - hold, FF
     - 53.4
     - ``u_cfg_cross.cfg_core[96]`` (band B's delay)
     - ``u_delay_b.u_ram.u_read_gate.u_icg/ENA``
   * - hold, FF
     - 104.6
     - ``u_ring.address_high[1]``
     - ``u_snapshot.u_ram1.u_read_gate.u_icg/ENA``

The enables are timed at the gates against the gates' clock pins, with no exception. The worst path of the block is still in the crossover filter (+18.4 ps at SS, release 1.1 +18.1).

Other figures against release 1.1
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 14)
     - release 2.0 (run 17)
   * - setup func SS / TT / FF, ps
     - 18.1 / 231.3 / 275.9
     - 18.4 / 230.7 / 268.8
   * - setup shift SS, ns
     - 7.026
     - 7.074
   * - hold FF, ps
     - 8.0
     - 8.5
   * - ``core_clk`` insertion / skew at SS, registers and register files, ps
     - 283.7 / 74.3
     - 265.9 / 66.8
   * - ``fclk_a``, ``fclk_b`` insertion / skew at SS, ps
     - 137.6 / 63.1, 135.3 / 62.0
     - 133.1 / 61.5, 135.3 / 61.2
   * - lane window / bit spread, ps
     - -49.2 to -22.5 / 13.8
     - -49.3 to -21.0 / 13.9
   * - accumulator loop A / B at SS, ps
     - 45.0 / 48.7
     - 59.1 / 94.5
   * - static drop (VSS), bumps at 43.2 x 42 um
     - 1.77%
     - 1.44%
   * - SLVT share
     - 0.13%
     - 0.06%
   * - cells synthesized / placed
     - 55,598 / 65,403
     - 55,604 / 66,033

The register files' write clocks on the forwarded clocks arrive about 60 ps after the band's registers, as in release 1.1. The 80 ps bound holds there, but the clock checks had not counted those pins before this release.

What failed or was not checked
------------------------------

- Run 15's sign-off run was not clean in other ways. Its faults check failed two entries: ``clock_leaf_load`` because the clock checks failed on the clean layout too (the skew above), and ``lane_net_load``, which did not fail on its planted load. The flow files had changed while that run went on, which its fault copies and the make steps after it saw. Its power and slew figures stand and nothing else from it was used. In run 17's sign-off run every planted fault was caught (7 of 7).
- Mutant 14 of the default draw survives: ``scan_en`` held at 1 on one elastic-buffer read gate. It changes only power, so no port can show it. ``brc_capture_tb`` counts both macros' read-clock edges per band and fails on it (8590 edges against 2796 on band A).
- The top-level bench cannot see a gate at all. Each gate is checked by a unit bench that counts its macro's clock edges against the enable, and by the sign-off power figure.
- Dynamic drop and the gates' effect on supply noise were not analysed.
