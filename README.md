# crfd

crfd is the CRF decoder of a nanopore basecaller ASIC. It takes transition scores for a 64-state (3-mer) CRF from a neural-network score engine over a 640-bit AXI4-Stream link, runs the forward, backward and Viterbi recursions over chunks of up to 128 timesteps in two interleaved slots, and sends a move, a base and an 8-bit quality for every timestep on a 64-bit result chain. It is hardened as one ASAP7 macro at 1.0 GHz with eight `fakeram_256x128` banks, and the chip places eight instances in a row, abutted through the chain.

The block is built at eight levels, each with its own design description (`designs/`), sign-off configuration (`signoff/`) and section of `doc/spec.rst`: `crfd` with 8 lanes (the main sections), `crfd16` with 16 lanes ("Speed grade crfd16"), `crfd_eco1` and `crfd16_eco1`, the two grades with a count of discarded score beats ("ECO 1: discarded-beat count"), `crfd16b`, the function of `crfd16_eco1` laid out anew with spare cells ("Revision B of crfd16"), `crfd16b_eco2`, a change in metal alone on that layout ("ECO 2 on revision B: reset flag and metal revision"), `crfd16c`, the function of `crfd16b_eco2` laid out anew with its posterior and merge buffer behind clock gates ("Revision C of crfd16: power recovery"), and `crfd16d`, the function of `crfd16c` as a macro of its own in a die 17.7% smaller ("Derivative crfd16d: area recovery").

![Final layout of crfd16c in run 64: the eight banks along the north edge, the standard cells coloured by unit, the clock tree in black and the 100 spare cell groups marked as magenta squares](doc/crfd16c_layout.png)

## Targets and results

Each column holds the figures of the level's sign-off run. All eight levels were signed off by release runs 97 to 104, one command (`make signoff-all SIGNOFF_ARGS=--release`) from one clean clone of commit `156ea92` (`runs/025-release-1.6.rst`). Each of the seven levels of release 1.5 rebuilt the final DEF of its earlier runs byte for byte, and `crfd16d` that of run 95. Where the release run's record does not print a figure, the figure is taken from an earlier run on the same RTL and, for layout figures, the same final DEF, and that run is named in parentheses in the cell. Timing, clock and power figures rest on extracted parasitics. The bank has a typical Liberty view only, so every timing, power and IR figure that rests on it is an estimate.

