Release 1.2
===========

Release 1.2 was run from one clean clone of commit ``71ab3e8`` in a folder beside the project's, where the
sign-off's ``lock`` check compares the locked files, with an empty ``build/`` and no ``HOME`` set. Each level ran
``make LEVEL=... signoff SIGNOFF_ARGS=--release``: its build from the RTL (an ECO level after its grade's, in the
same clone), the sign-off under the release bars, ``make own-checks`` and the hand-off views with their checks.

===  ==========================================================  ==================================================
run  command                                                     result
===  ==========================================================  ==================================================
27   ``make LEVEL=crfd16 signoff SIGNOFF_ARGS=--release``        SIGNOFF PASS, 29 checks; own and view checks pass
28   ``make LEVEL=crfd signoff SIGNOFF_ARGS=--release``          stopped: the sign-off was killed for memory
29   the same again, in the same clone                           SIGNOFF PASS, 29 checks; own and view checks pass
30   ``make LEVEL=crfd16_eco1 signoff SIGNOFF_ARGS=--release``   stopped in ``eco-source``, then SIGNOFF PASS, 30 checks
31   ``make LEVEL=crfd_eco1 signoff SIGNOFF_ARGS=--release``     SIGNOFF PASS, 30 checks; own and view checks pass
===  ==========================================================  ==================================================

Runs 27 and 28 ran side by side. CI ran on the machine at the same time, and with three sign-offs' worth of
memory in use the machine killed the sign-off of run 28 (exit 137) after its layout was built; its own checks
and views had run and passed. Run 29 repeats the command in the same clone, where the layout was up to date,
so it ran the sign-off, the own checks and the view checks again on the layout that run 28 built. Runs 30 and
31 started side by side after both grades. Both ECO levels make the one patched copy of the clone, and run 30
failed in it (``cp: cannot create directory``) while run 31 was making it; run 30 was started again once the copy
stood and passed. Commit ``1bbda84``, after the release, makes the ECO levels of one checkout take turns at the
copy. ``make LEVEL=crfd check-views-joint`` and ``make LEVEL=crfd_eco1 check-views-joint`` ran last.

Layouts
-------

The final DEFs of ``crfd`` and ``crfd16`` came out equal byte for byte to those of release 1.1 (md5
``9f95aa68...`` and ``b8b6067e...``), and those of the ECO levels equal to the ones of runs 25 and 26 and of
the working build (``36ed856a...`` for ``crfd_eco1``, ``24f5e83d...`` for ``crfd16_eco1``).

The GDS files carry their write dates and were not compared byte for byte; the sign-off's ``drc`` check found
each GDS to be its database's.

Sign-off
--------

Each run under the release bars, with the record of runs 11, 19, 25 and 26::

  SIGNOFF PASS crfd16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.043764 hold_slack_ns=0.007053 power_mw=73.022 cell_area_um2=15203
  SIGNOFF PASS crfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.063977 hold_slack_ns=0.013213 power_mw=51.661 cell_area_um2=13670
  SIGNOFF PASS crfd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock, frozen (7 of 7), goals (9 of 9), record (20 of 20)
  SIGNOFF PASS crfd16_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock, frozen (7 of 7), goals (9 of 9), record (20 of 20)

The own checks (clock report, floorplan, Vt mix, scan shift, four-state reset) passed in runs 27, 29, 30 and
31, and the view checks (``check-views-load``, ``check-lef``, ``check-models``, ``check-abutment``, and ``check-lef-same`` at
the ECO levels) too; their figures are those of the README's tables.

Both joint view checks passed. The ECO views of both grades, read together::

  names: LEF macros 427, netlist modules 2; SS: Liberty libraries 13, cells 407
  corner  session   grade     setup ps   hold ps  faults
  SS      models    crfd        130.59     63.14       0
  SS      models    crfd16      136.56     60.31       0
  SS      netlists  crfd         56.32     38.31       0
  SS      netlists  crfd16       31.97     26.81       0
  FF      models    crfd        292.58     30.80       0
  FF      models    crfd16      301.07     25.01       0
  FF      netlists  crfd        293.46     13.32       0
  FF      netlists  crfd16      301.23      7.49       0
  PASS
