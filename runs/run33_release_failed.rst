Run 33: release 3.2's first release run, failed
===============================================

Run 33 is ``make release`` in a fresh clone at commit 616ced5 with an empty build folder, 8 layout threads and 10 sign-off jobs. It rebuilt release 3.1's layout in about six minutes (synthesized netlist and final DEF equal to runs 26 and 28 byte for byte), applied the change in 35 s (final DEF equal to run 31's) and built the change's views. The sign-off run then failed three checks at once:

::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco/write_hold/synth/loughrea_brc.v
    ERROR equiv        0 of 1 items passed, 92 s
    ERROR gatesim      12 of 13 items passed, 1134 s
            error synth/build: files.synth: there is no file build/eco/write_hold/synth/loughrea_brc.v

The sign-off's reference for the change is the patched RTL's synthesized netlist. In the development build it had been made by hand (``make eco-synth``), and the change's final layout does not depend on it, so no target of the release made it before the sign-off ran. The other 22 checks that had finished passed (frozen 7 of 7, slack 45 of 45, bench 18 of 18, coverage, lvs, drc, clocks). The run was stopped there, before its rtl, mutants and faults checks and the own checks, and the change's ``signoff`` and ``record`` targets now make ``synth`` first (commit e7b3664). Run 34 is the release run at that commit.
