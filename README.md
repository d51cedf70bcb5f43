# crfd

crfd is the CRF decoder of a nanopore basecaller ASIC. It takes transition scores for a 64-state (3-mer) CRF from a neural-network score engine over a 640-bit AXI4-Stream link, runs the forward, backward and Viterbi recursions over chunks of up to 128 timesteps in two interleaved slots, and sends a move, a base and an 8-bit quality for every timestep on a 64-bit result chain. It is hardened as one ASAP7 macro at 1.0 GHz with eight `fakeram_256x128` banks, and the chip places eight instances in a row, abutted through the chain.

The block is built at eight levels, each with its own design description (`designs/`), sign-off configuration (`signoff/`) and section of `doc/spec.rst`: `crfd` with 8 lanes (the main sections), `crfd16` with 16 lanes ("Speed grade crfd16"), `crfd_eco1` and `crfd16_eco1`, the two grades with a count of discarded score beats ("ECO 1: discarded-beat count"), `crfd16b`, the function of `crfd16_eco1` laid out anew with spare cells ("Revision B of crfd16"), `crfd16b_eco2`, a change in metal alone on that layout ("ECO 2 on revision B: reset flag and metal revision"), `crfd16c`, the function of `crfd16b_eco2` laid out anew with its posterior and merge buffer behind clock gates ("Revision C of crfd16: power recovery"), and `crfd16d`, the function of `crfd16c` as a macro of its own in a die 17.7% smaller ("Derivative crfd16d: area recovery").

![Final layout of crfd16c in run 109: the eight banks along the north edge, the standard cells coloured by unit, the clock tree in black and the 95 spare cell groups marked as magenta squares](doc/crfd16c_layout.png)

## Targets and results

Each column holds the figures of the level's sign-off run. All eight levels were laid out anew from the repaired RTL of commit `855b211` and signed off by release runs 129 to 136, one command (`make signoff-all SIGNOFF_ARGS=--release`) from one clean clone of commit `a51d9c1` (`runs/027-release-1.7.rst`). Every final DEF of the release equals that of its layout run in `runs/026-repair.rst`. `crfd16d`'s column is release 1.7.1: that layout with the buffer at `scan_out[7]`'s pin made a `BUFx2`, signed off by release run 139, `make LEVEL=crfd16d signoff SIGNOFF_ARGS=--release` from a clean clone of commit `fa2ceda` (`runs/028-port-driver.rst`). Timing, clock and power figures rest on extracted parasitics. The bank has a typical Liberty view only, so every timing, power and IR figure that rests on it is an estimate.

