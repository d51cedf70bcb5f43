Release 1.1
===========

Three runs from clean clones with an empty ``build/`` and no ``HOME`` set make release 1.1:

===  =======================================================  ===========  ===========================
run  command                                                  commit       result
===  =======================================================  ===========  ===========================
19   ``make LEVEL=crfd16 signoff SIGNOFF_ARGS=--record``      ``3d8f292``  SIGNOFF PASS, 27 checks
20   ``make LEVEL=crfd16 signoff SIGNOFF_ARGS=--release``     ``5a907a9``  SIGNOFF PASS, 29 checks
21   ``make LEVEL=crfd signoff SIGNOFF_ARGS=--release``       ``5a907a9``  SIGNOFF PASS, 29 checks
===  =======================================================  ===========  ===========================

Each rebuilt its level from the RTL (synthesis, the flow with its ECO stage, the GDS), ran the sign-off
command, ``make own-checks`` (clock report, floorplan, Vt mix, scan shift, four-state reset) and the hand-off
views with ``check-views-load``, ``check-lef``, ``check-models`` and ``check-abutment``. Runs 20 and 21 ran
side by side, in 64 and 63 minutes, in one clone, and ``make check-views-joint`` then read both grades' views together there. Run 19
ran in a clone outside the project's folder, where the sign-off's ``lock`` check has no locked copy to compare
and is not applicable; runs 20 and 21 compared it and passed. Commit ``5a907a9`` adds only the figures of run
19 to ``runs/signoff.csv``. CI (``bash .ci/run``) passed on a clean clone of ``b7d5982`` with no ``HOME`` set,
17 steps in 18 minutes 46 seconds, next to run 19.

Layouts
-------

The final DEF of ``crfd16`` came out equal byte for byte in runs 18, 19 and 20, and that of ``crfd`` in run 21
equal to those of release 1.0 (runs 11, 12 and 16). The figures of each grade are therefore those of one
layout.

crfd16
------

Run 19 wrote the grade's row of ``runs/signoff.csv``, and run 20 compared its figures with it::

  SIGNOFF PASS crfd16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  figures: ... setup_slack_ns=0.043764 hold_slack_ns=0.007053 power_mw=73.022 synth_cells=88434 cell_area_um2=15203 ...

Own checks of run 20 (``build/crfd16/checks/final``), each line shortened from its report; the view checks
(``check-views-load``, ``check-lef``, ``check-models`` at 5.36 ps, ``check-abutment``) passed too::

  pass  own-clock        func_SS  skew 38.2  port 302.1 to 328.4  chain spread 11.3  judged, ok
  pass  own-floorplan    45.97% at the floorplan, 45.89% placed
  pass  own-vt           SLVT count share 1.92% against at most 25%: ok
  pass  own-scan         8 chains, shift simulation passes
  pass  own-four-state   RTL, synthesized and final netlists, 205 cycles, no unknown control output

crfd
----

Run 21, under the release bars, against the record of run 11::

  SIGNOFF PASS crfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  figures: ... setup_slack_ns=0.063977 hold_slack_ns=0.013213 power_mw=51.661 synth_cells=68354 cell_area_um2=13670 ...
  pass  own-clock        func_SS  skew 25.5  port 295.4 to 313.2  chain spread 17.9  judged, ok
  (own checks 5 passed, 0 failed; check-views-load, check-lef, check-models and check-abutment PASS)

Both grades
-----------

``make check-views-joint`` after runs 20 and 21::

  names: LEF macros 427, netlist modules 2; SS: Liberty libraries 13, cells 407; FF: Liberty libraries 13, cells 407
  corner  session   grade     setup ps   hold ps  faults
  SS      models    crfd        130.67     63.09       0
  SS      models    crfd16      136.66     60.37       0
  SS      netlists  crfd         56.32     38.31       0
  SS      netlists  crfd16       35.46     26.81       0
  FF      models    crfd        292.60     30.81       0
  FF      models    crfd16      301.17     25.11       0
  FF      netlists  crfd        293.49     13.32       0
  FF      netlists  crfd16      301.33      7.49       0
  PASS

Not run
-------

The runs do not repeat DRC or LVS with any deck but the sign-off command's, time an abutted pair beyond the
chain, or time a chip of eight instances.