| target | limit | `crfd` | `crfd16` | `crfd_eco1` | `crfd16_eco1` | `crfd16b` | `crfd16b_eco2` | `crfd16c` | `crfd16d` |
|---|---|---|---|---|---|---|---|---|---|
| sign-off run | SIGNOFF PASS | 99 | 97 | 98 | 101 | 100 | 103 | 102 | 104 (and 96) |
| commit | | `156ea92` | `156ea92` | `156ea92` | `156ea92` | `156ea92` | `156ea92` | `156ea92` | `156ea92` |
| bench runs | every run bit-exact against the model | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| coverage, lines and branches | the sign-off's bar | 97.6%, 97.2% (`--only coverage` on `b7d5982`) | 98.4%, 98.2% (`--only coverage` on `b7d5982`) | 97.62%, 97.19% (run 26) | 98.41%, 98.27% (run 25) | 98.41%, 98.27% (runs 40, 41) | 98.42%, 98.28% | 98.19%, 97.98% | 98.19%, 97.98% |
| mutants caught, all and control | the sign-off's bar | 27 of 30, 20 of 20 (run 12) | 27 of 30, 20 of 20 (run 20) | 27 of 30, 20 of 20 (run 26) | 27 of 30, 20 of 20 (run 25) | 27 of 30, 20 of 20 (runs 40, 41) | 27 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| throughput, cycles a timestep | at most 27 at 8 lanes, 15 at 16 lanes | 24.80 (run 12) | 12.81 (run 19) | 24.80 (run 26) | 12.81 (run 25) | 12.81 (run 41) | 12.81 | 12.81 | 12.81 |
| setup slack, SS 0.63 V 100 C, 5% OCV | at least 0 | +64.0 ps | +43.8 ps | +64.0 ps | +40.8 ps | +47.6 ps | +47.6 ps | +33.4 ps | +47.6 ps |
| hold slack, FF | at least 0 | +13.2 ps | +7.1 ps | +13.2 ps | +7.1 ps | +6.2 ps | +6.2 ps | +8.2 ps | +6.5 ps |
| insertion delay at port registers, SS | 280 to 350 ps | 295.4 to 313.2 ps (run 21) | 302.1 to 328.4 ps (run 20) | 295.6 to 313.3 ps (run 26) | 302.3 to 328.4 ps (run 25) | 305.0 to 319.3 ps (run 39) | 305.0 to 319.3 ps | 317.7 to 344.0 ps | 307.6 to 317.1 ps (run 95) |
| skew over all registers, SS | at most 80 ps | 25.5 ps (run 21) | 38.2 ps (run 20) | 25.4 ps (run 26) | 38.1 ps (run 25) | 16.8 ps (run 39) | 16.8 ps | 33.5 ps | 20.4 ps (run 95) |
| west and east chain registers, SS | within 70 ps | 17.9 ps (run 21) | 11.3 ps (run 20) | 17.8 ps (run 26) | 11.2 ps (run 25) | 7.4 ps (run 39) | 7.4 ps | 7.7 ps | 5.9 ps (run 95) |
| SLVT share of the cells | at most 25% | 0.88% (run 11) | 1.92% (run 20) | 0.88% (run 26) | 1.92% (run 25) | 1.98% (run 39) | 1.98% | 2.40% | 3.25% |
| static IR drop, 2.0 mW a bank (estimate) | at most 2.5% per rail | 0.28% (run 12) | 0.25% (run 18) | 0.28% (run 26) | 0.25% (run 25) | 0.38% (runs 40, 41) | 0.38% | 0.31% | 0.25% |
| power, workload at TT, the sign-off's (estimate) | at most 66.0 mW at `crfd16c` and `crfd16d`, none elsewhere | 51.7 mW | 73.0 mW | 51.7 mW | 73.1 mW | 75.0 mW | 75.0 mW | 63.1 mW | 63.0 mW |
| energy a timestep, power times cycles (estimate) | at most 846 pJ at `crfd16c` and `crfd16d` | \- | \- | \- | \- | \- | 961 pJ | 808 pJ | 807 pJ |
| cells at synthesis | about 50,000 (estimate) | 68,354 (placed 87,168, run 11) | 88,434 (placed 100,275, run 18) | 68,363 (placed 87,351, run 26) | 88,821 (placed 100,442, run 25) | 88,821 (placed 101,382, runs 40, 41) | 88,823 (placed 101,382) | 87,289 (placed 100,253) | 87,322 (placed 100,490) |
| die area | the outline of the grade (`crfd16d`: at most 48,500 um2) | 53,188 um2 | 58,807 um2 | 53,188 um2 | 58,807 um2 | 58,807 um2 | 58,807 um2 | 58,807 um2 | 48,373 um2 |
| utilization | 46% at the floorplan (`crfd16d`: about 56%, its own outline requirement) | 46.5% at the floorplan, 46.7% placed (runs 11, 21) | 45.97% at the floorplan, 45.89% placed (run 20) | 49.21% in the final layout (run 26) | 47.16% in the final layout (run 25) | 46.01% at the floorplan, 46.00% placed (run 39) | 46.01% at the floorplan (that of `crfd16b`), 47.39% in the final layout | 45.80% at the floorplan, 46.07% placed | 55.90% at the floorplan, 56.06% placed (run 95), by the derivative's own bound of about 56% |
| global-route overflow | no overflow before detailed routing | 27 edges | 2 edges | does not apply, routed incrementally | does not apply, routed incrementally | 5 edges | does not apply, 15 nets routed alone | 1 edge | 1 edge at the end of the stage (9 in its first pass, run 95) |
| timing models against the extracted block | within 10 ps at SS, TT and FF | 2.11 ps (run 12) | 5.36 ps (run 20) | 2.12 ps (run 26) | 5.37 ps (run 25) | 1.72 ps | 1.72 ps | 5.30 ps | 5.22 ps |
| abutted pair, setup at SS and hold at FF | at least 0 | +349.1 ps, +90.1 ps (run 12) | +576.4 ps, +67.4 ps (run 18) | +349.1 ps, +90.1 ps (run 26) | +576.4 ps, +67.4 ps (run 25) | +569.6 ps, +71.3 ps | +569.6 ps, +71.3 ps | +595.8 ps, +61.3 ps | +620.0 ps, +64.5 ps |
| DRC, LVS | nothing beyond a stock block's | pass | pass | pass | pass | pass | pass | pass | pass |
| ECO size, cells added, removed, resized and moved, nets rerouted | ECO 1 at most 253, exactly 12, 0, 0 and at most 447 (445 at `crfd_eco1`), ECO 2 at most 0, 0, 0, 0 and 44 | does not apply | does not apply | 195, 12, 0, 0, 305 (run 26) | 187, 12, 0, 0, 290 (run 25) | does not apply | 0, 0, 0, 0, 15 | does not apply | does not apply |

