Canary-LDPC integration notes
=============================

``canary_ldpc`` is a hard block of 514.08 x 128.52 um with its long edges
north and south. It takes LLR beats on its north edge from the flash
channel's soft-read buffer and delivers decoded beats on its south edge to
the host data buffer. APB, both clocks, both resets and the test ports enter
on its west edge. The controller carries two copies. The ports and
registers are specified in the interface document, and the decoder itself in
the specification.

Place the block upright (R0, MX, MY or R180), never turned by 90 degrees,
because its fins and its SRAMs' fins must lie parallel to those of the
parent's cells. The edges named in this guide are those of R0.

The block is not signed off yet. The figures in this guide come from the
clean rebuild, ``make signoff`` on commit ``b96f5e9`` (record
``runs/clean_rebuild.rst``), except the clock arrivals and the supply drop,
which come from run 6's sign-off run (record
``runs/run6_resistance_aware.rst``); they will change with the closure runs.
Figures that rest on the SRAMs' typical-only views are estimates, and are
marked so.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape at the block's edge, on the
layer in the table, with at least 0.096 um between pin centres. The flow
places the pins within a range of each edge for each interface and chooses
the order itself, so the bits of a bus are not in order along the edge. The
spans below are those of the clean rebuild. The exact position of every pin
is in the ``PINS`` section of the final DEF
(``build/flow/results/asap7/canary_ldpc/base/6_final.def``) and in the
block's LEF abstract, and both can move within the range on every rebuild.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Range kept by the flow (um)
     - Span in the clean rebuild (um)
   * - North (y = 128.52)
     - M5
     - ``llr_valid``, ``llr_ready``, ``llr_last``, ``llr_data[215:0]``
     - 219
     - x = 97 to 195, over the two channel macros
     - x = 132.49 to 194.99
   * - South (y = 0)
     - M5
     - ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_data[71:0]``,
       ``dec_status[31:0]``
     - 107
     - x = 162 to 195, under the saved-best macro
     - x = 162.06 to 194.99
   * - West (x = 0)
     - M4
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 119
     - the whole edge
     - y = 5.96 to 127.69

The positions above are those of the clean rebuild. The flow now holds
``clk`` within 2 um of the west edge's middle (y = 64.26 um), in line with the
root of its tree; the other west pins keep their places on the edge as the pin
placer chooses them.

The east edge carries no signal pin. The 219 north pins share a stretch of
about 62 um, so the parent's LLR bus must arrive there on M5 or turn onto it
outside the block.

Clocks and port budgets
-----------------------

The port budgets count from the mean arrival of each clock at the block's
registers, not from the clock pin. The parent's clock tree must therefore
treat the block's ``clk`` and ``pclk`` pins as sinks whose insertion delay is
that mean arrival, and balance them against the parent's own registers on
the same interfaces.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers (ps)
     - Earliest to latest clock pin (ps)
   * - ``clk``
     - SS
     - 440.1
     - 348.8 to 512.9
   * - ``clk``
     - TT
     - 346.0
     - not measured
   * - ``clk``
     - FF
     - 292.4
     - 234.7 to 342.8
   * - ``pclk``
     - SS
     - 192.2
     - 165.4 to 222.2
   * - ``pclk``
     - TT
     - 134.6
     - not measured
   * - ``pclk``
     - FF
     - 102.4
     - 88.3 to 118.8

These are run 6's figures with extracted parasitics (record
``runs/run6_resistance_aware.rst``): the mean arrivals from the sign-off
command's run, the earliest and latest clock pins from the project's clock
check. The insertion delay of ``clk`` misses the limit of 300 ps that the
project's clock check derives (listed in ``signoff/pending``); the skew
among the registers next to the ports meets the sign-off limit of 47.15 ps
(40.3 ps at SS, 29.6 ps at TT). The block is not signed off, and the
closure of the clock tree is meant to lower the arrival, so the parent's
balance must be set again on the final figures. The arrival also differs by
corner (440 ps at SS, 292 ps at FF), so check the balance at both.

The budgets below are the delay that the parent may use outside the block,
from its launching clock edge to the pin for an input, and from the pin to
its capturing edge for an output. The minimum delay outside is 0 in every
case, so the block meets hold with no delay outside it, against a clock
balanced as above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (943 ps and 5 ns periods)
     - ``shift`` (10 ns periods)
   * - ``llr_valid``, ``llr_last``, ``llr_data``, and ``llr_ready`` out
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``dec_ready``, and ``dec_valid``, ``dec_last``, ``dec_data``,
       ``dec_status`` out
     - ``clk``
     - 425 ps
     - 425 ps
   * - APB inputs and outputs
     - ``pclk``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 380 ps in, 425 ps out
     - 2.5 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 2.5 ns
     - 2.5 ns

