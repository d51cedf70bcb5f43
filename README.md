# crfd

crfd is the CRF decoder of a nanopore basecaller ASIC. It takes transition scores for a 64-state (3-mer) CRF from a neural-network score engine over a 640-bit AXI4-Stream link, runs the forward, backward and Viterbi recursions over chunks of up to 128 timesteps in two interleaved slots, and sends a move, a base and an 8-bit quality for every timestep on a 64-bit result chain. It is hardened as one ASAP7 macro at 1.0 GHz with eight `fakeram_256x128` banks, and the chip places eight instances in a row, abutted through the chain.

The block comes in two speed grades, each a level of its own with its own top module, design description (`designs/`), sign-off configuration (`signoff/`) and flow settings (`flow/LEVEL.mk`): `crfd`, with 8 lanes and at most 27 cycles a timestep, and `crfd16`, with 16 lanes and at most 15 cycles a timestep, the specification's own throughput. `crfd16` is a top module that sets `LANES` to 16 around the same RTL, and keeps the ports, pin edges, clock, modes and limits of `crfd`.

ECO 1 adds a count of discarded score beats to each slot's status field (`doc/spec.rst`, "ECO 1: discarded-beat count"). It is a functional ECO on the released layout of each grade, at the levels `crfd_eco1` and `crfd16_eco1`: the RTL, model and bench changes are the patch set in `eco/`, applied to a copy under `build/eco1/src`, and the layout change is a script on the grade's routed database (`flow/README.rst`, "Functional ECO 1"). Each ECO level keeps its grade's module and view names, footprint and pins, and is a drop-in replacement for it (`doc/integration.rst`).

Revision B of the 16-lane grade, level `crfd16b`, is the function of `crfd16_eco1` laid out anew on `crfd16`'s die and pins, with 99 spare cell groups (1,089 cells) placed in the lanes, the column store, the slots between the banks and on a grid, so that a later small change can be made in metal alone (`doc/spec.rst`, "Revision B of crfd16"). Its views keep the grade's names and carry the stamp `crfd16 revision B`, and a spare map goes with them.

![crfd layout: banks along the north edge, standard cells coloured by unit, clock tree in black](doc/crfd_layout.png)

**Release 1.3** holds the four levels of release 1.2, unchanged, and `crfd16b` (`doc/release.rst`). The release runs are runs 42 to 46, `make LEVEL=... signoff SIGNOFF_ARGS=--release` of every level from one clean clone of commit `b7d0638` with no HOME set (`runs/019-release-1.3.rst`): every level ended **SIGNOFF PASS** under the release bars, with nothing open, the own checks and view checks passed at every level, `check-views-joint` passed on both grades' released views, on both grades' ECO views and on the views of `crfd_eco1` with those of `crfd16b`, and the four levels of release 1.2 rebuilt their final DEFs byte for byte.

**Release 1.2** held four levels, each signed off: `crfd` and `crfd16` as in release 1.1, and `crfd_eco1` and `crfd16_eco1`, the two grades with ECO 1. Its release runs are runs 27 to 31 from one clean clone of commit `71ab3e8` (`runs/017-release-1.2.rst`).

**Status of `crfd`: release 1.3, unchanged since release 1.0, signed off.** Its final DEF is equal byte for byte to that of release 1.0, and the figures below come from runs 11 and 21, which built that one layout, and release runs 29 and 45 rebuilt the same final DEF and ended **SIGNOFF PASS** with 29 checks under the release bars, their figures equal to run 21's. CI proves `crfd` equal to the RTL of release 1.0. One stage condition stays open: global routing reaches detailed routing with 27 gcell edges over capacity (see Open items).