## Status

**`crfd`** is signed off and is in release 1.6 unchanged since release 1.0. Its RTL is frozen at commit `6153582` (`doc/spec.rst`, "RTL freeze"), and release run 99 ended SIGNOFF PASS with 29 checks under the release bars.
- Global routing reaches detailed routing with 27 gcell edges over capacity by one track, and the detailed router leaves 0 violations (`runs/006-global-routing.rst`, `runs/009-placement-routability.rst`).
- Mutants 10, 17 and 27 survive the sign-off's benches. Mutant 10 is caught by `make unit-gates`, and 17 and 27 are equivalent (`runs/007-closure.rst`).

**`crfd16`** is signed off and is in release 1.6 unchanged since release 1.1. Runs 18 to 20 and release runs 42, 49, 66 and 97 built one final DEF, and run 97 ended SIGNOFF PASS with 29 checks.
- 2 gcell edges stay over capacity by one track at the north end of bank 6 (`runs/014-crfd16-closure.rst`, class c).
- Mutants 6, 22 and 25 survive at saturation points. 6 and 22 change no output, and 25 is reached only by the posterior's unit bench (`runs/010-crfd16-bench.rst`).

**`crfd_eco1` and `crfd16_eco1`** are signed off and are in release 1.6 unchanged since release 1.2. ECO 1 is laid out on the released routed database of each grade, and no released cell moves or changes size (`runs/016-eco1.rst`). Release runs 98 and 101 ended SIGNOFF PASS with 30 checks, the ECO's frozen table and goals among them.
- `+test=discards` takes the place of `+test=random +seed=2` among the twelve bench runs, and `make own-checks` runs the displaced seed on the RTL alone.
- Three count flops on one clock leaf cost `crfd16_eco1` 3.0 ps of setup, and one scan chain of `crfd_eco1` is 22 flops longer than the others.

**`crfd16b`** is signed off and is in release 1.6 unchanged since release 1.3. Release runs 46, 52, 69 and 100 rebuilt the final DEF of run 39 byte for byte, and run 100 ended SIGNOFF PASS with 30 checks, and the layout keeps the die, pins and pin order of `crfd16` (`runs/018-crfd16b.rst`).
- 5 gcell edges stay over capacity by one track, 2 at the column store's east side and 3 at the pin edge of bank 6.
- The clock tree is built from SLVT buffers because this placement gets a deeper tree. `make power-breakdown` puts the clock network at 9.1 mW of 75.8 mW on the layout's own SPEF, where the sign-off's power check reads 75.0 mW in all.
- The spare capacity by unit and the loop stages' slack in the specification come from the spare map and the final layout's paths, and ECO 2 used eight of them.
- The revision stamp of the GDS is a cell property in KLayout's extension of the format, which other readers may skip.

