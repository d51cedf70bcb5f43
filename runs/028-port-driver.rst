Port driver of the derivative's scan_out[7]
===========================================

Release run 136 signed ``crfd16d`` off (SIGNOFF PASS), but its model check failed: requirement 5 wants the port
timing of the models within 10 ps of the extracted block at each corner, and ``make LEVEL=crfd16d check-models``
read ``scan_out[7]`` 11.32 ps slower in the block than in the model at FF (10.97 at SS), at the end of the
model's load table, 184 fF, with the clock slew at its table end too. Over the chip's range of 3.9 to 15.7 fF
every port agreed within 0.9 ps. Runs 137 and 138 are this record's.

What was read
-------------

From the views of run 136, ``build/crfd16d/views/check/compare_func_*.txt`` and the SPEF: only ``scan_out[7]``
was off, and only at ``table_max`` (late fall 413.25 ps in the block against 401.93 in the model at FF). Its
driver is ``hold29714``, a ``BUFx4_ASAP7_75t_L`` that the repair on extracted parasitics (``flow/eco.tcl``) put
2.24 um from the pin. Its net holds 0.25 fF and 137 ohm, nearly all of it the vias from the cell's M1 pin up to
the port on M5; ``BUFx4`` ends the model's table at 184.32 fF. The other output ports are driven by ``BUFx2``
port buffers at their pins (tables to 92 fF) or by buffers with 6 to 8 fF of wire, and agree within 1 ps.

Timing the block alone at 184 fF and a clock slew of 319 ps at FF, once in the sign-off timing engine and once
in the layout tool that writes the models, on the same netlist and SPEF, put the port's arrival at 405.61 ps and
395.55 ps. ``report_dcalc`` on ``hold29714`` showed why: for the same reduced net (0.078 fF near the cell,
137 ohm, 184.24 fF behind it) the sign-off engine takes the whole 184.24 fF as the cell's load, the layout tool
an effective 158.0 fF, so the cell's delay differs by 15 ps. The sign-off engine's Arnoldi calculator gives
393.44 ps, near the model. The two tools' notes are in ``tools/README.rst``.

Two ways were weighed. Writing the models with the sign-off engine's own model writer was tried: its tables
have no clock-slew index and no early arcs, so the check cannot read them and the chip would lose hold times at
the ports; it was dropped. The other keeps the models and gives the port a driver on which the two agree: the
block's own port buffer, ``BUFx2``, which at its 92 fF table end differed by 4.8 ps in the same sessions (383.49
against 388.32 ps), and by 5.0 ps on ``crfd16c``'s ``scan_out[7]``, a ``BUFx2`` over the same kind of net.

Fix
---

``flow/port_drivers.tcl``, a stage of ``crfd16d`` after the repair (``flow/README.rst``, "Port drivers at the
derivative"): a buffer within 10 um of an output pin that drives that port alone becomes ``BUFx2``, its two nets
are routed again, and the stage fails on router violations, open nets or negative slack.

===  ==========================  ===============================================================================
run  what                        result
===  ==========================  ===============================================================================
137  568c3cf, working build      the stage on run 114's repaired layout: ``hold29714`` to ``BUFx2``, 2 nets
                                 rerouted, 0 router violations, 22 s; setup +20.25 ps at SS and hold +8.35 ps at
                                 FF (the flow's figures, func and flow SDC) before and after. Final DEF
                                 ``f47c9d61``. ``check-models`` PASS, worst 5.04 ps at SS, 5.17 at TT and 5.15 at
                                 FF, all on ``scan_out[7]`` at its 92 fF table end (late fall); ``check-lef``,
                                 ``check-abutment`` (+606.8 ps setup at SS, +62.9 ps hold at FF) and
                                 ``check-views-revision`` PASS
138  26941eb, release            ``make LEVEL=crfd16d signoff SIGNOFF_ARGS=--release`` from a clean clone, no
                                 ``HOME``: SIGNOFF PASS, 29 checks (not applicable: frozen, antenna, rebuilt,
                                 levels, faults); own checks 7 of 7; ``check-models`` as run 137 (5.04, 5.17 and
                                 5.15 ps), ``check-lef``, ``check-abutment``, ``check-views-revision`` and the
                                 power breakdown (64.43 mW, 1.0% above the sign-off's 63.78) pass; the joint view
                                 check stopped, since a clone that signs off one level has no ``crfd16c`` layout
                                 and the check did not build it; exit 2 after 51 minutes. Final DEF ``f47c9d61``
139  fa2ceda, release            the same from a clean clone of the commit that builds a missing partner layout
                                 for the joint view check: SIGNOFF PASS, 29 checks; own checks 7 of 7; every
                                 view check passes, ``check-models`` at 5.04, 5.17 and 5.15 ps and
                                 ``check-views-joint`` beside ``crfd16c``, whose layout the check built in the
                                 clone (final DEF ``e68adfe4``, that of release 1.7); power breakdown 64.43 mW,
                                 1.0% above the sign-off's; exit 0 after 51 minutes. Final DEF ``f47c9d61``
===  ==========================  ===============================================================================

Sign-off figures of runs 138 and 139, the same in both: setup +36.74 ps at SS, hold +7.84 ps at FF, 63.78 mW and 817
pJ a timestep at TT, static drop 0.42%, cell area 15,443 um2, 88,000 cells at synthesis, router violations 0, DRC
and LVS pass: the figures of release run 136 to the digits that the README gives.
