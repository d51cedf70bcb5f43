crfd release 1.0
================

Release 1.0 is the crfd macro of RTL commit ``6153582`` (8 lanes), built by the flow as it stands at commit ``8813fe8``. The commits after ``8813fe8`` change documents, run records, the own checks' bad inputs and the white-box bench, and a placement setting that run 13 tried was taken back, so a clean checkout of the release builds the same layout (``6_final.def`` came out byte for byte equal in runs 11 and 12). The release run (run 12) is recorded in ``runs/008-release.rst``.

Hand-off views
--------------

``make views`` builds every view into ``build/views/`` from the final layout that ``make gds`` leaves in ``build/flow/results/asap7/crfd/base/``. ``make signoff`` runs both, then the checks below.

====================  ============================  ==============================================  ==========================================================
view                  file                          built by                                        checks that passed in the release run
====================  ============================  ==============================================  ==========================================================
GDS                   ``crfd.gds``                  ``make gds`` (the flow's merge), copied         sign-off ``drc`` and ``lvs``
LEF abstract          ``crfd.lef``                  ``flow/views_abstract.tcl``, then               ``make check-lef``; ``check-views-load``
                                                    ``scripts/lef_pin_access.py``
Liberty, SS TT FF     ``crfd_SS.lib`` and others    ``flow/views_model.tcl``, one session a corner  ``make check-models`` (10 ps, modes ``func`` and ``shift``,
                                                                                                    chip and table ranges); ``make check-abutment``;
                                                                                                    ``check-views-load``
netlist               ``crfd.v``                    the flow's final netlist, copied                sign-off ``equiv``, ``rtl``, ``gatesim``, ``structure``
SPEF                  ``crfd.spef``                 the flow's final extraction, copied             ``check-views-load``; the model check times the block with it
SDC                   ``crfd.sdc``                  ``flow/views_sdc.tcl`` from                     ``check-views-load``
                                                    ``constraints/crfd_handoff.sdc``
====================  ============================  ==============================================  ==========================================================

``check-views-load`` reads every view in fresh timing sessions that are given only the views and the kit's files, one session a corner for the block and one for the model and abstract in a one-cell top.

What was run
------------

Run 11 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ``8813fe8``: synthesis, the flow with its ECO stage and the GDS, the full sign-off (SIGNOFF PASS, 28 checks passed), ``make own-checks`` (clock, floorplan, Vt mix, scan shift, four-state reset) and the views with ``check-views-load``, ``check-lef``, ``check-models`` and ``check-abutment``, all passing. Run 12 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit ``4a5d5da``, the same steps under the release bars: SIGNOFF PASS with 29 checks passed and nothing open, the record within its bounds of run 11, and every own check and view check passing. CI (``bash .ci/run``) passed on a clean clone of ``8813fe8``. After run 13 took its placement setting back, ``make gds`` from a clean checkout of commit ``7e6f18a`` rebuilt ``6_final.def`` byte for byte equal to that of runs 11 and 12, with the same 27 edges of global-route overflow. CI passed on a clean clone of commit ``780d72e`` with an empty ``HOME`` (8 steps in 8 minutes, the white-box bench's new shift check and its fault included).

Not run: DRC and LVS against any deck but the ones the sign-off command runs (for ASAP7, the flow's own), timing of the abutted pair beyond the chain (the models are joined only across the chain ports), a chip-level run with eight instances, and power or IR at SS.

Estimates
---------

The bank has a typical Liberty view only. Every figure that rests on it is an estimate: the timing of every path into and out of a bank (judged with a 10% derate on the bank's arcs), the bank's share of the power, and the static IR drop, which takes that power with 2.0 mW added in each bank. The Liberty models' port arcs do not pass through a bank, since every port is registered.

Open items
----------

Nothing is open for the sign-off: the release run applies the release bars with no pending list. These items of the project stay open, as the README lists them:

- Global routing reaches detailed routing with 27 gcell edges over capacity by one track, at the stock capacity of every layer (``runs/006-global-routing.rst``). A placement with more room for routes left 9 but put the port registers' insertion delay within 3.1 ps of its bound, and was not kept (``runs/009-placement-routability.rst``). The detailed router and the ECO stage leave 0 violations.
- Mutants 10, 17 and 27 survive the sign-off's benches. Mutant 10 is caught by the white-box bench (``make unit-gates``); 17 and 27 are equivalent by the arguments in ``runs/007-closure.rst``.
- A sender that alternates slots beat by beat gets 36.8 cycles a timestep, above the 27 of the specified order.
- The recursions' saturation points are reached by the unit benches only.
