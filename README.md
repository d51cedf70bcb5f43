# crfd

crfd is the CRF decoder of a nanopore basecaller ASIC. It takes transition scores for a 64-state (3-mer) CRF from a neural-network score engine over a 640-bit AXI4-Stream link, runs the forward, backward and Viterbi recursions over chunks of up to 128 timesteps in two interleaved slots, and sends a move, a base and an 8-bit quality for every timestep on a 64-bit result chain. It is hardened as one ASAP7 macro at 1.0 GHz with eight `fakeram_256x128` banks, and the chip places eight instances in a row, abutted through the chain.

![crfd layout: banks along the north edge, M7 wiring](doc/crfd_layout.png)

**Status: not signed off.** The last full sign-off run (run 4 in `runs/runs.rst`) ended SIGNOFF OPEN, with 27 checks passed. Its only open item is the throughput goal of the limits file, which was written for 16 lanes (see Open items). The figures below come from that run, on the layout built from commit `f7c6834`, unless a row says otherwise. The RTL is frozen at commit `6153582`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| function | bit-exact against `model/crfd_model.py` | 11 of 11 bench runs pass; coverage 97.5% of lines, 97.1% of branches; mutants 27 of 30, and 20 of 20 in control | sign-off bench, coverage, mutants |
| netlists | equal to the RTL, bench passes on them | equiv, rtl and gatesim pass | sign-off |
| throughput | 27 cycles a timestep at 8 lanes (15 in the limits file, for 16 lanes) | 24.79 | bench workload run |
| lane count | nearest 50,000 cells of 8 or 16 lanes | 8 lanes: 68,963 cells (16 lanes: 90,430) | first synthesis, `runs/001-lane-count.rst` |
| recurrence loop | at most 5 cycles | 5 stages, R1 to R5 | `doc/spec.rst` |
| setup, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +54.0 ps (func), +9.05 ns (shift) | sign-off slack |
| hold, FF | slack at least 0 | +1.4 ps at FF in both modes | sign-off slack |
| insertion delay at port registers, SS | 280 to 350 ps | 317.6 to 337.6 ps | `make own-checks` (clock report) |
| skew over all registers | at most 80 ps | 26.7 ps at SS, 22.0 ps at FF | clock report |
| west and east chain registers | within 70 ps | 4.0 ps at SS | clock report |
| port registers against their mean | within 50 ps (sign-off: 30 ps on ASAP7) | 12.4 ps | sign-off clocks |
| SLVT share | at most 25% of cells | 2.07% | `scripts/vt_mix.py` |
| utilization | 46% at the floorplan | 46.5% at the floorplan, 46.8% placed | `scripts/floorplan_check.py` |
| outline | about 2:1, long side east-west | die 324.00 x 164.16 um, core 319.68 x 159.84 um | `flow/config.mk` |
| layers | signals on M1 to M7 | M7 and below, supply pins on M7 | sign-off routing |
| static IR drop, 2.0 mW a bank | at most 2.5% per rail | 0.23% (1.6 mV) | sign-off ir |
| scan | full scan, eight chains | 8 chains of 2,363 or 2,364 flops, shift simulation passes | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | passes on RTL, synthesized and final netlists | four-state simulation |
| DRC, LVS | nothing beyond a stock block's | DRC: 0 markers beyond the stock classes; LVS passes (the bank is a black box) | sign-off drc, lvs |

There is one level of hardening, the macro itself, so there is no flat timing across a hierarchy to check.

## RTL freeze

The RTL is frozen at commit `6153582`, with 8 lanes. The frozen outline is a die of 324.00 by 164.16 um (53,188 um2) and a core of 319.68 by 159.84 um (51,098 um2). A later change of the RTL needs a reason from a report, a review or a failing test.

## Open items

- **Throughput goal of the limits file.** The limits file asks for at most 15 cycles a timestep, the figure of the 16-lane plan. The specification's rule sets the lane count from the first synthesis (the count nearest 50,000 cells), which chose 8 lanes, and the requirements allow 27 cycles there. The bench measures 24.79. The item stays in `signoff/pending`, and `signoff/crfd.toml` holds the 8-lane goal of 27.
- **Global-route overflow.** The global router leaves one or two tracks of overflow on about 1,900 gcell edges, most of them on M6 over the east bank group, where M6 is the only horizontal layer above the banks. The detailed router clears it each time (0 violations). Seven attempts (two register fences, placement density 0.50 and 0.70, cell padding, a wider M6 strap pitch, wide clock rules) did not remove it; they are listed in `flow/README.rst`.
- **Saturation at the top level.** The offsets keep every stored value within about 1,300 of zero, so the recursions' saturation points are reached only by the unit benches in `tests/unit/`, not by the top-level bench.
- **Hand-off views.** The LEF abstract, the per-corner Liberty models, their check against the extracted block and the timing of two abutted instances are not built yet.
- **Hold margin.** Hold at FF closes with +1.4 ps, on paths from `score_tdata` into the ingress input registers.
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
| `make signoff` | `make gds`, then the full sign-off and `make own-checks` |
| `make vectors` | rewrites `tests/cases/` from the model |

The test command is `bash .ci/run`.
