ECO stage and its correlation with sign-off
===========================================

Up to run 6 the flow timed crfd last on estimated parasitics, after global routing, while sign-off extracts
the routed layout. Hold at FF on the inputs closed there only with a flow-only input hold margin of 25 ps
(``runs/004-routing-and-hold.rst``). The flow now has an ECO stage after detailed routing (``flow/eco.tcl``,
described in ``flow/README.rst``). It extracts the routed layout with the rules file and cut resistances of
the sign-off extraction, repairs setup and hold with the flow SDC, reroutes what changed and times the result
again.

Four layouts were compared, each with ``signoff run signoff/crfd.toml --only parasitics,slack`` on its netlist,
``6_final.def`` and ``6_final.gds``. Run 6 is the layout of commit 479502e without the stage. Layouts A, B and
C carry the stage, built with ``make gds FLOW_THREADS=6`` (B on 2 threads) from the same netlist.

======  ==================  ===================  ======================================
layout  input hold margin   ECO setup and hold   sign-off output
======  ==================  ===================  ======================================
run 6   25 ps               no ECO               ``build/signoff/snap4-slack``
A       25 ps               0 and 5 ps           ``build/signoff/eco-slack``
B       0                   0 and 5 ps           ``build/signoff/eco-slack-nomargin``
C       0                   8 and 12 ps          ``build/signoff/eco-slack-final``
======  ==================  ===================  ======================================

Correlation
-----------

With the same rules file and cut resistances, the flow's extraction reads 7.7% more capacitance than the
sign-off extraction on layout C (170.0 pF against 157.8 pF over 90,383 nets) and 1.6% less resistance. With
the sign-off SPEF of that layout loaded instead, the flow's timer read no endpoint more than 0.3 ps better than
sign-off, and hold at the ten worst endpoints within 0.01 ps. The optimistic offsets below therefore come from
extraction. The timer alone reads some setup paths up to 21 ps worse than sign-off, and the ten worst within
3.6 ps.

Setup reads 6.6 to 12.2 ps below sign-off on the ten worst endpoints, which is on the safe side. Hold agrees
within 3.6 ps on the ten worst, but the flow reads up to 9.8 ps more than sign-off on the input paths within 20 ps
of zero. There the flow's extraction puts the clock at the ingress registers about 9 ps earlier at FF than the
sign-off extraction does (218.7 against 227.6 ps at ``u_ingress.g_entry[0].stored[108]`` on layout B), and the
mean clock arrival that the input budgets count from moves by only 4.5 ps. The stage's margins cover the worst of
these offsets as measured on layout B. On endpoints within 100 ps of zero at sign-off, setup read up to 7.3 ps
better in the flow than at sign-off, and on endpoints within 20 ps of zero, hold read up to 10.6 ps better. The
repair aims at 8 ps of setup and 12 ps of hold slack. On layout C the same figures are 5.2 and 9.8 ps.

The ECO stage on layout C (``build/eco-flow/logs/asap7/crfd/base/5_4_eco.log``):

::

  [INFO FLW-0922] eco before, func: setup +41.54 ps at SS, hold +2.74 ps at FF
  [INFO FLW-0922] eco before, flow: setup +41.54 ps at SS, hold +2.74 ps at FF
  [INFO RSZ-0046] Found 62 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1750 hold buffers.
  [INFO FLW-0923] eco: 1750 cells added, 7628 nets touched, 4484 wires taken up
  [INFO FLW-0922] eco after, func: setup +42.38 ps at SS, hold +13.55 ps at FF
  [INFO FLW-0922] eco after, shift: setup +9042.38 ps at SS, hold +13.55 ps at FF
  [INFO FLW-0924] eco: 0 router violations, 23 s

and sign-off on the same layout:

::

  PASS  parasitics   3 of 3 items passed, 390 s
  PASS  slack        36 of 36 items passed, 391 s
  figures: period_ns=1 setup_slack_ns=0.050379 hold_slack_ns=0.012562

