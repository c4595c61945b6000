Canary-LDPC specification
=========================

Canary-LDPC decodes one 9,216-bit quasi-cyclic LDPC codeword at a time from
3-bit soft reads with layered offset min-sum. When the main decode fails, it
looks for the variables that sit in a trapping set, biases their channel values
and decodes again, for up to eight trials. It is hardened as one flat block,
``canary_ldpc``, on ASAP7 at a 943 ps core clock (1.06 GHz at SS, 0.63 V,
100 C). The block sits behind the hard-decision decoders of an SSD controller,
two copies a controller, between the flash channel's soft-read buffer (north)
and the host data buffer (south).

The ports and registers are specified in the interface document
(``doc/interface.rst``). This document covers the code, the algorithm, the
pipeline and schedule, the memories, clocking and reset, and the floorplan.

Code
----

The parity-check matrix has 14 block rows (layers) and 128 block columns of
72 x 72 circulant permutation matrices. 384 circulants are non-zero, so every
block column has weight 3, and a layer holds 27 or 28 block columns (six layers
of 28 and eight of 27). Block columns 0 to 113 carry the 1,024-byte sector and
the 16-bit tag (8,208 bits), and block columns 114 to 127 carry the 1,008
parity bits. The rate is 8,208 / 9,216 = 0.89.

A circulant of shift ``s`` in layer ``L`` and block column ``c`` connects check
row ``r`` of the layer to variable ``(r + s) mod 72`` of the column. Variable
``i`` of block column ``c`` is bit ``72 c + i`` of the codeword. Its 14-bit
address is ``{c[6:0], i[6:0]}``, which orders variables as the bit number does.

The matrix is made by ``model/matrix.py`` from a fixed seed. The generator
rejects a draw unless

* the girth is at least 6 (no two block rows and two block columns whose four
  shifts cancel modulo 72),
* the parity part (block columns 114 to 127) has full rank 1,008 over GF(2), so
  that every sector and tag has exactly one codeword,
* the schedule below meets its budget.

It writes the tables that the RTL and the reference model share
(``rtl/canary_ldpc_tables_pkg.sv`` and ``model/tables.json``). Both files are
generated and must not be edited by hand.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Channel LLR
     - 3 bits, ``{sign, magnitude[1:0]}``. Sign 1 means the bit is more likely 1.
   * - Mapped channel value
     - ``+m`` or ``-m`` with ``m = CHANNEL_MAP[magnitude]`` (6 bits); negative for sign 1
   * - Posterior P
     - 7-bit two's complement, saturated to -63..+63
   * - Hard decision
     - 1 when P is negative, else 0
   * - Q = P - R_old
     - saturated to -63..+63
   * - \|Q\| for the minimum search
     - min(\|Q\|, 31), 5 bits
   * - Check state
     - min1 (5), min2 (5), index of min1 within the layer (5), sign product (1)
   * - R
     - magnitude max(m - 1, 0) with m = min2 for the min1 edge and min1 for the
       others; sign = sign product XOR sign of the edge's Q
   * - New posterior
     - P = saturate(Q + R) to -63..+63

The sign of Q is 1 for a negative Q and 0 otherwise (zero counts as positive).
The minimum search keeps the first position of a tie in min1 (strictly smaller
replaces min1), which never changes R, because min2 equals min1 on a tie.

Decoding
--------

A decode runs up to its iteration limit (``MAX_ITER`` for the main decode,
``TRIAL_ITER`` for a trial). One iteration updates the 14 layers in order 0 to
13. For each layer, every column of the layer is read, Q is formed for the
72 checks, the minimum search gives the new check state, and then every column
gets P = Q + R written back.

* The first time a decode touches a column (the first layer, in order 0 to 13,
  that contains it, in the first iteration), P is the mapped channel value of
  that column instead of a stored posterior. No initialization pass is made.
* For the whole first iteration of every decode and every trial, R_old is 0.
  No check state or edge sign of an earlier codeword or trial is used.
* After each iteration the syndrome of the hard decisions is tested. The
  decode stops after the first iteration whose syndrome is zero (converged).
  It also stops at its iteration limit.

The results are exactly those of a sequential layered decoder. The pipeline
overlaps layers, but the schedule guarantees that no column is read before the
write from the layer that last updated it.

Recovery
--------

When the main decode ends with a non-zero syndrome, the block recovers as
follows.

1. **UC collection.** The syndrome register is scanned layer by layer. The
   unsatisfied checks (UCs) are counted, and the first 16 are listed in order
   of layer and then row. If the count exceeds ``UC_LIMIT`` the codeword fails
   at once: its hard decision is copied to the saved-best memory and delivered
   with ``uc_limit`` set in the status word, and no trial runs.

