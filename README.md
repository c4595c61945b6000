# Canary-LDPC

Canary-LDPC is the trapping-set recovery decoder of an enterprise SSD
controller. It decodes a 9,216-bit quasi-cyclic LDPC codeword (rate 0.89, a
1 KB sector and a 16-bit tag) from 3-bit soft reads with layered offset
min-sum. When that fails it collects the unsatisfied checks, looks for the
variables that several of them name, biases their channel values and decodes
again, for up to eight trials. The block is hardened flat on ASAP7 for a
943 ps core clock, with ten SRAM macros and 36 check-node lanes.

![The clean rebuild: ten SRAM macros in two rows, routing over the cells, and the detailed router's markers (white) around the mouth of posterior bank 0's pin channel](runs/clean_rebuild.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the implementation flow in `doc/flow.rst`, the review of
the plan in `doc/design_review.rst`, the project's own sign-off scripts in
`doc/signoff_scripts.rst`, the notes for the team that places the block in
`doc/integration.rst`, the sustained-workload results in `runs/workload.rst`,
and the run records in `runs/`.

## Targets and results

The RTL is frozen at commit `08ccbc2`. The figures below come from the
clean rebuild (record `runs/clean_rebuild.rst`): `make signoff` on a fresh
clone of commit `b96f5e9` with an empty `build/` folder, which ran every
flow stage from synthesis to GDS and then the sign-off command's whole run
(`signoff run signoff/canary_ldpc.toml --record`, both modes, SS, TT and FF,
extracted parasitics, DRC and LVS) with the project's own sign-off scripts
beside it. The sign-off figures are in `runs/signoff.csv`. Figures that rest
on the SRAMs' typical-only timing views are estimates. The first routed pass
(`runs/routed_first_pass.rst`), whose figures the table gave before, is kept
for comparison.

| Target | Specification | Result | State |
| --- | --- | --- | --- |
| Core clock (SS, 0.63 V, 100 C) | 943 ps | setup WNS -314 ps, extracted, 1,875 of 70,074 endpoints missing, TNS -88.7 ns; worst from an ungated register to one behind its entry's clock gate | open |
| Hold (SS and FF) | no miss | WNS -12.8 ps at FF (114 endpoints) and -3.2 ps at TT (3 endpoints), worst `coarse_sign[11]` to a lane's `column_sign` | open |
| Iteration | 820 cycles at 36 lanes (420 at 72) | 772 cycles | met (the lock holds the 36-lane bound) |
| Decode failure to first biased iteration | 256 cycles | 217 cycles | met |
| Decode failure to final verdict | 56,000 cycles at 36 lanes (30,000 at 72) | 50,405 cycles | met (the lock holds the 36-lane bound) |
| Lane count | 36 to 72, the count nearer 50,000 cells | 36 (120,444 cells against 127,342 at 72, trial synthesis) | set |
| Standard cells | about 50,000 (150,000 allowed by the limits) | 112,877 after synthesis (105,011 without buffers and ties); 132,209 placed in the routed block, fill, taps and macros aside | over the plan, restated in the specification |
| Bench, coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | bench, coverage and mutants pass in the whole run; 99.8% lines, 99.4% branches, 29 of 30 and 19 of 20 in control (commit `3cf61e6`) | met |
| Netlist checks | equivalence, structure, crossings, gate-level simulation, RTL match | all pass on the routed netlist | met |
| Scan | 16 chains, none mixing clocks | 16 chains of 458 to 2,226 flops; shift simulation through all 16 passes on the routed database | met |
| Reset | no control output unknown after reset | four-state simulation passes on the synthesized and the routed netlists | met |
| Outline | 4:1, 52% starting utilization | 514.08 x 128.52 um die, 51.7% at the start, derived from the frozen synthesis | fixed |
| Macro orientation | upright only | mirrored pairs in R0, MY, MX and R180 | met |
| Vt mix | SLVT at most 25% | 0% SLVT, 5.4% LVT of 132,209 cells in the routed database | met |
| Clock tree | skew and insertion within the derived limits | clk insertion 884 ps, setup skew 306 ps, hold skew 167 ps at SS, extracted (limits 300 and 80 ps); the sign-off command's clocks check fails on port skew (67.7 ps at SS against 47.15 ps, 9 of 356 port registers) and clock slew (92 ps against 60 ps at TT, 17 pins); the H-tree gives 535 ps, 102 ps and 95 ps after its stage with placement parasitics and 652 ps, 203 ps and 188 ps routed and extracted (`runs/htree_route.rst`) | open |
| Routing on M1 to M7 | no overflow, no DRC marker | global route without overflow at a 0.10 layer adjustment (at 0.20 with the new floorplan, 22 overflow left at 0.25, and its detailed route then ended with no violation, `runs/htree_route.rst`); detailed route capped after five iterations with 1,979 violations, 1,925 of them around the mouth of posterior bank 0's pin channel; the sign-off command's routing check found 466 shorts and no opens | open |
| DRC | the kit's deck clean | 367 markers in 12 rules on the 136 windows checked, all around bank 0's mouth (1,181 in 17 rules in the first routed pass) | open |
| LVS | clean | 114 shorts (one chain joins VDD and VSS through signal nets), no opens | open |
| Slew | Liberty's and the SDC's limits | 319 pins over 320 ps at SS, worst 505 ps; 46 at TT and 43 at FF | open |
| Power | from the sustained workload | 166.5 mW at TT (the SRAMs' part is an estimate from typical-only views) | measured |
| IR drop | 3% with 3 mW per SRAM, M9 straps as the block's pins | 2.00% on VDD, 2.10% on VSS | met |
| Antenna | no violation | 0 in the flow's check after detailed route; the sign-off command has no antenna rules for ASAP7 | met in the flow's check |

## Status

Closed: the specification, the interface document and the review table; the
code tables and the bit-exact reference model; the full RTL at 36 lanes,
frozen; the self-checking bench (eleven runs, every codeword compared with
the model) with coverage and mutants in CI; the lane-count choice; the
constraints for both modes; the flow through global placement in CI, with
`signoff --early` and the floorplan and scan rules; the fixed outline; the
project's own sign-off scripts; `make signoff` from a clean checkout, which
rebuilt the block from synthesis to GDS and ran the whole sign-off with the
project's own scripts (`runs/clean_rebuild.rst`); the hand-off views with
their read-backs (`make views`, `make check-views`), the sustained-workload
record (`runs/workload.rst`) and the integration notes
(`doc/integration.rst`); proofs that the two surviving mutants change no
port (`runs/mutant_proofs.rst`).

Open: the block is not signed off. The last whole run is still the clean
rebuild of commit `b96f5e9`, whose sign-off run ended `SIGNOFF OPEN`: 21
checks passed, and routing, drc, lvs, slack, clocks, electrical and goals
failed, each with its row in `signoff/pending` (the goals failed on the lock
of that time, which held the 72-lane bounds; the lock now holds the 36-lane
bounds and the outline as a goal, and the two goal rows are gone). The
project's clock check failed too, so `make signoff` ended with an error, as
it must while misses remain. The table above gives that run's figures.

Since then the clock tree and the floorplan have changed, and one run took
them through global route and into the detailed route
(`runs/htree_route.rst`):

- The core clock's tree is an H-tree over 32 tiles of the core, with every
  buffer and clock gate LVT and the `clk` pin at the middle of the west
  edge (`runs/clock_tree.rst`). Clock gates are split into leaf copies of at
  most 32 flops, `fifo_enable` is copied beside its gates, and hold repair
  no longer gives up setup. In the tree trials on the clean rebuild's
  placement the insertion fell from 669 to 512 ps and the setup skew from
  149 to 105 ps at SS with placement parasitics. Both still miss the
  project's limits of 300 and 80 ps.
- Bank 0's pair stands 16 um below the core's top edge and the M6 straps are
  10.8 um apart, which took the no-clock overflow at the platform's 0.25 from
  84 to 14 (`runs/bank0_floorplan.rst`).
- In the run, the tree stage ended at +0.25 ps setup and +3.9 ps hold with
  3,365 hold buffers in 7.7 minutes. Global route at 0.25 kept 22 of
  overflow at bank 0 and stopped, and at 0.20 it ended with none, at
  -193 ps setup and +3.6 ps hold with the global routes' parasitics. The
  flow now routes at 0.20, a listed miss against 0.25.
- The detailed route at 0.20 ran to the router's own limit and ended with
  no violation after ten iterations (70,338 in the first, most of them
  end-of-line and spacing on M2 over the whole die), and with no antenna
  violation. The clean rebuild had stopped at 1,979 after five. It took
  2 h 34 min at 10 threads and peaked at 48.9 GB, as the clean rebuild's
  did at 12 threads, so its memory does not follow the thread count, and
  the cause is not found.
- Extracted after the route, the tree is far less even than its placement
  estimate: 652 ps of insertion and 203 ps of setup skew at SS, with the
  latest registers beside bank 0's mouth, where the clock nets cross the
  most crowded part of the die. The flow's own drop analysis read 2.99% on
  VDD and 3.23% on VSS, more than the 2.10% of the clean rebuild with twice
  the M6 straps. A partial sign-off run on this route (`--only`, so no
  sign-off) read setup -230.9 ps at SS on 659 endpoints (the clean rebuild:
  -314 ps on 1,875), hold -19.4 ps at FF on 112, and 531 pins over the slew
  limit at SS (319). Its clocks, IR and routing checks did not finish, and
  the whole sign-off run has not been made on this route.

The machine of the earlier runs was replaced and their databases were lost.
Run 4 (`runs/run4_new_machine.rst`, commit `d7fa47a`) ran the flow again
from an empty build folder on the new machine, with the flow's own
placement at 12 threads: the tree stage ended at +0.01 ps setup and
+4.66 ps hold (517.1 ps insertion, 98.6 ps setup skew and 84.0 ps hold skew
at SS with placement parasitics), and global route at 0.20 ended with no
overflow but at -316.1 ps setup and -117.2 ps hold after repair, whose hold
repair stopped on lane FIFO registers. That is worse than the H-tree run's
-193.3 ps and +3.6 ps at the same stage. The cause was found in this
session's trials (`runs/clock_route_detour.rst`): the stock global route
took the H-tree's root net, which stands in the mouth of posterior bank 0's
channel, round the band's crowded tracks (433 um of M4 to M7 for a 256 um
span), and the east half's clock came about 110 ps late, which gave both the
setup and the hold misses. The resistance-aware global route
(`ENABLE_RESISTANCE_AWARE = 1`, commit `114743b`) routes the trunk straight
on M6, and on the same tree read -36.9 ps setup and -4.2 ps hold before
repair, against -241.2 ps and -111.1 ps with the stock route, with no
overflow at 0.20. Holding the trunk to M6 and M7, moving it to a row of its
own and repeating it every 70 um gained nothing more.

Run 6 (`runs/run6_resistance_aware.rst`, `make signoff` at commit
`114743b`) took the flow through global route with the resistance-aware
route and setup repair back in the global route's repair: no overflow at
0.20, setup -39.97 ps and hold -4.80 ps before the repair, and -0.97 ps and
+4.89 ps after it, with 288 hold buffers (1,769 in the clean rebuild), in
47.2 min. These are global-route estimates. Run 6's detailed route (12 threads) then
ended with no violation after ten iterations in 3 h 3 min, peak 48.9 GB, with
no antenna violation, and the routed ECO's first step read -95.51 ps setup at
SS and -12.97 ps hold at FF on the extracted route. The ECO's repair was
running when these records landed; its end, fill, the GDS, the sign-off run
and the project's own checks have not run on run 6. At the platform's 0.25 the resistance-aware route left one
overflow on M6 and the trunk went round again (-183.9 ps setup before
repair), so the flow stays at 0.20, a listed miss. Its
detailed route ended with no violation after twelve iterations in 92.6 min
at 12 threads; the routed ECO, fill, the sign-off run and the project's own
checks had not run on it when this session's records landed.

The routed ECO is now on by default (`ROUTE_ECO = 1`) at the detailed
route's thread count. Its detailed route passes over the whole die, as the
main one does, and the router holds every worker of a batch (up to 1,024,
fixed in the router) until the batch ends, so its peak follows the die's
area (about 48 GB) and not the thread count; it needs the swap file that the
main detailed route needs. It has not yet run to its end on any database. The Liberty
views give the earliest clock-to-output up to 51 ps too late at SS
(`runs/views_clean_rebuild.rst`), a listed miss. Placed timing of the UC
collector moved by up to 389 ps between floorplans; a fence steadies it but
moves the worst path elsewhere, so it is off (`runs/control_placement.rst`).

RTL freeze: the RTL is frozen at commit `08ccbc2`, the last change to
`rtl/`, and the outline is fixed from its synthesis (specification, RTL
freeze and outline). An RTL change after the freeze needs a reason from a
report, a review finding or a failing test, and is listed here. None has
been made.

Known weaknesses: the block holds about 130,000 placed cells against the
plan's 50,000; the 7-bit posterior and 5-bit magnitudes diverge from a
wider decoder unless the channel scale is low (review finding D1); one
mutant in the "all" draw survives (the macro wrappers' pending-read reset)
and one in control (`assign_bias` stuck at 1); `make formal-survivors`
proves that neither changes a port from reset with `test_mode` low
(`runs/mutant_proofs.rst`), while the sign-off command's report still lists
both because its own proof does not finish on the flat block, and scan mode
is not covered by the proofs;
the UC collector's placed slack moves by up to 389 ps between floorplans; the two SRAM wrappers
repeat each other; the enable register copies (`fifo_enable` 32 times) share
one next-state net, which only the setup repair after the tree buffers; the
tree and global route stages of `runs/clock_tree.rst` and
`runs/htree_route.rst` ran at 7 or 8 threads, not the pinned counts, beside
other runs, and the latter started from a placement made at 4 threads; the flow runs at pinned thread
counts (12, 14 and 12), and a second rebuild at those counts has not been
run to compare.

## Building and testing

The project needs these tools on the `PATH`: `signoff` (the sign-off
command, which judges every check of the requirements), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, Python 3 with NumPy and pytest, and the
`libjemalloc2` package, whose allocator the detailed route runs with
(`make` stops before the detailed route without it).
`.ci/run` installs the Python packages and runs the test command.

| Command | What it does |
| --- | --- |
| `make test` | the test command of CI: model and script tests and up-to-date tables and vectors, the bench, coverage and mutants through `signoff`, the flow through global placement, `signoff --early` on the globally placed database, and the floorplan and scan rules on it |
| `make model` | regenerate the code tables and the bench vectors from the reference model |
| `make bench` | the self-checking testbench through `signoff` (eleven runs) |
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `route`, `finish` | the flow stage by stage, in `build/flow`, at pinned thread counts (`PLACE_CORES` 12, `GRT_CORES` 14, `DRT_CORES` 12, those of the clean rebuild); the detailed route peaks at about 48 GB, so a machine of 48 GB needs a swap file, which `make` does not set up |
| `make check-floorplan-placed` | the floorplan and scan rules on the legal placement, with cells held out of the macro keep-outs |
| `make signoff` | the whole flow, then the full sign-off run with the project's own sign-off scripts and the hand-off views beside it |
| `make own-checks` | the project's own sign-off scripts alone, on the final database |
| `make views`, `make check-views` | the hand-off views (GDS, abstract, netlists, SPEF, a Liberty model per corner, each mode's SDC) in `build/views`, and their read-backs (`doc/flow.rst`, Hand-off views) |
| `make workload-record` | the bench's sustained workload, then `runs/workload.rst` generated from its log |
| `make formal-survivors` | proofs that the two mutants surviving the sign-off command's check change no port (SymbiYosys, about 7.5 min, `runs/mutant_proofs.rst`) |

`build/` holds every generated file and can be deleted at any time; a stage
is run again when the contents of its inputs change.