**Status of `crfd16`: release 1.3, unchanged since release 1.1, signed off.** Its RTL is the frozen RTL of `crfd` with `rtl/crfd16.sv` around it, and its outline (die 340.848 by 172.53 um) was frozen with it. The layout of run 18 (`runs/014-crfd16-closure.rst`, picture `runs/014-crfd16-layout.png`) passes every check of the sign-off and every own check of the project, with the port registers clocked at 302.1 to 328.4 ps at SS. Runs 18, 19, 20 and release runs 27 and 42 built one and the same final DEF, equal byte for byte, and runs 27 and 42 ended **SIGNOFF PASS** with 29 checks under the release bars, their figures equal to run 20's. One stage condition stays open: global routing reaches detailed routing with 2 gcell edges over capacity at the north end of bank 6 (see Open items).

**Status of `crfd16_eco1` and `crfd_eco1`: release 1.3, unchanged since release 1.2, signed off.** ECO 1 is laid out on the released routed database of each grade: 163 gates and 22 count flops go in, twelve dead gates come out, and no released cell moves or changes size (`runs/016-eco1.rst`, pictures `runs/016-crfd16-eco1.png` and `runs/016-crfd-eco1.png`). Runs 25 and 26 (`make LEVEL=... signoff SIGNOFF_ARGS=--record` from clean clones of commit `60b95a7`) ended **SIGNOFF PASS** with 28 checks each, with `[frozen]` and the ECO's own goals passing, and wrote the levels' rows of `runs/signoff.csv`; the own checks and the view checks passed there. Under the release bars, `crfd_eco1` (runs 31 and 43) ended **SIGNOFF PASS** with 30 checks, lock, frozen, goals and record among them, and `crfd16_eco1` (runs 30 and 44) with 30 checks likewise, their figures equal to runs 26 and 25; the ECO layouts of release 1.3 equal release 1.2's byte for byte.

**Status of `crfd16b`: release 1.3, signed off.** Release run 46 rebuilt the final DEF of run 39 byte for byte and ended **SIGNOFF PASS** with 30 checks under the release bars, lock, frozen, goals and record among them. The layout of run 39 (`runs/018-crfd16b.rst`, picture `runs/018-crfd16b.png` with the spare groups marked) passes every check of the sign-off (run 40, and run 41 with `--record`, which wrote the level's rows of `runs/signoff.csv`) and every own check of the project, the floorplan check's spare items included. It keeps `crfd16`'s die, pins and pin order (the sign-off's `[frozen]` table and `check-lef-same`). The tree is built from SLVT buffers, and one stage condition stays open: global routing reaches detailed routing with 5 gcell edges over capacity (see Open items).

CI (`bash .ci/run`, 28 steps in three lanes) passed on a clean clone of commit `93fbf08` with no HOME set, in 16.6 minutes with each lane on 5 threads; the later commits change only documents, records and `runs/signoff.csv`.

## Targets and results of `crfd`

| target | limit | measured | source |
|---|---|---|---|
| function | bit-exact against `model/crfd_model.py` | 12 of 12 bench runs pass, also from a random start state; coverage 97.6% of lines, 97.2% of branches; mutants 27 of 30, and 20 of 20 in control | sign-off bench, coverage, mutants (run 21, coverage figures from `--only coverage` on commit `b7d5982`); `make bench-random-start` |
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

The limits are those of `crfd` (`signoff/crfd16.limits.toml`), with a goal of at most 15 cycles a timestep and the frozen die area. Figures from release run 20 (commit `5a907a9`) and its own checks and view checks; the closure record of the same layout is run 18 (`runs/014-crfd16-closure.rst`). Timing, clock and power figures rest on extracted parasitics.

