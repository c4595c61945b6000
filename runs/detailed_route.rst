Detailed route of run B
=======================

This run took run B's global-route database (``routed_pass.rst``: layer
adjustment 0.10, no overflow, setup WNS -228 ps and hold WNS -22 ps with
global-route parasitics) into detailed routing, to reach a routed database,
a GDS and the whole sign-off run. It did not get there: the detailed router
worked through one hot spot for five iterations with little progress, and
the run was stopped in its sixth iteration. There is still no routed
database, no GDS and no whole sign-off run.

Runs
----

The stage was started from ``5_1_grt.odb`` of variant ``wide`` with the
flow's own make, with the routed ECO left out
(flow settings of commit ``291f7c4`` otherwise):

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     LANES=36 NUM_CORES=12 FLOW_VARIANT=wide POST_DETAIL_ROUTE_TCL= finish

A first start at 14 threads was killed by the kernel for want of memory in
the first iteration, at 80% of it and 47 GB:

.. code-block:: text

   Completing 80% with 54280 violations.
   elapsed time = 00:18:37, memory = 47250.85 (MB).
   Command terminated by signal 9

The machine has 48 GB and no swap. The second start, at 12 threads, had a
40 GB swap file added by hand (not part of the flow), and peaked at 47.8 GB
of resident memory with up to 15 GB swapped out.

Pin access took 6 min 38 s (75,030 groups). The iterations then ran:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed (min)
     - CPU (h:min)
   * - 0
     - 92,685
     - 28.6
     - 5:18
   * - 1
     - 31,600
     - 37.4
     - 6:32
   * - 2
     - 29,476
     - 27.2
     - 4:54
   * - 3
     - 14,046
     - 28.5
     - 4:03
   * - 4
     - 11,694
     - 21.1
     - 1:57
   * - 5
     - 10,846
     - 21.2
     - 1:45

At about 20 minutes an iteration and under 10% fewer violations each time,
the 24 iterations that the flow allows would have taken over six more hours
and left thousands of violations, so the run was stopped after iteration 5.
From iteration 4 the CPU time fell to about five of the twelve threads: the
workers of the hot spot ran on while the rest of the die was clean.

After iteration 2 the router's table of violations by layer read:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    718      0    517      0     63      0     30      0
   EOL                  0   1560      0    797      0    587      0    153      0     39      0     14
   Metal Spacing       61    685      0   2233      0    646      0    143      0    182      0     16
   Recheck             40   1047      0    720      0    104      0      3      0      0      0      0
   Short                0   2418    178   1494     30   1374     31    215      8    147      3      5
   eolKeepOut           0   6363      0   2632      0   3214      0    777      0    180      0     48

Where the violations lie
------------------------

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``) holds
10,846 markers: 4,900 end-of-line keep-outs, 2,951 shorts, 1,126 end-of-line
spacings, 1,047 metal spacings and 652 cut spacings, mostly on M2 (3,924), M3
(2,826) and M4 (2,313). Of them, 10,712 lie in x = 240 to 280 um,
y = 32 to 96 um. By 5 um bins (markers, lower-left corner of each bin):

.. code-block:: text

   y\x   240   245   250   255   260   265   270   275   280
    80     0     0    45    32     0     6    48     0     0
    70     1    96   212    23   387  1979  1313    51    14
    60     0    72   112   385   899  1101  1339  1098    13
    50     0     1    33    11   198   419   646   188     0
    40     0     0     0     0     0     2    15     0     0

That is the mouth of posterior bank 0's pin channel: the pair stands at
x = 207.79 to 241.04 um (MY, pins on its east edge) and 273.04 to 306.29 um
(R0, pins on its west edge), y = 79.54 to 126.34 um, and the channel between
them opens south into the band at y = 79.5 um. The pin nets of both macros
leave through it towards the shifter in the band below. Outside that area
134 markers were left. In the picture the markers (red, each drawn 1.2 um
larger than it is) sit over run B's global-route placement:

.. image:: detailed_route_markers.png
   :alt: Run B's global-route placement, macros dark grey, cells light grey, detailed-route markers after iteration 5 in red

The cells there are not unusually dense: 40 to 60% of the area in 5 um bins
at the mouth (x = 245 to 275 um, y = 50 to 80 um) after global placement
and after the tree, against 70 to 87% over the shifter at x = 270 to 300 um,
y = 30 to 55 um, where the router left almost nothing. The mouth is short of
tracks, not of room for cells: the macros' pin nets cross it on M2 to M4
while the cells placed in it take the same layers for their own pins and
wires. Global route at the platform's 0.25 adjustment had already shown
overflow here (107 of its 192 at bank 0); at 0.10 it showed none, which
hid the shortage from global route but not from the detailed router.

Trials at the hot spot
----------------------

