Routed pass of the frozen RTL
=============================

These runs took the frozen RTL (commit ``08ccbc2``) from synthesis through
the clock tree and routing, on two floorplans, to find what stands between
the block and a routed, signed-off database. The first pass's record
(``first_full_pass.rst``) had left three causes: the scan hops between
differently gated branches, which took 27,395 hold cells; the clock tree's
skew and insertion delay; and the posterior bank channels, where global
route overflowed.

Both runs share the synthesis of the frozen RTL: 112,887 cells, 33,843 flops,
17,613 um2 of cells and 15,106 um2 of macros in the fixed 514.08 x 128.52 um
outline. Each ran on its own flow variant at a pinned thread count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Variant, threads
     - Changes against the first pass
   * - A
     - ``ac2fc44``
     - ``base``, 8
     - chains stitched by clock gate in 20 um windows; setup repair of the
       worst fifth after the tree
   * - B
     - ``3afc60d``
     - ``wide``, 6
     - as A, with 32 um pin channels for the 64x256 pairs, clock gates of
       more than 128 flops split by region, a 5 ps hold margin, the worst
       twentieth repaired after the tree, and the clock nets' non-default
       rules taken off before global route

Run A was started with ``make place CORES=8`` and ``make finish CORES=8``.
Run B was started from the same synthesis with the flow's own make:

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     LANES=36 NUM_CORES=6 FLOW_VARIANT=wide MACRO_CHANNEL_WIDE=32 place
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     LANES=36 NUM_CORES=6 FLOW_VARIANT=wide finish

Scan chains
-----------

Stitching by clock gate within each 20 um window left 3,606 hops between
clock branches in run A and 3,703 in run B, against 19,600 in the chains of
the previous placement of the same netlist (commit ``11724a9``), ordered by
position alone. Each chain still runs east and
back west along its band, and the floorplan and scan rules pass on run B's
placement (``FLOORPLAN PASS``: 16 chains, none mixing clocks, none ending on a
synchronizer's first stage).

Clock tree
----------

Each FIFO gate of a lane group clocks 1,856 flops spread over about 390 um,
and the tree below it set the clock's depth. Run B splits every gate of more
than 128 flops into one copy per region of 40 um by half the core height
(172 copies). The figures below are the flow's own, after the tree, at SS
with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Run A
     - Run B
   * - Clock gates
     - 188
     - 201
     - 373
   * - clk setup skew (``report_clock_skew``, ps)
     - 481
     - 499
     - 294
   * - Setup WNS before repair (ps)
     - -865
     - -283
     - -1,165
   * - Setup WNS after setup repair (ps)
     - not repaired
     - -72 (2,100 failing, worst 420 taken, 1,943 s)
     - -18 (1,320 failing, worst 66 taken, 608 s)
   * - Hold endpoints to repair
     - 28,710
     - 21,076
     - 5,247
   * - Hold cells added
     - 27,395 (+7.2% area)
     - 21,619 (+5.9%)
     - 7,119 (+1.9%)
   * - Hold WNS after repair (ps)
     - -104
     - -98
     - +4.5
   * - Setup WNS after hold repair (ps)
     - -492
     - -266
     - -123

Run A kept the 20 ps hold margin. A scan hop from ``QN`` to the next ``SI``
has about 15 ps of hold slack at FF with no skew at all, so that margin sends
nearly every hop to repair whatever its skew; run B's 5 ps margin took a
quarter of the endpoints. In both runs the hold repair, which may break setup,
cost 100 to 200 ps of setup on the paths between gated branches.

Run B's setup before repair was worse because the split gates' enables now
reach every region: one flop (``u_core.u_datapath.fifo_enable``) drives the
enables of the 9 FIFO gates and their copies across the band. The repair
after the tree closed those paths to -18 ps.

The project's clock check (``scripts/clock_check.py`` on ``4_cts.odb``,
placement parasitics) reads the trees against the derived limits of 300 ps
insertion and 80 ps skew:

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - First pass
     - Run B
   * - clk insertion
     - 964
     - 783
   * - clk setup skew
     - 481
     - 264
   * - clk hold skew
     - 139
     - 149
   * - pclk setup skew
     - 171
     - 158