2. **Search pass.** The pass walks the 64 posterior addresses ``w``. At each
   step it reads both banks at ``w``, copies the two columns' hard decisions
   (in natural order) to saved-best word ``w``, and issues names. Every listed
   UC whose layer contains one of the two columns names one variable of that
   column: for UC ``(L, r)`` and column ``c`` with shift ``s``, the variable
   ``(r + s) mod 72`` of ``c``. Bank 0's column issues its names first, then
   bank 1's, each in UC-list order, four a cycle at most. A step takes one
   cycle, or ``ceil(names / 4)`` cycles when it has more than four names.

   Each name carries the variable's address and its posterior magnitude
   \|P\| (6 bits). The candidate file takes every name in issue order:

   * A name whose address matches an entry increments the entry's hit count,
     which saturates at 3.
   * Otherwise it takes the lowest-numbered free entry (hit count 1).
   * With no free entry, it replaces the lowest-numbered *replaceable* entry:
     one with hit count 1 that was placed in an earlier step of the pass.
   * With none of those either, the name is dropped.

   All names of one variable come from its own column, and so in one step.
   Entries placed in the current step are therefore never replaced before
   their other names have arrived, and a variable that several UCs name keeps
   its place against single-hit variables from other columns.

3. **Vote.** The valid entries are ranked by hit count (higher first), then
   magnitude (lower first), then address (lower first). The first eight are
   the candidates ``cand[0]`` to ``cand[7]``; fewer valid entries leave the
   rest empty.

4. **Trials.** Trial ``t`` (0 to ``TRIALS`` - 1) uses ``TRIAL_POLICY[t]``:
   the valid candidates whose bits are set in its mask, at most the first four
   of them, are biased. A trial with no such candidate is skipped. A trial
   decodes from the channel again with ``TRIAL_ITER`` iterations. At the first
   touch of a biased variable its mapped channel value is replaced: with the
   flip mode by ``-FLIP_MAG`` when the channel sign is 0 and by ``+FLIP_MAG``
   when it is 1, and with the erase mode by 0.

   * A trial that converges ends recovery: its decision is copied to
     saved-best and delivered with ``pass`` and ``recovered`` set.
   * After a trial that fails, the syndrome weight is counted. If it is lower
     than the best so far (the main decode's UC count at first), the trial's
     decision is copied to saved-best and becomes the best.

   When every trial has failed, saved-best holds the best decision, which is
   delivered with ``pass`` clear.

Status of a delivered codeword
------------------------------

The status word of each codeword is given in the interface document. Its
iteration count is that of the decode whose decision is delivered, and its
syndrome weight is that decision's.

Pipeline
--------

The pipeline never stalls while a decode runs, and no memory macro is
accessed twice in one cycle. In the table, edge 0 is the clock edge at which a
posterior (or channel) macro takes the read address of a column.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pass 1 (read, Q, minimum)
   * - 0
     - posterior or channel macro and edge-sign macro take the address
   * - 1
     - macro data registered beside the macro
   * - 2, 3
     - cyclic shifter, two register stages (rotation by reader shift minus
       writer shift modulo 72, or by the reader shift for channel data);
       channel values are mapped and biased before the second
   * - 4
     - lane input register (the column travels the length of the block)
   * - 5
     - Q registered and pushed into the lane's Q FIFO
   * - 6
     - running minimum updated

The new check state of layer ``L`` is complete after edge
``R_L + n_L + 5``, where ``R_L`` is the read edge of the layer's first column
and ``n_L`` its column count. It is copied into the lane's new-state register at
the next edge. Pass 2 then takes ``Q`` from the FIFO and ``R`` from the new
state for the column at position ``k`` and registers both at edge
``R_L + n_L + 7 + d_L + k``. It registers ``P = Q + R`` at the next edge and
moves it to the macro side at the edge after, and the posterior and edge-sign
macros write it at edge

``W(L, k) = R_L + n_L + 10 + d_L + k``

where ``d_L`` is the layer's pass-2 delay field (0 or 1). The edge-sign word of
the circulant is written at the same edge, in the macro of the column's bank.
The syndrome register reflects a write one edge after ``W``, and the zero test
of an iteration is known three edges after its last write. A zero test that
ends the decode sets a register that stops the writes from the next edge on,
so the first write of the next iteration must come at least five edges after
the last write of the previous one. The schedule spaces the iterations so that
it does.

Schedule and bank map
---------------------

The posterior memory has two banks of 64 columns. The generator assigns each
block column a bank and an address (0 to 63) so that every layer's two bank
counts differ by at most one. It orders each layer's columns and chooses
``d_L`` and a number of idle read cycles ``b_L`` after the layer (``b_13``
separates iterations) such that, checked edge by edge over two iterations
including the wrap from layer 13 to layer 0:

* no posterior macro and no edge-sign macro is read and written at one edge,
* every read of a column comes after the write of the same column by the layer
  that last updated it (strictly later edge),
* the first write of an iteration comes at least five edges after the last
  write of the previous iteration,
* a layer's pass 2 ends before the next layer's new check state is copied
  into the lanes' new-state registers (a 28-column layer followed by a
  27-column one therefore needs an idle cycle).

