Runs 4 to 7: hold repair, power grid and wide-strap spacing
===========================================================

Run 4 added a buffer at every port, gated the scan outputs and kept hard borders round the synchronizers. Placement reached -11.5 ps on the core clock, and the clock-tree stage stopped again on the SLVT guard at 26.9%. The log showed why: the register files need 50 ps of hold at their pins, and hold repair added 3,945 buffers, which took setup slack from the delay register files' read addresses (-113 ps). The setup repair inside hold repair then ran with SLVT still free and resized 24,998 cells:

::

    0 |  0 |  3945 | ... | -12.830 | -35.712 | u_delay_a.u_ram.u_macro/raddr_in[2]
    [INFO RSZ-0051] Resized 24998 instances: 3204 up, 0 up match, 3042 down, 18752 VT
    SLVT cells: 19462 of 66114 instances (29.4%)

Run 5 runs hold repair with SLVT barred, and frees SLVT only for a last setup pass over the paths that still fail. SLVT fell to 57 cells (0.1%), with +6.1 ps of setup and +10.0 ps of hold after routing.

Run 6 carried the denser power grid of the first sign-off run's IR failure. Timing held (+10.2 ps), but the router left 45 markers, all metal spacing between the VDD and VSS straps on M8. The kit asks for 1.0 um between straps of 1 um or wider that run side by side over 1.8 um, and the grid had 0.7 um. Run 7 spaced them at 1.0 um on a 6.0 um pitch and routed clean at +8.8 ps.

.. list-table::
   :header-rows: 1

   * - run
     - SLVT after routing
     - WNS (ps)
     - hold (ps)
     - router markers
   * - 4
     - stopped at 26.9%
     -
     -
     -
   * - 5
     - 0.1%
     - 6.1
     - 10.0
     - 0
   * - 6
     - 0.0%
     - 10.2
     - 10.0
     - 45
   * - 7
     - 0.1%
     - 8.8
     - 10.0
     - 0

The whole sign-off run started on run 7 was stopped part-way: a make target of the project's own checks depended on the final GDS, saw the edited clock-tree script and rebuilt the layout under the running sign-off. Its results are not used, and the next sign-off ran on run 8 with no flow edits while it ran.
