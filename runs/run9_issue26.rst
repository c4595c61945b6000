Run 9: names kept through synthesis, SRAM clock leaves, earliest clock-to-output arcs
=====================================================================================

What was run
------------

``make signoff`` at commit ``3378dc3`` (the timing models' script of
``e0d75f5`` in the working tree, which only the views read), on the machine
of run 8 with ``build/`` holding run 8's results. The synthesis script had
changed, so the flow stamp removed every stage and the flow ran from
synthesis. Run 8's results were kept aside under the flow variant ``run8``.
The run answers the regressions that run 8 showed against run 6: the rtl
check, the models' earliest clock-to-output, the clock slew, the M4 spacing
miss, the clock tree's insertion and skew, and the count of placed cells.

Causes and changes
------------------

rtl check
   The check pairs the final netlist's registers with the RTL's by name.
   Synthesis widened each lane FIFO (58 entries of 8 bits) into two 256-bit
   words named ``fifo[0]`` and ``fifo[1]``, so the flops called
   ``fifo[1][0..7]`` held RTL entry 32, and it merged the address registers
   of three tables into their read ports, which put them behind the tables
   (``r1_slot``, ``data_address``, the search's name table). The same 597
   registers failed on run 8's tree-stage database (``-D stage=4_cts``),
   before any hold delay, so the hold-delay buffers were not the cause; the
   RTL of the commit before ``9be5931``, synthesized with the old script,
   failed the same way (613 registers), so the RTL change was not either.
   ``synth.tcl`` now maps memories entry by entry without wide words or
   registered read ports (``memory -nowiden -nordff``), commit ``35f84f6``.
   On the synthesized netlist alone the check then proved 34,311 of 34,311
   registers equal to the RTL. Why run 6 passed was not established: its
   netlist is gone, and the tools were replaced between run 6 and run 8.

Earliest clock-to-output of the timing models
   ``write_timing_model`` keeps one clock-to-output arc per output, from the
   latest path. ``llr_ready`` and ``dec_valid`` gained an earlier path through
   the gate with the port units' reset register in ``9be5931``, so their
   models were up to 112.4 ps late for hold. ``views_liberty.tcl`` now adds a
   second arc per output with the earliest path's delays (commit
   ``e0d75f5``), and reads the constraints without ``set_load``, whose 4 fF
   the reduced parasitics had kept in the latest arcs. On run 8's database
   the arc check then passed at SS, TT and FF, every arc within 0.0005 ps of
   the flat timing. The RTL is unchanged, so the reset behaviour and its
   tests are too.

Clock slew
   On run 8's extracted route the worst clock pins hung on one register leaf,
   ``clk_leaf_195``, that also drove the clock pins of both sign SRAMs 36 and
   48 um away (70.6 fF, 128 ps of slew at TT), and a second leaf carried two
   posterior SRAMs. The other misses were ICGx5 gate copies at 32 flops (up to
   77 ps) and a BUFx4f leaf at 28 fF extracted (74 ps). ``post_cts.tcl`` now
   gives each SRAM clock pin a buffer of its own, fed from the net that feeds
   the nearest register leaf, and ``clock_leaf_sizes.tcl`` sizes gates over
   26 fF to ICGx8DC and stops BUFx4f at 20 fF and BUFx6f at 30 fF (commit
   ``3378dc3``).

M4 spacing miss
   The miss was a patch that the detailed router added to the wire of
   ``u_posterior1.u_high.macro_read_data[45]``, 6 nm from the M4 pad of a VDD
   via stack from the M2 rail to the M5 strap (the pad sits off the M4
   tracks, as at every strap and rail crossing). The router's own checker
   (``drt::check_drc``) on the final geometry reports the same miss, yet the
   route ended with none counted. No flow change was made for it: a re-route
   of such nets on the routed database could not be shown to work in this
   OpenROAD build within the session, and the spot depends on the placement.
   The new route is the test.