An iteration lasts ``384 + sum(b_L)`` cycles from its first read to the next
iteration's first read. The generator's seed gives an idle cycle after
layer 5 and three between iterations, so an iteration takes 388 cycles. Its
search found no bank map with three idle cycles, the lower bound for this
matrix. The
generator fails a seed whose iteration would exceed 410 cycles (the budget of
420 with margin). The checker is seen to fail
on a schedule with a moved column.

Lane count
----------

The lane count is the parameter ``LANES`` of the top, 72 or 36, and the block
is built at 36. At 36 lanes each column is still read once and rotated whole,
each lane serves two check rows, and the held column enters the lanes as two
halves (rows 0 to 35, then 36 to 71) on consecutive cycles. Memories, macros
and storage are the same at both counts, and only the arithmetic halves.

At 36 lanes column ``k`` of layer ``L`` is read at edge ``R_L + 2k``, the
new check state is copied at ``R_L + 2 n_L + 6``, and the column is written at
edge ``R_L + 2 n_L + 11 + d_L + 2k``. The zero-test gap stays five edges. The
generator's search gives ``d_L = 0`` and 4 idle cycles (two after layer 5 and
two between iterations), so an iteration takes 772 cycles against the
specification's bound of 820 at this lane count.
Recovery from failure to final verdict is bounded by 56,000 cycles at 36 lanes.

Both counts were synthesized with the flow's settings. The counts and the
choice are recorded in the trial-synthesis run record.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells after synthesis
     - Flip-flops
     - Iteration (cycles)
   * - 72
     - 127,342
     - 34,541
     - 388
   * - 36
     - 120,444
     - 33,152
     - 781

The table gives the trial synthesis, before the timing changes of the RTL.
The retimed RTL at 36 lanes synthesizes to 112,887 cells with 33,843
flip-flops, and its iteration takes 772 cycles.

Both counts lie well above the planned 50,000 cells. Most of the flip-flops
hold one layer of Q and check state for all 72 check rows, which no lane count
changes, and the candidate file, the search units and the syndrome unit are
each about twice their planned size. The 36-lane build lies nearer the plan
and is kept. The planned size is therefore restated at about 115,000 cells.

Memories
--------

Every macro sits behind a wrapper that registers its outputs beside it and
asserts that it never gets two accesses in one cycle. The macros have no write
mask, so every write is a whole word.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - Posterior bank 0 and 1
     - fakeram7_64x256
     - 4 (two a bank, side by side)
     - one column, 72 x 7 bits in bits 503:0 of the pair; lane ``r`` at bits ``7r+6:7r``
   * - Channel 0 and 1
     - fakeram7_64x256
     - 2
     - one column, 72 x 3 bits in bits 215:0, natural order, at the same bank and address as its posterior word
   * - Saved best
     - fakeram7_64x256
     - 1
     - word ``w``: hard decisions of bank 0's column at address ``w`` in bits 71:0 and of bank 1's in bits 143:72, natural order
   * - Edge signs 0 and 1
     - fakeram_256x128
     - 2
     - one circulant's 72 Q signs in lane order; macro = the column's bank, address ``4 w + j`` for the column at bank address ``w`` and its ``j``-th layer (layers in increasing order), so the address needs no adder
   * - Check state
     - fakeram_256x128
     - 1
     - 9 words a layer, at ``9 L`` to ``9 L + 8``; word ``k`` holds rows ``8k`` to ``8k+7``, 16 bits each, ``{sign product, index[4:0], r2[4:0], r1[4:0]}`` with the offset already applied (``r1 = max(min1 - 1, 0)`` and ``r2 = max(min2 - 1, 0)``)

The posterior stays in the rotation of the layer that last wrote it. The
channel memory is written only while a codeword loads, and the next codeword
loads only once the previous one's decision is in saved-best.

Saved-best and output
---------------------