The tables list the ten worst endpoints at sign-off on layout C, in mode ``func``, with the slack that the
stage's final timing gives them. The difference is flow minus sign-off, in ps.

===========================================  =======  ========  ==========
setup at SS, endpoint                        flow     sign-off  difference
===========================================  =======  ========  ==========
``u_posterior.node[1054]$_DFF_P_/D``         +42.38   +50.38    -8.00
``u_posterior.node[880]$_DFF_P_/D``          +44.27   +50.85    -6.58
``u_posterior.node[350]$_DFF_P_/D``          +43.00   +52.19    -9.18
``u_posterior.node[491]$_DFF_P_/D``          +45.29   +52.80    -7.51
``u_posterior.node[347]$_DFF_P_/D``          +43.30   +53.23    -9.93
``g_lane[6].u_lane.total_r4[14]$_DFF_P_/D``  +42.81   +54.02    -11.21
``g_lane[1].u_lane.total_r4[14]$_DFF_P_/D``  +43.49   +55.67    -12.18
``u_posterior.node[493]$_DFF_P_/D``          +48.68   +56.65    -7.97
``g_lane[6].u_lane.total_r4[15]$_DFF_P_/D``  +45.75   +57.08    -11.33
``u_traceback.best8_state[0]$_DFF_P_/D``     +46.77   +57.27    -10.50
===========================================  =======  ========  ==========

==========================================================================  ======  ========  ==========
hold at FF, endpoint                                                        flow    sign-off  difference
==========================================================================  ======  ========  ==========
``u_posterior.term_delay[48]$_DFF_P_/SI``                                   +13.55  +12.56    +0.98
``u_bank[5].u_ram/wd_in[59]``                                               +17.25  +13.70    +3.55
``u_bank[0].read_data[71]$_DFF_P_/SI``                                      +14.99  +13.97    +1.02
``u_posterior.term_delay[175]$_DFF_P_/SI``                                  +15.07  +13.97    +1.10
``u_ingress.g_slot[1].g_beat[3].stored[289]$_DFF_P_/SI``                    +15.32  +13.99    +1.32
``u_ingress.g_slot[1].g_beat[3].stored[463]$_DFF_P_/SI``                    +14.33  +14.09    +0.24
``u_ingress.g_slot[1].g_beat[0].stored[593]$_DFF_P_/SI``                    +14.56  +14.15    +0.40
``u_ingress.g_slot[0].g_beat[3].stored[296]$_DFF_P_/SI``                    +14.36  +14.19    +0.17
``g_lane[6].u_lane.edge_term[2]$_DFF_P_/SI``                                +14.64  +14.22    +0.42
``u_sequencer.g_held_slot[0].g_held_group[2].stored[13]$_DFF_P_/SI``        +14.78  +14.23    +0.55
==========================================================================  ======  ========  ==========

In mode ``shift`` both sides give the same ten endpoints in the same order, with setup 9,000 ps higher and hold
equal, so every difference is the same to 0.01 ps. The summary over the ten worst endpoints of each check
(in ps, the TT rows from a session of the flow's timer with the typical libraries and the stage's SPEF):

=================  ==========  ===========  ==============  ===============  ==================
check              modes       flow worst   sign-off worst  mean difference  range
=================  ==========  ===========  ==============  ===============  ==================
setup, SS          func        +42.38       +50.38          -9.44            -12.18 to -6.58
setup, SS          shift       +9042.38     +9050.38        -9.44            -12.18 to -6.58
hold, FF           both        +13.55       +12.56          +0.98            +0.17 to +3.55
setup, TT          func        +214.52      +212.66         -2.01            -6.65 to +1.87
hold, TT           both        +23.63       +22.73          +1.76            +0.21 to +8.74
setup, SS, run 6   func        +40.85       +52.07          -15.49           -22.10 to -9.74
hold, FF, run 6    both        +10.86       +9.53           +0.97            -0.04 to +2.51
=================  ==========  ===========  ==============  ===============  ==================

