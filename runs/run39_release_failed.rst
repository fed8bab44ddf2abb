Run 39: release 4.0's first release run, stopped after its sign-off
===================================================================

Run 39 is ``make TOP=loughrea_brc_d128 release`` in a fresh clone at commit 6fa2907 with an empty build folder, 8 layout threads and 10 sign-off jobs. It synthesized the derivative (60,448 cells, 11,212 registers), laid it out to GDS in about eight minutes, built the views and ran the whole sign-off with the release bars, which passed:

::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 202 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS loughrea_brc_d128: 31 passed; not applicable: frozen, antenna, levels

Both equivalence proofs, the scan shift simulation through the 24 chains and every own check of ``make signoff`` then passed as well. The release target's two last steps did not:

- The worst-path report stopped at once (``STA-0340``, no file ``constraints/loughrea_brc_d128.func.sdc``): it named the constraint files after the top, and both products share ``constraints/loughrea_brc.func.sdc`` and ``constraints/loughrea_brc.shift.sdc``. It now reads the same files as the rest of the flow (commit fdedbd5).
- Run again by hand in the same folder with that fix, the merge proof stopped before proving anything (``UNCHECKABLE-SETUP``, a slow-corner SLVT library missing): it reads the libraries of the block's build folder, and in a fresh clone that folder holds only those that synthesis wants. The merge proof now makes every library it reads (commit e1bc913); run again in the same folder, it gave EQUIVALENT, register by register.

Every figure of the sign-off equals run 38's record (record 34 of 34), so the layout is run 38's. As the release target ended with an error, run 39 is not the release run: run 40 repeats ``make release`` at commit e1bc913 in another fresh clone (``run40_release.rst``).
