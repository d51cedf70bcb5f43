ECO 2 on revision B in metal alone
==================================

A reset of one instance alone loses its chunks in flight and any status beat waiting in it, and the chip's
firmware could not tell that it happened, nor which metal revision a die carries. ECO 2 reports both in bits
``[53:48]`` of the status beat (``doc/spec.rst``, "ECO 2 on revision B: reset flag and metal revision"), at level
``crfd16b_eco2``, on the released routed and filled layout of ``crfd16b`` and with its spare cells alone. Runs 47
and 48 were made in the working build. The layout's inputs have not changed since ``bfb64da``, and run 48 ran on
the sources that commit ``18a8990`` holds (its bench patch was committed there unchanged).

===  ============================================================  ===========  ========================================
run  command                                                       commit       result
===  ============================================================  ===========  ========================================
47   ``make LEVEL=crfd16b_eco2 eco2-stages``, then the sign-off's  ``bfb64da``  15 nets routed, 0 violations; frozen 7
     frozen and equiv checks alone                                              of 7 with 15 nets rerouted; equiv pass
48   ``make LEVEL=crfd16b_eco2 signoff SIGNOFF_ARGS=--record``     ``18a8990``  SIGNOFF PASS, 29 checks; own and view
                                                                                checks pass
===  ============================================================  ===========  ========================================

Two first tries of run 47 stopped in the ECO's own scripts before any routing: the stage kept the new nets in
a table of names without their objects, and the finish stage wanted ``5_route.sdc``, which the start step now
copies too.

Cause and fix
-------------

The patched RTL changes the next state of two registers that the layout already holds, ``status_beat[48]`` and
``status_beat[50]`` (each cleared by a NOR gate at a request until now), and adds one register, the flag. The
gate list ``eco/eco2/spares.txt`` builds that logic from eight cells of group ``spare_2_11``, 9 um east of
``status_beat[48]``: a NAND2 wired as an inverter makes the request's low level, two NOR2 and an inverter the
flag's next state, the group's flop holds the flag, an AO22 and an inverter give bit 48 the flag at a request,
and a NAND2 sets bit 50. The list reads ``status_request`` from ``net3085``, the net of the six NOR gates, and the
reset from ``net17382``, a buffer of the reset tree 24 um away. The two D pins are cut over, and the old NOR
gates stay with open outputs. ``flow/eco2_spares.tcl`` applies the list and routes the 15 changed nets alone on
the filled database::

  [INFO FLW-0987] ECO eco2_1_spares: 8 spares taken, 2 pins cut over, 7 nets new, 15 nets touched
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The sign-off's frozen check held the layout to ``crfd16b``'s final DEF::

  PASS  frozen       7 of 7 items passed, 382 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15
  PASS  goals        8 of 8 items passed
        pass nets_rerouted: 15 (at most 44)

The router ripped up no neighbour, so the count is the list's own 15 nets (seven new, five that gained pins,
the two cut nets and the tie net of the group), against the bound of 44 that leaves ECO 1's 29 for rip-up.
Equivalence paired the flag flop with the RTL's ``reset_flag`` unaided (20,155 of 20,155 registers' next states
proved).

Paths through the used spares
-----------------------------

``make LEVEL=crfd16b_eco2 eco2-paths`` on the final layout and its SPEF, worst path through each pin:

==================================================  ==============  ==============
pin                                                 setup, SS (ps)  hold, FF (ps)
==================================================  ==============  ==============
``spare_2_11_nand2_1/Y`` (request low)              +345.5          +81.9
``spare_2_11_nor2_0/Y``, ``nor2_1/Y``, ``inv_0/Y``  +379.4          +40.6
``spare_2_11_sdfh_0/QN`` (the flag)                 +790.5          +24.1
``spare_2_11_ao22_0/Y``, ``inv_1/Y``, bit 48's D     +345.5          +45.1
``spare_2_11_nand2_0/Y``, bit 50's D                +374.7          +37.1
==================================================  ==============  ==============

Mode ``func`` is shown; ``shift`` gives the same hold figures and 9 ns more setup. The flag's worst hold path is
its existing scan hop to ``spare_2_12_sdfh_0``. No spare buffer or inverter pair was needed for a fix.

Against revision B
------------------

Release figures of ``crfd16b`` (run 46) against run 48:

===============================================  ==================  ==================
figure                                           ``crfd16b``         ``crfd16b_eco2``
===============================================  ==================  ==================
setup slack, SS                                  +47.6 ps            +47.6 ps
hold slack, FF                                   +6.2 ps             +6.2 ps
port registers at SS                             305.0 to 319.3 ps   305.0 to 319.3 ps
skew over all registers, SS                      16.8 ps             16.8 ps
west and east chain registers, SS                7.4 ps              7.4 ps
power, workload at TT (estimate)                 75.05 mW            75.04 mW
cells added, removed, resized, moved             \-                  0, 0, 0, 0
nets rerouted                                    \-                  15
spares used                                      0 of 1,089          8 of 1,089 (group ``spare_2_11``)
changed masks                                    \-                  M2 to M7, V1 to V6
synthesized cells of the RTL                     88,821              88,823
===============================================  ==================  ==================

``make masks`` found every cell, fill included, unchanged on every base layer, and the ECO's wires inside the box
from (276.5, 40.2) to (332.6, 66.8) um::

  changed base layers: none
  changed masks: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

M1 is listed the same because its flat shapes are: the 28 new and 23 removed vias between M1 and M2 stand on the
cells' own M1 pins. The hierarchy comparison alone (``--no-xor``) lists M1 as changed.

The sign-off's bench at this level has the twelve runs of ``crfd16b`` with the patched checks: 12.813 cycles a
timestep, coverage 98.42% of lines and 98.28% of branches, mutants 27 of 30 and 20 of 20 in control, with the
survivors of ``crfd16`` (6, 22 and 25, at saturation points). The own checks passed: clock report, floorplan
with the used spares held to the gate list, Vt mix, scan shift through the eight chains unchanged, four-state
reset on the patched RTL and both netlists, the displaced run ``+test=random +seed=2`` and the run at the default
revision. The views carry the stamp ``crfd16 revision B1`` in all nine and passed their checks: the abstract equal in
size and all 804 pins to ``crfd16b``'s, the models within 1.72 ps of the extracted block, the abutted pair at
+569.6 ps of setup (SS) and +71.3 ps of hold (FF), the views loaded alone and with those of ``crfd_eco1``, and the
power breakdown 75.80 mW against the sign-off's 75.04 (+1.0%). The whole of run 48 took 61 minutes, 43 of them
in the sign-off command; the joint check rebuilt ``crfd_eco1``'s views in the working build.

Not checked
-----------

- No mutant of the sign-off's draw falls in the new logic. The patched bench was tried on hand-broken copies of
  the flag instead (never cleared, never set, set at the first reset only, cleared by any configuration beat, set
  three cycles late, tied revision, flag in bit 49), and each failed at least one named run.
- A flag set by the reset up to two cycles late, and a reset that does not win over a request in the same cycle,
  look the same at the ports with a reset of legal length, so no port-level bench can tell them apart; the sign-off's
  equivalence with the patched RTL's synthesis covers both.
- A status beat lost in the merge buffer of a downstream instance is not exercised: the bench has one instance and
  a sink that is never reset.
