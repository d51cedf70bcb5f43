Release run
===========

Run 12 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit ``4a5d5da`` with an empty ``build/``. It rebuilt the layout from the RTL, whose ``6_final.def`` came out byte for byte equal to that of run 11, ran the sign-off command under the release bars with no pending list, then ``make own-checks`` and the hand-off views with ``check-views-load``, ``check-lef``, ``check-models`` and ``check-abutment``. The record check compared the run's main figures with ``runs/signoff.csv`` of run 11.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 47 s
  PASS  placement    4 of 4 items passed, 54 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  structure    6 of 6 items passed, 61 s
  PASS  grid         7 of 7 items passed, 88 s
  PASS  crossings    2 of 2 items passed, 155 s
  PASS  macros       7 of 7 items passed, 278 s
  PASS  lvs          7 of 7 items passed, 360 s
  PASS  bench        15 of 15 items passed, 422 s
  PASS  coverage     3 of 3 items passed, 431 s
  PASS  electrical   13 of 13 items passed, 473 s
  PASS  parasitics   3 of 3 items passed, 475 s
  PASS  slack        36 of 36 items passed, 477 s
  PASS  corners      11 of 11 items passed, 477 s
  PASS  equiv        6 of 6 items passed, 530 s
  PASS  rtl          6 of 6 items passed, 1360 s
  PASS  routing      6 of 6 items passed, 1574 s
  PASS  power        3 of 3 items passed, 1814 s
  PASS  gatesim      24 of 24 items passed, 1848 s
  PASS  exceptions   3 of 3 items passed, 2054 s
  PASS  clocks       10 of 10 items passed, 2055 s
  PASS  constrained  19 of 19 items passed, 2055 s
  PASS  sdc          20 of 20 items passed, 2056 s
  PASS  ir           2 of 2 items passed, 2106 s
  PASS  drc          3 of 3 items passed, 2459 s
  PASS  mutants      2 of 2 items passed, 2488 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS crfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Then the project's own checks and the views, on the same layout:

::

  pass  own-clock
  pass  own-floorplan
  pass  own-vt
  pass  own-scan
  pass  own-four-state
  5 passed, 0 failed

``check-views-load`` and ``check-lef`` printed PASS, ``check-models`` gave a worst difference of 2.11 ps at SS (1.56 at TT, 1.13 at FF, in both modes) and PASS, and ``check-abutment`` a worst setup slack of +349.14 ps at SS and a worst hold slack of +90.07 ps at FF, and PASS. make exited with status 0.

The figures equal those of run 11: setup +64.0 ps at SS, hold +13.2 ps at FF, static drop 0.28%, 51.7 mW on the workload at TT, 24.80 cycles a timestep behind upstream traffic, mutants 27 of 30 and 20 of 20 in control, coverage 97.5% of lines and 97.1% of branches.

The commits after ``4a5d5da`` add this record, the ECO stage's bad input (``tests/cases/checks/eco_cases.py``) and wording; none of them is read by the build.

Not run: a chip-level run with eight abutted instances, power and IR at SS, and any DRC or LVS deck beyond the ones the sign-off command runs.
