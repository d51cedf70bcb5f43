# crfd

crfd is the CRF decoder of a nanopore basecaller ASIC. It takes transition scores for a 64-state (3-mer) CRF from a neural-network score engine over a 640-bit AXI4-Stream link, runs the forward, backward and Viterbi recursions over chunks of up to 128 timesteps in two interleaved slots, and sends a move, a base and an 8-bit quality for every timestep on a 64-bit result chain. It is hardened as one ASAP7 macro at 1.0 GHz with eight `fakeram_256x128` banks, and the chip places eight instances in a row, abutted through the chain.

The block comes in two speed grades, each a level of its own with its own top module, design description (`designs/`), sign-off configuration (`signoff/`) and flow settings (`flow/LEVEL.mk`): `crfd`, with 8 lanes and at most 27 cycles a timestep, and `crfd16`, with 16 lanes and at most 15 cycles a timestep, the specification's own throughput. `crfd16` is a top module that sets `LANES` to 16 around the same RTL, and keeps the ports, pin edges, clock, modes and limits of `crfd`.

![crfd layout: banks along the north edge, standard cells coloured by unit, clock tree in black](doc/crfd_layout.png)

**Status of `crfd`: release 1.0, signed off.** The figures below come from sign-off run 11 (`runs/runs.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit `8813fe8`, which rebuilt the layout from the RTL and ended **SIGNOFF PASS** with 28 checks passed, and `make own-checks`, `check-views-load`, `check-lef`, `check-models` and `check-abutment` passing on the same layout. Release 1.0 is described in `doc/release.rst`. Its release run (run 12, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit `4a5d5da`) also ended SIGNOFF PASS with nothing open, and gave the same layout and figures (`runs/008-release.rst`). Later commits add the level `crfd16`, build each level in a folder of its own and round each bank's row to the placement grid. Rebuilt after them (run 16, tree of commit `29d356c`), `crfd`'s synthesized netlist and final DEF are equal byte for byte to those of release 1.0 (`runs/012-crfd-rebuild.rst`), and CI proves `crfd` equal to the RTL of release 1.0. One stage condition stays open: global routing reaches detailed routing with 27 gcell edges over capacity (see Open items).

**Status of `crfd16`: not signed off; first step done.** The RTL of release 1.0 at 16 lanes, unchanged, passes all twelve bench runs at 12.81 cycles a timestep behind seven upstream instances' traffic paced at 15 (run 14), with the sign-off's bench, coverage and mutant checks passing; the white-box bench checks its 67 clock gates. A whole sign-off run of the grade ends SIGNOFF OPEN, with every check that needs a final layout in `tb/pending`. CI (`bash .ci/run`, both levels) passed on a clean clone of commit `b7887db` with no HOME set, in 14 minutes. A placed trial on a trial outline reaches global routing with setup and hold met on estimated parasitics, but the port registers are clocked past the 350 ps bound and 34 gcell edges overflow (run 15). The grade has no routed layout and no hand-off views yet; the checks that need them are listed in `tb/pending`.

## Targets and results of `crfd`

| target | limit | measured | source |
|---|---|---|---|
| function | bit-exact against `model/crfd_model.py` | 12 of 12 bench runs pass; coverage 97.5% of lines, 97.1% of branches; mutants 27 of 30, and 20 of 20 in control | sign-off bench, coverage, mutants |
| netlists | equal to the RTL, bench passes on them | equiv, rtl and gatesim pass | sign-off |
| throughput | at most 27 cycles a timestep at 8 lanes | 24.80 behind seven upstream instances' traffic (24.79 without it) | bench workload run, sign-off goals |
| lane count | nearest 50,000 cells of 8 or 16 lanes | 8 lanes: 68,963 cells (16 lanes: 90,430) | first synthesis, `runs/001-lane-count.rst` |
| recurrence loop | at most 5 cycles | 5 stages, R1 to R5 | `doc/spec.rst` |
| setup, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +64.0 ps (func), +9.06 ns (shift) | sign-off slack |
| hold, FF | slack at least 0 | +13.2 ps at FF in both modes | sign-off slack |
| insertion delay at port registers, SS | 280 to 350 ps | 295.4 to 313.2 ps (TT 221.9 to 234.4, FF 179.9 to 189.7, not judged) | `make own-checks` (clock report) |
| skew over all registers | at most 80 ps | 25.5 ps at SS, 16.6 ps at FF | clock report |
| west and east chain registers | within 70 ps | 17.9 ps at SS | clock report |
| port registers against their mean | within 50 ps (sign-off: 30 ps on ASAP7) | 10.0 ps | sign-off clocks |
| SLVT share | at most 25% of cells | 0.88% | `scripts/vt_mix.py` |
| utilization | 46% at the floorplan | 46.5% at the floorplan, 46.7% placed | `scripts/floorplan_check.py` |
| outline | about 2:1, long side east-west; die frozen at 53,188 um2 | die 324.00 x 164.16 um, core 319.68 x 159.84 um | sign-off goals |
| layers | signals on M1 to M7 | M7 and below, supply pins on M7 | sign-off routing, `make check-lef` |
| global routing | no overflow before detailed routing | 27 gcell edges over by one track (1,763 before); 0 router violations | `runs/006-global-routing.rst`, `runs/009-placement-routability.rst` |
| static IR drop, 2.0 mW a bank | at most 2.5% per rail | 0.28% (1.93 mV) | sign-off ir (estimate: typical bank view) |
| power, workload at TT | none | 51.7 mW | sign-off power (estimate: typical bank view) |
| scan | full scan, eight chains | 8 chains of 2,363 or 2,364 flops, shift simulation passes | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | passes on RTL, synthesized and final netlists | four-state simulation |
| timing models | port arcs within 10 ps of the extracted block at SS, TT, FF | worst 2.11 ps over both modes, at the chip's and the tables' ends of slew and load | `make check-models` |
| abutted pair | setup and hold met across the chain at SS and FF, from the models | worst setup +349.1 ps (SS), worst hold +90.1 ps (FF) | `make check-abutment` |
| hand-off views | load alone in a timing session with the kit's files | netlist, SPEF, SDC, Liberty and LEF load and time at SS, TT and FF | `check-views-load` |
| DRC, LVS | nothing beyond a stock block's | DRC: 0 markers beyond the stock classes; LVS passes (the bank is a black box) | sign-off drc, lvs |

There is one level of hardening, the macro itself, so there is no flat timing across a hierarchy to check.

## Targets and results of `crfd16`

The limits are those of `crfd` (`signoff/crfd16.limits.toml`), with a goal of at most 15 cycles a timestep. Figures from runs 14 and 15; slack and clock figures of run 15 rest on placement or global-route estimates, not on extraction.

| target | limit | measured | source |
|---|---|---|---|
| function | bit-exact against `model/crfd_model.py` | 12 of 12 bench runs pass; coverage 98.3% of lines, 98.2% of branches; mutants 27 of 30, and 20 of 20 in control | sign-off bench, coverage, mutants (run 14b, bench of `e7789af`) |
| throughput | at most 15 cycles a timestep | 12.81 behind seven upstream instances at 7 beats every 60 cycles (12.81 without them) | bench workload run (run 14) |
| netlist names | no module shared with `crfd`'s netlist | flat netlist, module `crfd16` alone | synthesis |
| trial outline | about 2:1 at 46% | die 340.848 x 172.53 um, 45.97% at the floorplan | `make LEVEL=crfd16 own-floorplan` (run 15) |
| setup, SS | slack at least 0 | +27.1 ps after global route (estimate) | `runs/011-crfd16-trial.rst` |
| hold, FF | slack at least 0 | +15.0 ps in both modes (estimate) | `runs/011-crfd16-trial.rst` |
| insertion delay at port registers, SS | 280 to 350 ps | 370.2 to 376.0 ps (estimate): **missed** | `runs/011-crfd16-trial.rst` |
| skew over all registers | at most 80 ps | 11.4 ps (estimate) | `runs/011-crfd16-trial.rst` |
| global routing | no overflow before detailed routing | 34 gcell edges | `runs/011-crfd16-trial.rst` |
| layout, sign-off, views | SIGNOFF PASS, views within 10 ps | not run: no routed layout yet | `tb/pending` |

## RTL freeze

The RTL of `crfd` is frozen at commit `6153582`, with 8 lanes, and CI proves the netlist of `crfd` as it now stands equal to that RTL (`ci-release-equivalence`). The frozen outline is a die of 324.00 by 164.16 um (53,188 um2) and a core of 319.68 by 159.84 um (51,098 um2), which the limits now hold as a goal on the die area. A later change of the RTL needs a reason from a report, a review or a failing test, and must leave `crfd` equal to release 1.0; if `crfd`'s netlist or layout moves all the same, `crfd` is signed off again before the next release. The RTL and outline of `crfd16` are not frozen yet.

## Open items

- **Global-route overflow.** The global router leaves one track of overflow on 27 gcell edges at the stock capacity of every layer, at the foot of banks 6 and 1 and in one column where the column store meets the lanes. Turning every bank's pins towards the gap and moving the bank groups to the core's edges took it from 1,763; density, strap pitch and three register regions were tried and each made it worse. A placer that made room for routes at 90% of the capacity (run 13) left 9 edges and passed sign-off, but its deeper clock tree put the port registers at 335 to 347 ps against the bound of 350 ps, so that layout was not kept. The detailed router and the ECO stage leave 0 violations. `runs/006-global-routing.rst` and `runs/009-placement-routability.rst` have the analysis.
- **Mutants that the sign-off counts as survivors.** Mutant 10 (bank 5's read gate held open) changes power only; the white-box bench `make unit-gates` catches it, but the sign-off's benches may not reach inside the block. Mutants 17 and 27 are equivalent by the arguments in `runs/007-closure.rst`.
- **Sender order.** The throughput holds for the sender order that the interface specifies. A sender that alternates slots beat by beat gets 36.8 cycles a timestep (run `workload +order=beat`).
- **Saturation at the top level.** The offsets keep every stored value within about 1,300 of zero, so the recursions' saturation points are reached only by the unit benches in `tests/unit/`.
- **Bank timing views.** The bank has a typical Liberty view only. Paths through it carry a 10% derate, and its timing, power and IR figures are estimates.
- **Models and hand-off SDC.** The models' clock-to-output arcs carry no derate, so the chip applies its 5% (`doc/integration.rst`). The hand-off SDC covers mode `func`; shift timing reaches the chip through the models' scan arcs. The flow's ECO stage reads hold on output ports 8 to 21 ps below the sign-off, on the safe side, and the cause in the timer was not looked into (`runs/005-eco-correlation.rst`).
- **`crfd16` layout and sign-off.** The grade has a placed trial only. Its port registers are clocked 20 to 26 ps past the 350 ps bound on estimated parasitics, 34 gcell edges overflow in the south half of the column store where the shuffle meets the lanes, and the placer puts the lanes in four clusters round the column store rather than in index order from west to east (`runs/011-crfd16-trial.rst`). Every check that needs a routed layout is listed in `tb/pending`.
- **`crfd16` tests.** Three mutants survive at 16 lanes, all at saturation points: two change no output for any input, and the third is reached only by the posterior's unit bench. Two orders in the traceback's chunk queue are not reached at this grade (`runs/010-crfd16-bench.rst`). The two control mutants that had survived are caught since the bench checks the window rule's timing. Beat order gives 24.78 cycles a timestep, above the grade's 15, as the specification allows for that order.
- **Port budgets of reset and scan.** The 300 ps budgets, drivers and loads of `rst_n` and the scan ports are the specification's own choice; the requirements give none.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), port-level interface (`interface.rst`), review table (`design_review.rst`), integration notes, release notes (`release.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file; `sim/` has the simulation views of the bank and the clock gate |
| `model/` | Python reference model, its tests and the vector generator |
| `tb/`, `tests/` | top-level testbench; `tests/cases/` vectors, bad inputs for the own checks and RTL faults for the white-box bench; `tests/unit/` unit benches and the white-box bench |
| `constraints/` | SDC by mode: `crfd_func.sdc`, `crfd_shift.sdc`, the flow's `crfd_flow.sdc`, and those of the views |
| `flow/` | floorplan, pins, power grid, scan, clock tree, repair and ECO hooks, settings by stage and by level (`crfd.mk`, `crfd16.mk`), the path report, the views and the picture (`flow/README.rst`) |
| `scripts/` | the project's own checks (clock, floorplan, Vt mix, scan shift, models, abstract, views) and the congestion map |
| `designs/` | the design description of each level: top, files, bench runs and defines |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |

## Running

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and its `sta`, KLayout's Python module (`$PYTHON_EXE`) for the pictures, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. `build/` may be a link to a cache folder.

Every target takes `LEVEL=crfd` (the default) or `LEVEL=crfd16` and builds under `build/LEVEL/`; the sign-off command writes under `build/signoff/LEVEL`. The hand-off views exist for `crfd` alone so far.

| command | what it does |
|---|---|
| `bash .ci/run` | CI: installs pytest, then `make ci` |
| `make ci` | for both levels: bench, coverage and mutants through sign-off, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off and the floorplan check; model and unit tests with the white-box bench and its faults; and `crfd`'s netlist proved equal to the RTL of release 1.0 |
| `make test` | model tests, unit benches and the bench through sign-off |
| `make gds` | synthesis, the flow, the ECO stage and the GDS under `build/LEVEL/flow/` |
| `make signoff` | `make gds`, then the full sign-off (`SIGNOFF_ARGS=--record` or `--release`), `make own-checks`, and the hand-off views with `check-views-load`, `check-lef`, `check-models` and `check-abutment` |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS of `crfd` in `build/crfd/views/` |
| `make picture` | the layout picture above, from the final layout |
| `make paths STAGE=4_cts` | the worst paths of a stage by unit and loop stage, and where the lanes sit |
| `make vectors` | rewrites `tests/cases/` from the model |

The test command is `bash .ci/run`.
