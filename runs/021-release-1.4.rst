Release 1.4
===========

Release 1.4 was run from one clean clone of commit ``36ece31`` in a folder beside the project's, where the
sign-off's ``lock`` check compares the locked files, with an empty ``build/`` and no ``HOME`` set. Each level ran
``make LEVEL=... signoff SIGNOFF_ARGS=--release``: its build from the RTL (an ECO level after the layout it
starts from, in the same clone), the sign-off under the release bars, ``make own-checks`` and the hand-off views
with their checks.

===  ==============================================================  ==========================================
run  command                                                         result
===  ==============================================================  ==========================================
49   ``make LEVEL=crfd16 signoff SIGNOFF_ARGS=--release``            SIGNOFF PASS, 29 checks; own and view checks
                                                                     pass; 59 minutes
50   ``make LEVEL=crfd_eco1 signoff SIGNOFF_ARGS=--release``         SIGNOFF PASS, 30 checks; own and view checks
                                                                     pass; 62 minutes, ``crfd``'s build included
51   ``make LEVEL=crfd16_eco1 signoff SIGNOFF_ARGS=--release``       SIGNOFF PASS, 30 checks; own and view checks
                                                                     pass; 55 minutes
52   ``make LEVEL=crfd16b signoff SIGNOFF_ARGS=--release``           SIGNOFF PASS, 30 checks; own checks, view
                                                                     checks and power breakdown pass; 57 minutes
53   ``make LEVEL=crfd16b_eco2 signoff SIGNOFF_ARGS=--release``      SIGNOFF PASS, 30 checks; own checks, view
                                                                     checks, power breakdown, masks and paths
                                                                     pass; 55 minutes
54   ``make LEVEL=crfd signoff SIGNOFF_ARGS=--release``              SIGNOFF PASS, 29 checks; own and view checks
                                                                     pass; 49 minutes
===  ==============================================================  ==========================================

The runs went in two streams, since two sign-offs at once reach about 46 GB of the machine's 47. A grade's
``make gds`` writes its DEFs again, so ``crfd16b``, which reads ``crfd16``'s final DEF, started once
``crfd16_eco1`` had passed the build of its grade, and ``crfd16b_eco2``, which reads ``crfd16b``'s layout and
abstract, once ``crfd16b`` had ended. ``crfd_eco1`` ran first in its stream, so that both revision levels found
its views for their joint checks. ``make LEVEL=crfd check-views-joint`` and ``make LEVEL=crfd_eco1
check-views-joint`` ran after the six.

Layouts
-------

The final DEFs of the five levels of release 1.3 came out equal byte for byte to those of release 1.3 (md5
``9f95aa68...`` for ``crfd``, ``b8b6067e...`` for ``crfd16``, ``36ed856a...`` for ``crfd_eco1``,
``24f5e83d...`` for ``crfd16_eco1``, ``d63b78e4...`` for ``crfd16b``), and that of ``crfd16b_eco2`` to run 48's
(``b745bd4f...``). ``crfd16b``'s spare map came out as released, in its eight columns.

Sign-off
--------

Each run under the release bars::

  SIGNOFF PASS crfd16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.043764 hold_slack_ns=0.007053 power_mw=73.022 cell_area_um2=15203
  SIGNOFF PASS crfd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup_slack_ns=0.063978 hold_slack_ns=0.013213 power_mw=51.705 cell_area_um2=13693
  SIGNOFF PASS crfd16_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup_slack_ns=0.04083 hold_slack_ns=0.007053 power_mw=73.065 cell_area_um2=15226
  SIGNOFF PASS crfd16b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup_slack_ns=0.047589 hold_slack_ns=0.006159 power_mw=75.045 cell_area_um2=15363
  SIGNOFF PASS crfd16b_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock, frozen (7 of 7), goals (8 of 8), record (20 of 20)
    setup_slack_ns=0.047589 hold_slack_ns=0.006159 power_mw=75.045 cell_area_um2=15363
  SIGNOFF PASS crfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.063977 hold_slack_ns=0.013213 power_mw=51.661 cell_area_um2=13670

The own checks passed in every run (clock report, floorplan, Vt mix, scan shift, four-state reset, and at the
ECO levels and the revision levels the displaced bench run; at ``crfd16b_eco2`` also the run at the default
revision and the floorplan check with the used spares held to the gate list), and so did the view checks
(``check-views-load``, ``check-lef``, ``check-models``, ``check-abutment``, and ``check-lef-same`` at the ECO
and revision levels). At ``crfd16b_eco2`` the stamp ``crfd16 revision B1`` was read in all nine views, the
abstract matched ``crfd16b``'s in size and all 804 pins, the views loaded with those of ``crfd_eco1``, the
power breakdown lay within 2% of the sign-off's power, ``make masks`` listed M2 to M7 and V1 to V6 as the changed
masks with no base layer changed, and ``make eco2-paths`` reported the paths of run 48. Both joint view checks passed after the six runs, on the released views of both grades and on both grades'
ECO 1 views, in 258 s together.
