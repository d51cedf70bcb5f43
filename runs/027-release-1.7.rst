Release 1.7
===========

Release 1.7 was run as one command, ``make signoff-all SIGNOFF_ARGS=--release``, from one clean clone of commit
``a51d9c1`` in a folder beside the project's, with an empty ``build/`` and no ``HOME`` set, as release 1.6 was. The
command runs ``make LEVEL=... signoff`` of every level in two streams (``crfd16``, ``crfd16b``, ``crfd16c``,
``crfd16d`` and ``crfd_eco1``, ``crfd``, ``crfd16_eco1``, ``crfd16b_eco2``), each level after those whose layout or
views it reads: the build from the RTL, the sign-off under the release bars, ``make own-checks`` and the hand-off
views with their checks. Then it runs the joint view checks of both grades, released and with ECO 1, and prints
every status.

====  ==============================================================  ============================================
run   level in ``make signoff-all SIGNOFF_ARGS=--release``            result
====  ==============================================================  ============================================
129   ``crfd16``, starts 11:55                                        SIGNOFF PASS, 29 checks; own and view checks
                                                                      pass; exit 0 after 64.4 minutes
130   ``crfd_eco1``, starts 11:55                                     SIGNOFF PASS, 30 checks; own and view checks
                                                                      pass; exit 0 after 65.6 minutes, ``crfd``'s
                                                                      build included
131   ``crfd``, after ``crfd_eco1``                                   SIGNOFF PASS, 29 checks; own and view checks
                                                                      pass; exit 0 after 59.8 minutes
132   ``crfd16b``, after ``crfd16`` and ``crfd_eco1``                 SIGNOFF PASS, 30 checks; own checks, view
                                                                      checks and power breakdown pass; exit 0
                                                                      after 66.6 minutes
133   ``crfd16_eco1``, after ``crfd16``                               SIGNOFF PASS, 30 checks; own and view checks
                                                                      pass; exit 0 after 58.6 minutes
134   ``crfd16c``, after ``crfd16b`` and ``crfd_eco1``                SIGNOFF PASS, 30 checks; own checks, view
                                                                      checks and power breakdown pass; exit 0
                                                                      after 59.5 minutes
135   ``crfd16b_eco2``, after ``crfd16b`` and ``crfd_eco1``           SIGNOFF PASS, 30 checks; own checks, view
                                                                      checks, power breakdown, masks and paths
                                                                      pass; exit 0 after 49.8 minutes
136   ``crfd16d``, after ``crfd16c``                                  SIGNOFF PASS, 29 checks; own checks and power
                                                                      breakdown pass; the model check of the views
                                                                      fails (``scan_out`` at the end of its load
                                                                      table, 11.3 ps against 10); exit 2 after
                                                                      44.9 minutes
====  ==============================================================  ============================================

The command printed every level's exit status, 0 with SIGNOFF PASS at seven levels and 2 with SIGNOFF PASS at
``crfd16d``, and those of the joint view checks at ``crfd`` and ``crfd_eco1``, both 0, and ended with exit 2 after
14,405 s (4 hours 0 minutes). At ``crfd16d`` the model check stopped the level's make before its last view checks,
which were then run by hand in the release clone on the same views: ``check-abutment``, ``check-views-revision``
and ``check-views-joint`` passed (abutted pair +606.8 ps setup at SS, +62.9 ps hold at FF).

Layouts
-------

Every final DEF of the release equals that of its layout run in the working build (``runs/026-repair.rst``)::

  crfd          ec004362  equal to the working build
  crfd16        6a101e3b  equal to the working build
  crfd_eco1     9f255200  equal to the working build
  crfd16_eco1   d5f603fe  equal to the working build
  crfd16b       b1a8e972  equal to the working build
  crfd16b_eco2  c85bb991  equal to the working build
  crfd16c       e68adfe4  equal to the working build
  crfd16d       53e1eef0  equal to the working build

Figures
-------

The figures of every level stand in the README's table, read from each run's ``report.json``, own checks and view
checks. The sign-off lines of ``crfd16d``::

  SIGNOFF PASS crfd16d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its model check::

  fault: corner FF mode func table_max: scan_out[7] late fall: model 401.9 ps, block 413.3 ps
  worst difference by corner and mode  SS 10.97 ps, TT 11.26 ps, FF 11.32 ps

Within the chip's range of loads on ``scan_out`` (3.9 to 15.7 fF) the model and the block agree within 0.9 ps at
every corner; the miss lies at the table's last load of 184 fF. It stands in ``tb/pending`` as the project's own
open item ``crfd16d-check-models``.

At ``crfd_eco1`` mutant 20 (``u_traceback.begin_slot``) survives, where the sign-off proves it equivalent at
``crfd``: at 8 lanes two last columns come at least 8 cycles apart and the argmax takes 8, so no slot ever waits for
it. At 16 lanes the bench caught it only by its watchdog; the ``ties`` run gained a directed case for it after the
release (commit ``bd25325``).

Each level's run took 60 to 66 minutes, against 41 to 48 in release 1.6, because the longer ``errors`` run is
simulated in every mutant and on every gate-level netlist (the mutation check alone took 45 minutes at
``crfd_eco1``).

What was not run
----------------

The power breakdowns of B1, C0 and D0 in the documents read the activity of ``signoff run --only power,ir`` runs
in the working build on the same final DEFs; the release's own breakdowns of those levels passed. The commits after ``a51d9c1`` change
documents and records, and add one directed case to the ``ties`` run with a fault that it must catch
(``tests/cases/faults/traceback_scan_slot.patch``): the release's sign-off ran the testbench of ``a51d9c1``.