The block's side of each budget assumes a ``BUFx2_ASAP7_75t_R`` driving every
input and a 4 fF load on every output. The clock uncertainty is 30 ps for
setup and 10 ps for hold on ``clk``, and 150 ps and 10 ps on ``pclk``. The
two clocks are asynchronous, and every path between them inside the block
goes through a synchronizer or a held handshake register.

``rst_n`` and ``presetn`` are asynchronous. The constraints bound the wire
from each reset pin to the first flop of its synchronizer by one period of
its clock, and ask for no timing relation between the reset and either
clock.

Resets
------

Each clock domain has its own reset, active low, which may be asserted at any
time. It acts through a two-flop synchronizer of its own clock, so the clock
must run while the reset is low, and a reset pulse must span at least two
edges of that clock. Either reset can be applied alone, and the other domain
keeps working.

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset (``rst_n`` low)
     - APB reset (``presetn`` low)
   * - Takes effect
     - three ``clk`` edges after ``rst_n`` falls
     - two ``pclk`` edges after ``presetn`` falls
   * - Ports during the reset
     - ``llr_ready`` and ``dec_valid`` read 0 when sampled at the fourth
       ``clk`` edge after ``rst_n`` falls, and no beat is taken at that edge
       or at any later edge until the core releases. The APB side sees the
       reset within 4 ``clk`` plus 4 ``pclk`` cycles of ``rst_n`` falling
       (``pslverr``, ``STATUS.core_reset`` and ``config_pending``). From then
       on an access over APB to a core register completes at once with
       ``pslverr`` and reads 0, and the configuration registers answer as
       usual.
     - ``pready`` is 0 from the third edge on, so no APB transfer
       completes. The core ports keep working.
   * - What is lost
     - any load, decode, recovery and stream in progress; the core counters;
       the core's copy of the configuration; the status sequence number,
       which restarts at 0
     - the APB registers, which return to their reset values
   * - After the reset
     - The core releases three edges after ``rst_n`` rises, and
       ``llr_ready`` rises within 8 cycles. The next accepted beat is
       column 0 of a new codeword. The APB side sees the reset end within
       3 ``clk`` plus 3 ``pclk`` cycles of ``rst_n`` rising. It sends the
       configuration again (``STATUS.config_pending`` reads 1 meanwhile).
     - ``pready`` stays 0 until the synchronized reset releases, at most 3
       ``pclk`` cycles after ``presetn`` rises. The codeword being decoded
       finishes with the configuration it started with. A codeword whose
       first beat is accepted before ``STATUS.config_pending`` reads 0 uses
       the previous configuration or the reset values, each whole, and later
       codewords use the reset values.

A core reset in the middle of a stream ends it without its remaining beats,
and a partly loaded codeword is dropped without counting a framing error. The
four-state reset simulation of the project's sign-off scripts shows no
control output unknown during or after both resets, on the synthesized and
on the routed netlist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power ring. Its
pins are the 48 straps of its top mesh on M9, 1.6 um wide, running north to
south from y = 2.15 to 126.37 um at a 21.6 um pitch. The ``VDD`` straps start
at x = 8.96 um and the ``VSS`` straps at x = 5.36 um (left edges), 24 of
each. The block's M8 and M9 mesh, M5 and M6 straps and M1 and M2 rails are
fed through these straps alone, so your grid must connect to every one of
them.

The static drop inside the block, with ideal supplies at the M9 straps and
at the power of the sustained workload (140.1 mW at TT), was 1.41% of the
supply on ``VDD`` (9.9 mV) and 1.47% on ``VSS`` (10.3 mV) in run 6's
sign-off run (2.00% and 2.10% at 166.5 mW in the clean rebuild). The limit
of 3% per rail covers the block and its parent together, because their
drops add. The block takes 1.5%, which leaves 1.5% (about 10 mV at 0.7 V)
for the parent's grid from its supply to the straps on each rail. Since
commit ``dcbcdb9`` the grid's M5-to-M8 via stacks have five rows of cuts
instead of fourteen, which no drop run has measured yet. Both the power and the drop are estimates, because the SRAMs' power
comes from their typical-only Liberty and the 3 mW for each SRAM that the
specification adds.

Routing layers and keep-outs
----------------------------

Inside its outline the block uses every layer from M1 to M9, and the parent
must treat the whole outline as blocked on all of them.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the block
   * - M1, M2
     - standard-cell rails; M2 also signals
   * - M2 to M7
     - signals (the clean rebuild routed 254 mm on M2, 399 mm on M3, 340 mm
       on M4, 112 mm on M5, 191 mm on M6 and 23 mm on M7)
   * - M4
     - SRAM supply rails and pins, inside the SRAMs
   * - M5, M6
     - supply straps at a 5.4 um pitch over cells and macros
   * - M8, M9
     - the supply mesh, whose M9 straps are the block's power pins

No signal of the block runs above M7, and the parent may route no signal over
the block. Signal connections enter only through the pins on the north, south
and west edges, and the parent's wires must reach each pin from outside the
outline on the pin's own layer.

