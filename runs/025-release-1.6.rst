Release 1.6
===========

Release 1.6 was run as one command, ``make signoff-all SIGNOFF_ARGS=--release``, from one clean clone of commit
``156ea92`` in a folder beside the project's, where the sign-off's ``lock`` check compares the locked files, with an
empty ``build/`` and no ``HOME`` set. The command runs ``make LEVEL=... signoff`` of every level in two streams,
each level after those whose layout or views it reads, writes each exit status to ``build/signoff-all/``, then
runs the joint view checks of both grades, released and with ECO 1, and prints every status; it exits non-zero if
any failed. Each level's run is its build from the RTL (an ECO level after the layout it starts from), the sign-off
under the release bars, ``make own-checks`` and the hand-off views with their checks.

====  ==============================================================  ============================================
run   level in ``make signoff-all SIGNOFF_ARGS=--release``            result
====  ==============================================================  ============================================
97    ``crfd16``, starts 00:33                                        SIGNOFF PASS, 29 checks; own and view checks
                                                                      pass; exit 0 after 46.7 minutes
98    ``crfd_eco1``, starts 00:33                                     SIGNOFF PASS, 30 checks; own and view checks
                                                                      pass; exit 0 after 48.4 minutes, ``crfd``'s
                                                                      build included
99    ``crfd``, after ``crfd_eco1``                                   SIGNOFF PASS, 29 checks; own and view checks
                                                                      pass; exit 0 after 41.1 minutes
100   ``crfd16b``, after ``crfd16`` and ``crfd_eco1``                 SIGNOFF PASS, 30 checks; own checks, view
                                                                      checks and power breakdown pass; exit 0
                                                                      after 46.2 minutes
101   ``crfd16_eco1``, after ``crfd16``                               SIGNOFF PASS, 30 checks; own and view checks
                                                                      pass; exit 0 after 43.9 minutes
102   ``crfd16c``, after ``crfd16b`` and ``crfd_eco1``                SIGNOFF PASS, 30 checks; own checks, view
                                                                      checks and power breakdown pass; exit 0
                                                                      after 48.4 minutes
103   ``crfd16b_eco2``, after ``crfd16b`` and ``crfd_eco1``           SIGNOFF PASS, 30 checks; own checks, view
                                                                      checks, power breakdown, masks and paths
                                                                      pass; exit 0 after 47.7 minutes
104   ``crfd16d``, after ``crfd16c``                                  SIGNOFF PASS, 29 checks; own checks, view
                                                                      checks and power breakdown pass; exit 0
                                                                      after 47.1 minutes
====  ==============================================================  ============================================

The streams were ``crfd16``, ``crfd16b``, ``crfd16c``, ``crfd16d`` and ``crfd_eco1``, ``crfd``, ``crfd16_eco1``,
``crfd16b_eco2``, since two sign-offs at once use most of the machine's 47 GB. The command printed every level's
exit status, all 0 with SIGNOFF PASS, and those of the joint view checks at ``crfd`` and ``crfd_eco1``, both 0, and
ended with exit 0 after 11,659 s (3 hours 14 minutes).

Layouts
-------

The final DEFs of the seven levels of release 1.5 came out equal byte for byte to those of release 1.5 (md5
``9f95aa68...`` for ``crfd``, ``b8b6067e...`` for ``crfd16``, ``36ed856a...`` for ``crfd_eco1``, ``24f5e83d...`` for
``crfd16_eco1``, ``d63b78e4...`` for ``crfd16b``, ``b745bd4f...`` for ``crfd16b_eco2``, ``fdb5aa3d...`` for
``crfd16c``), and that of ``crfd16d`` to run 95's (``d987dfe8...``).

Sign-off
--------

Each run under the release bars::

  SIGNOFF PASS crfd16: 29 passed          setup_slack_ns=0.043764 hold_slack_ns=0.007053 power_mw=73.022
  SIGNOFF PASS crfd_eco1: 30 passed       setup_slack_ns=0.063978 hold_slack_ns=0.013213 power_mw=51.705
  SIGNOFF PASS crfd: 29 passed            setup_slack_ns=0.063977 hold_slack_ns=0.013213 power_mw=51.661
  SIGNOFF PASS crfd16b: 30 passed         setup_slack_ns=0.047589 hold_slack_ns=0.006159 power_mw=75.045
  SIGNOFF PASS crfd16_eco1: 30 passed     setup_slack_ns=0.04083 hold_slack_ns=0.007053 power_mw=73.065
  SIGNOFF PASS crfd16c: 30 passed         setup_slack_ns=0.033366 hold_slack_ns=0.008167 power_mw=63.093
                                          energy_per_timestep_pj=808.41
  SIGNOFF PASS crfd16b_eco2: 30 passed    setup_slack_ns=0.047589 hold_slack_ns=0.006159 power_mw=75.045
  SIGNOFF PASS crfd16d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock (3 of 3), goals (4 of 4), record (21 of 21)
    setup_slack_ns=0.047571 hold_slack_ns=0.006512 power_mw=63.012 energy_per_timestep_pj=807.37
    die_area_um2=48372.9 bench_cycles_per_timestep=12.813

At ``crfd16d`` the goals passed (die area 48,373 um2 against at most 48,500, power 63.012 mW against at most 66.0,
807.37 pJ a timestep against at most 846, 12.813 cycles a timestep), mutants 29 of 30 (survivor 6) and 20 of 20,
coverage 98.19% of lines and 97.98% of branches. Its own checks passed (7 of 7: clock report, floorplan with its
bounds and the spares, Vt mix, scan shift through every chain, four-state reset on the RTL and both netlists, the
displaced bench run and the run at the default revision), as did its view checks (the stamp ``crfd16d revision
D0`` in every view, the abstract against the DEF and the die, the models, the abutted pair, the views loaded
alone and beside ``crfd16c``'s) and its power breakdown. The own checks and view checks of the seven levels of
release 1.5 passed as in that release.

A first start
-------------

A first start of the same command from a clean clone of ``6bc39f7`` was stopped after 35 minutes. That commit did
not hold the rows of ``crfd16d`` in ``runs/signoff.csv``, whose ``record`` check fails without them (``runs/signoff.csv
has no row``), and run 96, which wrote them, ran beside the release's two sign-offs: the kernel's out-of-memory
killer then ended the sign-off of ``crfd_eco1`` (exit 2). The release was started again from ``156ea92``, which adds
the rows, once run 96 had ended, and nothing else ran beside it.

CI
--

``bash .ci/run`` passed on a clean clone of ``292f5d3`` with no ``HOME`` set: 50 steps in five lanes in 18.1 minutes,
the derivative's lane among them. The commits after ``292f5d3`` change documents and records only, and
``runs/signoff.csv``.
