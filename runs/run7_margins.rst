Run 7: the flow with the global-route margins, the via stacks and the scan stitching
====================================================================================

What was run
------------

``make signoff`` in the checkout at commit ``0277bbe`` on the machine of
run 6 (15 cores, 47 GB, with the hand-made swap file), with ``build/``
holding run 6's results. The flow stamp kept synthesis and ran the flow
again from the floorplan, since ``pdn.tcl`` (five rows of cuts in the M5 to
M8 stacks), ``clock_prepare.tcl`` (the ``fifo_enable`` copies on the scan
chains) and ``route_repair.tcl`` (margins of 50 ps setup, 20 ps hold and 25%
slew at global route) had changed. The run was started near the end of the
session; this record gives what it reached before the session's records
landed, and the run stops with the session.

Stages
------

From the flow's own ``Elapsed`` lines (placement and the tree at 12
threads, global route at 14):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Floorplan, macros, taps, grid
     - 0.8 min for the floorplan step, 3.2 min for the grid
     - the grid's M6 pads under the M8 straps 0.49 to 0.51 um tall (the
       floorplan trial of ``dcbcdb9``)
   * - Placement
     - global placement 10.7 min, resize 1.7 min, detailed placement
       6.1 min
     - 
   * - Clock tree with its repair
     - 9.5 min
     - setup -0.06 ps and hold +4.74 ps after repair, with 3,433 hold
       buffers (run 6: +0.01 ps, +4.66 ps, 3,211), placement parasitics;
       the 32 copies stitched into chain 11
   * - Global route
     - pin access 10.3 min, main route 14.4 min
     - no overflow at 0.20; setup -42.13 ps and hold -5.70 ps before repair
       (run 6: -39.97 ps, -4.80 ps)
   * - Slew repair at a 25% margin
     - 17.2 min
     - 597 slew and 3 capacitance violations; 1,148 buffers in 577 nets
   * - Setup repair to a 50 ps margin
     - 14.4 min
     - 1,880 endpoints under the margin; +23.57 ps after it by the global
       routes' estimate; 273 buffers, 1,469 cells resized (1,284 by Vt)
   * - Hold repair to a 20 ps margin
     - running when the records landed
     - 8,968 endpoints under the margin; about one buffer a pass, with the
       worst endpoint at +5.70 ps on a lane FIFO register's scan input

The hold margin is the cost that the trial on run 6's tree showed (9,247
endpoints, 3,260 buffers in 3,000 passes when it was stopped): at this rate
the stage would add several thousand hold buffers and take hours. The
detailed route, fill, the sign-off run and the project's checks have not
run on run 7.
