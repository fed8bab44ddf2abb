Releases
========

1.0
---

Release 1.0 is the first hand-off of loughrea-brc to chip integration. It was built from an empty build folder at commit a29c287 by ``make release``, which runs the whole flow, the hand-off views, the sign-off command with its release bars (no open item, every fault, figures within 2% of the record), the equivalence of the final netlist, the scan shift simulation, the project's own checks and the worst-path report. That run is run 12 in ``runs/runs.rst``, and it gave SIGNOFF PASS with the release bars (31 checks passed; frozen, antenna and levels not applicable), with the final equivalence, the scan shift simulation and the project's own checks passing. ``make views`` built every view in the same run, and the committed views equal them.

What it holds:

- The RTL frozen at commit 9471c73, with the testbench's print of each start of the repeated-reset run added later.
- The layout of run 12: the outline fixed at RTL freeze (die 174.528 x 127.440 um), an M9 supply strap of each rail every 6.0 um, 24 scan chains, and a static drop that keeps 3% with the feeds listed in the integration notes.
- The hand-off views built by ``make views``: routed database and DEF, GDS, LEF abstract, Liberty models at SS and FF for both modes, the netlist without fill and taps, SPEF, plain constraints for each mode and corner, the per-lane skew report and the latency at every start of the repeated-reset run. The LEF, the functional Liberty models and the four constraint files are committed in ``views/`` and checked against the build by the sign-off run.
- An ECO stage (``make eco``) that edits only failing ends, tried on a damaged copy (``runs/run11_eco_trial.rst``).
- Seven planted faults, one for each of the project's own checks and the floorplan's utilization guard.

Known and left open:

- The register files have typical-only timing views, timed with a 10% derate. Their paths, their power and the drop at their pins are estimates, and their GDS cells are empty.
- The plain hand-off constraints and the Liberty models written from them are 9 to 25 ps pessimistic at the output ports against the sign-off run, in setup and in hold.
- The drop keeps 3% only with bumps at 43.2 x 42 um per rail or a feed of every M9 strap at both ends. Coarser feeds were measured at 3.2 to 10.8%.
- Three mutants survive, argued in the verification note.
- The design is over the specification's estimate of about 50,000 placed instances, for the reasons in the plan.
- The block has not been timed inside a chip-level top.
