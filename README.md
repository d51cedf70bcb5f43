# crfd

crfd is the CRF decoder of a nanopore basecaller ASIC. It takes transition scores for a 64-state (3-mer) CRF from a neural-network score engine over a 640-bit AXI4-Stream link, runs the forward, backward and Viterbi recursions over chunks of up to 128 timesteps in two interleaved slots, and sends a move, a base and an 8-bit quality for every timestep on a 64-bit result chain. It is hardened as one ASAP7 macro at 1.0 GHz with eight `fakeram_256x128` banks, and the chip places eight instances in a row, abutted through the chain.

![crfd layout: banks along the north edge, M7 wiring](doc/crfd_layout.png)

**Status: not signed off.** The last full sign-off run (run 6 in `runs/runs.rst`) ended SIGNOFF OPEN, with 27 checks passed. Its only open item is the throughput goal of the limits file, which was written for 16 lanes (see Open items). The figures below come from that run and from `make own-checks` and `make check-models` on the same layout, built from commit `479502e`, unless a row says otherwise. The RTL is frozen at commit `6153582`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| function | bit-exact against `model/crfd_model.py` | 12 of 12 bench runs pass; coverage 97.5% of lines, 97.1% of branches; mutants 27 of 30, and 20 of 20 in control | sign-off bench, coverage, mutants |
| netlists | equal to the RTL, bench passes on them | equiv, rtl and gatesim pass | sign-off |
| throughput | 27 cycles a timestep at 8 lanes (15 in the limits file, for 16 lanes) | 24.79 | bench workload run |
| lane count | nearest 50,000 cells of 8 or 16 lanes | 8 lanes: 68,963 cells (16 lanes: 90,430) | first synthesis, `runs/001-lane-count.rst` |
| recurrence loop | at most 5 cycles | 5 stages, R1 to R5 | `doc/spec.rst` |
| setup, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +52.1 ps (func), +9.05 ns (shift) | sign-off slack |
| hold, FF | slack at least 0 | +9.5 ps at FF in both modes | sign-off slack |
| insertion delay at port registers, SS | 280 to 350 ps | 311.4 to 334.7 ps | `make own-checks` (clock report) |
| skew over all registers | at most 80 ps | 30.7 ps at SS, 23.2 ps at FF | clock report |
| west and east chain registers | within 70 ps | 6.3 ps at SS | clock report |
| port registers against their mean | within 50 ps (sign-off: 30 ps on ASAP7) | 14.9 ps | sign-off clocks |
| SLVT share | at most 25% of cells | 1.32% | `scripts/vt_mix.py` |
| utilization | 46% at the floorplan | 46.5% at the floorplan, 46.8% placed | `scripts/floorplan_check.py` |
| outline | about 2:1, long side east-west | die 324.00 x 164.16 um, core 319.68 x 159.84 um | `flow/config.mk` |
| layers | signals on M1 to M7 | M7 and below, supply pins on M7 | sign-off routing |
| static IR drop, 2.0 mW a bank | at most 2.5% per rail | 0.25% (1.8 mV) | sign-off ir |
| scan | full scan, eight chains | 8 chains of 2,363 or 2,364 flops, shift simulation passes | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | passes on RTL, synthesized and final netlists | four-state simulation |
| timing models | port arcs within 10 ps of the extracted block at SS, TT, FF | worst 0.97 ps (SS, 20 ps slew, 4 fF) | `make check-models` |
| abutted pair | setup and hold met across the chain at SS and FF, from the models | worst setup +381.6 ps (SS), worst hold +109.5 ps (FF) | `make check-abutment` |
| DRC, LVS | nothing beyond a stock block's | DRC: 0 markers beyond the stock classes; LVS passes (the bank is a black box) | sign-off drc, lvs |

There is one level of hardening, the macro itself, so there is no flat timing across a hierarchy to check.

## RTL freeze

The RTL is frozen at commit `6153582`, with 8 lanes. The frozen outline is a die of 324.00 by 164.16 um (53,188 um2) and a core of 319.68 by 159.84 um (51,098 um2). A later change of the RTL needs a reason from a report, a review or a failing test.

## Open items

- **Throughput goal of the limits file.** The limits file asks for at most 15 cycles a timestep, the figure of the 16-lane plan. The specification's rule sets the lane count from the first synthesis (the count nearest 50,000 cells), which chose 8 lanes, and the requirements allow 27 cycles there. The bench measures 24.79. The item stays in `signoff/pending`, and `signoff/crfd.toml` holds the 8-lane goal of 27.
- **Global-route overflow.** The global router leaves one track of overflow on 129 gcell edges (1,951 before M6 got more capacity), on M2, M4 and M6 at the west corner of the east bank group. The detailed router clears it (0 violations). Eight attempts are recorded in `runs/004-routing-and-hold.rst` and `flow/README.rst`.
- **Sender order.** The throughput holds for the sender order that the interface specifies. A sender that alternates slots beat by beat gets 36.8 cycles a timestep (run `workload +order=beat`).
- **Saturation at the top level.** The offsets keep every stored value within about 1,300 of zero, so the recursions' saturation points are reached only by the unit benches in `tests/unit/`, not by the top-level bench.
- **Hold margin.** Hold at FF closes with +9.5 ps, on paths from `score_tdata` into the ingress input registers, after a flow-only 25 ps input hold margin.
- **Bank timing views.** The bank has a typical Liberty view only. Paths through it carry a 10% derate, and its timing and power figures are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), port-level interface (`interface.rst`), review table (`design_review.rst`), integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `sim/` has the simulation views of the bank and the clock gate |
| `model/` | Python reference model, its tests and the vector generator |
| `tb/`, `tests/` | top-level testbench; `tests/cases/` vectors and bad inputs for the own checks; `tests/unit/` unit benches |
| `constraints/` | SDC by mode: `crfd_func.sdc`, `crfd_shift.sdc`, and the flow's `crfd_flow.sdc` |
| `flow/` | floorplan, pins, power grid, scan, clock tree and repair hooks, settings by stage (`flow/README.rst`) |
| `scripts/` | the project's own checks (clock, floorplan, Vt mix, scan shift) |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |

## Running

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `bash .ci/run` | CI: installs pytest, then `make ci` |
| `make ci` | bench, coverage and mutants through sign-off; model and unit tests; the flow through global placement with its checks; equivalence of that netlist with the RTL; the early sign-off; the floorplan check |
| `make test` | model tests, unit benches and the bench through sign-off |
| `make gds` | synthesis to GDS under `build/flow/` |
| `make signoff` | `make gds`, then the full sign-off, `make own-checks`, and the hand-off views with their checks |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS in `build/views/` |
| `make vectors` | rewrites `tests/cases/` from the model |

The test command is `bash .ci/run`.
