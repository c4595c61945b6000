Run 8: the RTL change, batch hold delay at global route
======================================================

What was run
------------

``make signoff`` on a new machine (15 cores, 47 GB, a hand-made 40 GB swap
file, ``build/`` empty), from synthesis, since the RTL changed at commit
``9be5931`` (the stream handshakes in a core reset and the 32-bit recovery
figures). The flow is that of run 7 (the global-route margins, the via
stacks of the power grid, the enable register's copies on the scan chains)
with one change at global route: ``hold_delay.tcl`` buffers the register
inputs that are short of the 20 ps hold margin in one batch, ahead of the
flow's hold repair. Global route ran three times, at commits ``7e66bd4``,
``26d809b`` and ``7ec7ba0`` (below); the stages before it ran once.

Stages
------

From the flow's own ``Elapsed`` and ``Took`` lines (placement and the tree
at 12 threads, global route at 14, detailed route at 12):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 3.3 min
     - 113,170 cells, 32,400 um2 (run 6: 112,877)
   * - Floorplan, macros, taps, grid
     - 1.0 min
     -
   * - Placement
     - 14.3 min (global 7.8 min, detailed 3.4 min)
     -
   * - Clock tree with its repair
     - 6.2 min
     - setup +0.08 ps, hold +3.84 ps with placement parasitics, 3,064 hold
       buffers; 34 copies of the enable registers stitched into their
       originals' chains (33,948 scan flops on the 16 chains)
   * - Global route
     - 56.0 min: pin access 5.2 min, main route 9.3 min, slew repair
       13.3 min, setup repair 13.7 min, hold delay and hold repair 13 min
     - no overflow at 0.20; setup -37.17 ps and hold -3.23 ps before repair;
       564 slew and 3 capacitance violations, 1,121 buffers in 554 nets;
       setup repair on 2,040 endpoints (223 buffers, 2,048 cells resized)
       to +18.66 ps; hold delay and repair as below; +17.97 ps and +6.17 ps
       at the end of the stage

Hold at global route
--------------------

Run 7's hold repair at a 20 ps margin mended about one endpoint a pass on
8,968 endpoints, most of them scan hops from a QN to the next scan input,
which have about 15 ps of hold slack at FF with no skew. ``hold_delay.tcl``
now gives every register D or SI input under the margin whose setup slack
is over 150 ps one BUFx2 for every 13 ps it is short (three at most), in
one pass:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - 1 (``7e66bd4``), ``insert_buffer`` for each buffer
     - 8,872 inputs under 20 ps, worst -3.23 ps. Each ``insert_buffer``
       rerouted its nets at once (66 calls in 38 s, read by attaching a
       debugger); the first round would have run about 90 minutes, so the
       stage was stopped.
   * - 2 (``26d809b``), database edits, routed by the last
       ``insert_buffer``, in rounds
     - Round 1 added one buffer to each of the 8,872 inputs and left 783
       under 20 ps (worst +9.74 ps). Round 2 stopped on EST-0104
       (inconsistent parasitics state): after the full estimate that ends a
       round, the estimator tracks database edits, and the resizer refuses
       to start with edits it has not seen.
   * - 3 (``7ec7ba0``), one pass with a chain sized to each input
     - 9,320 buffers on the 8,872 inputs; 359 inputs left under 20 ps with
       setup room; worst hold -0.65 ps at an SRAM write-data pin. The flow's
       hold repair then took 551 endpoints (SRAM write data, scan inputs
       without setup room) to the margin with 596 buffers in 7.4 min.

Detailed route
--------------

The detailed route started at 22:50 with jemalloc as its allocator. From
the router's own ``DRT-0267`` lines:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 8
     - Run 6
   * - 0
     - 18.8 min, 59,379 violations, peak 46.9 GB
     - 43.0 min, 64,865 violations, peak 47.8 GB
   * - 1
     - 19.0 min, 10,970 violations, peak 47.8 GB
     - 51.6 min, 13,853 violations

The peaks are as high as run 6's, but with jemalloc the memory falls back to
about 5 GB between batches, and the swap file stayed unused; the machine is
also faster than run 6's (synthesis to the tree in 25 minutes against 40).