Both still miss. Run B's registers are clocked 547 to 783 ps after the clock
pin at SS, so even the earliest lies over the 300 ps limit, for a tree that
crosses 514 um from the west edge. The spread of 236 ps lies
between gated and free branches. The other own checks pass on the same database: scan
shift through all 16 chains (569 s in Icarus), the four-state reset
simulation, the Vt mix (0% SLVT, 5.5% LVT of 127,734 cells) and the starting
utilization (51.7%).

The sign-off command's netlist checks pass on run B's clock-tree database,
with the split gates:

.. code-block:: text

   signoff run signoff/canary_ldpc.toml -D variant=wide -D stage=4_cts --only equiv,structure,crossings -j 3
   PASS  structure    7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  crossings    8 of 8 items passed, 112 s

   signoff run signoff/canary_ldpc.toml -D variant=wide -D stage=4_cts \
     --only gatesim,size,rtl,placement,macros,grid -j 10
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  macros       11 of 11 items passed, 102 s
   PASS  gatesim      22 of 22 items passed, 627 s
   PASS  rtl          6 of 6 items passed, 1701 s

Global route
------------

Before the runs, global routes of both placements without their clock nets
(ten iterations, ``-skip_large_fanout_nets 200``) located the overflow:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow at iteration 5
     - At iteration 10
     - Where
   * - 20 um channels (run A)
     - 1,527
     - 338
     - 1,153 of the 1,527 at x = 260 to 300 um, y = 60 to 126 um
   * - 32 um channels (run B)
     - 1,100
     - 254
     - 503 at x = 260 to 300 um, y = 60 to 100 um

The hot spot is posterior bank 0's pin channel and its mouth into the band,
where about 1,550 macro pins escape. Widening the channel roughly halved the
overflow there but did not remove it.

With the tree, the hold cells and the clock nets, global route overflowed in
both runs (``congestion-N.rpt`` of each variant):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run A
     - Run B
   * - 5
     - 2,113
     - 1,380
   * - 10
     - 710
     - 468
   * - 15
     - 496
     - 234
   * - 20
     - 476
     - 174
   * - 25
     - 211
     - 182

After 30 iterations the router took the non-default rule off a clock net
and began its 30 iterations again:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core.u_channel1.u_read_gate.gate_region1_clock
   [INFO GRT-0102] Start extra iteration 1/30

Run B was in its third such round and run A in its second when both were
stopped, after about 95 minutes of routing iterations. Run A ends there. The
flow now takes the tree's non-default rules off all 764 clock nets before
global route (``route_prepare.tcl``) and stops the congestion iterations at
15, where run B's overflow had nearly settled. Run B's global route was
started again from its clock-tree database with these settings, at 14
threads, with the ECO stage left out to save time:

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     LANES=36 NUM_CORES=14 FLOW_VARIANT=wide POST_DETAIL_ROUTE_TCL= finish

It reached 1,386 of overflow at iteration 5, 410 at 10 and 221 at
15, and ended with 192 (``GRT-0115``) after 21 minutes. The flow's
incremental route after power recovery then stopped the stage on that
overflow:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 121 GRT-0116

The main route allows overflow but the incremental ones do not. A third
start passed ``-allow_congestion`` to every incremental route from the
preparation hook. It got past that route, with the same 192 of overflow, and
then stopped on the parasitics estimate that follows:

.. code-block:: text

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   Error: global_route.tcl, 121 EST-0005

That change was taken back, so the flow's global route stage still stops
while overflow remains, and no run has reached detailed routing. Of the last
192, 107 lie at posterior bank 0 (x = 240 to 320 um) and 72 around
saved-best and the channel macro above it (x = 160 to 200 um).

