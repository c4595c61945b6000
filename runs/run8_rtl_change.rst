Run 8: the RTL change, batch hold delay at global route
=======================================================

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

The remaining iterations took the violations to 8,925, 590, 99, 22, 20, 20
and 0 (13.5, 6.5, 1.3, 1.2, 0.5, 0.4 and 2.8 min). The stage took 1 h 10 min
with a peak of 48.9 GB by its ``Elapsed`` line (run 6: 3 h 3 min), and the
antenna check after it found no violation. Fill, the final report and the
GDS took about 5 minutes.

Sign-off run
------------

``make signoff`` then ran the sign-off command with ``--record`` and the
project's checks beside it, on the routed database with the ECO off
(``ROUTE_ECO = 0`` at commit ``7ec7ba0``). From the command's report and the
checks' own lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 8
     - Run 6
   * - Setup, SS, func
     - -31.1 ps on 8 of 71,623 endpoints (TNS -96.7 ps), worst
       ``group[4].pass2_half`` to ``group[4].lane[2]`` ``operand_magnitude[4]``
     - -95.5 ps on 114
   * - Hold, FF, both modes
     - -0.8 ps on 1 endpoint, ``u_sign0.address_q[5]`` to the SRAM's
       ``addr_in[5]``
     - -12.97 ps on 62 (and -3.8 ps at TT)
   * - Slew, SS, both modes
     - 5 pins over 320 ps, worst 323.4 ps
     - 481 pins, worst 396 ps
   * - Clock slew, TT, both modes
     - 114.8 ps on 99 of 33,982 clock pins, worst
       ``u_candidate_file.replaceable[3]``
     - 72.2 ps on 103
   * - DRC
     - 2 markers of M4.S.1 at (337.50, 72.07); no M6.W.2
     - 265 M6.W.2
   * - rtl
     - fails: 597 registers unmatched (the lane FIFOs' ``fifo[1]`` bits
       in most lanes, ``u_decode_ctrl.s1_rotate``, ``u_search.next_names``),
       30 undecided; equiv, gate-level simulation, LVS and crossings pass
     - passes
   * - Scan shift, 16 chains
     - passes, 33,982 of 33,982 scan flops on the chains
     - 33,836 of 33,868
   * - Floorplan and scan rules
     - pass
     - chain coverage failed
   * - Vt mix
     - 0% SLVT, 6.4% LVT of 131,995 cells
     - 0%, 5.6%
   * - Utilization
     - 51.7% at the start; 59.5% in the database (reported only)
     -
   * - Clock tree (project limits 300 and 80 ps)
     - clk insertion 521.3 ps, setup skew 129.0 ps, hold skew 84.2 ps at
       SS; 347.8 ps and 81.4 ps at FF
     - 512.9 ps, 126.0 ps, 103.6 ps
   * - Views
     - the models' earliest clock-to-output up to 112.4 ps later than the
       flat block's at SS (``llr_ready``), 80.5 ps at TT, 59.7 ps at FF
     - up to 47.5 ps

The verdict was SIGNOFF FAIL with 22 checks passed: drc, slack, clocks and
electrical open; rtl, routing and record failed. The routing check found one
M4 spacing and end-of-line miss between VDD and
``u_core.u_posterior1.u_high.macro_read_data[45]`` at (337.504, 72.075) um,
the spot of the two M4.S.1 markers; the detailed route had reported none.
record failed only on run 6's leftover pending row, and wrote run 8's
figures to ``runs/signoff.csv`` (cell area 22,347 um2, power 142.2 mW, wire
length 1.2734 m).

Two findings are new. The rtl check's unmatched registers are not yet
explained: the equivalence check against the synthesized netlist and the
gate-level simulation pass, and the check's note lists 8,487 registers of the
final netlist without partner, among them registers whose scan or data input
now comes through a hold-delay buffer. The clock slew rose from 72 to 115 ps:
on the tree stage's database, read at TT with placement parasitics, the
pins over 50 ps are nearly all behind the copies of the clock gates
(``gate_leaf*``), each an ICGx5 that drives a leaf of up to 32 registers
(``CLOCK_LEAF_FANOUT``); the leaf buffers' sizing (``clock_leaf_sizes.tcl``)
does not reach them.

Vt ECO
------

The last setup, hold and slew misses are small, and the ECO that adds cells
cannot be routed in this OpenROAD build (run 6). ``ROUTE_ECO = vt``
(commit ``2feaf11``) swaps cells between RVT and LVT alone, which moves no
pin and no wire. It ran on run 8's detailed route in a flow variant of its
own (``vteco``, the earlier stages' results linked from run 8), then fill,
the final report and the GDS. Its own extraction read exactly what the
sign-off run read before the swaps:

.. code-block:: text

   Vt ECO                                 Before        After
   Setup WNS at SS (ps)                    -31.1         21.3
   Setup TNS at SS (ps)                      -97            0
   Failing setup endpoints                     8            0
   Hold WNS at SS (ps)                      29.8         29.8
   Hold WNS at FF (ps)                      -0.8         -0.8
   Failing hold endpoints                      1            1
   Slew violations                             5            0

292 cells changed flavor (1 for slew, 291 on the 41 paths under the 20 ps
setup margin). A first sign-off run of this result (commit ``2feaf11``)
passed setup and slew, but LVS found 374 wires, vias and pins of the
database missing from the GDS: the database written was the extracted one,
whose nets' wires the extraction had reordered without the router's patches
(451 RECT and VIRTUAL entries in its final DEF against 282,432 in run 8's),
and KLayout joined or dropped 378 short segments when it read it. Since
commit ``528e021`` the swaps are written to a list and applied to the
detailed route's database as read, in a session of their own; the final
DEF then holds the 282,432 entries again and the GDS merge warns of none.
That run was stopped, and the sign-off run was made again on the new
result (``signoff run signoff/canary_ldpc.toml -D variant=vteco``, 48 min):
SIGNOFF FAIL with 22 checks passed. Setup passes at +21.3 ps, as the ECO
estimated; slew passes (electrical failed only on its leftover pending row,
now removed); LVS passes. Open as before: hold -0.8 ps at FF on the one SRAM
address pin, clock slew (99 pins), the M4 spacing miss (drc, routing) and
the rtl check's unpaired registers. record failed because
``runs/signoff.csv`` holds run 8's row without the ECO (setup -31.1 ps);
this variant run was not recorded. The hold miss stays: its path, from an RVT register straight
to the SRAM pin, has no LVT cell to slow down. Two earlier attempts used
the resizer's own Vt repair and crashed in the global router's callbacks,
since the resizer takes the routed database's guides as global routes.
