Run 6: the flow with the resistance-aware global route
======================================================

What was run
------------

``make signoff`` in the checkout at commit ``114743b``, on this session's
machine (15 cores, Xeon at 2.0 GHz, 47 GB, with a 40 GB swap file made by
hand), with ``build/`` linked to an empty folder at the start of the session.
Synthesis, the floorplan and placement had been built there by ``make cts``
at commit ``9747487`` earlier in the session; the flow stamp kept them, since
their inputs are the same at ``114743b``, and ran the tree stage again,
whose scripts had changed (``clock_tree.tcl`` gained the trunk-row setting,
unset here, and the tree came out the same to the hundredth of a
picosecond). From global route on, the run is the first with
``ENABLE_RESISTANCE_AWARE = 1`` and ``GRT_REPAIR_SETUP = 1``
(``clock_route_detour.rst``).

Stage times
-----------

From the flow's own ``Elapsed`` lines (placement and the tree at 12 threads,
global route at 14, detailed route at 12):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Run 4, earlier machine
   * - Synthesis
     - 5.5 min
     - 0.9 GB
     - 3.0 min
   * - Floorplan, macros, taps, grid
     - 1.7 min
     - 1.3 GB
     - 0.9 min
   * - Placement (global 17.7 min with the pin placement, resize 2.0,
       detailed 5.5)
     - 25.2 min
     - 3.1 GB
     - 11.6 min
   * - Clock tree
     - 8.0 min
     - 2.8 GB
     - 4.1 min
   * - Global route with its repair (pin access 12.1 min, main route
       15.9 min, repair 16.9 min)
     - 47.2 min
     - 4.5 GB
     - 57.7 min
   * - Detailed route (pin access 9.1 min, ten iterations 2 h 50 min)
     - 3 h 2.8 min
     - 48.9 GB
     - 92.6 min

This machine is about twice as slow as run 4's at synthesis, placement and
the tree. Global route was still faster than run 4's, since its repair no
longer stalls on hold.

Clock tree
----------

The tree stage ended at +0.01 ps setup and +4.66 ps hold with placement
parasitics, with 3,211 hold buffers, as in run 4.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (stock route)
     - Run 6 (resistance-aware)
   * - Overflow at 0.20
     - 0
     - 0
   * - Wire length after the main route
     - 
     - 1,532,228 um
   * - Setup before repair (global-route parasitics, SS)
     - -333
     - -39.97
   * - Hold before repair (FF)
     - -153.4
     - -4.80
   * - Repair
     - slew and capacitance, hold (stopped with RSZ-0064)
     - 178 slew and 5 capacitance misses (59 cells resized); setup on 434
       endpoints (77 buffers, 133 cells resized, 235 s); hold on 292
       endpoints (288 buffers, 235 s)
   * - Setup after repair
     - -316.1
     - -0.97
   * - Hold after repair
     - -117.2
     - +4.89

The hold buffers fell from 3,211 after the tree to 288 at global route,
against 1,769 at global route in the clean rebuild and 2,187 in the H-tree
run. The setup left (-0.97 ps) is after the detailed placement that follows
the repair.

Detailed route
--------------

The detailed route started from the global route's database at 12
threads, to the router's own iteration limit. From the router's own
``DRT-0267`` lines:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 6
     - Run 4
   * - Pin access
     - 9.1 min
     - 4 min
   * - Iteration 0
     - 43.0 min, 64,865 violations, peak 47.8 GB
     - 19 min, 72,632 violations, peak 47.8 GB

The iterations after the first, with the violations left after each:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations
   * - 1
     - 51.6 min
     - 13,853
   * - 2
     - 33.4 min
     - 11,796
   * - 3
     - 17.5 min
     - 1,030
   * - 4
     - 4.4 min
     - 279
   * - 5
     - 3.1 min
     - 176
   * - 6
     - 1.6 min
     - 80
   * - 7 (guide tiles)
     - 3.2 min
     - 55
   * - 8 (guide tiles)
     - 2.5 min
     - 55
   * - 9 (stubborn tiles)
     - 9.6 min
     - 0

After iteration 1, 7,128 of the 13,853 were on M2 (eolKeepOut 3,819,
Recheck 1,502, EOL 858, Short 694), and 3,839 on M3. The memory stayed at
41 to 47 GB through the iterations, with up to 8 GB in the swap file.

The detailed route ended with no violation after ten iterations, 2 h 50 min
of routing, and the antenna check after it found no net or pin violation, so
no antenna round ran. The stage took 3 h 2.8 min in all, with a peak of
48.9 GB by the flow's own ``Elapsed`` line (run 4: 92.6 min, 47.8 GB).