In the picture the remaining overflow (red, from the router's last
congestion report) lies along the pin edges of saved-best and the channel
macro above it, and of posterior bank 0's east macro, over the clock-tree
placement of run B:

.. image:: routed_pass_grt.png
   :alt: Run B after the clock tree, macros dark grey, cells light grey, overflowing tiles red

Layer adjustment
----------------

The platform reserves 25% of every routing layer's tracks at global route.
Global routes of run B's clock-tree database, with the clock nets'
non-default rules off, were tried at lower figures (15 iterations each,
three threads; the script is now ``flow/trials/congestion/grt_adjust.tcl``):

.. list-table::
   :header-rows: 1

   * - Adjustment on M2 to M7
     - Overflow at iteration 5
     - At iteration 10
     - Final
   * - 0.25 (platform)
     - 1,386
     - 410
     - 192 after 15
   * - 0.15
     - 398
     - 54
     - 0 after 14
   * - 0.10
     - 170
     - 26
     - 0 after 12

The global route stage now sets 0.10 in its preparation hook, so that the
placer keeps the platform's figure. 0.15 also ended without overflow, two
iterations later, and leaves the detailed router more of its reserve if 0.10
proves too tight. Whether the detailed router closes the
tracks that this takes from the reserve is not known yet.

The global route stage of run B was then run again at 0.10 (commit
``18b5f1f``), alone:

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     LANES=36 NUM_CORES=14 FLOW_VARIANT=wide do-5_1_grt

The route ended without overflow after 12 iterations (458 s), and the flow's
incremental route after it passed. With global-route parasitics the timing
read:

.. code-block:: text

   Total          9627692       2146243           22.29%             0 /  0 /  0
   worst slack max -368.84
   worst slack min -85.00
   [INFO RSZ-0038] Inserted 198 buffers in 133 nets.
   [INFO RSZ-0046] Found 1435 endpoints with hold violations.

Setup is 246 ps worse than with placement parasitics after the tree's
repairs (-123 ps). The project's repair at global route then buffered the
slew misses and repaired hold with 2,464 cells (+0.5% area, 1,837 s), and the
incremental route after it added no overflow. The stage wrote
``5_1_grt.odb`` after 51 minutes at 14 threads:

.. code-block:: text

   [INFO RSZ-0032] Inserted 2464 hold buffers.
   worst slack max -227.65
   worst slack min -22.12

Hold was met within the 5 ps margin before the incremental route, and the
route's new wires left -22 ps at the fast corner.

Diagnosis and next changes
--------------------------

The scan stitch by clock gate, the split clock gates and the lower hold
margin answered the first pass's hold and clock-tree findings: a quarter of
the hold cells and a setup skew of 264 ps instead of 481. Global route
overflowed at the macros' pin edges at the platform's layer adjustment, and
the flow's own incremental route then stopped the stage, so no run has been
routed in detail. At a 0.10 adjustment the global route is clean. The next
changes are:

* run detailed routing at 0.10, and go back to 0.15 if the router cannot
  close the tracks taken from its reserve;
* run the routed ECO stage, which is to answer the setup loss between the
  placement estimate and the routed wires, and the hold repair's cost on
  paths between gated branches;
* run finishing and the whole sign-off run, and list every miss;
* look at the 300 ps spread of the clock tree between gated and free
  branches, which the derived limits put at 80 ps.

The detailed route that followed, and the trials at the hot spot that it
found, are recorded in ``detailed_route.rst``.

A trial with soft blockages over the three pin channels and a half-density
strip along saved-best's pin edge stopped in detailed placement
(``DPL-0033``, 226 cells outside the rows) and was not pursued.

Not checked
-----------

Detailed routing, the ECO stage, fill, GDS, extraction and every sign-off
check that reads them (routing, antenna, drc, lvs, parasitics, slack,
clocks, electrical, power and IR drop) were not run on either floorplan. Run
A was stopped in global route, so its own checks and netlist checks were not
run. The SRAM timing views are typical only, so every figure through a macro
is an estimate.