Each trial was judged at global route, on the same netlist and floorplan as
run B, with the scripts in ``flow/trials/congestion`` (commands in their
headers), at seven threads.

**Density caps in the pin channels** (``cap_density.tcl`` with
``CAP=channels``, 30%). Partial placement blockages capped the cells at 30%
in a 16 um strip in front of every 64x256 macro's pin edge and in a
32 x 24 um mouth below or above it. Global placement kept them: at bank 0's
mouth the cells fell from 40 to 60% to 10 to 20% of the area. The detailed
placer then took the caps as hard blockages and stopped:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 3098 instances:
   [INFO DPL-0035]  u_core.posterior_read_data\[360\]$_DFF_P_

With the caps taken off after global placement (``place_checks.tcl`` now does
so for any cap), the placement legalized. Global route without the clock
nets, ten iterations at the platform's 0.25 (``grt_noclock.tcl``), compared
with run B's placement:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow after 10 iterations
     - Wire length (um)
     - Routed nets
   * - Run B
     - 254
     - 1,460,968
     - 116,570
   * - Caps on every channel and mouth, 30%
     - 436
     - 1,651,093
     - 119,391
   * - Cap on bank 0's mouth alone, 30% (``CAP=mouth``)
     - 84
     - 1,514,335
     - 117,794

The flops that the channel caps pushed out of the channels are the macros'
own data registers (``posterior_read_data``, ``macro_write_data``): away from
the pins their nets grew by 13%, and the overflow rose. Those caps were
dropped. A cap on bank 0's mouth alone (x = 225 to 289 um, y = 55.5 to
79.5 um), with the channels left free, cut the overflow to a third for 3.7%
more wire: on M2 to M4 from 84 to 19, on M6 from 157 to 61, and in
x = 240 to 320 um from 109 tiles to 55. The mouth-capped placement was then carried through the tree (flow
settings of commit ``61986f7``, six threads) and routed globally at the platform's
0.25 with ``grt_adjust.tcl``, beside run B's trial at the same figure
(``routed_pass.rst``). Overflow is the sum over the router's congestion
reports:

.. list-table::
   :header-rows: 1

   * - Clock-tree database
     - Iteration 5
     - Iteration 10
     - After 15
     - In x = 240 to 320 um, after 15
   * - Run B
     - 1,386
     - 410
     - 221
     - 121
   * - Bank 0's mouth capped at 30%
     - 1,045
     - 233
     - 60
     - 46

The router's own final total was 68 (192 for run B), 38 of it on M6 and 24 on
M2 to M5, for 1,724,796 um of wire. After the tree's repairs the capped
placement read setup WNS -131 ps and hold WNS -5.4 ps with placement
parasitics, with 8,102 hold cells (run B: -123 ps, +4.5 ps, 7,119). The cap
helps but does not clear bank 0 at 0.25; it was not routed in detail.

**More tracks held back at the mouth** (``grt_region.tcl``). Global route of
run B's clock-tree database at the stage's 0.10, with 40% of M2 to M4
held back in x = 236 to 292 um, y = 46 to 84 um:

.. list-table::
   :header-rows: 1

   * - Adjustment at the mouth (M2 to M4)
     - Overflow at iteration 5
     - At iteration 10
     - Final
     - Wire length (um)
   * - 0.10 (as elsewhere)
     - 170
     - 26
     - 0 after 12
     - 1,512,584
   * - 0.40
     - 855
     - 190
     - 27 after 15
     - 1,599,866
   * - 0.30
     - 
     - 
     - 15 after 15
     - 1,588,187

(For 0.30 the iteration figures were not read.) Held-back tracks pushed
the wires round the mouth: wire length grew by 5 to 6%, and M5 took 40% more
demand. Neither figure cleared the overflow. At 0.30 the last 15 lay on
M3, M5, M6 and M7 along x = 277.6 um over posterior bank 0's east macro
(y = 91 to 117 um), where its pin nets cross it above M4, and at that
macro's south-west corner (x = 272.5 to 273.6 um, y = 79.2 to 79.8 um):

.. code-block:: text

   272.4600 79.2300 capacity:22 usage:24 overflow:2
   277.5900 94.6200 capacity:3 usage:5 overflow:2

So the router finds no way round the mouth that the tracks there can take:
the pin traffic of bank 0 itself has to fall, or the cells in its mouth.

Bank 0's floorplan
------------------

A later session tried bank 0's floorplan itself, with three settings of
``flow/scripts/macro_placement.tcl`` (``BANK0_EAST_FACING``,
``BANK0_CHANNEL``, ``BANK0_MOUTH_DENSITY``; their defaults give run B's
floorplan). Each trial ran from run B's synthesis through floorplan and
placement at three threads, beside the capped detailed route of
``routed_first_pass.rst``, and was routed globally without the clock nets
at the platform's 0.25 (``grt_noclock.tcl``), as above. For the 48 um
channel with the cap, for example:

