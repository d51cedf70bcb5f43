Release 1.3
===========

Release 1.3 was run from one clean clone of commit ``b7d0638`` in a folder beside the project's, where the
sign-off's ``lock`` check compares the locked files, with an empty ``build/`` and no ``HOME`` set. Each level ran
``make LEVEL=... signoff SIGNOFF_ARGS=--release``: its build from the RTL (an ECO level after its grade's, in the
same clone), the sign-off under the release bars, ``make own-checks`` and the hand-off views with their checks.

===  ===========================================================  ==========================================
run  command                                                      result
===  ===========================================================  ==========================================
42   ``make LEVEL=crfd16 signoff SIGNOFF_ARGS=--release``         SIGNOFF PASS, 29 checks; own and view checks
                                                                  pass; 49 minutes
43   ``make LEVEL=crfd_eco1 signoff SIGNOFF_ARGS=--release``      SIGNOFF PASS, 30 checks; own and view checks
                                                                  pass; 50 minutes, ``crfd``'s build included
44   ``make LEVEL=crfd16_eco1 signoff SIGNOFF_ARGS=--release``    SIGNOFF PASS, 30 checks; own and view checks
                                                                  pass; 43 minutes
45   ``make LEVEL=crfd signoff SIGNOFF_ARGS=--release``           SIGNOFF PASS, 29 checks; own and view checks
                                                                  pass; 42 minutes
46   ``make LEVEL=crfd16b gds``, then ``make LEVEL=crfd16b        SIGNOFF PASS, 30 checks; own checks, view
     signoff SIGNOFF_ARGS=--release``                             checks and power breakdown pass; 40 minutes
===  ===========================================================  ==========================================

Runs 42 and 43 ran side by side, then 44 and 45; each ECO level's ``make gds`` first builds its grade, so
``crfd_eco1`` ran ahead of ``crfd``. Two sign-offs at once reached 45.7 GB of the machine's 47 GB in their first
minutes, so ``crfd16b`` built its layout beside them (run 46, ``make LEVEL=crfd16b gds``, 253 s) and started its
sign-off once runs 44 and 45 had ended, when ``crfd16_eco1`` had long passed the build of its grade, whose DEFs
``crfd16b`` reads. ``make signoff`` then found the layout up to date. ``make LEVEL=crfd check-views-joint`` and
``make LEVEL=crfd_eco1 check-views-joint`` ran after runs 44 and 45; ``crfd16b``'s own run reads its views with
those of ``crfd_eco1``.

Layouts
-------

The final DEFs of the four levels of release 1.2 came out equal byte for byte to those of release 1.2 (md5
``9f95aa68...`` for ``crfd``, ``b8b6067e...`` for ``crfd16``, ``36ed856a...`` for ``crfd_eco1``,
``24f5e83d...`` for ``crfd16_eco1``), and that of ``crfd16b`` to run 39's (``d63b78e4...``).

Sign-off
--------

Each run under the release bars, with the record of runs 11, 19, 25, 26 and 41::

  SIGNOFF PASS crfd16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.043764 hold_slack_ns=0.007053 power_mw=73.022 cell_area_um2=15203
  SIGNOFF PASS crfd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup_slack_ns=0.063978 hold_slack_ns=0.013213 power_mw=51.705 cell_area_um2=13693
  SIGNOFF PASS crfd16_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup_slack_ns=0.04083 hold_slack_ns=0.007053 power_mw=73.065 cell_area_um2=15226
  SIGNOFF PASS crfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.063977 hold_slack_ns=0.013213 power_mw=51.661 cell_area_um2=13670
  SIGNOFF PASS crfd16b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock, frozen (4 of 4), goals (3 of 3), record (20 of 20)
    setup_slack_ns=0.047589 hold_slack_ns=0.006159 power_mw=75.045 cell_area_um2=15363

The own checks passed in every run (clock report, floorplan, Vt mix, scan shift, four-state reset, and at the
ECO levels and ``crfd16b`` the displaced bench run), and so did the view checks (``check-views-load``,
``check-lef``, ``check-models``, ``check-abutment``, and ``check-lef-same`` at the ECO levels and ``crfd16b``). At ``crfd16b`` every revision stamp was read, the abstract matched ``crfd16``'s in
size and all 804 pins, the models lay within 1.72 ps of the extracted block, the abutted pair had +569.6 ps of
setup at SS and +71.3 ps of hold at FF, the views loaded with those of ``crfd_eco1``, and the power breakdown's
total (75.80 mW) lay 1.01% from the sign-off's 75.05 mW. Both joint view checks passed, on the released views of both grades and on both grades' ECO views.

An earlier attempt at this release, from a clone of commit ``6df93e3``, failed the ``lock`` check at every
level, because that commit predates ``signoff/crfd16b.limits.toml``, which the lock then held; it was stopped.
Its four layouts had already come out equal to release 1.2's DEFs.
