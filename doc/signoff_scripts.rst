Sign-off scripts
================

The sign-off command judges the bench, the netlists, timing, the layout and
the decks. The project's own scripts in ``scripts/`` cover the targets that
it does not measure: the scan chains, the reset state of the outputs, the Vt
mix, the starting utilization, the clock trees, and the floorplan and scan
rules. ``make signoff`` runs the command and, beside it, every script on the
final database, and fails at the end if any of them failed. A script that cannot
run (a missing file, tool or report line, a crash or a time-out) fails with
exit code 2, and a miss fails with exit code 1. Each script prints its
progress and ends on a ``PASS`` or ``FAIL`` line.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Checks
   * - ``check-scan``
     - ``scan_check.py``
     - final database, ``4_scan_chains.txt``
     - every chain shifts a random pattern from ``scan_in`` to ``scan_out``
       with its listed length and polarity
   * - ``check-reset``, ``check-reset-final``
     - ``reset_check.py``
     - synthesized netlist, final database
     - no control output is unknown during or after both resets
   * - ``check-vt``
     - ``vt_check.py``
     - final database
     - SLVT is at most 25% of the standard cells
   * - ``check-utilization``
     - ``utilization_check.py``
     - final database, synthesized netlist
     - the core holds the synthesized cells and macros at 51 to 52%
   * - ``check-clock``
     - ``clock_check.py``
     - final database
     - insertion delay and skew of ``clk`` and ``pclk`` at the slow and fast
       corners
   * - ``check-floorplan-final``
     - ``check_floorplan.py``
     - final and floorplan databases
     - outline, starting utilization, macro orientation, keep-outs, pin
       edges, chains and the routing layer setting

You can run one check alone with its target, for example
``make check-clock``, once the flow has written ``6_final.odb``. Each script
also takes another database or netlist on its command line (``--help`` lists
the options), which is how you try it on a placed database.

The limits that the locked limits file does not hold are in
``signoff/own_limits.toml``. A miss stands in ``signoff/pending`` under the
script's key (``scan_check``, ``reset_check``, ``vt_check``,
``utilization_check``, ``clock_check``, ``floorplan_check``), with its figure.

Scan shift
----------

