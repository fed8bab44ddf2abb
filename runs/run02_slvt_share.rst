Runs 2 and 3: SLVT share after the clock tree
=============================================

With the 11-tap crossover, synthesis counted 58,003 cells (each crossover about 7,200). Placement reached -4.7 ps on the core clock at SS, close to the 800 ps target.

Run 2 stopped in the clock-tree stage on the flow's own SLVT guard:

::

    [INFO RSZ-0051] Resized 20911 instances: 6467 up, 0 up match, 661 down, 13783 VT
    SLVT cells: 19035 of 68089 instances (28.0%)
    Error: cts.tcl, 105 SLVT cells above 25.0% of instances

The repair had SLVT free from its first step, and before detailed routing it sizes all cells together for slack and area, met paths included. So a near miss of a few ps turned 13,783 cells into SLVT.

The repair now runs in two steps: setup repair on LVT and RVT alone, then SLVT freed for a second setup pass that only touches the cells of paths that still fail (``-few_cells``), then hold. Should the share still be over 25%, a power-recovery pass with SLVT barred hands spare slack back before the guard is checked.

.. list-table::
   :header-rows: 1

   * - run
     - SLVT after the tree
     - core clock WNS after routing (SS)
     - hold
   * - 2
     - 28.0% (stopped)
     -
     -
   * - 3
     - 6 cells (0.0%)
     - +36.6 ps
     - +1.6 ps

The LVT and RVT pass alone closed timing. Run 3 routed with no violations.
