Placement for routability
=========================

The layout of run 11 reached detailed routing with 27 gcell edges over the global router's adjusted capacity
(``runs/006-global-routing.rst``). The global placer is routability-driven, and it judges its own routes
against a target of 100% of that capacity. On the netlist of run 11 it saw its busiest gcells at 97% of the
target, so it made no room, while the last global route before detailed routing, after the clock tree, the
repairs and the ECO stage's hold buffers, found the tightest area at 104%:

::

  [INFO GPL-0047] Routing estimate: top 1% at 0.968 of the target, top 5% 0.900 horizontal, 0.790 vertical, wire 832570 um.
  [INFO GRT-9011] Tightest area (91.2, 73.0) (93.5, 75.2) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.

About 8% of the demand in the busiest gcells therefore comes after placement. Commit 47fd4b6 gave the
placer a routability target of 90% of the capacity in ``flow/config.mk`` (``GLOBAL_PLACEMENT_ARGS =
-routability_target_rc_metric 0.9``). The placer then finds its busiest gcells above the target and spreads the
cells there. The router's capacity rule is unchanged: a quarter of every layer's tracks is kept back.

Each setting was judged at global routing on a fresh placement of the same netlist (8 threads), and the
better one was taken through the ECO stage to GDS and through the sign-off from a clean checkout of commit
47fd4b6 (run 13, ``make signoff SIGNOFF_ARGS=--record``):

========================  ===============  ==================  ==========  ==========================
routability target        placer's top 1%  tightest, last GR   overflow    flow setup at GR, SS
========================  ===============  ==================  ==========  ==========================
1.0 (stock, run 11)       0.968            104%                27 edges    +51.2 ps
0.9 (run 13)              0.945            102%                9 edges     +62.8 ps
0.8                       0.938            101%                9 edges     +22.2 ps
========================  ===============  ==================  ==========  ==========================

The placer's figure is its busiest 1% of gcells against the capacity, after its last swelling of cells. A
target of 0.8 widened the cells little more than 0.9 did and left the same count, at a third of the setup
slack, so it was not taken further.

Overflow left in run 13
-----------------------

The last global route before detailed routing leaves 9 edges over by one track each (``009-congestion.png``),
against 27 on the layout of run 11 (``006-congestion-final.png``). The foot of bank 1 and the column store's west
edge held 21 of the 25 gcells in the report of run 11, and they are clear. Of the 9:

- Seven lie around bank 6: two at its foot, and five in gcells where M6 is the only horizontal layer, at its
  pin edge and at its north end. Their nets join the pins of banks 0, 2 and 4 to logic in the gap, so they
  cross bank 6 on M6 or turn round its foot.
- Two lie in the column store, at x = 194 and 202 um. Besides the column store's own select nets, the nets
  crossing there join the pins of banks 1, 3, 5 and 7 to their own wrapper registers, which the placer puts up
  to 150 um west of the banks, since each has one load on its input and many on its output.

Regions that held the bank registers in the gap, in their channels or in bands under their banks were tried
before (``runs/006-global-routing.rst``) and moved the overflow to the regions' edges. The detailed router
leaves 0 violations, and so does the ECO stage.

Sign-off of run 13
------------------

Run 13 ended SIGNOFF PASS with 28 checks passed, and ``make own-checks`` and the view checks passed. Its
layout is not kept, because the clock tree came out deeper. On the wider placement the tree builder made
1,416 clock buffers in 13 levels, against 1,022 in 10 on the layout of run 11, and the insertion delay at the
port registers rose to within 3.1 ps of the specification's upper bound of 350 ps at SS:

::

  mode func, corner SS: 18907 registers, 1428 at ports, times in ps
  group                        count      min      max     mean   spread  target                 verdict
  all registers                18907    333.5    350.2    340.1     16.6  skew <= 80.0           ok
  port registers                1428    335.3    346.9    338.7     11.7  insertion 280.0 to 350.0 ok

The overflow before detailed routing is not a target of the specification, and the insertion window is, so
commit 1f28c0b returns to the stock routability target and the layout of runs 11 and 12 stays the released
one. The global-route overflow stays open at 27 edges. A tree that holds its latency on the wider placement
was not tried. The figures that run 13 wrote to ``runs/signoff.csv`` were not committed, so the record stays
that of run 11.

=================================  ==============  ==============
figure                             run 11          run 13
=================================  ==============  ==============
overflow before detailed routing   27 edges        9 edges
tightest area                      104%            102%
flow, after the ECO stage          +54.4 / +13.3   +64.9 / +13.4
  (setup SS / hold FF, ps)
cells added by the ECO stage       935             702
sign-off setup, SS                 +64.0 ps        +77.2 ps
sign-off hold, FF                  +13.2 ps        +11.4 ps
clock buffers, tree levels         1,022, 10       1,416, 13
port registers, SS                 295.4 to 313.2  335.3 to 346.9
  (insertion delay, ps)
skew over all registers, SS        25.5 ps         16.6 ps
standard cell area                 13,670 um2      13,689 um2
power, workload at TT              51.7 mW         52.1 mW
model check, worst difference      2.11 ps         5.26 ps
router violations                  0               0
=================================  ==============  ==============

The map is drawn by ``scripts/congestion_map.py`` from the report of the last global route before detailed
routing (``congestion_post_recover_power.rpt``) and the clock tree stage's DEF:

::

  python3 scripts/congestion_map.py --def build/flow/results/asap7/crfd/base/4_cts.def \
    --congestion build/flow/reports/asap7/crfd/base/congestion_post_recover_power.rpt \
    --png runs/009-congestion.png --width 900
