Release 1.5
===========

Release 1.5 was run from one clean clone of commit ``1ebd48e`` in a folder beside the project's, where the
sign-off's ``lock`` check compares the locked files, with an empty ``build/`` and no ``HOME`` set. Each level ran
``make LEVEL=... signoff SIGNOFF_ARGS=--release``: its build from the RTL (an ECO level after the layout it
starts from, in the same clone), the sign-off under the release bars, ``make own-checks`` and the hand-off views
with their checks.

===  ==============================================================  ==========================================
run  command                                                         result
===  ==============================================================  ==========================================
66   ``make LEVEL=crfd16 signoff SIGNOFF_ARGS=--release``            SIGNOFF PASS, 29 checks; own and view checks
                                                                     pass; 48.5 minutes
67   ``make LEVEL=crfd_eco1 signoff SIGNOFF_ARGS=--release``         SIGNOFF PASS, 30 checks; own and view checks
                                                                     pass; 50.2 minutes, ``crfd``'s build included
68   ``make LEVEL=crfd16_eco1 signoff SIGNOFF_ARGS=--release``       SIGNOFF PASS, 30 checks; own and view checks
                                                                     pass; 43.6 minutes
69   ``make LEVEL=crfd16b signoff SIGNOFF_ARGS=--release``           SIGNOFF PASS, 30 checks; own checks, view
                                                                     checks and power breakdown pass; 46.0 minutes
70   ``make LEVEL=crfd16c signoff SIGNOFF_ARGS=--release``           SIGNOFF PASS, 30 checks; own checks, view
                                                                     checks and power breakdown pass; 47.5 minutes
71   ``make LEVEL=crfd16b_eco2 signoff SIGNOFF_ARGS=--release``      SIGNOFF PASS, 30 checks; own checks, view
                                                                     checks, power breakdown, masks and paths
                                                                     pass; 46.5 minutes
72   ``make LEVEL=crfd signoff SIGNOFF_ARGS=--release``              SIGNOFF PASS, 29 checks; own and view checks
                                                                     pass; 39.6 minutes
===  ==============================================================  ==========================================

The runs went in two streams, since two sign-offs at once reach about 46 GB of the machine's 47. A grade's
``make gds`` writes its DEFs again, so ``crfd16b``, which reads ``crfd16``'s final DEF, started once
``crfd16_eco1`` had passed the build of its grade. ``crfd16c`` reads ``crfd16``'s final DEF, ``crfd_eco1``'s views
and ``crfd16b``'s abstract, and ``crfd16b_eco2`` reads ``crfd16b``'s layout and abstract, so both started once
``crfd16b`` had ended. The order was set anew twice while runs 66 to 69 ran, each time by a new scheduler that waited
for the running ones. The schedulers that had started runs 66 to 69 were stopped before those runs ended, so
their exit status was read from their logs (SIGNOFF PASS, the own checks' and view checks' PASS lines, no error of
make), and that of runs 70 to 72 from make. An earlier start of runs 66 and 67 in a clone under ``/var/cache``, where the lock is not
found, was stopped after three minutes and is not counted. ``make LEVEL=crfd check-views-joint`` and
``make LEVEL=crfd_eco1 check-views-joint`` ran after the seven and passed, in 199 s together.

Layouts
-------

The final DEFs of the six levels of release 1.4 came out equal byte for byte to those of release 1.4 (md5
``9f95aa68...`` for ``crfd``, ``b8b6067e...`` for ``crfd16``, ``36ed856a...`` for ``crfd_eco1``, ``24f5e83d...`` for
``crfd16_eco1``, ``d63b78e4...`` for ``crfd16b``, ``b745bd4f...`` for ``crfd16b_eco2``), and that of ``crfd16c``
to run 64's (``fdb5aa3d...``).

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
  SIGNOFF PASS crfd16c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock (3 of 3), frozen (4 of 4), goals (5 of 5), record (21 of 21)
    setup_slack_ns=0.033366 hold_slack_ns=0.008167 power_mw=63.093 energy_per_timestep_pj=808.41
  SIGNOFF PASS crfd16b_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock, frozen (7 of 7), goals (8 of 8), record (20 of 20)
    setup_slack_ns=0.047589 hold_slack_ns=0.006159 power_mw=75.045 cell_area_um2=15363
  SIGNOFF PASS crfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.063977 hold_slack_ns=0.013213 power_mw=51.661 cell_area_um2=13670

At ``crfd16c`` both power goals passed (63.093 mW against at most 66.0, 808.41 pJ a timestep against at most
846), and the own checks passed (clock report with no posterior gate on a port register's leaf, floorplan with
the spares, Vt mix, scan shift, four-state reset on the RTL and both netlists, the displaced bench run and the
run at the default revision), as did its view checks: the stamp ``crfd16 revision C0`` in every view, the
abstract equal to ``crfd16b``'s in size and all 804 pins, the models within 10 ps of the extracted block, the
abutted pair at SS and FF, and the views loaded alone and with those of ``crfd_eco1``. Its power breakdown lay
1.00% above the sign-off's power. The own checks and view checks of the six levels of release 1.4 passed as in
that release.
