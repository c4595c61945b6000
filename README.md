# Canary-LDPC

Canary-LDPC is the trapping-set recovery decoder of an enterprise SSD
controller. It decodes a 9,216-bit quasi-cyclic LDPC codeword (rate 0.89, a
1 KB sector and a 16-bit tag) from 3-bit soft reads with layered offset
min-sum. When that fails it collects the unsatisfied checks, looks for the
variables that several of them name, biases their channel values and decodes
again, for up to eight trials. The block is hardened flat on ASAP7 for a
943 ps core clock, with ten SRAM macros and 36 check-node lanes.

![Block after the clock tree, staggered posterior banks; global-route congestion in red](runs/first_full_pass_stagger.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
the run records in `runs/`.

## Targets and results

Bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants` at commit `6bd8a74`. Timing at
placement comes from global placement of commit `1cd8dd4` (record
`runs/rtl_timing.rst`), at SS with the flow's placement parasitics and the
outline held at 518.4 x 129.6 um, on the floorplan with stacked posterior
banks, and from commit `11724a9` on the current floorplan. Clock-tree, hold and routing figures come from the first full pass of
the netlist of commit `f7eda69` (record `runs/first_full_pass.rst`), whose
setup misses the RTL changes since have answered. Figures that rest on the
SRAMs' typical-only timing views are estimates.

| Target | Specification | Result | State |
| --- | --- | --- | --- |
| Core clock (SS, 0.63 V, 100 C) | 943 ps | WNS -37 ps, TNS -282 ps at global placement with stacked banks (`1cd8dd4`); -63 ps, TNS -4,818 ps on the current staggered floorplan (`11724a9`), estimates | within 5% on the first floorplan, 6.6% on the current one; not routed |
| Iteration | 820 cycles at 36 lanes (420 at 72) | 772 cycles | met at 36 lanes; the locked 420 is pending |
| Decode failure to first biased iteration | 256 cycles | 217 cycles | met |
| Decode failure to final verdict | 56,000 cycles at 36 lanes (30,000 at 72) | 50,405 cycles | met at 36 lanes; the locked 30,000 is pending |
| Lane count | 36 to 72, the count nearer 50,000 cells | 36 (120,444 cells against 127,342 at 72, trial synthesis) | set |
| Standard cells | about 50,000 (150,000 allowed by the limits) | 112,887 after synthesis | over the plan, restated in the specification |
| Bench, coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 99.8% lines, 99.4% branches; 29 of 30, 19 of 20 in control | met |
| Scan | 16 chains, none mixing clocks | 16 chains; shift simulation passes on the clock-tree database of the first full pass | met there |
| Reset | no control output unknown after reset | four-state simulation passes on the synthesized and the clock-tree netlists | met |
| Outline | 4:1, 52% starting utilization | 514.08 x 128.52 um die, 51.7% at the start, derived from the frozen synthesis | fixed |
| Macro orientation | upright only | mirrored pairs in R0, MY, MX and R180 | met |
| Vt mix | SLVT at most 25% | 0% SLVT, 4.5% LVT on the clock-tree database | met there |
| Clock tree | skew and insertion within the derived limits | clk insertion 964 ps, setup skew 481 ps at SS (first full pass) | open |
| Hold (SS and FF) | no miss | WNS -83 ps after hold repair, flow estimate (commit `d709cfe`) | open |
| Routing on M1 to M7 | no overflow, no DRC marker | global route overflow 2,642 at iteration 20 with staggered banks; detailed routing not started | open |
| IR drop, power, DRC, LVS | see the requirements | not run, since there is no routed database | open |

## Status

Closed: the specification, the interface document and the review table; the
code tables and the bit-exact reference model; the full RTL at 36 lanes with
placed timing within 5% of the period on the floorplan of the trial netlist; the self-checking bench (eleven runs,
every codeword compared with the model) with coverage and mutants in CI; the
lane-count choice from the trial synthesis; the constraints for both modes;
the flow through global placement in CI, with `signoff --early` and the
floorplan and scan rules; the pin-access trial of the mirrored macro pairs;
the project's own sign-off scripts (`doc/signoff_scripts.rst`); the netlist
checks of the sign-off command (size, structure, equivalence, crossings and
gate-level simulation pass on the placed netlist, `runs/netlist_checks.rst`).

Open: global routing does not converge, so there is no routed database, GDS
or whole sign-off run yet. Stacking the posterior banks in both macro rows
left only M6 and a 31.7 um band for the east-west wires; staggering them cut
the overflow from 33,289 to 2,642, but not to zero. Hold repair after the
clock tree added 27,395 cells, mostly on scan hops between differently gated
branches, and the clock tree misses its insertion and skew limits. On the staggered floorplan the UC collector's take decision misses by
63 ps at global placement. The next
steps are the floorplan near bank 0's channel macros, scan stitching within
each gated branch, and the clock tree. The block is not signed off.

RTL freeze: the RTL is frozen at commit `08ccbc2`, the last change to
`rtl/`, and the outline is fixed from its synthesis (specification, RTL
freeze and outline). An RTL change after the freeze needs a reason from a
report, a review finding or a failing test, and is listed here. None has
been made.
`signoff/pending` lists the two throughput goals that the lock states at
their 72-lane bounds, the routing miss and the clock tree check's figures.

Known weaknesses: the block holds about 113,000 cells against the plan's
50,000; the 7-bit posterior and 5-bit magnitudes diverge from a wider decoder
unless the channel scale is low (review finding D1); one mutant survives in
each draw (a macro wrapper's pending-read reset, and `assign_bias` stuck at
1), and the design review argues, without proof, that neither can reach a
port; control paths move by up to 300 ps between placements; the two SRAM
wrappers repeat each other.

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