.. code-block:: sh

   O="make -C $FLOW_HOME -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=$PWD/build/flow LANES=36 NUM_CORES=3 FLOW_VARIANT=b0w48c \
     BANK0_EAST_FACING=west BANK0_CHANNEL=48 BANK0_MOUTH_DENSITY=30"
   $O do-floorplan && $O do-place
   $O run RUN_SCRIPT=$PWD/flow/trials/congestion/grt_noclock.tcl PROBE_DIR=OUT \
     RUN_LOG_NAME_STEM=grt_noclock
   $O do-cts
   $O run RUN_SCRIPT=$PWD/flow/trials/congestion/grt_adjust.tcl PROBE_ADJUST=0.25 \
     PROBE_DIR=OUT RUN_LOG_NAME_STEM=grt_adjust25


.. list-table::
   :header-rows: 1

   * - Bank 0 floorplan
     - Overflow after 10 iterations
     - M2 to M4
     - M6
     - Wire length (um)
   * - Run B: pins facing one 32 um channel, no cap
     - 254
     - 84
     - 157
     - 1,460,968
   * - Mouth capped at 30% (trial above)
     - 84
     - 19
     - 61
     - 1,514,335
   * - East macro facing east, no cap
     - 225
     - 63
     - 156
     - 1,496,702
   * - East macro facing east, mouth capped at 30%
     - 429
     - 148
     - 266
     - 1,472,145
   * - 48 um channel, mouth capped at 30%
     - 58
     - 13
     - 41
     - 1,522,025
   * - 64 um channel, mouth capped at 30%
     - 422
     - 153
     - 269
     - 1,547,082

Turning the east macro moved the hot spot to its new pin edge: 115 of the
155 overflowing tiles lay in x = 300 to 340 um, where its pin nets turn
back west to the shifter, mostly on M6. A 64 um channel pushed the western
macros 16 um further west and the overflow to x = 140 to 180 um (298 of 331
tiles), between the channel macros and saved-best. The 48 um channel with
the cap spread its 58 over the die, none of it piled at bank 0. It was
carried through the tree at three threads (flow settings of commit ``6739249`` with the
three settings added) and routed globally with the clock at
0.25 (``grt_adjust.tcl``), beside the 32 um capped tree above:

.. list-table::
   :header-rows: 1

   * - Clock-tree database
     - Router's final overflow
     - Sum of the report
     - In x = 240 to 320 um
     - Setup WNS / hold WNS after the tree (ps)
   * - 32 um channel, mouth capped at 30%
     - 68
     - 60
     - 46
     - -131 / -5.4
   * - 48 um channel, mouth capped at 30%
     - 124
     - 109
     - 31
     - -121 / +3.3

The wider channel took bank 0's share down from 46 to 31 but left more
elsewhere, at x = 300 to 340 um, y = 20 to 80 um (the shifter and bank 1's
west macro) and at x = 140 to 200 um. Neither floorplan clears bank 0 at
0.25, and the difference between them is within what two placements of the
same floorplan differ by at this size; neither was routed in detail.

Diagnosis and next changes
--------------------------

The block routes in detail everywhere but at one place: the mouth of
posterior bank 0's pin channel and the south-west corner of its east macro,
where the pin nets of both macros turn into the band towards the shifter.
The global route's 0.10 adjustment hid the shortage there; the platform's
0.25 had shown it. Holding tracks back at global route does not remove it,
and thinning the cells in every channel made it worse. Thinning the cells in
bank 0's mouth alone took two thirds of the no-clock overflow off but not
all of it. The next changes are to the floorplan, judged at global route
before any further detailed route:

* lower bank 0's pin traffic through one mouth, by turning its east macro to
  face east so that the pair uses two channels, or by widening its channel
  (not tried);
* keep the 30% cap on bank 0's mouth, which took two thirds of the overflow
  off in the trial above, as a flow setting;
* accept a floorplan only when global route at the platform's 0.25 leaves no
  overflow at bank 0, on the placement (``grt_noclock.tcl``) and on the
  clock-tree database.

At 128,000 cells the detailed route needs the machine's whole 48 GB at 12
threads and about 25 minutes an iteration, so the next one needs swap or
fewer threads, and a session of its own. Whether fewer threads lower the peak
was not tried. The routed ECO stays off (``ROUTE_ECO``) while setup misses by
over 200 ps.

Not run
-------

This run wrote no routed database, so fill, GDS, extraction and the
whole sign-off run were not run on it. The same detailed route, capped after
iteration 4, was taken to GDS and through ``make signoff`` in the first
routed pass (``routed_first_pass.rst``). The run's DRT log and reports stay
in the build folder; only the figures above are kept here.