.. figure:: run6_route.png

   Run 6's detailed route (``5_2_route_before_eco.odb``, the supply grid left
   out): ten macros in two rows, bank 0's pair held off the top edge, no
   router markers. Drawn with ``flow/scripts/picture_def.tcl`` and
   ``flow/scripts/layout_picture.py`` at 1,200 pixels.

Routed ECO
----------

The routed ECO stage (``route_eco.tcl``) started on the routed database at
the end of the session that made the route, and was stopped by the session's
end in its hold repair. In the next session it ran three more times from the
same database at commit ``a910506`` and after (12 threads). Its first step
extracted the parasitics (3.9 to 5.7 min, 3.3 GB) and timed the block:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, after repair
     - Detailed route, extracted
   * - Setup (SS)
     - -0.97
     - -95.51 (114 endpoints, TNS -1,601.9 ps)
   * - Hold (FF)
     - +4.89
     - -12.97 (67 endpoints at FF)

Global route against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A session of its own timed the global-route database with the global
routes' parasitics and the routed database with the extracted ones, and
read the slack of each endpoint that misses after extraction at both
stages. Of the 114 that miss setup, 89 had less than 30 ps at global route
and 106 less than 50 ps; the other eight had 50 to 71 ps. The loss from the
estimate to the extraction has a median of 27 ps, a tenth above 70 ps, and
at most 102 ps. The 67 endpoints that miss hold at FF had 5.1 to 15.5 ps at
global route (the hold margin there is 5 ps) and lost 14 ps at the median,
18.9 ps at most. The missing setup endpoints are lane operand magnitudes
(25), ``rotated_data`` (29), the shifter's ``coarse_data`` (19), ``slot``
changes (10), ``name_value`` (8), ``list_valid`` (8) and a few others.

The worst path, from ``u_search.g_unit[3].u_unit.place_low[4]`` to
``name_value[25]``, shows the kind: the launching ``SDFHx1`` drives 19.8 fF
through a placement buffer at a slew of 324 ps (203 ps clock-to-output), and
an ``AND5x1`` drives 17.6 fF at 279 ps before the next buffer. Weak drivers
on long wires lost the most between the estimate and the extraction.
The flow now repairs at global route with margins of its own,
``GRT_SETUP_SLACK_MARGIN = 50`` and ``GRT_HOLD_SLACK_MARGIN = 20`` (ps),
from these figures; no run has used them yet.

Repairs
~~~~~~~

Each attempt repaired the same way, and each gave the same figures, by the
repair's own estimate (the changed nets estimated from Steiner trees, every
other net extracted):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Slew, capacitance, fanout
     - 0.9 min
     - 167 slew violations; 143 buffers in 167 nets, 2 cells resized
   * - Setup (the worst tenth of the failing endpoints)
     - 1.3 to 1.6 min
     - 104 endpoints, -85.16 to +0.15 ps; 10 buffers, 3 removed, 64 cells
       resized (58 by Vt)
   * - Hold at SS and FF, with the delay cells freed
     - 0.3 to 0.6 min
     - 353 endpoints under the 5 ps margin, -12.97 to +5.00 ps; 354 buffers. It stalled for about
       200 passes at -1.25 ps on one lane FIFO register's scan input and
       then at -1.67 ps on ``u_check_state.u_macro/wd_in[32]``, adding a
       buffer in each pass, before it ended
   * - Legalize the new and resized cells
     - 0.1 min
     - 571 cells, at most 18 um moved; 1,195 nets to route again
   * - Global route of the changed nets
     - 2.2 to 3.4 min
     - no overflow

Detailed route
~~~~~~~~~~~~~~

The detailed route of the changed nets did not end in any attempt:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - 1: the C library's allocator
     - Pin access for every cell (12.2 min) and track assignment of 620,673
       vertical wires, as many as the main route's. The first iteration's
       memory rose to 29.1 GB at 10% and 47.3 GB at 20% (7.8 min), the
       machine's memory filled, 20 GB went to swap and the processors stood
       90% idle while pages moved. Stopped by hand.
   * - 2: jemalloc (``LD_PRELOAD``)
     - The same pin access and track assignment. Memory rose to 47.1 GB at
       20% as before, then fell to 12.0 GB at 30% and rose again to 44.7 GB
       at 50%: with jemalloc the memory of each batch of workers goes back
       when the batch ends. But the first batch left 2,374,603 violations.
       Stopped by hand at 50% of the first iteration.
   * - 3: jemalloc, and guides only on the changed nets
     - The routed database keeps every net's global-route guides beside its
       wires, and the router had assigned tracks to all of them again. With
       the guides taken off the 122,334 nets that keep their wires, track
       assignment laid 8,249 wires instead of 620,673. The first iteration
       still ended with 6,115,219 violations (35.6 min, 27 to 47 GB in each
       batch); the router's connectivity check after it printed 874
       zero-length segments and 4,219 nets whose wires no longer reach their
       pins (``pin not visited``), among them nets that the ECO had not
       touched, and OpenROAD ended with a segmentation fault. The stage took
       52.8 min in all, with a peak of 46.7 GB resident.