| target | limit | measured | source |
|---|---|---|---|
| function | bit-exact against `model/crfd_model.py` | 12 of 12 bench runs pass, also from a random start state; coverage 98.4% of lines, 98.2% of branches; mutants 27 of 30, and 20 of 20 in control | sign-off bench, coverage, mutants (run 20, coverage figures from `--only coverage` on commit `b7d5982`); `make bench-random-start` |
| netlists | equal to the RTL, bench passes on them | equiv, rtl and gatesim pass; flat netlist, module `crfd16` alone | sign-off |
| throughput | at most 15 cycles a timestep | 12.81 behind seven upstream instances at 7 beats every 60 cycles (12.81 without them) | bench workload run, sign-off goals |
| recurrence loop | at most 5 cycles | 5 stages, no spare cycle at 16 lanes | `doc/spec.rst` |
| setup, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +43.8 ps (func), +9.04 ns (shift) | sign-off slack |
| hold, FF | slack at least 0 | +7.1 ps at FF in both modes | sign-off slack |
| insertion delay at port registers, SS | 280 to 350 ps | 302.1 to 328.4 ps (TT 232.4 to 252.9, FF 190.9 to 209.3, not judged) | `make LEVEL=crfd16 own-checks` (clock report) |
| skew over all registers | at most 80 ps | 38.2 ps at SS, 19.5 ps at FF | clock report |
| west and east chain registers | within 70 ps | 11.3 ps at SS | clock report |
| port registers against their mean | within 50 ps (sign-off: 30 ps on ASAP7) | passes | sign-off clocks |
| chain port registers | next to their pins | 4.9 to 5.8 um from their edge; clock to `chain_out_data[0]` 503.1 ps at SS | `runs/014-crfd16-closure.rst` |
| SLVT share | at most 25% of cells | 1.92% | `scripts/vt_mix.py` |
| utilization | 46% at the floorplan | 45.97% at the floorplan, 45.89% placed | `scripts/floorplan_check.py` |
| outline | about 2:1, long side east-west; die frozen at 58,807 um2 | die 340.848 x 172.53 um, core 336.528 x 168.21 um | sign-off goals |
| layers | signals on M1 to M7 | M7 and below, supply pins on M7 | sign-off routing, `make LEVEL=crfd16 check-lef` |
| global routing | no overflow before detailed routing | 2 gcell edges over by one track (34 in the first pass); 0 router violations | `runs/014-crfd16-closure.rst` |
| static IR drop, 2.0 mW a bank | at most 2.5% per rail | 0.25% (1.73 mV, VSS) | sign-off ir (estimate: typical bank view) |
| power, workload at TT | none | 73.0 mW | sign-off power (estimate: typical bank view) |
| cells | about 50,000 (estimate) | 88,442 at synthesis, 100,275 at sign-off without fill and taps | synthesis, final DEF |
| scan | full scan, eight chains | 8 chains of 2,515 or 2,516 flops, shift simulation passes | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | passes on RTL, synthesized and final netlists | four-state simulation |
| timing models | port arcs within 10 ps of the extracted block at SS, TT, FF | worst 5.36 ps, at the end of `score_tready`'s load table | `make LEVEL=crfd16 check-models` |
| abutted pair | setup and hold met across the chain at SS and FF, from the models | worst setup +576.4 ps (SS), worst hold +67.4 ps (FF) | `make LEVEL=crfd16 check-abutment` |
| hand-off views | load alone, and with the other grade's views | load and time at SS, TT and FF; both grades together at SS and FF, each name defined once | `check-views-load`, `make check-views-joint` |
| DRC, LVS | nothing beyond a stock block's | DRC: 0 markers beyond the stock classes; LVS passes (the bank is a black box) | sign-off drc, lvs |

## Targets and results of `crfd16_eco1` and `crfd_eco1`

Each ECO level includes the locked limits of its name, which are those of its grade (`signoff/LEVEL_eco1.limits.toml`), and adds the ECO's `[frozen]` table and own goals. Figures from runs 25 and 26 (commit `60b95a7`) and their own checks, with the grade's release figure in parentheses where it moved.

