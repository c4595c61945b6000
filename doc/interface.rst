Canary-LDPC interface
=====================

This document gives what is seen at the ports and registers of
``canary_ldpc``, with enough detail to verify the block from it. Where two
requests can meet on one address or resource, it states the outcome or says
that the order is free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``llr_valid``
     - in
     - 1
     - clk
     - LLR beat valid
   * - ``llr_ready``
     - out
     - 1
     - clk
     - block takes the beat
   * - ``llr_last``
     - in
     - 1
     - clk
     - last beat of a codeword
   * - ``llr_data``
     - in
     - 216
     - clk
     - one block column: bits ``3i+2:3i`` are the LLR ``{sign, magnitude[1:0]}`` of variable ``i``
   * - ``dec_valid``
     - out
     - 1
     - clk
     - decoded beat valid
   * - ``dec_ready``
     - in
     - 1
     - clk
     - receiver takes the beat
   * - ``dec_last``
     - out
     - 1
     - clk
     - last beat (beat 113) of a codeword
   * - ``dec_data``
     - out
     - 72
     - clk
     - hard decisions of one block column, bit ``i`` = variable ``i``
   * - ``dec_status``
     - out
     - 32
     - clk
     - status of the codeword, the same on all of its beats
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 5 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``pready``
     - out
     - 1
     - pclk
     - transfer completes
   * - ``pslverr``
     - out
     - 1
     - pclk
     - transfer error
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function; holds resets inactive and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - clk, pclk
     - chain inputs (chain 15 is the APB chain)
   * - ``scan_out``
     - out
     - 16
     - clk, pclk
     - chain outputs; 0 in the RTL, driven once the chains are stitched

LLR input
---------

A beat is taken at a rising ``clk`` edge with ``llr_valid`` and ``llr_ready``
both high. Beat ``k`` of a codeword carries block column ``k`` (0 to 127), and
``llr_last`` marks beat 127. ``llr_valid`` may drop between beats for any
number of cycles. ``llr_ready`` is high while the block can take beats of the
codeword being loaded. It is low during a core reset (see Resets) and for at
most 8 cycles after ``rst_n`` rises, and between codewords until the previous
codeword's decision is in saved-best. It is high at all other times, through
every beat of a codeword and of a discarded frame.

``llr_last`` is the frame boundary. If it comes on a beat other than 127, or if
beat 127 comes without it, the codeword is discarded through the next beat with
``llr_last``, the ``FRAME_ERRORS`` counter is incremented, and nothing is
delivered for it. The beat after ``llr_last`` is column 0 of the next codeword.
A core reset discards a partly loaded codeword without counting it.

Decoded output
--------------

A beat is taken at a rising ``clk`` edge with ``dec_valid`` and ``dec_ready``
both high. Each codeword that is loaded without a framing error gives 114 beats,
block columns 0 to 113 in order (the sector and its tag), and ``dec_last`` marks
beat 113. Codewords are delivered in the order they were loaded. While
``dec_valid`` is high and ``dec_ready`` low, ``dec_data``, ``dec_status`` and
``dec_last`` hold, and ``dec_valid`` stays high until its beat is taken, except
in a core reset. ``dec_valid`` is 0 during a core reset (see Resets), and a
core reset during a stream ends it without its remaining beats.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``pass``
     - the delivered decision satisfies every check
   * - 1
     - ``recovered``
     - ``pass`` was reached by a trial
   * - 2
     - ``uc_limit``
     - the main decode failed with more UCs than ``UC_LIMIT``; no trial ran
   * - 6:3
     - ``trials``
     - trials that ran (skipped trials are not counted)
   * - 11:7
     - ``iterations``
     - iterations of the decode whose decision is delivered
   * - 21:12
     - ``weight``
     - syndrome weight of the delivered decision (0 when ``pass``)
   * - 29:22
     - ``sequence``
     - number of the codeword, counted modulo 256 from 0 after a core reset over codewords loaded without a framing error
   * - 31:30
     - 
     - 0

Resets
------

Each reset port is synchronized by two flops of its own clock. The core reset
then passes one more register, which is copied beside each group of units, so
a core reset takes effect three ``clk`` edges after ``rst_n`` falls, and the
core releases three edges after ``rst_n`` rises. An APB reset takes effect two
``pclk`` edges after ``presetn`` falls, and it releases two edges after
``presetn`` rises. A reset pulse must span at least two edges of its clock.

While a domain is in reset its ports accept nothing. ``llr_ready`` and
``dec_valid`` are held low while the port units are in reset, so both read 0
when sampled at the fourth ``clk`` edge after ``rst_n`` falls, and no beat is
taken at that edge or at any later edge until the core releases. ``pready``
is 0 from the third ``pclk`` edge after ``presetn`` falls until the APB side
releases.

The APB side sees a core reset within 4 ``clk`` plus 4 ``pclk`` cycles of
``rst_n`` falling (``pslverr``, ``STATUS.core_reset`` and ``config_pending``),
and sees it end within 3 ``clk`` plus 3 ``pclk`` cycles of ``rst_n`` rising.

APB registers
-------------

