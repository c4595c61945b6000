First routed pass and whole sign-off run
=======================================

This run took run B (``routed_pass.rst``) from its global-route database
through a capped detailed route, fill cells and GDS, and then through
``make signoff``: the whole sign-off run in both modes at SS, TT and FF, with
DRC and LVS, and the project's own sign-off scripts. It is the first pass of
the block to reach a GDS. It is dirty, as planned: the router was stopped
after five iterations with its violations left in, so that every remaining
miss is known and listed.

Runs
----

Synthesis, floorplan, placement, clock tree and global route are run B's,
built with the flow settings of commit ``3afc60d`` and, for global route,
``18b5f1f`` (``routed_pass.rst``). Since then the flow's inputs changed in
three places, none of which acts on run B: ``place_checks.tcl`` takes
density caps off after global placement (run B has none), the routed ECO
is held behind ``ROUTE_ECO`` (off), and the detailed route is capped
(below). Thread counts: placement and the tree at six, global route at 14,
detailed route and the finishing stages at 12.

The detailed route, fill cells, finishing and GDS ran on variant ``wide``
with the flow settings of commit ``0257a30`` (the cap's comment was corrected
in ``51e5093``; the settings are the same):

.. code-block:: sh

   O="make -C $FLOW_HOME -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=$PWD/build/flow LANES=36 NUM_CORES=12 FLOW_VARIANT=wide"
   $O do-5_2_route
   $O do-5_3_fillcell do-5_route do-5_route.sdc
   $O do-finish
   $O do-gds

The results were then copied to the default variant with stage stamps of
commit ``51e5093`` (``scripts/flow_stamp.py``), so that ``make signoff``
found every stage current and went on to the sign-off run:

.. code-block:: sh

   make signoff CORES=10 SIGNOFF="signoff run signoff/canary_ldpc.toml -j 10 --record"

Times: pin access 6.9 min; detailed route 2 h 14 min for five iterations at
12 threads (2 h 23 min for the stage), peaking at 48.5 GB with the hand-made
swap file; fill cells 22 s; final report 12 min; GDS merge 24 s; the sign-off
run 49 min at ten jobs, and the project's own scripts 17 min.

Detailed route
--------------

``DETAILED_ROUTE_END_ITERATION = 4`` stops the router after its iteration 4
(it counts from 0). The iterations repeated run B's first detailed route
exactly (``detailed_route.rst``), to the violation:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed (min)
   * - 0
     - 92,685
     - 31.2
   * - 1
     - 31,600
     - 34.5
   * - 2
     - 29,476
     - 24.4
   * - 3
     - 14,046
     - 23.6
   * - 4
     - 11,694
     - 20.2

The router's table after iteration 4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    383      0    227      0     51      0     24      0
   EOL                  0    508      0    373      0    242      0     74      0     26      0     11
   Metal Spacing       14    322      0    509      0    167      0     88      0     44      0     12
   Recheck              0     20      0     11      0      0      0      0      0      0      0      0
   Short                0   1423    102    806     16    635     17    151      4     99      4      6
   eolKeepOut           0   2016      0   1238      0   1469      0    441      0    127      0     33

Of the 11,694 markers in ``5_route_drc.rpt``, 11,400 lie in x = 240 to
280 um, y = 32 to 96 um: the mouth of posterior bank 0's pin channel, as in
run B's first detailed route. The antenna check after detailed route found
none:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The antenna rounds after detailed route were skipped
(``SKIP_ANTENNA_REPAIR_POST_DRT = 1``) and were not needed on this database.
The fill-cell step placed 172,616 filler and decap cells. The platform gives
no metal fill (no ``FILL_CONFIG``), so the fill stage copies the database.

The routed block, with the router's markers (white crosses) at bank 0's
mouth:

.. image:: routed_first_pass.png
   :alt: The routed block: ten SRAM macros in two rows, routing over the cells, and a cluster of detailed-route markers at the mouth of posterior bank 0's channel

The flow's final report (placement parasitics of the routed database
extracted by the flow, SS) read 310,717 instances: 10 macros, 172,616 fill
cells, 7,695 taps, 33,836 flops, 19,049 repair buffers, 4,001 clock buffers
and 373 clock gates; and its own static drop, fed over every M9 strap,
2.85% on VDD and 3.36% on VSS at 220 mW.

