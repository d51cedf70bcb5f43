crfd release 1.7.1
==================

Release 1.7.1 replaces the derivative ``crfd16d`` of release 1.7 and keeps the other seven levels as they are. Its
layout is release 1.7's (run 114) with one cell changed: the buffer that drives ``scan_out[7]`` from its pin, a
``BUFx4`` hold buffer of the repair on extracted parasitics, is now a ``BUFx2``, the block's port buffer, placed at
the same origin, with its two nets routed again. A stage of the derivative's flow makes that change
(``flow/port_drivers.tcl``). In release 1.7 the model of that port read 11.3 ps faster than the block at the end of
its load table (184 fF), against requirement 5's 10 ps; now every port of the models lies within 5.2 ps of the block
at SS, TT and FF (``runs/028-port-driver.rst``). Function, pins, outline and the status beat's revision (3) are
those of release 1.7.

==========================  ==============================================================================
view of ``crfd16d``         in release 1.7.1
==========================  ==============================================================================
GDS, netlist, SPEF          replace release 1.7's: the stage resized one cell and rerouted its two nets
Liberty, SS, TT and FF      replace release 1.7's: ``scan_out[7]`` has a ``max_capacitance`` of 92.16 fF
                            (184.32 before) and new arcs
LEF, SDC, spare map         made again from the new layout, with the same die, pins and port budgets
                            (``check-lef`` against the final DEF and the frozen die)
==========================  ==============================================================================

The views keep the stamp ``crfd16d revision D0``, which the plan gives the derivative, so the stamp alone does not
tell release 1.7's views from release 1.7.1's: a chip takes all of one release's views.

What was run
------------

Run 139 is ``make LEVEL=crfd16d signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``fa2ceda`` with an
empty ``build/`` and no ``HOME`` set: SIGNOFF PASS with 29 checks, the die area and both power goals among them,
and every own check, view check (``check-views-load``, ``check-lef``, ``check-models``, ``check-abutment``,
``check-views-revision``, ``check-views-joint`` beside ``crfd16c``) and the power breakdown passed. Run 138, the same
from commit ``26941eb``, ended SIGNOFF PASS with every check but the joint view check, which stopped because a
clone that signs off one level had no ``crfd16c`` layout to read; commit ``fa2ceda`` builds it where it is missing.
Both final DEFs equal that of run 137 in the working build (``f47c9d61``), and the ``crfd16c`` layout that run 139
built for the joint check equals release 1.7's (``e68adfe4``). CI (``bash .ci/run``) passed on a clean clone of
``fa2ceda`` with no ``HOME`` set, 50 of 50 steps, and again on ``a6f165b``, which adds this release's documents.

Open items of release 1.7.1
---------------------------

Those of release 1.7 below, except ``crfd16d``'s model item, which this release closes.


crfd release 1.7
================

Release 1.7 holds the eight levels of release 1.6, each laid out anew from the repaired RTL of commit ``855b211``,
which is now the frozen RTL of both grades (``doc/spec.rst``, "RTL freeze"). Two faults of the shared RTL are
repaired at every level: an abort in the cycle in which the window of the slot's buffered timestep was decided, or
shortly after it, no longer lets that window free the buffer that the next chunk has filled, and ``score_tready`` and
``chain_in_credit`` are 0 from the first cycle of a reset (``doc/interface.rst``, "Reset"). Nothing else of the
function changes: pins, port budgets, beats, credits, throughput and each level's status beat are those of
release 1.6.

================  ===========  ===========================  ===================================  ===========================
level             top, views   function                     layout                               RTL
================  ===========  ===========================  ===================================  ===========================
``crfd``          ``crfd``     release 1.0, repaired        new, run 106                         commit ``855b211``
``crfd16``        ``crfd16``   release 1.1, repaired        new, run 115                         the same, in
                                                                                                 ``rtl/crfd16.sv``
