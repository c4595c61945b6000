Design review
=============

The architecture plan was reviewed against the requirements before design
work, by reviewers who had no part in the plan. Each finding below was shown
with a failing case worked through the plan, and the plan was fixed before the
RTL was written. A second review of the plan added the cases S1 to S4. The
last column names the test or run that covers each fix. Bench runs are named as
the testbench prints them (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Banks by column parity give a 28-column layer of 17 even and 11 odd
       columns 5 bubbles, and a random seed 37 to 39 an iteration (423 to 435
       cycles against 420).
     - serious
     - The generator's bank map puts 64 columns in each bank and keeps every
       layer's two bank counts within one.
     - The generator's schedule check, which fails a seed over budget
       (``tests/test_model.py``); the figure ``iteration_cycles`` of
       ``test=workload``.
   * - R2
     - With reads alternating banks, 27- and 28-column layers give read to
       write distances of opposite parity, so every write of one layer size
       meets a read in its bank.
     - serious
     - A per-layer pass-2 delay in the schedule makes every read to write
       distance odd; the generator checks banks and dependencies edge by edge,
       the wrap from layer 13 to layer 0 included.
     - The schedule check; the assertion in every macro wrapper that no macro
       gets a read and a write in one cycle, active in every bench run.
   * - R3
     - Edge-sign macros chosen by layer parity collide when pass 2 of layer L
       runs into pass 1 of layer L+2 (480 to 518 cycles an iteration, or lost
       signs).
     - serious
     - The edge-sign macro is the column's posterior bank, and each sign
       access goes with its posterior read or write.
     - The wrapper assertions; ``iteration_cycles``.
   * - R4
     - A budget with a fill per iteration leaves out the last layer's pass 2,
       and with overlapped iterations layer 0's first write comes before the
       zero test, so a converged decision is overwritten.
     - serious
     - Iterations overlap, ``iteration_cycles`` is counted start to start, and
       the schedule holds the first write of an iteration five edges after
       the previous iteration's last write, once the zero test has resolved.
     - Codewords that converge after one and after several iterations,
       compared bit for bit with the model with the iteration count in the
       status word (``test=workload``, ``test=back_to_back``).
   * - R5
     - The lanes alone are 42,000 to 45,000 cells and the block 65,000 to
       70,000, against a planned 50,000.
     - serious
     - Q is stored in 7 bits with the old hard decision, both lane counts are
       synthesized and the one nearer 50,000 cells is kept, and the outline is
       sized from the measured area.
     - The trial synthesis at 72 and 36 lanes (127,342 and 120,444 cells),
       recorded in the runs; the block is built at 36 lanes.
   * - R6
     - Codeword B converges while codeword A still streams from saved-best with
       ``dec_ready`` low, and B's copy overwrites A's later beats.
     - serious
     - B's first write into saved-best waits until A's ``dec_last`` has been
       accepted.
     - ``test=backpressure``: ``dec_ready`` held low across the next
       codeword's convergence and across its failure.
   * - R7
     - The first touch initializes only P, so codeword B's first iteration
       reads check state and signs that codeword A left.
     - serious
     - R_old is 0 for the whole first iteration of every decode and trial.
     - Codewords back to back, and trial 2 after trial 1, compared with the
       model (``test=back_to_back``, ``test=recovery``).
   * - R8
     - One stored delta shift cannot serve both a column's first touch and its
       later reads.
     - moderate
     - The tables hold the absolute shift of every circulant, and each
       rotation is formed modulo 72 from the reader's and the last writer's.
     - Every multi-iteration decode compared with the model.
   * - R9
     - One shifter unrotates one column a cycle, so 16 UCs in one 28-column
       layer take 264 cycles to the first biased iteration.
     - moderate
     - The syndrome unit's two 72-bit rotators unrotate both columns of a
       search step.
     - ``test=uc``, 16 UCs in one layer, with ``recovery_start_cycles``.
   * - R10
     - Unrotated 256x128 macros stack to 168 um in a 112 um core, and whether
       rotated M4 pins can be reached was to be known only after the freeze.
     - moderate
     - Superseded by S4: no macro is rotated. The macros stand in upright
       mirrored pairs that share a pin channel, and the outline is sized for
       that arrangement.
     - The pin-access routing trial of the upright pairs, recorded in the
       runs.
   * - S1
     - Single-hit names fill the 32-entry candidate file within about ten
       columns, and a variable that three UCs name later finds no entry.
     - serious
     - A name with no match and no free entry replaces the lowest-numbered
       entry that has one hit and was placed in an earlier step. All names of
       a variable come in its own column step, so its later names still find
       it.
     - ``test=candidates``, a search pass that fills the file, compared with
       the model.
   * - S2
     - A codeword that fails on its UC count never writes saved-best, so it
       would stream the previous codeword's sector under its own status.
     - serious
     - The UC-limit exit copies the codeword's own decision into saved-best,
       after the previous ``dec_last``, and delivers it with ``uc_limit``.
     - ``test=uc``, more UCs than ``UC_LIMIT`` after a converged codeword.
   * - S3
     - A core reset during loading leaves the soft-read buffer mid-codeword,
       and a loader that counts beats stays misaligned for every later
       codeword.
     - serious
     - ``llr_last`` is the frame boundary. A codeword whose ``llr_last`` is not
       on beat 127 is discarded through ``llr_last`` and counted as a framing
       error, and the next beat is column 0.
     - ``test=framing`` and ``test=core_reset``.
   * - S4
     - The plan rotates every SRAM by 90 degrees, which puts its fins across
       those of the standard cells in a FinFET process, and a routing trial of
       abstracts cannot show it.
     - serious
     - Only R0, MX, MY and R180 are allowed. The macros stand upright in
       mirrored pairs, and the outline and register stages are sized for that.
     - The floorplan check, which fails any other orientation; the pin-access
       trial.
   * - D1
     - With the first reset channel map (4, 10, 16, 24) the 7-bit posterior
       clips once three check messages add to the channel value, and the
       model's decode diverged to hundreds of UCs on 2 of 30 codewords at 1%
       raw errors and 11 of 30 at 1.5%, so recovery never started.
     - serious
     - The reset value of ``CHANNEL_MAP`` is 2, 4, 8, 12. The formats stay as
       required; a wider posterior is left to the owners of the requirements.
     - The channel-map run record; the reset value is checked by
       ``test=apb``.

Mutants that the bench cannot catch
-----------------------------------

The mutant check of the sign-off command (``make function``) leaves two
mutants alive that no bench run can catch, because neither changes a port in
any cycle. The arguments below were reasoned from the RTL and not proved. The
sign-off command's own proof does not finish on the flat block, so both stay
listed as survivors in its report. If you change the units named here, check
that the argument still holds.

The vote's unit load enable, ``assign_bias`` in ``canary_vote_bias.sv``, is
the first (mutant 95 of the control draw). Stuck at 1, it makes the four bias
units reload their candidate from the choice register and the ranked list in
every cycle instead of once a trial. The units matter only while
``lookup_valid`` is high, and that happens only at the first-touch channel
reads of a trial decode. Every trial decode is started from ``TRIAL_CHECK`` at
the edge that registers its choice, and its first lookup comes several cycles
after both versions have loaded that choice into the units. Neither the choice
nor the list changes until the trial ends, because the list changes only in
the vote and the choice only at the next trial's setup. The extra loads during
the vote, between trials and after a core reset (the choice register has no
reset) therefore reach no lookup, and the bias mask is unchanged.

The reset of ``read_pending`` in the SRAM wrapper ``canary_sram_64x256.sv`` is
the second (mutant 8 of the draw over all modules). The draw places it in the
high macro of posterior bank 1, but the argument holds for every instance.
Without its reset, ``read_pending`` copies ``read_q`` on the first edge of a
core reset, so a read in flight when the reset came still loads ``read_data``
one edge later. The only change is the content of that register after the
reset. Every reader of a wrapper's ``read_data`` (the decode pipeline, the
copy and search walk with the syndrome copy, and the output stream) takes it
only at a fixed distance after a read request of its own, and the same reset
clears the valid flags that carry those requests. The first use after the
reset is therefore the answer to a new read, which reloads ``read_data`` in
both versions.