**`crfd16b_eco2`** is signed off and is in release 1.6 unchanged since release 1.4. Run 48 (`make LEVEL=crfd16b_eco2 signoff SIGNOFF_ARGS=--record`) and release runs 53, 71 and 103 ended SIGNOFF PASS, run 103 with 30 checks under the release bars, the frozen table with base layers and clock tree and the four cell goals at 0 among them, and the own checks and view checks passed (`runs/020-crfd16b-eco2.rst`). ECO 2 takes eight spare cells of one group and changes the masks M2 to M7 and V1 to V6 alone.
- No mutant of the sign-off's draw falls in the new logic, and hand-broken copies of the flag stand in for them.
- A status beat lost in a downstream instance's merge buffer is not exercised by the bench.

**`crfd16c`** is signed off and is in release 1.6 unchanged since release 1.5. Run 65 (`make LEVEL=crfd16c signoff SIGNOFF_ARGS=--record`) in the working build and release runs 70 and 102 from clean clones ended SIGNOFF PASS, run 102 with 30 checks under the release bars, lock, frozen, record and both power goals among them (63.1 mW against at most 66.0, 808 pJ a timestep against at most 846), and the own checks and view checks passed (`runs/022-crfd16c.rst`). Its ports behave as those of `crfd16b_eco2`, with revision 2 in the status beat, and its views carry the stamp `crfd16 revision C0`.
- The tree's root and trunk (54 of its 1,457 buffers) are SLVT, since the LVT tree put the port registers at up to 369.9 ps at SS; the spare flops, revision B's cause, were tried off the tree builder and cost 38 overflowing edges.
- Global routing leaves 1 gcell edge over capacity, once the spares and chains are placed after the main placement; three earlier attempts at its causes are in the record.
- Mutant 6 survives, as at the other 16-lane levels.

**`crfd16d`** is signed off and is new in release 1.6. Run 96 (`signoff run signoff/crfd16d.toml --record`) on the layout of run 95 in the working build and release run 104 from the clean clone ended SIGNOFF PASS, run 104 with 29 checks under the release bars, lock, record and its goals among them: the die area (48,373 um2 against at most 48,500) and both power goals (63.0 mW against at most 66.0, 807 pJ a timestep against at most 846); its own checks and view checks passed (`runs/024-crfd16d.rst`, `runs/025-release-1.6.rst`). Its own outline requirement departs from the specification's 46% starting utilization: a die of at most 48,500 um2, about 2:1, at about 56% of the core at the floorplan, while `crfd16` and its revisions keep 46%. It stands on the first outline tried, 311.04 by 155.52 um, at 55.90% at the floorplan. Its ports behave as those of `crfd16c`, with revision 3 in the status beat, and its views are named `crfd16d` and carry the stamp `crfd16d revision D0`.
- Global routing leaves 1 gcell edge over capacity at the end of its stage, 9 in its first pass, and the overflow changed by up to 14 edges between settings a few hundredths of a um apart, so the record's trials rest on one run each.
- The chain's corner holds 2 spare groups, against 12 in revision C, and 78 groups in all against 100.
- Mutant 6 survives, as at the other 16-lane levels.

Every level holds its throughput for the sender order of the interface. A sender that alternates the slots beat by beat gets 36.8 cycles a timestep at 8 lanes and 24.8 at 16 lanes. `doc/release.rst` lists the open items of each release with their causes, and the records in `runs/` give the analysis behind them.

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

The figures of this README come from commit `156ea92` and release runs 97 to 104, or from the earlier runs that their cells name.