Sign-off
--------

The sign-off command's verdict (``build/signoff/full/report.json``):

.. code-block:: text

   SIGNOFF FAIL canary_ldpc (not signed off): 21 passed; failed: drc, lvs, slack,
   clocks, electrical; open: routing, goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Passed: lock, design, bench, size, placement, structure, grid, coverage,
equiv, crossings, macros, parasitics, corners, gatesim, power, mutants, ir,
exceptions, constrained, sdc and rtl. The routing and goals items stand in
``signoff/pending``, and so do the five failed checks, each with its figures.
The tool's own lines for each class of violation follow.

**Setup** (extracted, SS, function mode; shift mode passed setup):

.. code-block:: text

   fail setup/func/SS: -0.25238 ns (at least 0),
     u_core.select_slice[4].posterior[0]$_DFF_P_/QN to
     u_core.u_datapath.u_shifter.coarse_data[374]$_DFF_P_/D;
     1299 of 69987 endpoints miss, by 59.16 ns in all

The worst path launches from a register whose clock arrives at 0.79 ns
through the ungated tree, with four of the tree's delay buffers
(``delaybuf_120_clk`` to ``delaybuf_123_clk``), and is captured behind the
shifter's clock gate ``u_coarse_gate.gate_region5``. Its data path alone
takes 0.97 ns, more than the period, through three placement buffers, a
``BUFx24`` wire buffer, a rebuffer and an ``AO22x1`` whose delay is 0.27 ns. Run B read
-228 ps here with global-route parasitics, so extraction cost 24 ps.

**Hold** (FF, both modes):

.. code-block:: text

   fail hold/func/FF: -0.019902 ns (at least 0),
     u_core.u_posterior0.u_high.write_data_q[37]$_DFF_P_/QN to
     u_core.u_posterior0.u_high.u_macro/wd_in[37];
     78 of 69809 endpoints miss, by 0.3172 ns in all

The misses are the write data of posterior bank 0 into its macro, whose
inputs need hold time at every corner; the repair at global route had left
-22 ps there.

**Slew and capacitance** (capacitance and fanout passed):

.. code-block:: text

   fail slew/func/SS: 457 pins over; worst
     u_core.u_posterior0.u_low.macro_write_data[251]$_DFF_P_/D 0.6842 ns
     (at most 0.32), place19551/A 0.6237 ns (at most 0.32)
   fail slew/func/TT: 122 pins over
   fail slew/func/FF: 100 pins over

The shift mode read the same. The worst pins are bank 0's write-data flops
beside the mouth, whose wires the router detoured.

**Clocks:**

.. code-block:: text

   fail port_skew/func/SS/clk: 0.049614 ns (at most 0.04715),
     u_core.u_datapath.new_state[532]$_SDFF_PP0_/CLK at 0.6249, mean 0.6745;
     2 of 356 port registers over
   fail slew/func/TT: 230.29 ps (at most 60),
     u_core.u_datapath.u_lanes.group[0].lane[0].u_lane.slot[1].sign$_DFF_P_/CLK;
     134 of 33836 pins over

The slow clock pins hang on leaf nets of the lanes' writeback clock gates.
The pin above is one of 36 flops behind group 0's slot-1 writeback gate
(``u_lanes.group[0].slot[1].u_writeback_gate.gate``, at x = 372 um), which
lie from x = 258 to 485 um: the lanes' sign flops stand at the east end,
beside the edge-sign SRAMs, and the rest near x = 327 um. The tree's leaf
buffer (``clkbuf_2_3__f_..._writeback_clock[1]``) at x = 324.9 um drives
two near sinks and four sign flops at x = 484 to 485 um, so one leaf wire
runs 160 um. The project's split of large clock gates by region
(``CLOCK_GATE_REGION``) takes only gates of over 128 flops, so this one was
not split. The clock arrives
at the registers at 0.67 ns on average at SS (0.41 ns at FF).

**DRC** (the kit's deck on 136 of the die's 676 windows):

.. code-block:: text

   fail rule/M4.S.2: 354 of 'Min. horizontal spacing between M4 : 40nm'
     at (273.77, 69.18) in canary_ldpc ...
   fail rule/M6.W.2: 272 of 'Max. vertical width of M6 : 640nm'
     at (267.06, 70.96) in canary_ldpc ...
   note: 81500 markers lie in 19 rules that stock blocks break too, and are not judged