| target | limit | `crfd` | `crfd16` | `crfd_eco1` | `crfd16_eco1` | `crfd16b` | `crfd16b_eco2` | `crfd16c` | `crfd16d` |
|---|---|---|---|---|---|---|---|---|---|
| sign-off run | SIGNOFF PASS | 131 | 129 | 130 | 133 | 132 | 135 | 134 | 139 |
| commit |  | `a51d9c1` | `a51d9c1` | `a51d9c1` | `a51d9c1` | `a51d9c1` | `a51d9c1` | `a51d9c1` | `fa2ceda` |
| bench runs | every run bit-exact against the model | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| coverage, lines and branches | the sign-off's bar | 97.61%, 97.18% | 98.40%, 98.26% | 97.64%, 97.22% | 98.42%, 98.29% | 98.42%, 98.29% | 98.43%, 98.30% | 98.20%, 98.01% | 98.20%, 98.01% |
| mutants caught, all and control | the sign-off's bar | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 26 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| throughput, cycles a timestep | at most 27 at 8 lanes, 15 at 16 lanes | 24.80 | 12.81 | 24.80 | 12.81 | 12.81 | 12.81 | 12.81 | 12.81 |
| setup slack, SS 0.63 V 100 C, 5% OCV | at least 0 | +44.8 ps | +47.3 ps | +44.8 ps | +47.3 ps | +39.8 ps | +39.8 ps | +27.2 ps | +36.7 ps |
| hold slack, FF | at least 0 | +13.3 ps | +7.5 ps | +13.3 ps | +7.5 ps | +7.6 ps | +7.5 ps | +5.9 ps | +7.8 ps |
| insertion delay at port registers, SS | 280 to 350 ps | 333.9 to 344.2 ps | 315.6 to 336.4 ps | 334.0 to 344.2 ps | 315.6 to 336.4 ps | 307.2 to 330.2 ps | 307.2 to 330.2 ps | 305.5 to 346.9 ps | 297.9 to 334.2 ps |
| skew over all registers, SS | at most 80 ps | 18.4 ps | 29.9 ps | 18.4 ps | 29.9 ps | 28.1 ps | 28.1 ps | 52.9 ps | 50.8 ps |
| west and east chain registers, SS | within 70 ps | 3.0 ps | 13.5 ps | 3.1 ps | 13.5 ps | 8.2 ps | 8.2 ps | 17.1 ps | 11.9 ps |
| SLVT share of the cells | at most 25% | 3.22% | 1.38% | 3.21% | 1.38% | 1.34% | 1.34% | 3.11% | 3.91% |
| static IR drop, 2.0 mW a bank (estimate) | at most 2.5% per rail | 0.22% | 0.26% | 0.22% | 0.26% | 0.47% | 0.47% | 0.41% | 0.42% |
| power, workload at TT, the sign-off's (estimate) | at most 66.0 mW at `crfd16c` and `crfd16d`, none elsewhere | 52.7 mW | 72.8 mW | 52.7 mW | 72.8 mW | 73.2 mW | 73.2 mW | 62.9 mW | 63.8 mW |
| energy a timestep, power times cycles (estimate) | at most 846 pJ at `crfd16c` and `crfd16d` | \- | \- | \- | \- | \- | \- | 806 pJ | 817 pJ |
| cells at synthesis | about 50,000 (estimate) | 68,174 (placed 87,781) | 88,936 (placed 100,346) | 68,336 (placed 87,970) | 88,384 (placed 100,521) | 88,384 (placed 100,659) | 88,662 (placed 100,659) | 86,893 (placed 100,600) | 88,000 (placed 102,107) |
| die area | the outline of the grade (`crfd16d`: at most 48,500 um2) | 53,188 um2 | 58,807 um2 | 53,188 um2 | 58,807 um2 | 58,807 um2 | 58,807 um2 | 58,807 um2 | 48,373 um2 |
| utilization | 46% at the floorplan (`crfd16d`: about 56%, its own outline requirement) | 46.45% at the floorplan, 46.74% placed | 46.05% at the floorplan, 45.96% placed | 49.29% in the final layout | 47.09% in the final layout | 45.95% at the floorplan, 46.08% placed | 47.21% in the final layout | 45.76% at the floorplan, 46.01% placed | 56.02% at the floorplan, 56.21% placed |
| global-route overflow | no overflow before detailed routing | 63 edges | 6 edges | does not apply, routed incrementally | does not apply, routed incrementally | 12 edges | does not apply, 15 nets routed alone | 1 edge | 5 edges |
| timing models against the extracted block | within 10 ps at SS, TT and FF | 8.15 ps | 1.36 ps | 8.17 ps | 1.36 ps | 6.88 ps | 6.88 ps | 5.25 ps | 5.17 ps |
| abutted pair, setup at SS and hold at FF | at least 0 | +345.5 ps, +99.6 ps | +559.3 ps, +67.7 ps | +345.2 ps, +99.6 ps | +559.3 ps, +67.7 ps | +594.3 ps, +59.2 ps | +594.3 ps, +59.2 ps | +614.8 ps, +58.7 ps | +606.8 ps, +62.9 ps |
| DRC, LVS | nothing beyond a stock block's | pass | pass | pass | pass | pass | pass | pass | pass |
| ECO size, cells added, removed, resized and moved, nets rerouted | ECO 1 at most 253, exactly 12, 0, 0 and at most 447 (445 at `crfd_eco1`), ECO 2 at most 0, 0, 0, 0 and 44 | does not apply | does not apply | 201, 12, 0, 0, 310 | 187, 12, 0, 0, 269 | does not apply | 0, 0, 0, 0, 15 | does not apply | does not apply |

## Status

Every level of release 1.7 is laid out anew from the repaired RTL of commit `855b211`, the frozen RTL of both grades (`doc/spec.rst`, "RTL freeze"), and signed off by release runs 129 to 136 (`runs/027-release-1.7.rst`). Release 1.7.1 replaces `crfd16d` alone, whose views now all pass their checks (release run 139, `runs/028-port-driver.rst`); the other seven levels are those of release 1.7, and their flows are unchanged. The layouts of release 1.7 were not worked on for global-route overflow, which is open at five levels (below). The repair and the layouts are recorded in `runs/026-repair.rst`, and `doc/release.rst` lists the open items of each release. Release 1.6, whose layouts carry the two faults, stays buildable from commit `156ea92`.