| target | limit | `crfd16_eco1` | `crfd_eco1` | source |
|---|---|---|---|---|
| function | bit-exact against the patched model | 12 of 12 bench runs, with `discards` in place of `random` seed 2; coverage 98.41% of lines, 98.27% of branches; mutants 27 of 30, 20 of 20 in control | 12 of 12; 97.62%, 97.19%; 27 of 30, 20 of 20 | sign-off bench, coverage, mutants |
| new field | discard report in every status beat | checked in every status beat of every run; `discards` reaches every exponent and saturation in both slots | the same | patched bench |
| netlists | equal to the patched RTL | equiv, rtl and gatesim pass | the same | sign-off; `ci-eco-equivalence` |
| frozen | ports, pins, pin order, outline, placement and clock tree of the release | pass; except the 12 dead gates and the 22 count flops | pass, the same | sign-off frozen |
| ECO size | goals from the patch's size | 187 cells added (at most 253), 12 removed (12), 0 resized, 0 moved, 290 nets rerouted (at most 447) | 195 added, 12, 0, 0, 305 (at most 445) | sign-off goals |
| setup, SS, 5% OCV | slack at least 0 | +40.8 ps (+43.8) func, +9.04 ns shift | +64.0 ps func, +9.06 ns shift | sign-off slack |
| hold, FF | slack at least 0 | +7.1 ps | +13.2 ps | sign-off slack |
| paths through the added cells | slack at least 0 | setup +46.2 ps at SS, hold +18.2 ps at FF | +131.1 ps, +21.4 ps | `make eco1-paths` |
| insertion delay at port registers, SS | 280 to 350 ps | 302.3 to 328.4 ps (302.1 to 328.4) | 295.6 to 313.3 ps (295.4 to 313.2) | own clock report |
| skew over all registers, with the count flops | at most 80 ps | 38.1 ps | 25.4 ps | own clock report |
| west and east chain registers | within 70 ps | 11.2 ps | 17.8 ps | own clock report |
| throughput | at most 15 and 27 cycles a timestep | 12.81 | 24.80 | bench workload run |
| static IR drop, 2.0 mW a bank | at most 2.5% per rail | 0.25% | 0.28% | sign-off ir (estimate) |
| power, workload at TT | none | 73.1 mW | 51.7 mW | sign-off power (estimate) |
| cells | about 50,000 (estimate) | 88,821 at synthesis of the patched RTL, 100,442 placed without fill and taps | 68,363, 87,351 | synthesis, sign-off |
| SLVT share | at most 25% of cells | 1.92% | 0.88% | `scripts/vt_mix.py` |
| utilization | 46% at the floorplan | the grade's floorplan; 47.16% in the final layout | 49.21% in the final layout | `scripts/floorplan_check.py` |
| scan | full scan, eight chains | 8 chains of 2,515 to 2,527 flops, shift simulation passes | 2,363 to 2,385 | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | passes on the patched RTL, its netlist and the final netlist | the same | four-state simulation |
| hand-off views | drop-in: same size and pins as the release's | abstract equal in size and all 804 pins to the release's; models within 5.37 ps of the extracted block; abutted pair +576.4 ps setup (SS), +67.4 ps hold (FF); views load alone | the same check passes; models within 2.12 ps; +349.1 ps, +90.1 ps | `check-lef-same`, `check-models`, `check-abutment`, `check-views-load`, `check-views-joint` |
| DRC, LVS | nothing beyond a stock block's | pass | pass | sign-off drc, lvs |

## Targets and results of `crfd16b`

The limits are those of `crfd16` (`signoff/crfd16b.limits.toml`), and the `[frozen]` table holds the ports, pins, pin order and outline to `crfd16`'s released layout. Figures from sign-off runs 40 and 41 and release run 46 (commit `b7d0638`) on the layout of run 39, with its own checks and view checks, and with `crfd16`'s release figure in parentheses where it moved.

