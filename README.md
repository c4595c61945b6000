# Canary-LDPC

Canary-LDPC is the trapping-set recovery decoder of an enterprise SSD
controller. It decodes a 9,216-bit quasi-cyclic LDPC codeword (rate 0.89, a
1 KB sector and a 16-bit tag) from 3-bit soft reads with layered offset
min-sum. When that fails it collects the unsatisfied checks, looks for the
variables that several of them name, biases their channel values and decodes
again, for up to eight trials. The block is hardened flat on ASAP7 for a
943 ps core clock, with ten SRAM macros and 36 check-node lanes.

![Run B in detailed route: macros dark grey, cells light grey, in red the detailed router's markers after its fifth iteration, nearly all at the mouth of posterior bank 0's pin channel](runs/detailed_route_markers.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the implementation flow in `doc/flow.rst`, the review of
the plan in `doc/design_review.rst`, the project's own sign-off scripts in
`doc/signoff_scripts.rst`, and the run records in `runs/`.

## Targets and results

The RTL is frozen at commit `08ccbc2`. Bench, coverage and mutant figures
come from `signoff run --only lock,design,bench,coverage,mutants,goals` at
commit `3cf61e6`. Placement, clock-tree and global-route figures come from
run B of the routed pass (record `runs/routed_pass.rst`), whose flow settings
are those of commit `3afc60d` and, for global route, `18b5f1f`, at SS with
the flow's placement or global-route parasitics. Detailed-route figures come
from the same run's detailed route, with the settings of commit `291f7c4`
(record `runs/detailed_route.rst`). Figures that rest on the SRAMs' typical-only timing
views are estimates.

| Target | Specification | Result | State |
| --- | --- | --- | --- |
| Core clock (SS, 0.63 V, 100 C) | 943 ps | WNS -17.8 ps after placement; -18 ps after the tree's setup repair, -123 ps after hold repair; -369 ps with global-route parasitics, -228 ps after the repair at global route (run B, flow estimates) | open, no extracted timing yet |
| Iteration | 820 cycles at 36 lanes (420 at 72) | 772 cycles | met at 36 lanes; the locked 420 is pending |
| Decode failure to first biased iteration | 256 cycles | 217 cycles | met |
| Decode failure to final verdict | 56,000 cycles at 36 lanes (30,000 at 72) | 50,405 cycles | met at 36 lanes; the locked 30,000 is pending |
| Lane count | 36 to 72, the count nearer 50,000 cells | 36 (120,444 cells against 127,342 at 72, trial synthesis) | set |
| Standard cells | about 50,000 (150,000 allowed by the limits) | 112,887 after synthesis; 127,734 after the tree and hold repair (run B) | over the plan, restated in the specification |
| Bench, coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 99.8% lines, 99.4% branches; 29 of 30, 19 of 20 in control | met |
| Scan | 16 chains, none mixing clocks | 16 chains; shift simulation passes on run B's clock-tree database | met there |
| Reset | no control output unknown after reset | four-state simulation passes on run B's clock-tree database | met there |
| Outline | 4:1, 52% starting utilization | 514.08 x 128.52 um die, 51.7% at the start, derived from the frozen synthesis | fixed |
| Macro orientation | upright only | mirrored pairs in R0, MY, MX and R180 | met |
| Vt mix | SLVT at most 25% | 0% SLVT, 5.5% LVT on run B's clock-tree database | met there |
| Clock tree | skew and insertion within the derived limits | clk insertion 783 ps, setup skew 264 ps, hold skew 149 ps at SS (run B) | open |
| Hold (SS and FF) | no miss | +4.5 ps after the tree's repair; -22 ps after the repair at global route, flow estimates (run B) | open, no extracted timing yet |
| Routing on M1 to M7 | no overflow, no DRC marker | global route without overflow after 12 iterations at a 0.10 layer adjustment (run B, commit `18b5f1f`); 192 at the platform's 0.25; detailed route stopped after its fifth iteration with 10,846 violations, 10,712 of them at the mouth of posterior bank 0's pin channel (record `runs/detailed_route.rst`) | open |
| Netlist checks | equivalence, structure, crossings, gate-level simulation, RTL match | all pass on run B's clock-tree netlist | met there |
| IR drop, power, DRC, LVS | see the requirements | not run, since no routed database has reached sign-off | open |

## Status

Closed: the specification, the interface document and the review table; the
code tables and the bit-exact reference model; the full RTL at 36 lanes,
frozen; the self-checking bench (eleven runs, every codeword compared with
the model) with coverage and mutants in CI; the lane-count choice; the
constraints for both modes; the flow through global placement in CI, with
`signoff --early` and the floorplan and scan rules; the fixed outline; the
project's own sign-off scripts; the sign-off command's netlist checks on the
clock-tree netlist of run B.

Open: no run has been routed in detail to the end, so there is no routed
database, no GDS and no whole sign-off run, and DRC, LVS, antenna, power, IR
drop and extracted timing are not known. Run B's detailed route (record
`runs/detailed_route.rst`) was stopped after its fifth iteration with 10,846
violations, 10,712 of them at the mouth of posterior bank 0's pin channel;
it needed the machine's whole 48 GB at 12 threads and about 25 minutes an
iteration. Global route trials found no detour round that
mouth: capping the cells in every pin channel lengthened the wires by 13% and
raised the overflow, and holding tracks back at the mouth pushed the overflow
onto M5 and M6 over bank 0's east macro. Capping the cells in bank 0's mouth
alone cut the no-clock overflow from 254 to 84, and after the tree the
overflow at the platform's 0.25 from 192 to 68. The next changes are that
cap and bank 0's floorplan, judged at global route at the platform's 0.25 before any further detailed
route. With global-route parasitics the setup WNS is -228 ps and hold WNS
-22 ps (run B). The clock tree misses its insertion and skew limits, and the
hold repair costs about 100 ps of setup on paths between gated branches. The
routed ECO stage is written but off (`ROUTE_ECO`) and has not run. The block
is not signed off. `signoff/pending` lists the two throughput goals that the
lock states at their 72-lane bounds, the routing miss and the clock check's
figures.

RTL freeze: the RTL is frozen at commit `08ccbc2`, the last change to
`rtl/`, and the outline is fixed from its synthesis (specification, RTL
freeze and outline). An RTL change after the freeze needs a reason from a
report, a review finding or a failing test, and is listed here. None has
been made.

Known weaknesses: the block holds about 128,000 cells after the tree against
the plan's 50,000; the 7-bit posterior and 5-bit magnitudes diverge from a
wider decoder unless the channel scale is low (review finding D1); one
mutant in the "all" draw survives (the macro wrappers' pending-read reset)
and one in control (`assign_bias` stuck at 1), both argued in the design
review to be unobservable at the ports, which was reasoned and not proved;
control paths move by up to 300 ps between placements; the two SRAM wrappers
repeat each other; one flop (`fifo_enable`) drives the enables of every FIFO
clock gate copy across the band.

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
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `route`, `finish` | the flow stage by stage, in `build/flow` |
| `make check-floorplan-placed` | the floorplan and scan rules on the legal placement, with cells held out of the macro keep-outs |
| `make signoff` | the whole flow, the full sign-off run and the project's own sign-off scripts |
| `make own-checks` | the project's own sign-off scripts alone, on the final database |

`build/` holds every generated file and can be deleted at any time; a stage
is run again when the contents of its inputs change.