Clock insertion, skew and placed cells
   No change was kept for these. Of the 8,872 register inputs that
   ``hold_delay.tcl`` buffered on run 8, 5,899 were hops between two copies
   of one clock gate (2,599 data inputs, many of them lane FIFO stages, and
   3,300 scan inputs), 1,404 scan hops between different gates, and only 242
   hops within one leaf. The lane FIFO gates' copies spread over up to 20 of
   the tree's 32 tiles, so their hops see the whole leaf-level spread of the
   tree, 429 to 515 ps at SS on run 8's placement. Two trials on run 8's
   placement, the tree stage alone with placement parasitics, did not help
   (run 8 at this stage: the latest register clock in the setup skew report
   at 485.9 ps, the setup skew at the clock gate enables 128.0 ps, 3,064 hold
   buffers):

   .. list-table::
      :header-rows: 1

      * - Trial
        - Latest register clock
        - Setup skew
        - Hold buffers
      * - H-tree nodes and feed as BUFx24
        - 520.0 ps
        - 138.0 ps
        - 3,266
      * - Tile and cluster drivers sized to the latest cluster's mean
        - 499.4 ps
        - 147.0 ps
        - 3,160
      * - The same, and every leaf driver sized to the 95th percentile
        - 498.4 ps
        - 145.1 ps
        - 3,041
      * - The changes kept (SRAM leaves, gate and leaf sizes)
        - 485.9 ps
        - 128.0 ps
        - 3,053

   The balancing narrowed the cluster means from 434-493 to 412-458 ps, but
   the gates' clock pins, one level above the flops, moved earlier with them,
   so the enables' setup skew grew. The hold-delay margin stays at 20 ps:
   on run 8 the final slack of the delayed inputs, less their buffers, was
   under 3 ps on about 380 of them, but the global route's estimate of those
   inputs could not be read back reliably (its guides lack the new buffers'
   nets), so a lower margin could not be chosen from it.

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
     - 4.5 min
     - 113,379 cells, 32,474 um2 (run 8: 113,170, 32,400)
   * - Floorplan, macros, taps, grid
     - 1.0 min
     -
   * - Placement
     - 16.5 min (global 9.0 min, detailed 4.4 min)
     -
   * - Clock tree with its repair
     - 6.0 min
     - ten SRAM leaf buffers, 28 gates sized to ICGx8DC, 17 leaf buffers
       resized; setup -0.46 ps, hold -2.56 ps with placement parasitics
       after 3,096 hold buffers (run 8: +0.08, +3.84, 3,064)
   * - Global route
     - 60.0 min
     - no overflow at 0.20; setup -37.48 ps and hold -5.44 ps before repair;
       1,089 slew buffers in 550 nets; setup repair on 1,690 endpoints to
       +19.26 ps; hold delay on 8,581 inputs (9,187 buffers), then the flow's
       hold repair on 923 endpoints (1,010 buffers); +23.53 ps and +4.79 ps
       at the end
   * - Detailed route
     - 1 h 17 min, peak 46.7 GB
     - 59,760 violations after the first iteration, 0 after the thirteenth
   * - Vt ECO
     - 0.8 min for the swaps
     - 358 cells swapped to LVT; setup -24.6 to +21.9 ps on 19 endpoints,
       slew 5 pins to 0; hold -4.7 ps at FF on 3 endpoints, which it cannot
       mend
   * - Fill, final report, GDS
     - 8.7 min
     -

Sign-off run
------------

``make signoff`` then ran the sign-off command with ``--record``
(``runs/signoff.csv`` now holds run 9's figures) and the project's checks
beside it. The verdict was SIGNOFF FAIL with 24 checks passed: slack and
clocks open; routing and drc failed only because their pending rows named
misses that are gone. Against the figures that issue 26 lists:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 6
     - Run 8
     - Run 9
   * - Timing models' earliest clock-to-output, later than the flat block's
     - 47.5 ps at SS
     - 112.4 ps SS, 80.5 TT, 59.7 FF
     - 0.00 ps at every corner (860 port figures each); views check passes
   * - rtl check
     - passes
     - 597 registers unpaired
     - passes (ports, outputs, registers, clocks, resets, macros)
   * - routing check
     - passes
     - one M4 spacing miss
     - passes; drc passes too (no marker)
   * - Clock slew at TT (limit 60 ps)
     - 72.2 ps on 103 pins
     - 114.8 ps on 99 pins
     - 60.8 ps on 8 pins, worst ``copy_decision[64]`` behind a copy of
       posterior bank 0's high read gate
   * - ``clk`` insertion and setup skew, SS
     - 512.9 and 126.0 ps
     - 521.3 and 129.0 ps
     - 533.2 and 131.0 ps
   * - ``clk`` insertion and setup skew, FF
     - 342.8 and 81.0 ps
     - 347.8 and 81.4 ps
     - 356.5 and 79.6 ps (skew within 80 ps)
   * - Placed standard cells
     - 120,911
     - 131,995
     - 132,533

The other figures: setup +21.9 ps at SS after the Vt ECO; hold -4.7 ps at FF
on 3 of 71,314 endpoints, all scan hops between copies of one gate (run 8:
-0.8 ps on 1); slew, capacitance, LVS, IR drop, equivalence, gate-level
simulation, crossings, port skew and mutants pass; cell area 22,468 um2,
power 142.4 mW, wire length 1.291 m. Own checks: scan (33,936 of 33,936
flops on 16 chains, shift passes), reset (synthesized and routed), Vt,
utilization (59.7% of the core in the database), floorplan and views pass;
the clock check fails on insertion and skew as above and on the hold skew
(135.1 ps at SS, 88.9 ps at FF).

What is left
------------

Four of the six listed regressions are mended: the models, the rtl and
routing checks, and the clock slew beyond run 6's figure (it still misses
60 ps by 0.8 ps on 8 pins). The clock tree's insertion and setup skew at SS
and the placed-cell count are worse than run 6's and than run 8's, and hold
now misses by 4.7 ps. All three come back to the tree's leaf-level spread:
the hold-delay buffers and the last hold misses sit on hops between copies
of one gate, and no sizing of the tree's drivers tried here narrowed the
spread without moving the gates' own clock pins. The next step is
structural: stitch scan chains and split lane FIFO gates so that
neighbouring flops share a copy, which removes most of those hops and the
buffers that they take.