| target | limit | measured | source |
|---|---|---|---|
| function | bit-exact against the patched model | 12 of 12 bench runs, with `discards` in place of `random` seed 2, which `make own-checks` runs on the RTL; coverage 98.41% of lines, 98.27% of branches; mutants 27 of 30, 20 of 20 in control | sign-off bench, coverage, mutants; `own-displaced` |
| netlists | equal to the RTL with the spares tied | equiv, rtl and gatesim pass; CI proves the placed netlist with its 99 tied spare flops equal to the RTL, and the synthesized netlist is byte for byte `crfd16_eco1`'s, which `ci-eco-equivalence` proves | sign-off; `ci-equivalence` |
| frozen | ports, pins, pin order and outline of `crfd16` | pass | sign-off frozen |
| spare groups | per lane, column store, bank slots and grid, each cell within 30 um | 99 groups, 1,089 cells, 121.2 um2; worst logic cell 24.9 um from a spare of each master; each lane's registers at least 69.9% within 30 um of their own groups | `make own-checks` (floorplan), spare map |
| setup, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +47.6 ps (+43.8) func, +9.05 ns shift | sign-off slack |
| hold, FF | slack at least 0 | +6.2 ps (+7.1) | sign-off slack |
| insertion delay at port registers, SS | 280 to 350 ps | 305.0 to 319.3 ps (302.1 to 328.4) | own clock report |
| skew over all registers, spare flops included | at most 80 ps | 16.8 ps at SS (38.2) | own clock report |
| west and east chain registers | within 70 ps | 7.4 ps at SS (11.3) | own clock report |
| chain port registers | next to their pins | all 138 in the 4.32 um strips at their edges, the far side of each cell 5.0 to 6.5 um from its die edge (5.6 to 6.5) | final DEF, `runs/018-crfd16b.rst` |
| throughput | at most 15 cycles a timestep | 12.81 | bench workload run |
| global routing | no overflow before detailed routing | 5 gcell edges over by one track (2); 0 router violations | `runs/018-crfd16b.rst` |
| static IR drop, 2.0 mW a bank | at most 2.5% per rail | 0.38% (2.63 mV) | sign-off ir (estimate: typical bank view) |
| power, workload at TT | none | 75.0 mW (73.0); by group and unit in `doc/integration.rst` | sign-off power, `make power-breakdown` (estimates) |
| cells | about 50,000 (estimate) | 88,821 at synthesis, 101,382 placed without fill and taps | synthesis, sign-off |
| SLVT share | at most 25% of cells | 1.98% (1.92%), with an SLVT clock tree | `scripts/vt_mix.py` |
| utilization | 46% at the floorplan | 46.01% at the floorplan, 46.00% placed | `scripts/floorplan_check.py` |
| scan | full scan, eight chains | 8 chains of 2,530 or 2,531 flops, the 99 spare flops in chain 5; shift simulation passes | `scripts/scan_shift.py` |
| reset | no control output unknown after reset | passes on the RTL, the synthesized and the final netlist | four-state simulation |
| hand-off views | drop-in for `crfd16`, with the revision named | abstract equal in size and all 804 pins to `crfd16`'s; stamp `crfd16 revision B` read in all nine views; models within 1.72 ps; abutted pair +569.6 ps setup (SS), +71.3 ps hold (FF); loads alone and with `crfd_eco1`'s views | `check-lef-same`, `check-views-revision`, `check-models`, `check-abutment`, `check-views-load`, `check-views-joint` |
| DRC, LVS | nothing beyond a stock block's | pass | sign-off drc, lvs |

## RTL freeze

The RTL of `crfd` is frozen at commit `6153582`, with 8 lanes, and CI proves the netlist of `crfd` as it now stands equal to that RTL (`ci-release-equivalence`). The frozen outline is a die of 324.00 by 164.16 um (53,188 um2) and a core of 319.68 by 159.84 um (51,098 um2), which the limits now hold as a goal on the die area. A later change of the RTL needs a reason from a report, a review or a failing test, and must leave `crfd` equal to release 1.0; if `crfd`'s netlist or layout moves all the same, `crfd` is signed off again before the next release. The RTL of `crfd16` is frozen as the same RTL with `rtl/crfd16.sv` around it, which sets `LANES` to 16, and its outline with it: a die of 340.848 by 172.53 um (58,807 um2), which the limits hold as a goal. Since then the assertions of the RTL wait for the first reset (`reset_seen`, outside synthesis); both synthesized netlists stayed equal byte for byte.

