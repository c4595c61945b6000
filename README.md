# Canary-LDPC

Canary-LDPC is the trapping-set recovery decoder of an enterprise SSD
controller. It decodes a 9,216-bit quasi-cyclic LDPC codeword (rate 0.89, a
1 KB sector and a 16-bit tag) from 3-bit soft reads with layered offset
min-sum. When that fails it collects the unsatisfied checks, looks for the
variables that several of them name, biases their channel values and decodes
again, for up to eight trials. The block is hardened flat on ASAP7 for a
943 ps core clock, with ten SRAM macros and 36 check-node lanes.

![Run 6's detailed route: ten SRAM macros in two rows, bank 0's pair held off the top edge, routing over the cells with no router marker](runs/run6_route.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the implementation flow in `doc/flow.rst`, the review of
the plan in `doc/design_review.rst`, the project's own sign-off scripts in
`doc/signoff_scripts.rst`, the notes for the team that places the block in
`doc/integration.rst`, the sustained-workload results in `runs/workload.rst`,
and the run records in `runs/` (table in `runs/README.rst`).

## Targets and results

**The block is not signed off.** The figures below come from run 6 (record
`runs/run6_resistance_aware.rst`): `make signoff` at commit `114743b` from
synthesis to a detailed route with no violation, then, since the routed ECO
cannot route in this OpenROAD build and is now off (`ROUTE_ECO = 0`,
commit `be89642`), fill, the final report and the GDS on the detailed
route's database in a flow variant of its own, and the sign-off command's
whole run on it (`signoff run signoff/canary_ldpc.toml -D variant=noeco`,
both modes, SS, TT and FF, extracted parasitics, DRC and LVS) with the
project's own scripts beside it, at the configuration and scripts of commit
`a910506`. The verdict was SIGNOFF FAIL: 22 checks passed; routing and lvs
failed only on leftover pending rows (both are clean), record on figures
that differ from `runs/signoff.csv` (the clean rebuild's row); drc, slack,
clocks and electrical are open. Figures that rest on the SRAMs'
typical-only timing views are estimates. The commits after run 6
(`33a87be`, `dcbcdb9`, `a6302be`) change the global-route repair's
margins, the power grid's via stacks and the scan stitching of the enable
register's copies, and have not been through a whole run.

| Target | Specification | Result (run 6) | State |
| --- | --- | --- | --- |
| Core clock (SS, 0.63 V, 100 C) | 943 ps | setup WNS -95.5 ps, extracted, 114 of 71,431 endpoints, TNS -1.60 ns (the clean rebuild: -314 ps on 1,875) | open |
| Hold (SS, TT and FF) | no miss | -12.97 ps at FF (62 endpoints), -3.8 ps at TT (2), +9.4 ps at SS | open |
| Iteration | 820 cycles at 36 lanes (420 at 72) | 772 cycles | met (the lock holds the 36-lane bound) |
| Decode failure to first biased iteration | 256 cycles | 217 cycles | met |
| Decode failure to final verdict | 56,000 cycles at 36 lanes (30,000 at 72) | 50,405 cycles | met (the lock holds the 36-lane bound) |
| Lane count | 36 to 72, the count nearer 50,000 cells | 36 (120,444 cells against 127,342 at 72, trial synthesis) | set |
| Standard cells | about 50,000 (150,000 allowed by the limits) | 112,877 after synthesis (105,011 without buffers and ties); 120,911 placed, fill, taps and macros aside | over the plan, restated in the specification |
| Bench, coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | pass: 99.8% lines, 99.4% branches, 29 of 30 and 19 of 20 in control | met |
| Netlist checks | equivalence, structure, crossings, gate-level simulation, RTL match | all pass on the routed netlist | met |
| Scan | 16 chains, none mixing clocks, every scan flop on a chain | 16 chains of 458 to 2,226 flops; shift simulation through all 16 passes; 32 copies of the `fifo_enable` register that the tree stage adds were on no chain (33,836 of 33,868); stitched at `a6302be`, where a tree-stage trial has all 33,868 on the chains and the shift simulation passes | open until a whole run |
| Reset | no control output unknown after reset | four-state simulation passes on the synthesized and the routed netlists | met |
| Outline | 4:1, 52% starting utilization | 514.08 x 128.52 um die, 51.7% at the start | fixed |
| Macro orientation | upright only | mirrored pairs in R0, MY, MX and R180 | met |
| Vt mix | SLVT at most 25% | 0% SLVT, 5.6% LVT of 120,911 cells | met |
| Clock tree | skew and insertion within the derived limits (300 ps, 80 ps) | clk insertion 512.9 ps, setup skew 126.0 ps, hold skew 103.6 ps at SS, extracted; the sign-off command's port skew passes (40.3 ps against 47.15 ps) and its clock slew fails (72.2 ps against 60 ps at TT, 103 pins) | open |
| Routing on M1 to M7 | no overflow, no short or open | global route without overflow at a 0.20 layer adjustment (the platform's 0.25 missed three times); detailed route to no violation after ten iterations; the sign-off command's routing check finds no short and no open | met, at 0.20: three attempts at the platform's 0.25 missed (`runs/clock_route_detour.rst`) |
| DRC | the kit's deck clean | 265 markers, all M6.W.2, at the power grid's M5-to-M8 via stacks (fixed in `pdn.tcl` at `dcbcdb9`, not yet run) | open |
| LVS | clean | no short, no open | met |
| Slew | Liberty's and the SDC's limits | 481 pins over 320 ps at SS (worst 396 ps), 93 at TT, 82 at FF | open |
| Power | from the sustained workload | 140.1 mW at TT (the SRAMs' 60.6 mW an estimate from typical-only views) | measured |
| IR drop | 3% with 3 mW per SRAM, M9 straps as the block's pins | 1.41% on VDD, 1.47% on VSS | met |
| Antenna | no violation | 0 in the flow's check after detailed route; the sign-off command has no antenna rules for ASAP7 | met in the flow's check |
| Hand-off views | read back by the tools that use them | every read-back passes but the Liberty models' earliest clock-to-output, up to 47.5 ps later than the flat block's at SS | open |

## Status

Closed: the specification, the interface document and the review table; the
code tables and the bit-exact reference model; the full RTL at 36 lanes,
frozen; the self-checking bench (eleven runs, every codeword compared with
the model) with coverage and mutants in CI; the lane-count choice; the
constraints for both modes; the flow through global placement in CI, with
`signoff --early` and the floorplan and scan rules; the fixed outline; the
project's own sign-off scripts; the hand-off views with their read-backs
(`make views`, `make check-views`), the sustained-workload record
(`runs/workload.rst`) and the integration notes (`doc/integration.rst`);
proofs that the two surviving mutants change no port
(`runs/mutant_proofs.rst`). On run 6's route: routing and LVS clean, port
skew, IR drop, power, equivalence, gate-level simulation and every netlist
check pass.

Open (each with its row in `signoff/pending`):

- Setup (-95.5 ps) and hold (-13.0 ps): the detailed route's extracted
  wires took up to 102 ps of setup and 18.9 ps of hold from the global
  route's estimate. The routed ECO repaired both by its own estimate, but
  its detailed route upsets the routed database in this OpenROAD build
  (6.1 million violations after its first iteration, 4,219 broken nets, a
  crash), so it is off. The global route's repair now works to margins
  measured on run 6 (50 ps setup, 20 ps hold, 25% slew); a trial of the
  timing margins at global route is in `runs/run6_resistance_aware.rst`.
  Run 7 (`runs/run7_margins.rst`, commit `0277bbe`) took them to global
  route: setup +23.57 ps after its repair by the global routes' estimate,
  but the 20 ps hold margin put 8,968 endpoints under repair, about one
  buffer a pass, and the run had not left that repair when the records
  landed.
- Slew (481 pins at SS) and clock slew (103 clock pins at TT).
- DRC: the power grid's via stacks, fixed at `dcbcdb9`, not yet run.
- Scan: the 32 `fifo_enable` copies are stitched into their original's
  chain since `a6302be` (a tree-stage trial passes the chain and shift
  checks); no whole run has used it yet.
- The clock tree's insertion (513 ps) and skew (126 ps) against the
  project's limits of 300 and 80 ps.
- The Liberty models' earliest clock-to-output.
- The flow's time and memory: synthesis to the routed database took about
  4 h 30 min on this machine (detailed route 3 h 3 min), and the detailed
  route's batches peak at 42 to 47 GB, which needs the swap file that
  `make` does not set up. The detailed route now runs with jemalloc, which
  returns each batch's memory; its effect on the main route is not
  measured.
- Release 1.0 waits for SIGNOFF PASS.

RTL freeze: the RTL was frozen at commit `08ccbc2`, and the outline is fixed
from its synthesis (specification, RTL freeze and outline). An RTL change
after the freeze needs a reason from a report, a review finding or a failing
test, and is listed here. One has been made, at commit `9be5931`, and the
layout is built again from its synthesis (run 8); run 6's layout, on which
the figures above rest, has the frozen RTL:

- `llr_ready` and `dec_valid` are held low while the port units are in
  reset. They are flops that the port units' reset clears one edge after it
  takes effect, so they read 1 at the fourth `clk` edge after `rst_n` fell
  and a beat could be handed over while the units were in reset. The bench's
  core_reset run failed on this (a beat handed over at edge 4 after load
  beats 93, 29 and 7) before the change and passes after it.
- `RECOVERY_CYCLES` and `RECOVERY_START_CYCLES` are 32 bits, and the timer
  behind them stops at all ones. It was 16 bits and wrapped at 65,536
  cycles, which long trials and a search pass held behind a stalled
  `dec_ready` exceed; the bench's recovery and backpressure runs read
  14,328 and 3,709 before the change and 68,806 and 69,245 after it.

Known weaknesses: the block holds about 120,000 placed cells against the
plan's 50,000; the 7-bit posterior and 5-bit magnitudes diverge from a
wider decoder unless the channel scale is low (review finding D1); one
mutant in the "all" draw survives (the macro wrappers' pending-read reset)
and one in control (`assign_bias` stuck at 1); `make formal-survivors`
proves that neither changes a port from reset with `test_mode` low
(`runs/mutant_proofs.rst`), while the sign-off command's report still lists
both because its own proof does not finish on the flat block, and scan mode
is not covered by the proofs; the UC collector's placed slack moves by up
to 389 ps between floorplans (`runs/control_placement.rst`); the two SRAM
wrappers repeat each other; the enable register copies (`fifo_enable` 32
times) share one next-state net; run 6's sign-off run was made on a flow
variant of its own with the ECO's output replaced by the detailed route's,
not by one `make signoff`, and it did not rewrite `runs/signoff.csv`; the
history of earlier runs (the clean rebuild, the H-tree run, run 4 and the
clock-trunk trials) is in their records under `runs/`.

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