So in this OpenROAD build the detailed router cannot route a few nets into
a routed database of this block: it upsets the routing that it is given.
The cause inside the router was not found. The stage keeps the third
attempt's guide handling, and the flow now turns it off (``ROUTE_ECO = 0``),
so that the detailed route's database goes to fill unchanged and the misses
that the ECO would have repaired stand in ``signoff/pending``. The detailed
route and the ECO run with jemalloc (``ROUTE_MALLOC`` in the Makefile); its
effect on the main detailed route has not been measured.

Sign-off run on the detailed route
----------------------------------

With the ECO out, the detailed route's database went through the flow's
finishing steps as it does with ``ROUTE_ECO = 0``: ORFS's ``finish`` target
(fill, the final report with its extraction, the merged GDS) in a flow
variant of its own, ``noeco``, whose results folder held copies of run 6's
results with ``5_2_route_before_eco.odb`` as ``5_2_route.odb`` (13.4 min,
4.9 GB; the final report 12.1 min of it). Then, with the sign-off
configuration and the project's scripts of commit ``a910506`` (unchanged
through ``dcbcdb9``):

.. code-block:: sh

   signoff run signoff/canary_ldpc.toml -D variant=noeco -j 8 --out build/signoff/noeco
   make -k own-checks RESULTS=$PWD/build/flow/results/asap7/canary_ldpc/noeco \
     CHECKS=build/checks_noeco VIEWS=build/views_noeco

The sign-off run took 64 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL canary_ldpc (not signed off): 22 passed; failed: routing, lvs, record;
   open: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6
     - Clean rebuild (``clean_rebuild.rst``)
   * - routing
     - no short, no open; fails only because ``signoff/pending`` still had
       a row for it ("nothing fails under the pending row: remove the row")
     - 466 shorts
   * - lvs
     - clean; fails only on its leftover pending row, as routing does
     - 114 shorts, VDD to VSS among them
   * - drc
     - 265 markers, all M6.W.2 (max M6 width 640 nm), on the 136 windows
       checked; 81,213 markers in 15 rules that stock blocks break too are
       not judged
     - 367 markers in 12 rules around bank 0's mouth
   * - slack
     - setup -95.5 ps at SS (114 of 71,431 endpoints, TNS -1.602 ns), worst
       ``u_search.g_unit[3].u_unit.place_low[4]`` to ``name_value[25]``;
       hold -12.97 ps at FF (62 endpoints) and -3.8 ps at TT (2), both
       modes
     - setup -314 ps (1,875 endpoints), hold -12.8 ps at FF
   * - clocks
     - port skew passes (clk 40.3 ps at SS against 47.15 ps); clock slew
       72.2 ps at TT against 60 ps on 103 of 33,868 clock pins, worst
       ``u_candidate_file.replaceable[17]``
     - port skew 67.7 ps, clock slew 92 ps on 17 pins
   * - electrical
     - slew over 320 ps on 481 pins at SS (worst 396 ps, a lane's
       ``operand_magnitude[4]``), 93 at TT and 82 at FF, both modes
     - 319 pins at SS, worst 505 ps
   * - ir
     - passes: 1.41% on VDD, 1.47% on VSS (at most 3%)
     - 2.00% and 2.10%
   * - power
     - 140.1 mW at TT on the workload (the SRAMs' share an estimate)
     - 166.5 mW
   * - record
     - fails: cell area 21,466 um2, power 140.06 mW, setup -95.5 ps and wire
       length 1.2775 m differ from ``runs/signoff.csv`` (the clean rebuild's
       row), which this run did not rewrite
     - recorded

Every other check passed: lock, design, bench, size, placement, structure,
grid, coverage, crossings, macros, parasitics, corners, gatesim, power,
equiv, ir, exceptions, constrained, sdc, mutants, rtl and goals.

The M6.W.2 markers are 0.054 x 1.536 um, in pairs 3.6 um apart every
21.6 um in y, across the die: they sit under the M8 straps, where the power
grid stacks M5 to M8 through M6 and M7. pdngen laid 14 rows of cuts there and
an M6 pad 1.536 um tall, wider than the deck's 640 nm. ``pdn.tcl`` now caps
those stacks at five rows (commit ``dcbcdb9``), and a floorplan run of it
gives M6 pads of 0.49 to 0.51 um; no whole run has used it.

The 481 pins over the slew limit at SS had 214 ps or more at global route
(median 283 ps; one already over), and extraction raised their slew by 22%
at the median; 461 of them were over 240 ps at global route. The global
route's repair now works to a 25% slew margin (``GRT_SLEW_MARGIN``, same
commit), not yet run.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through all 16 chains
     - pass (33,836 flops, 458 to 2,226 a chain)
   * - Four-state reset, synthesized and routed netlists
     - pass, both
   * - Vt mix
     - pass, 0.0% SLVT
   * - Utilization
     - pass, 51.7% at the start
   * - Clock (extracted)
     - fail: clk insertion 512.9 ps at SS and 342.8 ps at FF (limit
       300 ps), setup skew 126.0 ps at SS and 81.0 ps at FF, hold skew
       103.6 ps at SS (limit 80 ps); pclk passes
   * - Floorplan and scan rules
     - fail on one rule: 33,836 of 33,868 scan flops on the chains. The 32
       left off are the ``fifo_enable`` register's copies that the tree
       stage adds beside the FIFO clock gates (``clock_prepare.tcl``): each
       copy takes the original's scan input and enable, so it shifts in
       step with it, but its output feeds only its gates and no chain.
       Every other rule passes
   * - Hand-off views
     - fail on the model arcs only: the timing models' earliest
       clock-to-output is later than the flat block's by up to 47.5 ps at
       SS, 32.4 ps at TT and 24.9 ps at FF (``dec_*`` and ``llr_ready``
       outputs), against 1 ps allowed; every other read-back passes