## Open items

- **Global-route overflow.** The global router leaves one track of overflow on 27 gcell edges at the stock capacity of every layer, at the foot of banks 6 and 1 and in one column where the column store meets the lanes. Turning every bank's pins towards the gap and moving the bank groups to the core's edges took it from 1,763; density, strap pitch and three register regions were tried and each made it worse. A placer that made room for routes at 90% of the capacity (run 13) left 9 edges and passed sign-off, but its deeper clock tree put the port registers at 335 to 347 ps against the bound of 350 ps, so that layout was not kept. The detailed router and the ECO stage leave 0 violations. `runs/006-global-routing.rst` and `runs/009-placement-routability.rst` have the analysis.
- **Mutants that the sign-off counts as survivors.** Mutant 10 (bank 5's read gate held open) changes power only; the white-box bench `make unit-gates` catches it, but the sign-off's benches may not reach inside the block. Mutants 17 and 27 are equivalent by the arguments in `runs/007-closure.rst`.
- **Sender order.** The throughput holds for the sender order that the interface specifies. A sender that alternates slots beat by beat gets 36.8 cycles a timestep (run `workload +order=beat`).
- **Saturation at the top level.** The offsets keep every stored value within about 1,300 of zero, so the recursions' saturation points are reached only by the unit benches in `tests/unit/`.
- **Bank timing views.** The bank has a typical Liberty view only. Paths through it carry a 10% derate, and its timing, power and IR figures are estimates.
- **Models and hand-off SDC.** The models' clock-to-output arcs carry no derate, so the chip applies its 5% (`doc/integration.rst`). The hand-off SDC covers mode `func`; shift timing reaches the chip through the models' scan arcs. The flow's ECO stage reads hold on output ports 8 to 21 ps below the sign-off, on the safe side, and the cause in the timer was not looked into (`runs/005-eco-correlation.rst`).
- **`crfd16` global-route overflow.** 2 gcell edges stay over capacity by one track at the north end of bank 6's pin edge, where M6 is the only horizontal layer over the bank; their nets join logic in bank 4's channel to bank 2's write data registers, which the placer puts beside the sequencer. Padding round the column store took the overflow from 19 edges to 4 (2 with the final tree); a routability target, holding the sequencer away and holding the wrapper registers in their channels did not clear bank 6 (`runs/014-crfd16-closure.rst`, class c). The detailed router and the ECO stage leave 0 violations.
- **`crfd16` lane order.** The lanes stand round the column store where the placer puts them, not in index order, which the specification now describes: index order cost a quarter more wire and 123 overflowing edges (class d).
- **`crfd16` tests.** Three mutants survive at 16 lanes, all at saturation points: two change no output for any input, and the third is reached only by the posterior's unit bench. The traceback queue's order "traceback ends in the cycle of an emission pop" cannot occur in the block, since bank 3's one port never grants the class write and the emission read together; the unit bench `make unit-traceback-coverage` reaches it only by granting both (review row D12). Beat order gives 24.78 cycles a timestep, above the grade's 15, as the specification allows for that order.
- **ECO 1 bench runs.** The sign-off takes twelve bench runs at most, so at the ECO levels `+test=discards` takes the place of `+test=random +seed=2`, which repeats `+test=random` with another seed of the link and the sink. The mutant draw reaches the new logic barely (one mutant at `crfd_eco1`, caught, none at `crfd16_eco1`); the checks of the new field were shown to fail on 17 hand-broken RTLs instead (`runs/016-eco1.rst`).
- **ECO 1 table file.** `discard_report.hex`, written by the patched model into the copy's cases folder, is plain `$readmemh` data and names no generator.
- **ECO 1 clock leaves.** Three count flops on the leaf of `u_posterior.node[1920]` cost `crfd16_eco1` 3.0 ps of setup on its worst path (+40.8 ps against +43.8); the port registers moved by 0.2 ps at most.
- **ECO 1 scan chains.** The count flops went into the chain of their nearest chain flop, so one chain of `crfd_eco1` holds all 22 (2,385 flops against 2,363) and the shift takes 22 cycles more.
- **`crfd16b` global-route overflow.** 5 gcell edges stay over capacity by one track, 2 at the column store's east side and 3 at bank 6's pin edge near its north end, where the west banks' address nets, scan links of their write data registers and the wrapper multiplexers' select nets cross bank 6 on M6, the only horizontal layer over it. Linking the spare flops among themselves took the first layout from 28 edges to 2; three attempts at the rest (each clock group's chain linked across a bank once, the banks' own M6 straps at twice the pitch, a fifth site of padding round the column store) left 22, 14 and 5 edges and moved the placement, so the layout of run 35 was kept. The detailed router and the ECO stage leave 0 violations (`runs/018-crfd16b.rst`).
- **`crfd16b` clock tree.** The tree builder gives this placement three more levels than `crfd16`'s, and with LVT buffers the port registers stood at 347 to 362 ps at SS, so the tree is built from the same sizes in SLVT; the clock network then takes 9.1 mW of the workload's 75.8 mW, 1.9 mW more than at `crfd16_eco1` (`make power-breakdown`).
- **`crfd16b` spares.** The spares have not yet carried a change: what each unit's spares cover, and the loop stages' slack that a change can use, are stated in the specification from the spare map and the final layout's paths, not tried. All 99 spare flops stand in chain 5, linked among themselves. Two grid groups stand where no labelled cell lies within 15 um, below the ends of the ingress band.
- **`crfd16b` GDS stamp.** The revision is a property of the GDS top cell in KLayout's extension of the format, which other readers may skip; the other views carry it as text.
- **Displaced bench run.** At the ECO levels and `crfd16b` the second random seed of the released bench, which the discards run displaces among the sign-off's twelve runs, runs in `make own-checks` on the RTL alone, not on the netlists.
- **Port budgets of reset and scan.** The 300 ps budgets, drivers and loads of `rst_n` and the scan ports are the specification's own choice; the requirements give none.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), port-level interface (`interface.rst`), review table (`design_review.rst`), integration notes, release notes (`release.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file; `sim/` has the simulation views of the bank and the clock gate |
| `model/` | Python reference model, its tests and the vector generator |
| `tb/`, `tests/` | top-level testbench; `tests/cases/` vectors, bad inputs for the own checks and RTL faults for the white-box bench; `tests/unit/` unit benches and the white-box bench |
| `constraints/` | SDC by mode: `crfd_func.sdc`, `crfd_shift.sdc`, the flow's `crfd_flow.sdc`, and those of the views |
| `flow/` | floorplan, pins, power grid, scan, spare cells, clock tree, repair and ECO hooks, settings by stage and by level (`crfd.mk`, `crfd16.mk`, `crfd16b.mk`), the path report, the views and the picture (`flow/README.rst`) |
| `scripts/` | the project's own checks (clock, floorplan, Vt mix, scan shift, models, abstract, views) and the congestion map |
| `designs/` | the design description of each level: top, files, bench runs and defines |
| `eco/` | ECO 1: the patch set of the RTL, the model and the bench, and the make include that applies it to `build/eco1/src` |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |

## Running

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and its `sta`, KLayout's Python module (`$PYTHON_EXE`) for the pictures, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. `build/` may be a link to a cache folder.

Every target takes `LEVEL=crfd` (the default), `crfd16`, `crfd_eco1`, `crfd16_eco1` or `crfd16b` and builds under `build/LEVEL/`; the sign-off command writes under `build/signoff/LEVEL`. The hand-off views of a level carry its grade's name (`crfd16.lef`, `crfd16_SS.lib` with cell `crfd16`, also at `crfd16_eco1` and `crfd16b`), and those of `crfd16b` also its revision.

| command | what it does |
|---|---|
| `bash .ci/run` | CI: installs pytest, then `make ci` |
| `make ci` | in three lanes side by side: for both grades, bench, coverage and mutants through sign-off, the bench from a random start state, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off and the floorplan check; model and unit tests with the traceback bench and its coverage, the white-box bench and its faults; `crfd`'s netlist proved equal to the RTL of release 1.0; for both ECO levels the patch applied to a clean copy, lock, design and bench through sign-off, and the synthesized netlist proved equal to the patched RTL; and for `crfd16b` bench, coverage and mutants through sign-off, the flow through global placement with the spares, its layout checks, the placed netlist with the tied spares proved equal to the RTL, the early sign-off and the floorplan check with the spare items |
| `make test` | model tests, unit benches and the bench through sign-off |
| `make gds` | synthesis, the flow, the ECO stage and the GDS under `build/LEVEL/flow/`; at an ECO level, the grade's `make gds`, then the synthesis of the patched RTL and the ECO's steps on the grade's routed database |
| `make eco-source` | the patched copy of the sources in `build/eco1/src`, with its vectors written by the patched model |
| `make LEVEL=crfd16_eco1 eco1-paths` | the worst paths through the ECO's added cells at SS and FF |
| `make LEVEL=crfd16_eco1 ci-eco-equivalence` | the ECO level's synthesized netlist proved equal to the patched RTL |
| `make signoff` | `make gds`, then the full sign-off (`SIGNOFF_ARGS=--record` or `--release`), `make own-checks`, and the hand-off views with `check-views-load`, `check-lef`, `check-models` and `check-abutment`, at an ECO level and `crfd16b` `check-lef-same` against the grade's abstract, and at `crfd16b` `check-views-revision`, `check-views-joint` with `crfd_eco1`'s views and `power-breakdown` |
| `make LEVEL=crfd16b check-views-revision` | the revision stamp of every view of `crfd16b` |
| `make LEVEL=crfd16b power-breakdown` | the sign-off's workload power at TT by group and by unit, held to its total |
| `make own-displaced` | the bench runs that a level's twelve leave out, on its RTL (at the ECO levels and `crfd16b`) |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS of the level in `build/LEVEL/views/` |
| `make check-views-joint` | both grades' views read together in one timing session a corner, at SS and FF; with `LEVEL=crfd_eco1`, both grades' ECO views |
| `make signoff-all` | `make signoff` of every level, then `check-views-joint` of the released and of the ECO views |
| `make bench-random-start` | every bench run from random start states (`+verilator+rand+reset+2`), with the grade's seeds (2 and 5 at `crfd`, 1 and 3 at `crfd16`), each of which fails on the RTL before the assertions waited for reset (commit `eb5b737`) |
| `make picture` | the layout picture above, from the final layout; at `crfd16b` with the spare groups marked |
| `make paths STAGE=4_cts` | the worst paths of a stage by unit and loop stage, and where the lanes sit |
| `make vectors` | rewrites `tests/cases/` from the model |

CI runs at both ECO levels the sign-off's lock, design and bench on the patched copy, applies the patch set to a clean copy and proves each ECO level's synthesized netlist equal to the patched RTL. Coverage and mutants of the ECO levels, the layout ECO, the full sign-off of every level, the own checks on the final layouts (the spare items of `crfd16b` on its final layout among them), the displaced bench runs, the views and their checks, and the power breakdown run only in `make signoff`.

The test command is `bash .ci/run`.