The rows of run 6 compare the stage's timing before its repair with the sign-off of that layout, on the flow's
ten worst endpoints. Over all 39,072 endpoints of layout C the difference has a median of -2.7 ps for setup at
SS and +0.6 ps for hold at FF.

Input hold margin
-----------------

Layout B tested the flow without the input hold margin. Synthesis ignores it, and the netlist came out byte for
byte the same as with the margin. The placement stage's repair does see it (14 hold buffers against 16), so the
layouts differ from the placement on. Before its repair the stage read +2.74 ps of hold on the inputs of layout
B, and after it sign-off read +14.7 ps on the input paths at FF and +12.7 ps over all. On layout A, with the
margin, the stage padded the inputs to +35.6 ps at sign-off, 21 ps more than without it, for about 1,700 more
hold buffers over the flow. Once the ECO stage repairs hold on extracted parasitics, the margin no longer does
anything that sign-off needs, so it is removed from ``constraints/crfd_flow.sdc``, and layout C is the flow
with that SDC.

==============================  ========  ========  ========  ========
figure                          run 6     A         B         C
==============================  ========  ========  ========  ========
setup slack, SS, sign-off       +52.1 ps  +53.4 ps  +50.1 ps  +50.4 ps
hold slack, FF, sign-off        +9.5 ps   +12.0 ps  +12.7 ps  +12.6 ps
input hold slack, FF, sign-off  +17.1 ps  +35.6 ps  +14.7 ps  +15.0 ps
setup slack, SS, flow           +40.9 ps  +41.8 ps  +42.2 ps  +42.4 ps
hold slack, FF, flow            +10.9 ps  +12.3 ps  +12.8 ps  +13.6 ps
hold buffers, whole flow        13,102    13,360    11,622    12,618
cells added by the ECO          \-        258       754       1,750
router violations after ECO     \-        0         0         0
design area                     25,165    25,185    25,049    25,128
ECO stage                       \-        26 s      39 s      23 s
==============================  ========  ========  ========  ========

Flow slack is that of the mode ``func`` SDC at the end of the stage (for run 6, before its repair), design area
is in um2 on the finished layout, and hold buffers are counted over placement, clock tree, global routing and
ECO. The whole flow of layout C took 2 minutes 56 seconds from the RTL, synthesis included.

Checks of the stage
-------------------

The stage's two checks were each seen to fail once, on inputs made for it from layout C. A VSS strap on M2
across the ``D`` pin of ``u_ingress.g_entry[0].stored[567]$_DFF_P_``, whose net the stage reroutes, written
into a copy of ``5_3_fillcell.odb`` by an odb script (``dbSWire_create``, ``dbSBox_create``), left the router
with 2 violations:

::

  [ERROR FLW-0925] ECO failed: the router left 2 violations (.../reports/asap7/crfd/base/5_4_eco_drc.rpt).

A copy of the constraints with the clock of ``crfd_func.sdc`` at 900 ps, given to the stage by ``BLOCK_SDC``,
left setup at -57.62 ps in mode ``func``:

::

  [ERROR FLW-0925] ECO failed: slack is negative in mode func.

Both ran as ``make flow-run RUN_SCRIPT=$PWD/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco`` in a build folder of
their own, and make exited with status 2. The second is kept as ``tests/cases/checks/eco_cases.py``, which was
run again on the final layout and failed as expected; the first was made by hand as described here.

Not checked
-----------

Only the parasitics and slack groups of sign-off were run on layouts A, B and C. DRC, LVS, antennas, the
electrical limits, equivalence of the changed netlist and the project's own checks were not run on them.
On the 78 output ports the flow reads 9 to 24 ps less hold at FF and 27 to 52 ps less setup at SS than
sign-off, and still 8 to 21 and 15 to 35 ps less with the sign-off SPEF loaded, so most of it comes from the
timer. These ports keep at least 51 ps of hold and 276 ps of setup at sign-off, and the cause was not looked
into. The repair puts buffers on more endpoints than those below its margin (1,750 buffers for
62 endpoints on layout C). The router never stopped with DRT-1231 in these runs, so the stage has no handling
for it.