Trials after the sign-off run
-----------------------------

Two trials ran on copies of run 6's databases, each in a work folder of its
own, at 4 or 6 threads beside the sign-off run (not the flow's pinned
counts), to judge the fixes that the sign-off run called for.

Scan: the enable register's copies on the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_prepare.tcl`` now stitches the 32 ``fifo_enable`` copies into their
original's chain (chain 11), just ahead of the original, in order of x, and
writes the chain list again as ``4_scan_chains.txt``, which ``make
check-scan`` reads. The tree stage ran from run 6's placement (``do-cts`` at
4 threads). A first version hung each hop on the copies' own outputs, which
drive the FIFO gates' enables: after the tree stage's repair setup stayed at
-115.2 ps on a gate's enable (run 6's tree stage: +0.01 ps). With each hop
carried by a buffer of its own beside its driver (``SCAN_HOP_CELL``,
``BUFx2``), the stage ended as run 6's did: setup +0.01 ps, hold +4.66 ps
after 3,211 hold buffers. On that tree database the floorplan and scan
rules pass with 33,868 of 33,868 scan flops on the 16 chains (chain 11 now
2,257 long), and the shift simulation through all 16 chains passes on it
(``scan_check.py`` with ``4_scan_chains.txt``, 2,321 cycles, 9.4 min). No
route or sign-off run has used this tree yet.

Global route with the timing margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route and its repair ran from run 6's tree database (``do-grt`` at 6
threads) with ``GRT_SETUP_SLACK_MARGIN = 50`` and ``GRT_HOLD_SLACK_MARGIN =
20`` (the slew margin came later and was not in it). The main route gave
the same figures as run 6 (setup -39.97 ps, hold -4.80 ps before repair).
The slew repair inserted 333 buffers in 178 nets. The setup repair found
2,029 endpoints under the 50 ps margin and took 17.5 minutes; it ended at
+27.22 ps by the global routes' estimate (RSZ-0062: not every endpoint
reached the margin). The hold repair found 9,247 endpoints under the 20 ps
margin, against 288 buffers in all at 5 ps on run 6, and after 2,300 passes
it had added 2,571 buffers, and 3,221 after 2,960 passes (0.6% of area),
about one a pass, while the worst endpoint, one lane FIFO register's scan
input, stayed at +5.07 ps. It was stopped by hand at 3,000 passes (3,260
buffers) to free the machine for CI, so the margins' cost is not known in
full: at this rate the hold margin alone
would add several thousand buffers at global route, against 288 on run 6.
A whole run must judge ``GRT_HOLD_SLACK_MARGIN`` at global route before its
detailed route starts.