**`crfd`** is signed off (release run 131, 29 checks under the release bars).
- **Open:** the target of no overflow before detailed routing. Global routing leaves 63 gcell edges over capacity by one track at the end of its stage (27 in release 1.6's layout), and the detailed router leaves 0 violations.
- Mutants 10, 17 and 27 survive the sign-off's benches, and the sign-off proves mutant 20 equivalent. Mutant 10 is caught by `make unit-gates`, and 17 and 27 are equivalent (`runs/007-closure.rst`).

**`crfd16`** is signed off (release run 129, 29 checks). Its tree takes revision C's SLVT root and trunk, 16 of about 1,000 buffers, because with LVT alone the port registers stood at up to 363 ps at SS on this placement.
- **Open:** the target of no overflow before detailed routing. Global routing leaves 6 gcell edges over capacity at the end of its stage (2 in release 1.6's layout); the router leaves 0 violations.
- Mutants 6, 22 and 25 survive at saturation points. 6 and 22 change no output, and 25 is reached only by the posterior's unit bench (`runs/010-crfd16-bench.rst`).

**`crfd_eco1` and `crfd16_eco1`** are signed off (release runs 130 and 133, 30 checks, the ECO's frozen table and goals among them). ECO 1 is laid out on the new final layout of each grade, and no cell of that layout moves or changes size.
- `+test=discards` takes the place of `+test=random +seed=2` among the twelve bench runs, and `make own-checks` runs the displaced seed on the RTL alone.
- At `crfd_eco1` mutants 10, 17, 20 and 27 survive. The sign-off proves 20 equivalent at `crfd`, since no slot's argmax ever waits at 8 lanes.

**`crfd16b`** is signed off (release run 132, 30 checks). It keeps the die, pins and pin order of `crfd16`, and its tree is `crfd16`'s, LVT with an SLVT root and trunk.
- **Open:** the target of no overflow before detailed routing. Global routing leaves 12 gcell edges over capacity at the end of its stage (5 in release 1.6's layout); the router leaves 0 violations.
- The revision stamp of the GDS is a cell property in KLayout's extension of the format, which other readers may skip.

**`crfd16b_eco2`** is signed off (release run 135, 30 checks, the frozen table with base layers and clock tree and the four cell goals at 0 among them). ECO 2 takes eight spare cells of group `spare_2_11` of `crfd16b`'s new layout and changes the masks M2 to M7 and V1 to V6 alone; its gate list names the nets of that layout.
- No mutant of the sign-off's draw falls in the new logic, and hand-broken copies of the flag stand in for them.
- A status beat lost in a downstream instance's merge buffer is not exercised by the bench.

**`crfd16c`** is signed off (release run 134, 30 checks, both power goals among them: 62.9 mW against at most 66.0, 806 pJ a timestep against at most 846). Its ports behave as those of `crfd16b_eco2`, with revision 2 in the status beat, and its views carry the stamp `crfd16 revision C0`.
- The port registers stand at up to 346.9 ps at SS, 3.1 ps inside the bound, with the root and trunk of the tree (32 of its 1,367 buffers) in SLVT.
- **Open:** the target of no overflow before detailed routing. Global routing leaves 1 gcell edge over capacity, as in release 1.6's layout; the router leaves 0 violations. The layout holds 95 spare groups, against the 100 of the plan's first layout, since the groups follow the lanes' shares of the placement.
- Mutant 6 survives, as at the other 16-lane levels.

**`crfd16d`** is signed off (release run 139 of release 1.7.1, 29 checks, its die area and both power goals among them: 48,373 um2 against at most 48,500, 63.8 mW against at most 66.0, 817 pJ a timestep against at most 846). Its own outline requirement departs from the specification's 46% starting utilization: a die of at most 48,500 um2, about 2:1, at about 56% of the core at the floorplan, while `crfd16` and its revisions keep 46%. Its ports behave as those of `crfd16c`, with revision 3 in the status beat, and its views are named `crfd16d` and carry the stamp `crfd16d revision D0`.
- A stage after the repair on extracted parasitics makes the buffer at `scan_out[7]`'s pin a `BUFx2`, the block's port buffer (`flow/port_drivers.tcl`). In release 1.7 a `BUFx4` stood there, whose model table runs to 184 fF, and at that end the model read 11.3 ps faster than the block, against 10 ps: the layout tool that writes the models and the sign-off timing engine load that cell differently through the vias to the pin (`tools/README.rst`). The models now meet the block within 5.2 ps at every corner.
- The tree takes revision C's SLVT root and trunk (79 of its 1,406 buffers), because the builder gives this placement 13 levels and the LVT tree put the port registers at up to 359 ps at SS.
- **Open:** the target of no overflow before detailed routing. Global routing leaves 5 gcell edges over capacity at the end of its stage, each by one track (1 in release 1.6's layout, the bar of its outline trial); the router leaves 0 violations.
- The chain's corner holds fewer spare groups than revision C's, and the core 79 groups in all.
- Mutant 6 survives, as at the other 16-lane levels.

Every level holds its throughput for the sender order of the interface. A sender that alternates the slots beat by beat gets 36.8 cycles a timestep at 8 lanes and 24.8 at 16 lanes.

## Running

The project needs the installed `signoff` command, which is the sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD's `sta`, KLayout's Python module (`$PYTHON_EXE`), Verilator, Python 3 with pytest, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with the steps they run. `build/` may be a link to a cache folder. The targets take `LEVEL=` with one of the eight levels (`crfd` by default) and build under `build/LEVEL/`. `make ci` and `make signoff-all` run every level themselves. The hand-off views of every level carry its grade's name (`crfd` or `crfd16`), and those of the derivative its own (`crfd16d`).

| command | result |
|---|---|
| `make test` | model tests, unit benches and the bench as the sign-off runs it |
| `make ci` | the CI steps in five lanes, from the benches, coverage and mutants to the flow through global placement, equivalence with the RTL and the early sign-off; the flow runs at `crfd`, `crfd16`, `crfd16b`, `crfd16c` and `crfd16d`, and the ECO levels get the early sign-off on their synthesized netlists |
| `make gds` | synthesis, the flow with its ECO stage and the GDS in `build/LEVEL/flow/`, and at an ECO level the base level's layout followed by the ECO's steps on it |
| `make signoff SIGNOFF_ARGS=--release` | `make gds`, the full sign-off (`--record` writes `runs/signoff.csv`), `make own-checks`, and the hand-off views with their checks |
| `make own-checks` | the project's checks of the final layout (clock report, floorplan, Vt mix, scan shift, four-state reset) |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS in `build/LEVEL/views/` |
| `make check-views-joint` | the views of two levels read together in one timing session a corner (both grades, both ECO 1 levels, or this level with `crfd_eco1`) |
| `make signoff-all` | `make signoff` of every level in two streams, each level after those whose layout or views it reads, then the joint view checks; each exit status in `build/signoff-all/` |
| `make LEVEL=crfd16_eco1 eco1-paths` | the worst paths through the cells that ECO 1 added, at SS and FF |
| `make LEVEL=crfd16b_eco2 eco2-paths` | the worst path through each spare and cut pin that ECO 2 uses, at SS and FF |
| `make LEVEL=crfd16b_eco2 masks` | the layers of ECO 2's GDS that differ from those of `crfd16b` |
| `make picture` | a picture of the level's final layout in `build/LEVEL/picture/`, with the spare groups marked where the level has them; `make readme-picture` writes this README's picture from `crfd16c` |
| `make power-breakdown`, `make power-units` | the workload power by group and by unit, and by unit and register group with the clock network shared out over the units |
| `make unit-gates-16c`, `make unit-faults-16c` | revision C's gate bench on every new clock gate, and the faults that it must catch |

The test command is `bash .ci/run`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, port-level interface, review table, integration notes and release notes |
| `rtl/`, `sim/`, `model/` | SystemVerilog RTL, one module per file, the simulation views of the bank and the clock gate, and the Python reference model with its tests and vector generator |
| `tb/`, `tests/` | top-level testbench, vectors, unit benches, RTL faults and the bad inputs of the project's checks |
| `constraints/` | SDC by mode, for the flow and for the hand-off views |
| `flow/` | layout scripts and settings by stage and by level (`flow/README.rst`) |
| `scripts/` | the project's own checks, the congestion map and the mask comparison |
| `designs/`, `signoff/` | design description, sign-off configuration and locked limits of each level |
| `eco/` | the patch sets of ECO 1, ECO 2 (with its gate list on the spares), revision C and the derivative |
| `runs/` | the table of runs, `signoff.csv` and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |

The figures of this README come from commit `a51d9c1` and release runs 129 to 136 (`runs/027-release-1.7.rst`), and `crfd16d`'s from commit `fa2ceda` and release run 139 (`runs/028-port-driver.rst`).