Inside the block, the core keeps a margin of 2.16 um from the outline, every
SRAM keeps a placement keep-out of 1.08 um, and the mouth of posterior bank
0's pin channel holds cells to 30% density during global placement. None of
these reaches beyond the outline.

Scan and test
-------------

Every flop is a scan flop (``SDFH``). The flow stitches them into sixteen
chains, ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain (clean rebuild)
   * - 0 to 14
     - ``clk``
     - 2,225 or 2,226
   * - 15
     - ``pclk``
     - 458

``SDFH`` has only an inverted output, so every stage of a chain inverts, and
a chain of odd length delivers its input inverted. The chains follow the
placement, so their lengths and order change with each rebuild. The flow
writes the order of every chain, from ``scan_in`` to ``scan_out``, to
``4_scan_chains.txt`` beside the final database, and the ATPG setup must be
taken from that file.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at up
to 100 MHz (10 ns), so that the core and APB chains shift together.
``test_mode`` holds both synchronized resets inactive and opens every clock
gate, so every flop takes the shift clock. The ``shift`` mode constraints are
``flow/constraints/canary_ldpc.shift.sdc``, with both clocks at 10 ns and
the scan ports at 2.5 ns of the period. The project's scan check shifts a
random pattern through all sixteen chains of the routed database and passed
in the clean rebuild.

In function mode ``test_mode`` and ``scan_en`` must be held at 0. The
``func`` constraints take both as constants, and only the ``func`` and
``shift`` modes are timed. The capture cycle of a scan test, with
``scan_en`` at 0 and ``test_mode`` at 1, is timed in neither.

SRAM views
----------

The ten SRAMs are the kit's ``fakeram7_64x256`` (seven) and
``fakeram_256x128`` (three). Their Liberty is typical only, their LEF is an
abstract, and they have no layout, so the block's GDS holds no SRAM
geometry. The constraints derate the SRAMs' delays by 10% where the other
cells get 5%. Every figure that rests on them is an estimate: SRAM timing at SS and
FF, power, IR drop, and the block's Liberty arcs through them. DRC and LVS of
the block do not see inside them. Before tape-out the SRAMs must be replaced
by memories with full views, and the block must be timed and checked again.

The bench and the gate-level simulations use the project's own behavioural
models of both SRAMs (``tb/macros``).

Reference model and vectors
---------------------------

``model/canary_model.py`` is the bit-exact reference model, and it shares its
code tables (``model/tables.json``) with the RTL. ``model/make_vectors.py``
writes the bench's vectors into ``tests/cases``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``codewords.hex``
     - 128 beats a codeword, one 216-bit ``llr_data`` word a line
   * - ``expected.hex``
     - 114 beats a codeword, one 72-bit ``dec_data`` word a line
   * - ``status.hex``
     - the status word of each codeword, with the sequence field at 0
   * - ``configs.hex``
     - 16 words a configuration: ``MAX_ITER``, ``TRIAL_ITER``, ``TRIALS``,
       ``UC_LIMIT``, ``CHANNEL_MAP``, ``FLIP_MAG``, ``TRIAL_POLICY[0]`` to
       ``[7]``, and two unused words
   * - ``codeword_config.hex``
     - the configuration of each codeword
   * - ``catalog.svh``
     - the case lists, and each codeword's input and expected outcome

``make check-model`` runs the model's tests and then ``python3
model/make_vectors.py --check``, which decodes every case again and compares
the result with the committed vectors. ``make bench`` runs the block's RTL
against them. To decode the block's vectors, or your own in the same
format, with the model, run this from the repository's root:

.. code-block:: python

   import sys
   import numpy as np
   sys.path.insert(0, "model")
   import canary_model as model

   def words(name):
       with open(f"tests/cases/{name}") as handle:
           return [int(line, 16) for line in handle if not line.startswith("//")]

   beats, expected, status = words("codewords.hex"), words("expected.hex"), words("status.hex")
   configs, chosen = words("configs.hex"), words("codeword_config.hex")
   code = model.Code()
   for codeword in range(len(status)):
       llr = np.array([(beats[128 * codeword + column] >> (3 * i)) & 7
                       for column in range(128) for i in range(72)])
       image = configs[16 * chosen[codeword]:16 * chosen[codeword] + 14]
       result = model.decode_codeword(code, llr, model.Config(*image[:6], policy=image[6:]))
       decision = [int("".join(map(str, result.decision[72 * c:72 * c + 72][::-1])), 2)
                   for c in range(114)]
       same = decision == expected[114 * codeword:114 * codeword + 114] and result.status == status[codeword]
       print(codeword, "match" if same else "differs", f"status {result.status:08x}")

The block fills the sequence field (bits 29:22) of its status word with the
codeword's number since core reset, modulo 256, so compare that field
separately. The sustained-workload results of the bench are in
``runs/workload.rst``.