The APB port follows AMBA APB (version 2.0 with ``pready`` and ``pslverr``).
Registers are 32 bits; unused bits read 0 and ignore writes. An access
completes in its first access cycle (``pready`` high with ``penable``), except
after ``presetn`` rises, when ``pready`` stays low until the synchronized reset
releases (at most 3 ``pclk`` cycles). A write to a read-only register or an
access to an unmapped address completes with ``pslverr`` and changes nothing;
such a read returns 0. An access to a core register (marked core below)
completes at once with ``pslverr`` and reads 0 while the APB side sees a core
reset (see Resets).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C445043
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``core_reset`` (the core is in reset), bit 1 ``config_pending`` (a written configuration, or the reset values after an APB or core reset, has not yet reached the core; so the bit reads 1 for a few cycles after either reset)
   * - 0x010
     - ``MAX_ITER``
     - RW
     - 8
     - bits 4:0, iteration limit of the main decode, 1 to 31 (0 acts as 1)
   * - 0x014
     - ``TRIAL_ITER``
     - RW
     - 8
     - bits 4:0, iteration limit of a trial, 1 to 31 (0 acts as 1)
   * - 0x018
     - ``TRIALS``
     - RW
     - 8
     - bits 3:0, number of trials, 0 to 8 (values above 8 act as 8)
   * - 0x01C
     - ``UC_LIMIT``
     - RW
     - 16
     - bits 4:0, most UCs that recovery takes, 0 to 16 (values above 16 act as 16)
   * - 0x020
     - ``CHANNEL_MAP``
     - RW
     - 0x0C080402
     - four 6-bit magnitudes for channel magnitudes 0 to 3, in bits 5:0, 13:8, 21:16 and 29:24
   * - 0x024
     - ``FLIP_MAG``
     - RW
     - 0x20
     - bits 5:0, magnitude of a flipped channel value
   * - 0x040 + 4t
     - ``TRIAL_POLICY[t]``, t = 0 to 7
     - RW
     - see below
     - bits 7:0 candidate mask, bit 8 mode (0 flip, 1 erase)
   * - 0x080
     - ``CODEWORDS``
     - RO, core
     - 0
     - codewords delivered (``dec_last`` accepted)
   * - 0x084
     - ``FAILED``
     - RO, core
     - 0
     - codewords delivered with ``pass`` clear
   * - 0x088
     - ``RECOVERED``
     - RO, core
     - 0
     - codewords delivered with ``recovered`` set
   * - 0x08C
     - ``FRAME_ERRORS``
     - RO, core
     - 0
     - codewords discarded for framing
   * - 0x090
     - ``ITERATION_CYCLES``
     - RO, core
     - 0
     - largest ``iteration_cycles`` since core reset
   * - 0x094
     - ``RECOVERY_START_CYCLES``
     - RO, core
     - 0
     - largest ``recovery_start_cycles`` since core reset
   * - 0x098
     - ``RECOVERY_CYCLES``
     - RO, core
     - 0
     - largest ``recovery_cycles`` since core reset

The reset values of ``TRIAL_POLICY`` are 0x10F (trial 0 erases candidates 0
to 3), then 0x001, 0x002, 0x004, 0x008, 0x003, 0x005 and 0x006 (trials 1 to 7
flip one or two of the first candidates).

The four counts (``CODEWORDS`` to ``FRAME_ERRORS``) are 32 bits and wrap.
``RECOVERY_START_CYCLES`` and ``RECOVERY_CYCLES`` are 32 bits too, and the
recovery timer behind them stops at 4,294,967,295 instead of wrapping, so a
longer interval reads as 4,294,967,295. The APB side asks the core for a fresh
snapshot of every core register continuously, so a change in the core
reaches the APB registers within 6 ``pclk`` plus 3 ``clk`` cycles. A read
meanwhile returns the previous snapshot. A read shows every count whose beat
(the accepted ``dec_last`` beat, or the beat that shows a framing error) came
more than 7 ``pclk`` plus 5 ``clk`` cycles before the read completes.

Configuration
-------------

The RW registers live in the APB domain. After a write to any of them,
``config_pending`` is set and the whole configuration is sent to the core by a
request and acknowledge handshake. ``config_pending`` clears when the core has
acknowledged a copy that contains every write so far. The core uses the copy
it holds when it accepts the first beat of a codeword, for the whole of that
codeword. So a write takes effect from the first codeword whose first beat is
accepted after ``config_pending`` reads 0. For a codeword that starts while the
bit is set, the order is free: it uses either the old or the new value of each
register written since the bit was last clear.

A core reset returns the core's copy to the reset values, and the APB side
sends the registers again when the reset ends (``config_pending`` reads 1
meanwhile). A codeword whose first beat is accepted before that copy has
arrived uses the reset values or the registers' values; the order is free.

An APB reset returns the RW registers to their reset values and sets
``config_pending``, and the APB side sends the reset values to the core when
its reset ends. The core finishes the codeword it is decoding with the
configuration it took at that codeword's first beat. After an APB reset, a
codeword whose first beat is accepted before ``config_pending`` reads 0 uses
the previous configuration or the reset values, each whole. A codeword that
starts later uses the registers' values, which are the reset values until you
write them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write during a decode
     - the decode keeps the configuration it took at its first beat
   * - APB access to a core register during a core reset
     - completes at once with ``pslverr``; a read returns 0
   * - APB access to a configuration register during a core reset
     - completes normally; the value reaches the core after its reset
   * - APB access during an APB reset
     - not completed (``pready`` low)
   * - Next codeword loading while the previous one streams
     - allowed; the next decode holds before its first saved-best write until
       the previous ``dec_last`` is accepted, so the beats of the previous
       codeword never change
   * - Several names of one variable in one cycle of the search pass
     - each counts one hit, in issue order (the hit count saturates at 3)
   * - A name for a full candidate file
     - replaces the lowest-numbered entry with one hit placed in an earlier
       step, else it is dropped
   * - Core reset in mid-load or mid-stream
     - the load or stream is abandoned; after the reset the next beat on
       ``llr_data`` is taken as column 0
   * - APB reset during a decode
     - the decode completes with its configuration, and later codewords take
       the reset values as given in Configuration
