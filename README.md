# Canary-LDPC

Canary-LDPC is the trapping-set recovery decoder of an enterprise SSD
controller. It decodes a 9,216-bit quasi-cyclic LDPC codeword (rate 0.89, a
1 KB sector and a 16-bit tag) from 3-bit soft reads with layered offset
min-sum. When that fails it collects the unsatisfied checks, looks for the
variables that several of them name, biases their channel values and decodes
again, for up to eight trials. The block is hardened flat on ASAP7 for a
943 ps core clock, with ten SRAM macros and 36 check-node lanes.

![The first routed pass: ten SRAM macros in two rows, routing over the cells, and the detailed router's markers (white) at the mouth of posterior bank 0's pin channel](runs/routed_first_pass.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the implementation flow in `doc/flow.rst`, the review of
the plan in `doc/design_review.rst`, the project's own sign-off scripts in
`doc/signoff_scripts.rst`, and the run records in `runs/`.

## Targets and results

The RTL is frozen at commit `08ccbc2`. The figures below come from the first
routed pass (record `runs/routed_first_pass.rst`): run B of the routed pass
(`runs/routed_pass.rst`, flow settings of commit `3afc60d` and, for global
route, `18b5f1f`) taken through a detailed route capped after five
iterations, fill cells and GDS with the settings of commit `51e5093`, and
then through `make signoff` at that commit: the sign-off command's whole run
(`signoff run signoff/canary_ldpc.toml --record`, both modes, SS, TT and FF,
extracted parasitics, DRC and LVS) and the project's own sign-off scripts.
The sign-off figures are in `runs/signoff.csv`. Figures that rest on the
SRAMs' typical-only timing views are estimates. Since that commit the flow
also splits clock gates whose flops spread over 80 um (tried at the tree
stage only, same record), so `make signoff` at a later commit builds the
clock tree anew and will not repeat these figures exactly.

| Target | Specification | Result | State |
| --- | --- | --- | --- |
| Core clock (SS, 0.63 V, 100 C) | 943 ps | setup WNS -252 ps, extracted, 1,299 of 69,987 endpoints missing, TNS -59.2 ns | open |
| Hold (SS and FF) | no miss | WNS -19.9 ps at FF, 78 endpoints, posterior bank 0's write data into its macro | open |
| Iteration | 820 cycles at 36 lanes (420 at 72) | 772 cycles | met at 36 lanes; the locked 420 is pending |
| Decode failure to first biased iteration | 256 cycles | 217 cycles | met |
| Decode failure to final verdict | 56,000 cycles at 36 lanes (30,000 at 72) | 50,405 cycles | met at 36 lanes; the locked 30,000 is pending |
| Lane count | 36 to 72, the count nearer 50,000 cells | 36 (120,444 cells against 127,342 at 72, trial synthesis) | set |
| Standard cells | about 50,000 (150,000 allowed by the limits) | 112,877 after synthesis (105,011 without buffers and ties); 130,396 placed in the routed block, fill, taps and macros aside | over the plan, restated in the specification |
| Bench, coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | bench, coverage and mutants pass in the whole run; 99.8% lines, 99.4% branches, 29 of 30 and 19 of 20 in control (commit `3cf61e6`) | met |
| Netlist checks | equivalence, structure, crossings, gate-level simulation, RTL match | all pass on the routed netlist | met |
| Scan | 16 chains, none mixing clocks | 16 chains of 458 to 2,226 flops; shift simulation through all 16 passes on the routed database | met |
| Reset | no control output unknown after reset | four-state simulation passes on the synthesized and the routed netlists | met |
| Outline | 4:1, 52% starting utilization | 514.08 x 128.52 um die, 51.7% at the start, derived from the frozen synthesis | fixed |
| Macro orientation | upright only | mirrored pairs in R0, MY, MX and R180 | met |
| Vt mix | SLVT at most 25% | 0% SLVT, 5.4% LVT of 130,396 cells in the routed database | met |
| Clock tree | skew and insertion within the derived limits | clk insertion 824 ps, setup skew 303 ps, hold skew 135 ps at SS, extracted (limits 300 and 80 ps); the sign-off command's clocks check fails on port skew (49.6 against 47.15 ps) and clock slew (230 against 60 ps at TT, 134 pins) | open |
| Routing on M1 to M7 | no overflow, no DRC marker | global route without overflow at a 0.10 layer adjustment; detailed route capped after five iterations with 11,694 violations, 11,400 of them at the mouth of posterior bank 0's pin channel; no opens | open |
| DRC | the kit's deck clean | 1,181 markers in 17 rules on the 136 windows checked, 925 at bank 0's mouth | open |
| LVS | clean | 105 shorts (one joins VDD and VSS through signal nets), no opens, every port on its pin | open |
| Slew | Liberty's and the SDC's limits | 457 pins over 320 ps at SS, worst 684 ps | open |
| Power | from the sustained workload | 164.1 mW at TT, 60.8 mW of it in the SRAMs (estimate) | measured |
| IR drop | 3% with 3 mW per SRAM, M9 straps as the block's pins | 1.98% on VDD, 2.34% on VSS | met |
| Antenna | no violation | 0 in the flow's check after detailed route; the sign-off command has no antenna rules for ASAP7 | met in the flow's check |

## Status

Closed: the specification, the interface document and the review table; the
code tables and the bit-exact reference model; the full RTL at 36 lanes,
frozen; the self-checking bench (eleven runs, every codeword compared with
the model) with coverage and mutants in CI; the lane-count choice; the
constraints for both modes; the flow through global placement in CI, with
`signoff --early` and the floorplan and scan rules; the fixed outline; the
project's own sign-off scripts; a first routed pass to GDS with the whole
sign-off run and the project's own scripts on it, from `make signoff`.

Open: the block is not signed off. The sign-off command's whole run on the
first routed pass ended `SIGNOFF FAIL`: drc, lvs, slack, clocks and
electrical failed, and routing and goals are open; 21 checks passed,
among them bench, coverage, mutants, gate-level simulation, equivalence,
RTL match, crossings, power and IR drop. Every miss stands in
`signoff/pending` with its figures. Most of the routing, DRC and LVS misses
sit at one place, the mouth of posterior bank 0's pin channel, where the
detailed router does not converge; that run's detailed route was capped
after five iterations so that the pass could reach sign-off. Trials of bank
0's floorplan at global route (`runs/detailed_route.rst`) found that a 30%
density cap on the mouth, with the 32 um or a 48 um channel, cuts the
no-clock overflow at the platform's 0.25 from 254 to 84 or 58, but neither
clears bank 0 after the tree; the settings are in the flow
(`BANK0_CHANNEL`, `BANK0_MOUTH_DENSITY`, `BANK0_EAST_FACING`) with run B's
floorplan as the default. Setup misses by 252 ps, from the clock tree's
skew between gated and ungated branches and from data paths longer than the
period; the clock tree misses its insertion, skew and slew limits. At about
130,000 placed cells the detailed route needs the machine's whole 48 GB and
a swap file added by hand, which `make` does not set up. Splitting clock gates whose
flops spread wide took the lanes' long writeback leaves out of the tree
at the tree stage (runs/routed_first_pass.rst); it is on in the flow but
not yet routed. The routed ECO stage is written but off (`ROUTE_ECO`) and
has not run.

RTL freeze: the RTL is frozen at commit `08ccbc2`, the last change to
`rtl/`, and the outline is fixed from its synthesis (specification, RTL
freeze and outline). An RTL change after the freeze needs a reason from a
report, a review finding or a failing test, and is listed here. None has
been made.

Known weaknesses: the block holds about 130,000 placed cells against the
plan's 50,000; the 7-bit posterior and 5-bit magnitudes diverge from a
wider decoder unless the channel scale is low (review finding D1); one
mutant in the "all" draw survives (the macro wrappers' pending-read reset)
and one in control (`assign_bias` stuck at 1), both argued in the design
review to be unobservable at the ports, which was reasoned and not proved;
control paths move by up to 300 ps between placements; the two SRAM wrappers
repeat each other; one flop (`fifo_enable`) drives the enables of every FIFO
clock gate copy across the band; the flow's stages ran at different thread
counts (six, 14 and 12), now pinned in the Makefile; a rebuild from a clean
checkout at those counts has not been run to compare.

## Building and testing

The project needs these tools on the `PATH`: `signoff` (the sign-off
command, which judges every check of the requirements), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, and Python 3 with NumPy and pytest.
`.ci/run` installs the Python packages and runs the test command.

| Command | What it does |
| --- | --- |
| `make test` | the test command of CI: model and script tests and up-to-date tables and vectors, the bench, coverage and mutants through `signoff`, the flow through global placement, `signoff --early` on the globally placed database, and the floorplan and scan rules on it |
| `make model` | regenerate the code tables and the bench vectors from the reference model |
| `make bench` | the self-checking testbench through `signoff` (eleven runs) |
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `route`, `finish` | the flow stage by stage, in `build/flow`, at pinned thread counts (`PLACE_CORES` 6, `GRT_CORES` 14, `DRT_CORES` 12, those of the first routed pass); the detailed route peaks at about 48 GB |
| `make check-floorplan-placed` | the floorplan and scan rules on the legal placement, with cells held out of the macro keep-outs |
| `make signoff` | the whole flow, the full sign-off run and the project's own sign-off scripts |
| `make own-checks` | the project's own sign-off scripts alone, on the final database |

`build/` holds every generated file and can be deleted at any time; a stage
is run again when the contents of its inputs change.
