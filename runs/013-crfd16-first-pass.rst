First full pass of crfd16
=========================

Run 17 took ``crfd16`` through the whole flow for the first time, on the settings of the placed trial (run 15)
and the outline that is now frozen: scan chains, clock tree, global and detailed routing, the ECO stage and the
GDS, then the whole sign-off (``signoff run signoff/crfd16.toml``) and the clock report. The RTL was that of
commit ``74b6283``, whose synthesized netlist is equal byte for byte to that of the frozen RTL with the new
assertion guard. The flow took 3 minutes 12 seconds from synthesis to GDS on 8 threads, and the sign-off 52 minutes
with 4 jobs.

Sign-off
--------

Every check of the sign-off passed on this layout. The command still reported SIGNOFF FAIL, because
``tb/pending`` held a row for each check that needed a routed layout, and a pending row under which nothing
fails is itself a failure. The ``record`` item stayed open, since ``runs/signoff.csv`` had no row for the grade.

::

  SIGNOFF FAIL crfd16 (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement,
  macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
  constrained, exceptions; open: record
  fail pending/*: nothing fails under the pending row crfd16:slack: remove the row
  figures: ... setup_slack_ns=0.041947 hold_slack_ns=0.01343 timed_endpoints=82924 power_mw=74.489 ...

==================================  =====================  ==========================================
item                                run 17                 limit
==================================  =====================  ==========================================
setup, SS, func                     +41.9 ps               0
setup, SS, shift                    +9.04 ns               0
hold, FF, both modes                +13.4 ps               0
power, workload at TT               74.5 mW                none (estimate: typical bank view)
cells at synthesis                  88,434 (sign-off)      \-
standard cell area (sign-off)       16,077 um2             \-
mutants                             27 of 30, 20 of 20     as release 1.0
==================================  =====================  ==========================================

Own checks
----------

The clock report (``scripts/clock_report.py`` on the final DEF and SPEF) failed: the port registers were
clocked at 348.4 to 357.8 ps at SS, over the bound of 350 ps. The placement estimate at the tree stage had put
them at 370 to 376 ps, so extraction read the tree about 20 ps faster, but not fast enough.

::

  mode_corner     skew  port min  port max port mean chain spread  insertion       verdict
  func_SS         17.7     348.4     357.8     352.8          4.5  judged, FAIL    FAIL

The other own checks ran on the closed layout of run 18 and are reported there.

Layout
------

=======================================  ==========================================
figure                                   run 17
=======================================  ==========================================
clock buffers, tree levels               971, 11
hold buffers (tree, global route, ECO)   13,135 + 2,362 + 1,401 = 16,898
cells without fill and taps              111,070
global-route overflow                    34 gcell edges, each over by one track
detailed router violations               0
ECO stage, flow's own figures            setup +34.40 ps, hold +13.75 ps
=======================================  ==========================================

Four items fail the specification although the sign-off passes, and each became a class of the closure in
``runs/014-crfd16-closure.rst``: the insertion delay, the hold buffers (about 15% of the cells), the 34
overflowing gcell edges, and the lanes, which the placer clusters round the column store. The chain port
registers stood 44 to 68 um from the west edge and 86 to 277 um from the east edge, with the chain unit. The sign-off's figures of this run were not
recorded, since the layout was not kept.
