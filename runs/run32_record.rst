Run 32: the change's record run
===============================

Run 32 is the whole sign-off run of ``signoff/loughrea_brc_write_hold.toml`` with ``--record`` (``make eco-record``, commit 1d8586b, on run 31's layout), after the faults' needs were fixed, the bench gained ``write_hold``, ``grade_delay`` and the grade's variants, and the power table moved to the heavier workload. It wrote the change's 26 figures to ``runs/signoff.csv``, which the release run compares with.

::

    PASS  bench        18 of 18 items passed, 929 s
    PASS  power        6 of 6 items passed, 1535 s
    PASS  mutants      2 of 2 items passed, 1596 s
    PASS  ir           2 of 2 items passed, 1703 s
    PASS  rtl          7 of 7 items passed, 2054 s
    PASS  goals        12 of 12 items passed, 0 s
    FAIL  faults       0 of 8 items passed, 35 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL loughrea_brc_write_hold (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

- Power on ``+test=grade_delay`` (both delays at 2): 110.78 mW at TT against the goal of 112.0 mW, the estimate of 110.8 mW confirmed. The drop at that power is 1.43% on VDD and 1.88% on VSS, at the same ``core_clk`` tree buffer as at 103.29 mW (1.42 / 1.85%).
- Coverage 99.3% of lines and 97.1% of branches, mutants 28 of 30 and 18 of 20, as in release 3.1. The sign-off's own draw of mutants did not fall on the change's logic; the 14 mutants of ``tests/faults/write_hold_*.patch`` cover it.
- Every fault failed without the fault, because ``make eco-record`` ran the sign-off command inside the change's make, whose command-line variables (``ECO``, ``BUILD``, ``DESIGN_JSON`` and the others) reached the fault copies through the environment and turned ``make eco-TARGET`` into an unknown target there. ``--only faults`` run directly passed 8 of 8 before and after. The Makefile now starts the sign-off command without make's flags and the change's variables (``SIGNOFF_RUN``), and the same faults run with that environment passed 8 of 8 (82 s).
- The change's bench patch was replaced while this run was in its later checks (``write_hold_edges`` added, and ``write_hold`` comparing outputs again), so its gate-level and mutant runs may have compiled the newer bench. The release run (run 33) runs every check on one set of files.
