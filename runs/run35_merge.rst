Run 35: release 3.2's change in the trunk, and one RTL for two products
========================================================================

Run 35 is a synthesis and equivalence run, with no layout. It brought release 3.2's metal-only change into the trunk's sources and then made the delay depth, the delay field's width and ``ID`` parameters of the top, so that the block and the derivative ``loughrea_brc_d128`` come from one RTL.

The merge
---------

At commit 2121e38 the trunk's RTL, bench and model are release 3.1's with release 3.2's three patches applied, and the bench's run list is the change's. The trunk's synthesized netlist (``make synth``, 4 threads) equals release 3.2's synthesized netlist byte for byte, which run 34 had proven against the patched RTL. The sign-off's function checks passed on the trunk:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        18 of 18 items passed, 194 s

The bench runs include ``write_hold`` and ``write_hold_edges``.

The parameters
--------------

At commit 1f799d4 the delay fields leave the shared configuration type and travel beside it with the product's width, and the delay RAM sits in the generate block ``g_ram``. At the block's parameters the netlist is no longer byte-equal to release 3.2's, because internal net numbers of the ring moved, so the merge is proven by ``make merge-proof``. It rebuilds release 3.2's golden from commit e7b3664 (release 3.1's RTL with ``eco/write_hold/rtl.patch``), renames the golden's two delay-RAM paths to the new ``g_ram`` level, and proves the trunk's netlist against it register by register:

::

    golden_equals_release_3.2_netlist   (cmp of the rebuilt golden with run 34's)
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by
      register, assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 9

``make equiv-synth`` proves the trunk's netlist against the trunk's RTL (mode replace, registers free, 9 boxes). The two proofs chain the trunk's RTL at the block's parameters to release 3.1's RTL with release 3.2's patch.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - registers
     - area (um2)
   * - release 3.2 (patched RTL, rebuilt from e7b3664)
     - 60,434
     - 11,200
     - 10,150.9
   * - trunk, block, 1f799d4
     - 60,444
     - 11,200
     - 10,151.7
   * - trunk, derivative, 1f799d4
     - 60,448
     - 11,212
     - 10,249.0

Counts are synthesis's own. At the block's parameters the trunk has ten more cells (0.8 um2) than release 3.2, because synthesis maps the rearranged ring and crossing logic a little differently, and the same registers. The derivative adds 12 registers (one bit each in the two delays' write addresses and age counts, the two ring fields, their two synchronizer stages and the core's copies) and 98.1 um2, of which 93.6 um2 is the taller RAMs.

Not run here: any layout of the block at the trunk. The block's releases stay at their commits.