1,181 markers in 17 rules: 925 in x = 240 to 290 um, y = 40 to 90 um (bank
0's mouth) and 256 spread along the band, where the router left shorts and
spacing misses against the grid's straps. The GDS holds every wire, via and
cell of the database.

**Routing** (the technology LEF's rules on the database):

.. code-block:: text

   fail shorts: 2925 shorts: net22394 to net22653 on M2 at 244.863 64.035 um, ...
   pass opens: 0 of 130562 signal nets open

with 5,337 end-of-line keep-outs, 1,234 end-of-line spacings, 1,156 metal
spacings, 685 cut spacings and 143 cut shorts among its rule items (11,710
router violations in all). No net is open and none is above M7.

**Antenna**: the sign-off command reads no antenna rules for ASAP7 (``N/A
antenna: the kit has no antenna rules``); the flow's ``check_antennas``
found 0 net and 0 pin violations after detailed route.

**IR drop** (static, at the workload's power, fed over the 24 M9 pin shapes
of each supply):

.. code-block:: text

   pass drop/VDD: 1.9824 % (at most 3), 13.9 mV at clkload99 (271.026, 126.09)
   pass drop/VSS: 2.3384 % (at most 3), 16.4 mV at clkbuf_leaf_70_clk_regs (271.026, 126.36)

**Power** (the sustained workload, TT, function mode): 164.1 mW, of which
60.8 mW in the macros (an estimate, from their Liberty views and the
specification's 3 mW per SRAM), 40.3 mW in the clock network and 1.3 mW
leakage; 100% of 487,026 pins annotated from the bench's activity.

**LVS** (the GDS's metal and vias traced to the cells' pins; the kit has no
LVS deck):

.. code-block:: text

   fail shorts: 105 shorts: VDD to VSS to _001196_ to _001205_,
     net22912 to net23568, _006596_ to net22901 to net22915, ...
   pass opens: 0 of 130564 nets open
   pass ports: 0 of 447 ports lack their label on their pin

**Goals** (locked at the 72-lane bounds; pending): iteration 772 cycles
against 420, recovery 50,405 against 30,000.

The run wrote its figures to ``runs/signoff.csv`` (``--record``): setup
slack -0.252 ns, hold slack -0.020 ns, 164.08 mW, 1,265,169 um of wire,
23,271 um2 of cells in a 63,312 um2 core, 112,877 synthesized cells.

The project's own sign-off scripts ran after it, from the same
``make signoff``, on ``6_final.odb`` and the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift (``scan_check.py``)
     - pass: 33,836 flops in 16 chains of 458 to 2,226, every chain shifted
       through in 2,290 cycles (451 s)
   * - Four-state reset (``reset_check.py``), synthesized and routed
     - pass on both: no control output unknown after reset
   * - Vt mix (``vt_check.py``)
     - pass: 0% SLVT, 5.4% LVT, 94.6% RVT of 130,396 cells
   * - Utilization (``utilization_check.py``)
     - pass: 51.7% at the start; 61.0% in the routed database (reported only)
   * - Floorplan and scan rules (``check_floorplan.py``)
     - pass: outline, macros, keep-outs, pin edges, 16 chains each on one
       clock, layers M1 to M7
   * - Clock skew and insertion (``clock_check.py``)
     - fail: 8 figures over their limits

The clock check's own lines at SS, extracted:

.. code-block:: text

   clock check: slow clk: port drives 1 pins, 33388 register clock pins, latency 552.3 to 824.2 ps, spread 271.9 ps
   FAIL: slow clk insertion 824.2 ps, limit 300 ps
   FAIL: slow clk setup skew 302.6 ps (source 796.6, target -474.1, CRPR -19.9, report_clock_skew gives 332.5 with the uncertainty), limit 80 ps
   FAIL: slow clk hold skew 134.7 ps (source 623.8, target -818.9, CRPR -60.4, report_clock_skew gives -265.5 with the uncertainty), limit 80 ps
   FAIL: slow pclk setup skew 155.5 ps (source 284.3, target -128.8, CRPR 0.0, report_clock_skew gives 305.4 with the uncertainty), limit 80 ps

At FF: clk insertion 517.7 ps, setup skew 189.5 ps, hold skew 112.4 ps,
pclk setup skew 82.5 ps. Run B's tree before routing read 783, 264 and
149 ps at SS with placement parasitics.

``make signoff`` ended with exit 2 and "failures above; misses must stand in
signoff/pending": every check ran, and each failure has its row there.

Diagnosis and next changes
--------------------------

The first routed pass shows four causes behind the misses.

* **Bank 0's mouth** (routing, DRC, LVS, most of the slew misses, bank 0's
  hold misses). The detailed router's violations, the deck's markers and the
  shorts sit where both macros of posterior bank 0 send their pin nets
  through one channel mouth into the band. The detailed route is capped,
  and more iterations would not clear it: run B's uncapped route had fallen
  only to 10,846 after iteration 5 (``detailed_route.rst``). The fix is in
  the floorplan. Of the trials so far (``detailed_route.rst``, Bank 0's
  floorplan), a 30% density cap on the mouth, with the 32 um or a 48 um
  channel, took the no-clock global-route overflow at the platform's 0.25
  from 254 to 84 or 58. Neither cleared bank 0 after the tree. The next run
  takes one of them through a full detailed route, and is accepted only
  with no overflow at bank 0 at 0.25.
* **Clock tree** (setup, port skew, clock slew). The worst setup path loses
  its margin to the tree: launched from the ungated tree behind four delay
  buffers and captured behind a gated branch. The lanes' writeback clock
  gates have flops on both sides of the band's east half (x = 258 to
  485 um for group 0's slot 1), and the tree ran a 160 um leaf wire to
  them. The clock check of the project
  (below) gives the same picture. The planned fixes are a split by region for
  every gate whose flops spread wide, not only those of over 128 flops,
  and balancing of gated against ungated branches.
* **Logic depth** (setup). The worst data path alone is 0.97 ns, longer
  than the period, through repeaters across the band from a posterior
  select register to the shifter. 1,299 endpoints miss, by 59 ns in all.
  Register retiming in the select path is an RTL change and needs this
  report as its reason after the freeze.
* **Cell count**. About 130,000 placed cells against the plan's 50,000 make
  the detailed route take 48 GB and two hours for five iterations, and
  crowd the band. The synthesis passes the sign-off command's size check
  (105,011 cells with buffers and ties aside, at most 150,000); the routed
  block adds 19,049 repair buffers and 5,918 clock buffers and inverters
  to it.

A routed ECO (``ROUTE_ECO``) is not worth running on this database: its
repair would be routed again through the same mouth.

Clock gates split by spread (trial after the run)
------------------------------------------------

To test the clock-slew diagnosis, the tree stage was run again on run B's
placement at six threads, with every clock gate split by region whose flops
spread over more than 80 um in x (``CLOCK_GATE_SPREAD``, now on in the
flow), and the project's clock check was run on its ``4_cts.odb``
(placement parasitics). The run was not routed.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gates after the split
     - Clock nets spanning over 100 um
     - Setup / hold WNS after the tree (ps)
     - Hold cells
     - SS insertion, setup skew, hold skew (ps)
   * - Run B (gates of over 128 flops split)
     - 373
     - 41, the longest the lanes' writeback leaves (up to 202 um)
     - -123 / +4.5
     - 7,119
     - 783, 264, 149
   * - Split also by spread over 80 um
     - 431
     - 18, none a writeback leaf; the longest are the main tree's
       delay and leaf nets (up to 204 um)
     - -125 / +1.9
     - 7,102
     - 823, 282, 120

The split takes the long writeback leaves away, which should clear most of
the clock-slew miss once routed; that is not yet measured. It does not touch
the skew between gated and ungated branches, which sets the insertion and
skew misses.

Not checked
-----------

* The detailed route was capped after five iterations: this is not the
  router's best result on this floorplan.
* The antenna rounds after detailed route were skipped; the sign-off
  command has no antenna rules for ASAP7, so antenna is known only from the
  flow's ``check_antennas``.
* The DRC deck ran on 136 of the die's 676 windows, as the sign-off command
  samples them; other windows were not checked in this run (``--seed`` draws
  others).
* The kit has no LVS deck: LVS traced metal and vias to the cells' pins and
  extracted no device. The SRAMs are black boxes with their LEF pins.
* SRAM timing and power are estimates from typical-only views.
* No routed ECO ran.