The flow swaps every flop for ``SDFH`` and stitches sixteen chains by
location, and the stitch script writes the chain order to
``scan_chains.txt``; the tree stage adds the enable register's copies to
their original's chain and writes the order again to
``4_scan_chains.txt``, which the check reads. ``scan_check.py`` writes the netlist of the database,
generates models of the cells it uses from the kit's Liberty, and simulates
it in Icarus, in four states, with ``scan_en`` and ``test_mode`` at 1 and both
clocks running together. (``--simulator verilator`` is also offered, but at
this size Verilator takes longer to build the netlist than Icarus takes to
run it.) A random bit stream enters each ``scan_in`` for the
longest chain's length plus 64 cycles. Because ``SDFH`` has only ``QN``,
each flop inverts, so the bit that leaves chain ``i`` after edge ``t`` must
be the bit that entered ``L`` edges earlier, inverted when ``L`` is odd
(``L`` being the chain's length in the list). An unknown bit is wrong.
Buffers and inverter pairs that the flow adds on the scan path change
nothing. On a miss, the script says
which length and polarity the chain shows instead.

The SRAMs use the project's own models in ``tb/macros``, and the clock gates
a model written from their Liberty function. Because ``test_mode`` must open
every clock gate, a gate that it does not reach breaks its chain.

Reset state
-----------

Icarus rejects the unpacked-array parameters of the RTL, so
``reset_check.py`` simulates the synthesized netlist (and the final netlist,
written from the database) with the same generated cell models, in four
states. Every flop and memory starts unknown. The testbench
``tb/reset_check_tb.sv`` holds ``rst_n`` and ``presetn`` low for 16 ``pclk``
cycles with every other input at a known value (``dec_ready`` high, the rest
low), releases both, runs 24 ``pclk`` cycles and reads four APB registers.
From the fourth ``pclk`` edge of the reset on, it checks the outputs in the
middle of every cycle of their clock.

.. list-table::
   :header-rows: 1

   * - Output
     - Kind
     - Must be known
   * - ``llr_ready``, ``dec_valid``
     - control
     - in every core cycle
   * - ``pready``, ``pslverr``
     - control
     - in every APB cycle
   * - ``dec_last``, ``dec_data``, ``dec_status``
     - data
     - while ``dec_valid`` is 1
   * - ``prdata``
     - data
     - in the cycle that completes a read (``psel``, ``penable``, ``pready``
       high, ``pwrite`` low)
   * - ``scan_out``
     - data
     - while ``scan_en`` is 1 (never, in this check)

An unknown data output whose valid is low is counted and printed, but is no
miss. The flop models give an unknown state when their clock rises to an
unknown level, as behind a clock gate whose enable is still unknown.

Vt mix
------

``vt_check.py`` counts the standard cells of the final database by the
flavor at the end of their names (``_R``, ``_L``, ``_SL``, ``_SRAM``). Taps,
fill and decaps are left out, and so are the macros. The requirements' Vt mix
target allows SLVT on at most 25% of the cells.

Utilization
-----------

The requirements fix the outline at a starting utilization of 52%.
``utilization_check.py`` adds up the synthesized cells (from the netlist,
with the areas of the database's masters) and the macros, and divides by the
core area of the final database. The outline script rounds the die height up
to whole rows, which can lower the figure by up to one point, so the check
passes from 51 to 52%. It also prints the utilization of the final database
(taps, tree and repair buffers included, fill and decaps left out), for
which no document gives a limit.

Clock trees
-----------

``clock_check.py`` loads the final database in OpenROAD once for each corner
(SS and FF Liberty, with the SRAMs' views), reads the function-mode SDC as
after the tree, propagates the clocks and extracts the routed wires (a
database without wires gets placement estimates, and the log says so). For
``clk`` and ``pclk`` it takes the latest arrival at a register, clock gate or
macro clock pin from ``report_clock_latency``. For the setup and hold skew it
takes the worst pair of related sinks from ``report_clock_skew`` (a clock
gate's clock pin counts as a sink) and reports the difference of their
latencies less the common path credit. That report's own figure adds the
SDC's uncertainty, and for hold it adds the credit instead of taking it off,
so the script prints it alongside but does not judge it.

No document gives a figure for either, so both are derived:

* Insertion delay. The requirements ask for 5% on-chip variation at
  sign-off, early and late, so a launch and capture pair whose clock paths
  part at the root can lose 10% of the insertion delay. Holding that loss to
  the setup uncertainty of the requirements' Targets (30 ps on ``clk``,
  150 ps on ``pclk``) gives 300 ps for ``clk`` and 1,500 ps for ``pclk``. The
  script computes these from the uncertainty in the locked limits.
* Skew. The design review findings ("Checked and found to hold") put the
  longest planned datapath at about 800 ps. Of the 943 ps period, the setup
  uncertainty takes 30 ps and the tree's variation at 300 ps of insertion
  another 30 ps, which leaves about 80 ps for skew. ``pclk`` has no such
  path figure and is held to the same 80 ps.

Tests
-----

``tests/`` runs each script on a bad input in ``tests/cases/`` and expects it
to fail with its message, and on a missing file and expects exit code 2.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
   * - ``scan/skipped_flop.v``
     - chain 0 leaves out its last flop, so it shifts through two flops, not
       three (``scan/stitched.v`` is the same netlist stitched right)
   * - ``reset/unreset_ready.v``
     - ``llr_ready`` comes from a flop that no reset reaches
       (``reset/reset_ready.v`` clears it)
   * - ``vt/slvt_heavy.v``
     - half of the cells are SLVT
   * - ``utilization/roomy_core.def``
     - two cells in a core sized for far more
   * - ``clock/unbalanced_clock.def``
     - one of two related flops sits behind twelve clock buffers