Every delivered decision passes through saved-best: the convergence copy of
the main decode or of a trial, the search pass, a better failed trial, and the
UC-limit exit. Each copy reads both banks at each address and writes the two
columns' unrotated hard decisions (64 cycles, or the search pass's own length).
The output streams saved-best in column order 0 to 113.

A codeword's first write into saved-best waits until the previous codeword's
``dec_last`` beat has been accepted. The next codeword may load while the
previous one streams, and its decode may start, but it holds at its first
saved-best write until then. The latency budgets assume ``dec_ready`` high.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit at 72 lanes
     - Limit at 36 lanes
   * - ``iteration_cycles``
     - the largest interval from the first read of an iteration to the first
       read of the next iteration of the same decode. A decode that stops
       after its first iteration also sets it when its limit (``MAX_ITER``,
       or ``TRIAL_ITER`` for a trial) is above one, because the next
       iteration's first read then comes before the zero test.
     - 420
     - 820
   * - ``recovery_start_cycles``
     - from the failed zero test of the main decode's last iteration to the
       first read of the first trial, with up to 16 UCs. A recovery in which
       no trial runs leaves it unchanged.
     - 256
     - 256
   * - ``recovery_cycles``
     - from the same failed zero test to the cycle at which the final decision
       is complete in saved-best, at eight iterations a trial
     - 30,000
     - 56,000

The block measures all three and keeps the largest values since core reset in
registers (interface document). The testbench reads them after its sustained
workload.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - Core
     - ``clk``
     - 943 ps
     - 10 ns
     - 30 ps, 10 ps
   * - APB
     - ``pclk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 150 ps, 10 ps

The modes are ``func`` and ``shift`` (``scan_en`` and ``test_mode`` at 1).
Sixteen scan chains never mix clock domains: fifteen hold the core flops and
one holds the APB flops. No ASAP7 scan flop has an asynchronous reset, so each
domain's reset (``rst_n``, ``presetn``) is synchronized by a two-flop chain and
used synchronously. The synchronized core reset reaches its units through one
register for each group (stream ports and counters, decode datapath and
control, recovery units, configuration), because a single flop at the west
end cannot drive the whole band in one cycle. ``test_mode`` holds the
synchronized resets and these copies inactive and enables every clock gate.

Each clock domain can be reset alone:

* A core reset (``rst_n`` low) aborts any load, decode, recovery and stream,
  clears the core counters and the core's copy of the configuration, and holds
  ``llr_ready`` and ``dec_valid`` at 0. The APB registers keep their values,
  and the configuration is sent to the core again when the reset ends.
* An APB reset (``presetn`` low) returns the APB registers to their reset
  values. The core finishes its current codeword with the configuration it
  took at that codeword's start, and later codewords take the reset values
  once they have crossed to the core. After an APB reset, a codeword whose
  first beat is accepted before ``config_pending`` reads 0 uses the previous
  configuration or the reset values, each whole.

Configuration crosses to the core by a request and acknowledge handshake, and
the core takes it when it accepts the first beat of a codeword. Counters cross
back as held snapshots. Every crossing uses a two-flop synchronizer wrapper.

Floorplan
---------

The die is a 4:1 rectangle with the long edges north and south. LLR inputs are
on the north edge, decoded data on the south edge, and APB, clocks, reset and
scan on the west edge. M1 to M7 carry signals and M8 and M9 only power.

The macros are placed upright (R0, MX, MY or R180 only): ASAP7 is a FinFET
process, and a macro turned by 90 degrees would put its fins at right angles
to those of the standard cells. The pins of both macro types are on their west
edge, on M4, so the macros stand in mirrored pairs (MY beside R0) whose pin
edges face a shared channel. The derived outline, rows, keep-outs and pin
placement are in the floorplan section of the implementation flow document.

RTL freeze and outline
----------------------

The RTL was frozen at commit ``08ccbc2``. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and the change and
its reason are listed in the README. One change has been made since, at
commit ``9be5931`` (the stream handshakes in a core reset and the width of
the two recovery figures), and the layout is built again from its
synthesis.

The outline follows from the frozen synthesis (``make synth``): 17,613 um2 of
standard cells and 15,106 um2 of macros at the 52% starting utilization need
a core of 62,922 um2. A 4:1 die with a 2.16 um margin on every side, its
height rounded up to whole 1.08 um rows, is 514.08 x 128.52 um, and its core
is 509.76 x 124.20 um (63,312 um2), so the design starts at 51.7%. The flow
holds this outline fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 514.08 x 128.52 um
   * - Core
     - (2.16, 2.16) to (511.92, 126.36) um
   * - Rows
     - 115 of 1.08 um
   * - Starting utilization
     - 51.7%
