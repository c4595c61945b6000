Run 10 (partial): clock gates split along data paths, scan chains ordered by gate copy
=======================================================================================

What was run
------------

The flow stages of commit ``8b52449`` from the clock tree through the
detailed route (``make stamp-flow``, ``make cts``, global route at 14
threads, detailed route at 12), on run 9's synthesis and placement, which
the flow stamp kept. The routed ECO, fill, the GDS and the sign-off run were
not run in this session, so run 10 has no sign-off figures and the README's
figures stay those of run 9. Run 9's results are kept under the flow variant
``run9``.

Changes
-------

``clock_prepare.tcl`` strings each clock gate's flops into paths along their
data inputs before it splits the gate into copies, and then orders each
half of each scan chain again by clock branch (``doc/flow.rst``, Scan and
Clock tree). ``CLOCK_GATE_LARGE_LOAD`` is 23 fF (was 26).

Figures
-------

From the flow's logs (``Hold delay``, ``RSZ-0032``, ``worst slack``,
``Elapsed`` lines):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 9
     - Run 10
   * - Scan hops between clock branches after the tree stage's ordering
     - 10,748 (no ordering)
     - 5,966
   * - Hold buffers of the tree stage's repair
     - 3,096
     - 2,586
   * - Clock gates sized to ICGx8DC at the tree stage
     - 28
     - 173
   * - Register inputs buffered by the hold delay step at global route
     - 8,581 (9,187 buffers)
     - 3,782 (4,071 buffers)
   * - Hold repair at global route
     - 1,010 buffers
     - 1,201 buffers
   * - Setup and hold at the end of global route (own estimate)
     - +23.53 ps, +4.79 ps
     - +17.07 ps, +8.42 ps
   * - Global route
     - 60.0 min, no overflow
     - 67.0 min, no overflow at 0.20
   * - Detailed route
     - 1 h 17 min, peak 46.7 GB, 0 violations
     - 1 h 24 min, peak 48.1 GB, 0 violations

About 5,400 fewer hold buffers than run 9 in the three steps together
(7,858 against 13,293). The placed-cell count, the clock tree's insertion
and skew, the clock slew and hold at sign-off were not measured: they need
the routed ECO, fill and the sign-off run.

Routed ECO with hold buffers (not yet run in the flow)
------------------------------------------------------

``route_eco_vt.tcl`` now also chooses hold delay buffers for the inputs
that the Vt swaps leave under 3 ps, and ``route_eco_vt_apply.tcl`` places
and routes them (``doc/flow.rst``, Routed ECO). Trials on run 9's detailed
route (flow variant ``heco``, 8 threads): the choice gave 11 inputs one
buffer each (worst -4.70 ps); the buffers were placed and their nets
globally routed (19 of 22 nets rerouted by the incremental global route,
303 um), and both attempts at the detailed route stopped in the 0th
iteration on pins without an access point (``DRT-1231``) on two scan enable
pins, ``counters_core[203]`` and a lane FIFO flop, whose nets the ECO had
not touched; two free sites beside each buffer did not change that. A
third attempt, which routed those two nets again, was killed when the
machine's memory ran out beside run 10's detailed route (about 41 GB for the
ECO's router, 48 GB for the main one), so the retry has not been seen to
work. The stage now makes three attempts, each routing the nets of the pins
that the one before named, and applies the swaps alone if all fail.