``crfd_eco1``     ``crfd``     with the discard report      ECO 1 on run 106 (run 111)           ``rtl/`` with ``eco/*.patch``
``crfd16_eco1``   ``crfd16``   with the discard report      ECO 1 on run 115 (run 118)           the same
``crfd16b``       ``crfd16``   that of ``crfd16_eco1``      new, run 117                         the same
``crfd16b_eco2``  ``crfd16``   with reset flag, revision 1  ECO 2 on run 117 in metal alone      the same with
                                                            (run 119)                            ``eco/eco2/*.patch``
``crfd16c``       ``crfd16``   that of ``crfd16b_eco2``,    new, run 109                         the same with
                               revision 2                                                        ``eco/revc/*.patch``
``crfd16d``       ``crfd16d``  that of ``crfd16c``,         new, run 114                         the same with
                               revision 3                                                        ``eco/revd/*.patch``
================  ===========  ===========================  ===================================  ===========================

Every view of release 1.7 replaces the view of the same level and name in release 1.6, with the same size, pins,
pin order and names; the base layers of every level are new. The views keep their revision stamps (``crfd16
revision C0``, ``crfd16d revision D0``). Release 1.6 stays buildable from commit ``156ea92``, where its ECO 2 gate
list and its ECO 1 frozen tables name the cells and nets of its own layouts.

What was run
------------

Runs 129 to 136 (``runs/027-release-1.7.rst``) are one command, ``make signoff-all SIGNOFF_ARGS=--release``, from
one clean clone of commit ``a51d9c1`` with no ``HOME`` set. All eight levels ended SIGNOFF PASS, ``crfd16``,
``crfd`` and ``crfd16d`` with 29 checks and the other five with 30, record and, at ``crfd16c`` and ``crfd16d``, both
power goals and the die area among them. Own checks passed at every level, and view checks at every level but
``crfd16d``, whose model check misses by 1.3 ps at the end of ``scan_out``'s load table (open item below); its
abutment, revision and joint view checks were run by hand on the same views and passed. Both joint view checks
passed. The command ended with exit 2, from ``crfd16d``'s model check, after 4 hours. Every final DEF equals that of
its layout run. CI (``bash .ci/run``) passed on a clean clone of ``2b8e56e`` with no ``HOME`` set, one step of it
(``ci-function`` at ``crfd16``) run again alone after another process ended it; ``make unit`` and ``ci-function``
at ``crfd16`` passed on the testbench of ``a917dcb``. The commits after ``a51d9c1`` change documents and records,
and add the ``ties`` run's directed case and its fault.

The repair, its testbench cases and the layouts are recorded in ``runs/026-repair.rst`` (runs 105 to 128), the
release in ``runs/027-release-1.7.rst``.

Open items of release 1.7
-------------------------

The items of the earlier releases below stay open for the levels they name, with these changes and additions:

- The trees of ``crfd16``, ``crfd16b`` and ``crfd16d`` take revision C's SLVT root and trunk, because the same
  settings on the new placements left their port registers outside 280 to 350 ps at SS. ``crfd16c``'s port
  registers stand 3.1 ps inside 350 ps, and ``crfd``'s 5.8 ps.
- ``crfd``'s global routing leaves 63 gcell edges over capacity at the end of its stage, against 27 in its earlier
  layout, and its setup slack is +44.8 ps against +64.0 ps; the router leaves 0 violations.
- ``crfd16d``'s global routing leaves 5 gcell edges over capacity, against 1 in its earlier layout.
- The layout figures of ``doc/spec.rst`` and ``doc/integration.rst`` that name a run before 105 describe the
  layouts of release 1.6 where they were not made again.
- The views keep the revision stamps of release 1.6, although the layouts are new.
- ``crfd16d``'s timing model is 11.3 ps slower than the block at FF (11.0 ps at SS) on ``scan_out`` at the end of its
  load table (184 fF), against the requirement's 10 ps; over the chip's range of 3.9 to 15.7 fF every port is
  within 0.9 ps. It is the project's own open item ``crfd16d-check-models`` in ``tb/pending``.
- ``crfd``'s and ``crfd_eco1``'s models differ from the block by up to 8.2 ps, on the setup of ``rst_n``, which now
  reaches the ready and credit registers directly.
- Mutant 20 survives at ``crfd_eco1``; the sign-off proves it equivalent at ``crfd``, and no slot's argmax ever waits
  at 8 lanes.


crfd release 1.6
================

Release 1.6 holds the seven levels of release 1.5, unchanged, and the derivative ``crfd16d``, revision C's function
as a macro of its own in a die of 311.04 by 155.52 um (``doc/spec.rst``, "Derivative crfd16d: area recovery"):

================  ===========  ===========================  =============================  ====================================
level             top, views   function                     layout                         RTL
================  ===========  ===========================  =============================  ====================================
``crfd``          ``crfd``     release 1.0                  release 1.0, byte for byte     commit ``6153582``
``crfd16``        ``crfd16``   release 1.1                  release 1.1, byte for byte     the same, in ``rtl/crfd16.sv``
``crfd_eco1``     ``crfd``     with the discard report      release 1.2, byte for byte     ``rtl/`` with ``eco/*.patch``
``crfd16_eco1``   ``crfd16``   with the discard report      release 1.2, byte for byte     the same
``crfd16b``       ``crfd16``   that of ``crfd16_eco1``      release 1.3, byte for byte     the same
``crfd16b_eco2``  ``crfd16``   with reset flag, revision 1  release 1.4, byte for byte     the same with ``eco/eco2/*.patch``
``crfd16c``       ``crfd16``   that of ``crfd16b_eco2``,    release 1.5, byte for byte     the same with ``eco/revc/*.patch``
                               revision 2
``crfd16d``       ``crfd16d``  that of ``crfd16c``,         new, 311.04 by 155.52 um       the same with ``eco/revd/*.patch``
                               revision 3
================  ===========  ===========================  =============================  ====================================

The views of ``crfd16d`` are a footprint of their own, with the name ``crfd16d`` and the stamp ``crfd16d revision
D0``, and load beside those of ``crfd16c`` (``doc/integration.rst``, "Derivative crfd16d").

What was run
------------

Runs 97 to 104 (``runs/025-release-1.6.rst``) are one command, ``make signoff-all SIGNOFF_ARGS=--release``, from
one clean clone of commit ``156ea92`` with no ``HOME`` set. It runs ``make LEVEL=... signoff`` of every level in
two streams, each level after those whose layout or views it reads (the build from the RTL, the sign-off under the
release bars, ``make own-checks``, the hand-off views with their checks and, where the level has them, the power
breakdown, the mask comparison and the paths through the used spares), then the joint view checks of both grades,
released and with ECO 1, and prints every exit status. All eight levels ended SIGNOFF PASS with exit 0, ``crfd16``,
``crfd`` and ``crfd16d`` with 29 checks and the other five with 30, both joint checks passed, and the command
ended with exit 0 after 3 hours 14 minutes. The seven layouts of release 1.5 came out equal to it byte for byte,
and ``crfd16d``'s equal to run 95's. At ``crfd16d`` the die area (48,373 um2 against at most 48,500) and both power
goals (63.012 mW against at most 66.0, 807.37 pJ a timestep against at most 846) passed. A first start from
``6bc39f7`` was stopped when a third sign-off beside it, run 96, took the memory that ``crfd_eco1``'s needed; its
record says so. CI (``bash .ci/run``) passed on a clean clone of ``292f5d3`` with no ``HOME`` set, 50 steps in five
lanes in 18.1 minutes. The commits after ``292f5d3`` change documents, records and ``runs/signoff.csv`` only.

The derivative itself is recorded in ``runs/024-crfd16d.rst`` (runs 73 to 96), with the outline's trials, the causes
of the overflow and the attempts at each, and the figures against ``crfd16c``.

Open items of release 1.6
-------------------------

The items of the earlier releases below stay open for the levels they name. The derivative adds these:

- Global routing leaves 1 gcell edge over capacity at the end of its stage and 9 in its first pass, and the count
  moved by up to 14 edges between settings a few hundredths of a um apart; each trial rests on one run.
- The plan allows three recorded attempts at the causes before the next outline. They were made one cause at a
  time (placement density, the bank registers' places, the bank groups' geometry), each over several runs, and
  the third met the bar; the next outline was not laid out.
- The derivative has no ``[frozen]`` table: the frozen check elaborates its start layout under the derivative's top
  name, which ``crfd16``'s does not have. The pin edges, the lanes' order and the chain pairs rest on the floorplan
  check.
- 78 spare groups stand in the smaller core, against 100 in revision C, and 2 in the chain's corner, against 12.
- The channel rows stand 1.9 um clear of the banks, against 2 um at every other level, so that a spare group fits
  between a channel row's taps.
- As at revision C, the testbench reads ECO 2's copy of the cases, the four-state reset simulation does not catch a
  reset register behind a gate (the RTL's assertion does), and mutant 6 survives.


crfd release 1.5
================

Release 1.5 holds the six levels of release 1.4, unchanged, and revision C of the 16-lane grade, laid out anew
with its posterior's data registers and its merge buffer behind clock gates (``doc/spec.rst``, "Revision C of
crfd16: power recovery"):

================  ===========  ===========================  =============================  ====================================
level             top, views   function                     layout                         RTL
================  ===========  ===========================  =============================  ====================================
``crfd``          ``crfd``     release 1.0                  release 1.0, byte for byte     commit ``6153582``
``crfd16``        ``crfd16``   release 1.1                  release 1.1, byte for byte     the same, in ``rtl/crfd16.sv``
``crfd_eco1``     ``crfd``     with the discard report      release 1.2, byte for byte     ``rtl/`` with ``eco/*.patch``
``crfd16_eco1``   ``crfd16``   with the discard report      release 1.2, byte for byte     the same
``crfd16b``       ``crfd16``   that of ``crfd16_eco1``      release 1.3, byte for byte     the same
``crfd16b_eco2``  ``crfd16``   with reset flag, revision 1  release 1.4, byte for byte     the same with ``eco/eco2/*.patch``
``crfd16c``       ``crfd16``   that of ``crfd16b_eco2``,    new, on the die and pins of    the same with ``eco/revc/*.patch``
                               revision 2                   ``crfd16``
================  ===========  ===========================  =============================  ====================================

The views of ``crfd16c`` replace those of any earlier ``crfd16`` view set with the same size, pins and names,
and carry the stamp ``crfd16 revision C0`` (``doc/integration.rst``, "Revision C"). Their base layers are new.

What was run
------------

Runs 66 to 72 (``runs/023-release-1.5.rst``) are ``make LEVEL=... signoff SIGNOFF_ARGS=--release`` of every
level from one clean clone of commit ``1ebd48e`` with no ``HOME`` set: the build from the RTL (an ECO level after
the layout it starts from), the sign-off under the release bars, ``make own-checks`` and the hand-off views with
their checks, with ``check-lef-same``, ``check-views-revision``, the joint check with ``crfd_eco1``'s views and
the power breakdown where the level has them, and at ``crfd16b_eco2`` the mask comparison and the paths through
the used spares; then ``make check-views-joint`` of the released views and of the ECO 1 views. ``crfd16`` (run
66) and ``crfd`` (run 72) ended SIGNOFF PASS with 29 checks, and ``crfd_eco1``, ``crfd16_eco1``, ``crfd16b``,
``crfd16c`` and ``crfd16b_eco2`` (runs 67 to 71) with 30, lock, frozen, goals and record among them. The six
layouts of release 1.4 came out equal to it byte for byte, and ``crfd16c``'s equal to run 64's. CI
(``bash .ci/run``) passed on a clean clone of ``f06e628`` with no ``HOME`` set, 43 steps in four lanes in 20.1
minutes beside a sign-off run. The commits after ``1ebd48e`` change documents and records only.

Revision C itself is recorded in ``runs/022-crfd16c.rst`` (runs 55 to 65), with the causes of the LVT tree's
latency and of the overflow, the attempts at each, and the figures against ``crfd16b_eco2``.

Open items of release 1.5
-------------------------

The items of the earlier releases below stay open for the levels they name. Revision C adds these:

- Revision C's testbench reads its vectors from ECO 2's copy of the cases, the folder that the locked bench
  patch of ECO 2 names; the two copies are equal, since revision C changes neither the model nor the vectors.
- The four-state reset simulation does not catch a reset register behind a gate (fault
  ``posterior_gate_reset_register``); the RTL's latency assertion in the workload run does.
- The tree's port registers stand 6.0 ps inside the bound of 350 ps at SS, with the root and trunk in SLVT.
- Two register groups, the emission's output beats (0.14 mW) and the ingress's status beat (0.07 mW), and the
  spare flops' clock (0.30 mW) stay ungated: the first has no registered enable, the second lies under the bar
  of 0.1 mW, and the third needs a layout without clocked spares.
- Mutant 6 survives, as at the other 16-lane levels.
- ``make LEVEL=crfd16c check-lef-same`` reads ``crfd16b``'s abstract, and in a clean checkout it builds that
  abstract only once ``crfd16b``'s layout stands. ``make signoff-all`` signs off ``crfd16b`` first; the release
  runs were ordered so.


crfd release 1.4
================

Release 1.4 holds the five levels of release 1.3, unchanged, and ECO 2 on revision B, a reset flag and the
metal revision in the status beat made in metal alone with revision B's spare cells (``doc/spec.rst``, "ECO 2 on
revision B: reset flag and metal revision"):

================  ===========  ===========================  =============================  ====================================
level             top, views   function                     layout                         RTL
================  ===========  ===========================  =============================  ====================================
``crfd``          ``crfd``     release 1.0                  release 1.0, byte for byte     commit ``6153582``
``crfd16``        ``crfd16``   release 1.1                  release 1.1, byte for byte     the same, in ``rtl/crfd16.sv``
``crfd_eco1``     ``crfd``     with the discard report      release 1.2, byte for byte     ``rtl/`` with ``eco/*.patch``
``crfd16_eco1``   ``crfd16``   with the discard report      release 1.2, byte for byte     the same
``crfd16b``       ``crfd16``   that of ``crfd16_eco1``      release 1.3, byte for byte     the same
``crfd16b_eco2``  ``crfd16``   with reset flag, revision 1  base layers of ``crfd16b``,    the same with ``eco/eco2/*.patch``
                                                            new M2 to M7 and V1 to V6
================  ===========  ===========================  =============================  ====================================

The views of ``crfd16b_eco2`` replace those of ``crfd16b`` with the same size, pins and names, and carry the stamp
``crfd16 revision B1`` (``doc/integration.rst``, "ECO 2 on revision B"). A chip that holds revision B's base
layers takes ECO 2 as a new set of the twelve masks M2 to M7 and V1 to V6. Firmware reads bits ``[53:48]`` of the
status beat as that section gives for each level.

What was run
------------

Runs 49 to 54 (``runs/021-release-1.4.rst``) are ``make LEVEL=... signoff SIGNOFF_ARGS=--release`` of every
level from one clean clone of commit ``36ece31`` with no ``HOME`` set: the build from the RTL (an ECO level after
the layout it starts from), the sign-off under the release bars, ``make own-checks`` and the hand-off views with
their checks, ``check-lef-same`` at the ECO and revision levels, at ``crfd16b`` and ``crfd16b_eco2`` also
``check-views-revision``, the joint check with ``crfd_eco1``'s views and the power breakdown, and at
``crfd16b_eco2`` the mask comparison and the paths through the used spares; then ``make check-views-joint`` of
the released views and of the ECO 1 views. ``crfd16`` (run 49) and ``crfd`` (run 54) ended SIGNOFF PASS with 29
checks, and ``crfd_eco1`` (run 50), ``crfd16_eco1`` (run 51), ``crfd16b`` (run 52) and ``crfd16b_eco2`` (run 53)
with 30, lock, frozen, goals and record among them. The five layouts of release 1.3 came out equal to it byte for
byte, and ``crfd16b_eco2``'s equal to run 48's. CI (``bash .ci/run``) passed on a clean clone of ``412b7c5`` with no
``HOME`` set, 35 steps in three lanes in 17.7 minutes. The commits after ``36ece31`` change documents, CI's own
steps (the early sign-off at the ECO 1 levels) and records only.

ECO 2 itself is recorded in ``runs/020-crfd16b-eco2.rst`` (runs 47 and 48), with the gate list's cause and
fix, the paths through every used spare at SS and FF and the figures against ``crfd16b``'s release.

Open items of release 1.4
-------------------------

Nothing is open for the sign-off of any level under the release bars. The items of releases 1.3, 1.2 and 1.1
below stay open for the levels they name, and those of ``crfd16b`` hold for ``crfd16b_eco2`` too. ECO 2 adds
these:

- No mutant of the sign-off's draw falls in the flag's logic. Hand-broken copies of the flag (never cleared,
  never set, set at the first reset only, cleared by any configuration beat, set three cycles late, the revision
  tied, the flag in bit 49) each fail at least one named run of the patched bench instead.
- A flag set up to two cycles late, and a request that wins over a reset in the same cycle, look the same at the
  ports with a reset of legal length. Equivalence with the patched RTL's synthesis covers them.
- A status beat lost in the merge buffer of a downstream instance is not exercised: the bench has one instance.
- Revision 0 does not tell the five earlier levels apart in the status beat.
- The list takes ``status_request`` from an INVx3 that drives 22 loads, 37 um from the group, and adds four.
  The worst setup path through the used spares has +345.5 ps at SS.


crfd release 1.3
================

Release 1.3 holds the four levels of release 1.2, unchanged, and revision B of the 16-lane grade, laid out anew
with spare cells for later metal-only changes (``doc/spec.rst``, "Revision B of crfd16"):

===============  ===========  ===========================  ==========================  ====================================
level            top, views   function                     layout                      RTL
===============  ===========  ===========================  ==========================  ====================================
``crfd``         ``crfd``     release 1.0                  release 1.0, byte for byte  commit ``6153582``
``crfd16``       ``crfd16``   release 1.1                  release 1.1, byte for byte  the same, in ``rtl/crfd16.sv``
``crfd_eco1``    ``crfd``     with the discard report      release 1.2, byte for byte  ``rtl/`` with ``eco/*.patch``
``crfd16_eco1``  ``crfd16``   with the discard report      release 1.2, byte for byte  the same
``crfd16b``      ``crfd16``   that of ``crfd16_eco1``      new, with 99 spare groups   the same
===============  ===========  ===========================  ==========================  ====================================

The views of ``crfd16b`` replace the ``crfd16`` views of release 1.1 or of ``crfd16_eco1``, with the same size,
pins and names, and each carries the stamp ``crfd16 revision B`` (``doc/integration.rst``, "Revision B of
crfd16"). A chip takes one grade, and all its views from one level. The 8-lane grade stays at release 1.2.

What was run
------------

Runs 42 to 46 (``runs/019-release-1.3.rst``) are ``make LEVEL=... signoff SIGNOFF_ARGS=--release`` of every level
from one clean clone of commit ``b7d0638`` with no ``HOME`` set: the build from the RTL (an ECO level after its
grade's), the sign-off under the release bars, ``make own-checks`` and the hand-off views with their checks,
``check-lef-same`` at the ECO levels and ``crfd16b``, and at ``crfd16b`` also ``check-views-revision``, the joint
check with ``crfd_eco1``'s views and the power breakdown; then ``make check-views-joint`` of the released views and
of the ECO views. ``crfd16`` (run 42) and ``crfd`` (run 45) ended SIGNOFF PASS with 29 checks, ``crfd_eco1``
(run 43) and ``crfd16_eco1`` (run 44) with 30, lock, frozen, goals and record among them. ``crfd16b`` (run 46) ended SIGNOFF PASS with 30 checks, lock, frozen, goals and record among them, and its
own checks, the spare items included, its view checks and the power breakdown passed. The four
layouts of release 1.2 came out equal to it byte for byte. CI (``bash .ci/run``) passed on a clean clone of
``93fbf08`` with no ``HOME`` set, 28 steps in three lanes in 16.6 minutes; the later commits change documents,
records and ``runs/signoff.csv`` only.

Revision B itself is recorded in ``runs/018-crfd16b.rst`` (runs 32 to 41), with the cause and fix of each layout
run, the attempts at the overflow north of bank 6 and the figures against ``crfd16``'s release.

Open items of release 1.3
-------------------------

Nothing is open for the sign-off of any level under the release bars. The items of releases 1.2 and 1.1 below
stay open for the levels they name, and those of ``crfd16_eco1`` hold for ``crfd16b`` too, except the ECO's
clock leaves and scan chains. Revision B adds these:

- Global routing reaches detailed routing with 5 gcell edges over capacity by one track, 2 at the column
  store's east side and 3 at bank 6's pin edge near its north end (``crfd16``: 2). Three attempts at the cause
  (chains linked across the banks once, the banks' own M6 straps at twice the pitch, more padding round the
  column store) left 22, 14 and 5 edges; the detailed router leaves 0 violations (``runs/018-crfd16b.rst``).
- The tree is built from SLVT buffers, because the tree builder gives this placement three more levels than
  ``crfd16``'s; the clock network takes 9.1 mW of the workload's 75.8 mW, 1.9 mW more than at ``crfd16_eco1``.
- All 99 spare flops stand in chain 5, linked among themselves; the chains stay balanced (2,530 or 2,531 flops).
- The GDS stamp is a cell property in KLayout's extension of the format, which other readers may skip.
- The second random seed of the released bench, which the discards run displaces among the sign-off's twelve
  runs, runs in ``make own-checks`` on the RTL only, not on the netlists.
- Two grid groups stand where no labelled cell lies within 15 um, below the ends of the ingress band.


crfd release 1.2
================

Release 1.2 holds both speed grades as released in 1.1 and both grades with ECO 1, the discarded-beat count in
the status beat (``doc/spec.rst``, "ECO 1: discarded-beat count"):

===============  ===========  ===========================  ==========================  ====================================
level            top, views   function                     layout                      RTL
===============  ===========  ===========================  ==========================  ====================================
``crfd``         ``crfd``     release 1.0                  release 1.0, byte for byte  commit ``6153582``
``crfd16``       ``crfd16``   release 1.1                  release 1.1, byte for byte  the same, in ``rtl/crfd16.sv``
``crfd_eco1``    ``crfd``     with the discard report      ECO 1 on ``crfd``'s         ``rtl/`` with ``eco/*.patch``
                                                           released layout
``crfd16_eco1``  ``crfd16``   with the discard report      ECO 1 on ``crfd16``'s       the same
                                                           released layout
===============  ===========  ===========================  ==========================  ====================================

All four are built by the flow as it stands at commit ``71ab3e8``. ``make LEVEL=crfd gds`` and ``make
LEVEL=crfd16 gds`` rebuild the final DEFs of release 1.1 byte for byte, and ``make LEVEL=crfd_eco1 gds`` and
``make LEVEL=crfd16_eco1 gds`` first build their grade that way and then run ECO 1 on its routed database
(``flow/README.rst``, "Functional ECO 1"). An ECO level's views keep the grade's names, footprint and pins and
replace the grade's views of release 1.1 (``doc/integration.rst``, "ECO 1"); a chip takes one grade, and either
its 1.1 views or its ECO 1 views.

What was run
------------

Runs 27 to 31 (``runs/017-release-1.2.rst``) are ``make LEVEL=... signoff SIGNOFF_ARGS=--release`` of every level
from one clean clone of commit ``71ab3e8`` with no ``HOME`` set: the build from the RTL (an ECO level after its
grade's), the sign-off under the release bars, ``make own-checks`` and the hand-off views with their checks,
``check-lef-same`` at the ECO levels, then ``make check-views-joint`` of the released views and of the ECO views.
``crfd16`` (run 27) and ``crfd`` (run 29) ended SIGNOFF PASS with 29 checks, and ``crfd_eco1`` (run 31) with 30,
lock, frozen, goals and record among them; ``crfd16_eco1`` (run 30) ended SIGNOFF PASS with 30 checks likewise. Run 28 is the first attempt at ``crfd``, whose sign-off the
machine killed for memory, and run 29 repeated it in the same clone on the same layout. The first attempt at run
30 stopped while run 31 was making the shared patched copy; commit ``1bbda84`` makes the two take turns. CI
(``bash .ci/run``) passed on a clean clone of ``83c7d5c`` with no ``HOME`` set, 22 steps in 14.4 minutes.

ECO 1 itself is recorded in ``runs/016-eco1.rst`` (runs 22 to 26), with the cones carried over, the cells and
nets that changed, the worst paths through the new logic and the figures before and after.

Open items of release 1.2
-------------------------

Nothing is open for the sign-off of any level under the release bars. The items of release 1.1 below stay open
for both grades and hold for their ECO levels too. ECO 1 adds these:

- The sign-off takes twelve bench runs at most, so at the ECO levels ``+test=discards`` takes the place of
  ``+test=random +seed=2``, which repeats ``+test=random`` with another seed of the link and the sink.
- The mutant draw reaches the new logic barely: one mutant at ``crfd_eco1`` (caught) and none at
  ``crfd16_eco1``. The bench's checks of the field were shown to fail on 17 hand-broken RTLs instead.
- ``discard_report.hex`` is plain ``$readmemh`` data and carries no line that names its generator; the patched
  ``model/gen_vectors.py`` writes it into the copy's cases folder, outside the repository.
- Three count flops on the leaf of ``u_posterior.node[1920]`` cost ``crfd16_eco1`` 3.0 ps of setup on its worst
  path (+40.8 ps against +43.8).
- The count flops went into the scan chains ahead of their nearest chain flop, so one chain of ``crfd_eco1``
  is 22 flops longer than the others (2,385 against 2,363), which lengthens its shift by as many cycles.

crfd release 1.1
================

Release 1.1 holds both speed grades of the block, each a macro of its own with its own views:

==========  =====  ========================  ==========================  ==============================
grade       lanes  throughput limit          die                         RTL
==========  =====  ========================  ==========================  ==============================
``crfd``    8      27 cycles a timestep      324.00 x 164.16 um          commit ``6153582``
``crfd16``  16     15 cycles a timestep      340.848 x 172.53 um         the same, in ``rtl/crfd16.sv``
==========  =====  ========================  ==========================  ==============================

Both are built by the flow as it stands at commit ``5a907a9``. ``crfd`` is the macro of release 1.0: its
synthesized netlist and its final DEF are equal byte for byte to those of release 1.0 (run 16 and the release
run of this release), so its layout, views and figures are unchanged. ``crfd16`` is new. Its RTL is that of
``crfd`` with a top module that sets ``LANES`` to 16, and its outline was frozen with it. Since release 1.0 the
RTL's assertions wait for the first reset; they stand outside synthesis, and neither netlist changed.

Hand-off views
--------------

``make LEVEL=crfd views`` and ``make LEVEL=crfd16 views`` build each grade's views into ``build/LEVEL/views/``
from the final layout that ``make LEVEL=... gds`` leaves in ``build/LEVEL/flow/results/asap7/LEVEL/base/``.
Every file, Liberty cell and library, LEF macro, GDS top cell and netlist module of a grade carries the
grade's name, so a chip can read both grades' views at once.

====================  ==================================  ==============================================  ==========================================================
view                  file                                built by                                        checks
====================  ==================================  ==============================================  ==========================================================
GDS                   ``LEVEL.gds``                       ``make gds`` (the flow's merge), copied         sign-off ``drc`` and ``lvs``
LEF abstract          ``LEVEL.lef``                       ``flow/views_abstract.tcl``, then               ``make check-lef``; ``check-views-load``
                                                          ``scripts/lef_pin_access.py``
Liberty, SS TT FF     ``LEVEL_SS.lib`` and others         ``flow/views_model.tcl``, one session a corner  ``make check-models`` (10 ps, modes ``func`` and ``shift``,
                                                                                                          chip and table ranges); ``make check-abutment``;
                                                                                                          ``check-views-load``
netlist               ``LEVEL.v``                         the flow's final netlist, copied                sign-off ``equiv``, ``rtl``, ``gatesim``, ``structure``
SPEF                  ``LEVEL.spef``                      the flow's final extraction, copied             ``check-views-load``; the model check times the block with it
SDC                   ``LEVEL.sdc``                       ``flow/views_sdc.tcl`` from                     ``check-views-load``
                                                          ``constraints/crfd_handoff.sdc``
====================  ==================================  ==============================================  ==========================================================

``check-views-load`` reads every view of a grade in fresh timing sessions that are given only the views and
the kit's files. ``make check-views-joint`` reads both grades' views together, one session a corner at SS and
FF for the models and abstracts and one for the netlists with their SPEF, and fails on any name that is
defined twice, on an instance bound to the other grade's view and on an unconstrained endpoint.

What was run
------------

The release runs are recorded in ``runs/015-release-1.1.rst``. Run 19 is ``make LEVEL=crfd16 signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit ``3d8f292``, which ended SIGNOFF PASS with 27 checks and
wrote the grade's figures to ``runs/signoff.csv``. Runs 20 and 21 are ``make LEVEL=crfd16 signoff`` and ``make
LEVEL=crfd signoff`` with ``SIGNOFF_ARGS=--release`` from one clean clone of commit ``5a907a9``: synthesis, the
flow with its ECO stage and the GDS, the sign-off under the release bars (SIGNOFF PASS with 29 checks passed and
nothing open for each grade, the record within its bounds), ``make own-checks`` (clock, floorplan, Vt mix, scan
shift, four-state reset) and the views with ``check-views-load``, ``check-lef``, ``check-models`` and
``check-abutment``, all passing. ``make check-views-joint`` then passed on both grades' views. CI (``bash
.ci/run``) passed on a clean clone of commit ``b7d5982`` with no ``HOME`` set, 17 steps in 19 minutes.

Not run: DRC and LVS against any deck but the ones the sign-off command runs (for ASAP7, the flow's own),
timing of an abutted pair beyond the chain (the models are joined only across the chain ports), a chip-level
run with eight instances, and power or IR at SS.

Estimates
---------

The bank has a typical Liberty view only. Every figure that rests on it is an estimate: the timing of every
path into and out of a bank (judged with a 10% derate on the bank's arcs), the bank's share of the power, and
the static IR drop, which takes that power with 2.0 mW added in each bank. The Liberty models' port arcs do
not pass through a bank, since every port is registered.

Open items
----------

Nothing is open for the sign-off of either grade: the release runs apply the release bars with no pending
list. These items of the project stay open:

- Global routing reaches detailed routing with gcell edges over capacity by one track: 27 in ``crfd``
  (``runs/006-global-routing.rst``, ``runs/009-placement-routability.rst``) and 2 in ``crfd16``, at the north
  end of bank 6 (``runs/014-crfd16-closure.rst``). The detailed router and the ECO stage leave 0 violations.
- Mutants 10, 17 and 27 of ``crfd`` and 6, 22 and 25 of ``crfd16`` survive the sign-off's benches. Mutant 10 is
  caught by the white-box bench (``make unit-gates``). 17, 27, 6 and 22 are equivalent, and 25 is reached only
  by the posterior's unit bench.
- One order of the traceback's chunk queue cannot occur in the block (review row D12). It is reached only by
  the traceback's unit bench.
- A sender that alternates slots beat by beat gets 36.8 cycles a timestep at ``crfd`` and 24.8 at ``crfd16``,
  above each grade's limit for the specified order.
- The recursions' saturation points are reached by the unit benches only.
- The Liberty models' clock-to-output arcs carry no derate, so the chip applies its own 5% to them
  (``doc/integration.rst``).
- The hand-off SDC covers mode ``func`` only. Shift timing reaches the chip through the models' scan arcs.
- The 300 ps budgets, drivers and loads of ``rst_n`` and the scan ports are the specification's own choice,
  since the requirements give none.

Release 1.0
-----------

Release 1.0 was ``crfd`` alone, released from commit ``4a5d5da`` (release run 12, ``runs/008-release.rst``).
Release 1.1 contains it unchanged.
