Trial placement of crfd16
=========================

Run 15 analyses the placed trial of ``crfd16``, the 16-lane grade, on the trial outline of ``flow/crfd16.mk``
(die 340.848 by 172.53 um). The flow ran on the tree of commit ``29d356c``, from synthesis to the global route of the clock tree's database. Its
databases were timed again with the sign-off SDCs at SS and FF, the recurrence array path by path by loop stage,
to tell which paths need a change of the RTL and which the placement or the clock tree can fix. The RTL was not
changed.

``flow/report_paths.tcl`` lists the ten worst paths of a stage and the worst path of each unit and loop stage,
with its slack, its depth in cells after the launching register and the share of wire delay in the data path.
It also gives the mean place of each lane's cells and of the units' registers. ``make LEVEL=crfd16 paths
STAGE=4_cts MODE=func`` runs it at SS and FF, and at a stage with a clock tree also ``flow/report_clock.tcl`` at
SS. Parasitics are the placement estimate, or the global router's where the database holds its routes. The wire
delay counts the time along the nets alone, so a long net's load shows up in its driver's cell delay.

Summary
-------

No path needs an RTL change on these figures. Every path meets setup at SS from the clock tree on, with at least
+23.9 ps on the placement estimate and +27.1 ps on the global route, and hold at FF has +15.0 ps in both modes.
The clock insertion delay at the port registers is over the window of 280 to 350 ps by 20 to 26 ps, which is
the clock tree's to fix. The paths with the least margin are logic, not wire. If sign-off takes them below zero,
only the RTL can help, and for the loop that means moving work between its five stages.

========================  ==========  ==============  ==============  ==============  ===========  ===========
stage                     parasitics  setup, SS (ps)  TNS, SS (ps)    hold, FF (ps)   logic cells  utilization
========================  ==========  ==============  ==============  ==============  ===========  ===========
synthesis                 \-          \-              \-              \-              88,442       \-
2_floorplan               \-          \-              \-              \-              88,471       45.6%
3_3_place_gp              placement   -44.9           -1,859.9        -16.3           94,504       46.4%
3_place                   placement   +46.5           0               -13.3           93,446       45.5%
4_cts                     placement   +23.9           0               +15.0           107,299      47.6%
5_1_grt                   global      +27.1           0               +15.0           109,661      48.1%
release 1.0, sign-off     extracted   +64.0           0               +13.2           \-           \-
========================  ==========  ==============  ==============  ==============  ===========  ===========

Slacks are the worst of the stage, in func mode for setup. Hold in shift mode came out the same as in func mode at
every stage, since the hold checks of the scan flops and clock gates do not depend on ``scan_en``. Before the tree
the clocks are ideal, and hold there only shows the work left to the repair. Utilization counts the cells and
the banks, without taps, over the core of 56,607 um2. The floorplan check counts the taps too and gives 45.97% at the
floorplan and 45.86% placed. Synthesis gave 20,122 registers and 24,098.0 um2 with the banks. The flow's own
figure after global route, on the flow's SDC, agrees at +27.174 ps. Release 1.0 had +51.2 ps at the same point.

``3_3_place_gp`` has had no timing repair, but the timing-driven placer had already sized cells on its own
(10.9% SLVT, 3.4% more area). After the tree, the repair resized 21,214 cells and put in 13,135 hold buffers,
and the repair after global route added 2,362 more. The standard cells then cover 15,969 um2 without taps.

Worst paths
-----------

At ``3_3_place_gp`` the ten worst paths all start at the chain's ``merge_count[1]`` and end at the write data and
address registers of bank 1 (-33.0 to -44.9 ps, 19 to 22 cells, 9 to 13% wire). The chain sits in the south-west
corner and bank 1 at the east group, and the path's drivers are still small cells on long nets, with up to 271 ps
of slew. The repair closed it, and at ``4_cts`` this group has +40.6 ps. There the ten worst paths run from the
traceback's ``scan_slot`` to ``best8_state`` and ``best8_value`` (+23.9 to +32.5 ps, 32 to 35 cells, 3% wire).
After global route the ten worst lie in the posterior's group tree, at bank 1's write data and in R2 (+27.1 to
+31.4 ps).

Worst path of each group at SS, func mode. The loop stages are named by the register that ends the path: R1 is
``edge_term`` (the shuffle from the column store with the score add), R2 the lse2 pairs, R3 ``move_r3``, R4
``total_r4`` and ``pointer``, and R5 the write back into the column store after the offset subtract.

=================================  ==================  ==================  =========  ===========================
group                              3_3_place_gp        4_cts               5_1_grt    fixed by
                                   slack, depth, wire  slack, depth, wire  slack
=================================  ==================  ==================  =========  ===========================
R1, shuffle and score add          +233.6, 15, 2.5%    +126.2, 16, 1.6%    +112.4     \-
R1, shuffle select fan-out         +53.6, 21, 12.6%    +44.8, 25, 3.4%     +37.6      placement
R1, score from timestep buffers    +232.4, 16, 4.0%    +156.7, 14, 2.0%    +163.0     \-
R2, lse2 pairs                     +66.5, 22, 1.2%     +40.7, 23, 0.4%     +31.2      RTL, if ever
R3, moves combined                 +79.6, 23, 0.4%     +36.0, 25, 0.4%     +37.0      RTL, if ever
R4, lse2 and pointer select        +68.2, 22, 0.7%     +42.6, 23, 0.4%     +33.5      RTL, if ever
R5, offset and write back          +92.7, 22, 6.8%     +130.7, 20, 3.2%    +91.3      \-
score bus, pins to entry           +288.9, 3, 16.0%    +183.8, 9, 0.5%     +190.5     \-
score bus, entry to buffers        +80.0, 16, 11.2%    +104.0, 17, 8.9%    +119.2     \-
ingress                            +40.9, 20, 10.4%    +104.0, 17, 8.9%    +119.2     placement and repair
column store, offset               +451.5, 10, 9.9%    +455.2, 5, 5.3%     +439.8     \-
posterior, term delay              +720.8, 1, 16.1%    +682.8, 1, 12.5%    +670.8     \-
posterior, leaves                  +42.9, 23, 14.9%    +34.2, 26, 4.6%     +29.4      placement
posterior, tree of 16              +24.8, 24, 1.2%     +32.6, 24, 0.5%     +27.1      RTL, if ever
posterior, classes                 +62.3, 24, 0.6%     +35.3, 21, 0.6%     +37.7      RTL, if ever
banks, into wrapper and macro      -44.9, 21, 13.1%    +40.6, 21, 5.7%     +29.4      placement and repair
banks, macro read data             +684.8, 0           +695.9, 0           +698.5     \-
traceback                          +29.6, 36, 1.8%     +23.9, 34, 2.9%     +33.7      RTL, if ever
chain                              +119.8, 8, 7.2%     +103.6, 8, 13.8%    +126.9     \-
sequencer                          +33.8, 19, 6.3%     +79.5, 21, 3.0%     +81.8      placement and repair
clock gate enables                 +74.9, 18, 9.5%     +56.6, 19, 4.2%     +63.2      clock tree
=================================  ==================  ==================  =========  ===========================

R2 to R4 are logic inside one lane, 21 to 25 cells deep with at most 1.2% wire, so placement cannot buy them
anything. They are the lane of release 1.0, and they meet by 31 to 43 ps. The loop at 16 lanes has exactly five
stages, so a stage that fails at sign-off can only hand work to another. R5 has 91 to 131 ps to spare and can take
the correction add of R4 beside its offset subtract, and R3 and R2 can then shift work forward in turn. R1 cannot
take more, because its select fan-out path has only 38 to 45 ps.

The select fan-out runs from the sequencer's ``r1_slot`` and ``r1_pass`` through five levels of buffers to the
1,280 multiplexer bits of the 80 lane operands, with 102 ps of wire before the repair. Lanes kept close round the
column store would shorten it. Duplicated select registers would be an RTL change outside the loop's stages, and
are not needed at +37.6 ps. The posterior's leaves wait on the sequencer's zero select of the forward values,
spread over a posterior of 220 um, and are a matter of placement. The posterior's tree and the traceback's
best-of-eight search are deep logic outside the loop, which an extra register would relieve if sign-off asked for
it. The bank write path was a placement and sizing problem, as its wire share before the repair shows.

Clock tree
----------

The tree has 971 buffers in 11 levels, against 1,022 in 10 for release 1.0. The tree builder's own estimate was
a latency of 338.6 to 385.7 ps, a skew of 47.1 ps, at most 41.2 ps of slew at a register and 44,622 um of wire.

Clock arrival at SS at ``4_cts``, on the placement estimate, by ``flow/report_clock.tcl``::

  corner slow: 20122 registers, latency mean 373.1 ps, 367.8 to 379.3 (spread 11.4)
    score port registers 1287: 370.2 to 376.0 ps, at most 2.9 from the mean
    west  port registers   68: 373.6 to 375.5 ps, at most 2.5 from the mean
    east  port registers   65: 373.3 to 375.5 ps, at most 2.4 from the mean
    west to east chain registers: 2.2 ps

===============================  ==============  =================  ======================
figure                           limit           run 15, 4_cts      release 1.0, sign-off
===============================  ==============  =================  ======================
score port registers             280 to 350 ps   370.2 to 376.0 ps  295.4 to 313.2 ps
chain port registers             280 to 350 ps   373.3 to 375.5 ps  (all port registers)
skew over all registers          80 ps           11.4 ps            25.5 ps
west to east chain registers     70 ps           2.2 ps             \-
banks ahead of their registers   \-              34.3 to 40.9 ps    \-
===============================  ==============  =================  ======================

Skew is well inside its limits, but every port register is clocked 20 to 26 ps late. This is for the clock
tree to fix, with a shallower tree or stronger buffers on its trunk, and not for the RTL. The clock enters at the
west end of the south edge, so the trunk crosses the whole 340 um width. The figures are estimates on placement
parasitics, and sign-off judges them on extracted ones.

One tree setting was tried on the same placement, in a flow variant of its own (``FLOW_VARIANT=tree``), because
the flow's tree arguments replace the stock ones and so leave out sink clustering. With clustering of at most 30
sinks within 50 um (``-sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50`` added
to ``CTS_ARGS``), the tree kept 11 levels but its latency fell by about 21 ps:

===============================  ==============  =================  =================
figure                           limit           run 15, 4_cts      clustered sinks
===============================  ==============  =================  =================
mean over all registers          \-              373.1 ps           352.1 ps
score port registers             280 to 350 ps   370.2 to 376.0 ps  350.1 to 354.2 ps
chain port registers             280 to 350 ps   373.3 to 375.5 ps  351.0 to 355.2 ps
skew over all registers          80 ps           11.4 ps            12.1 ps
setup at SS, hold at FF          0               +23.9, +15.0 ps    +28.9, +15.0 ps
hold buffers                     \-              13,135             13,019
===============================  ==============  =================  =================

The port registers are still 0.1 to 5.2 ps over the bound, so the clustering alone does not close the window, but
it shows that the tree moves the latency without costing slack. The setting was not taken into the level's flow,
since it would also change the tree of ``crfd``; a tree for the larger outline is work of the layout's closure.

Hold
----

The repair after the tree met hold with 13,135 buffers (3.8% more area), against 11,597 failing endpoints
before it.

Following each buffer chain to its register, at least 9,780 end on a scan input. Of these, 4,703 lead to the
ingress timestep buffers, whose 5,248 flops sit behind eight gates along the south edge, and 1,157 to the entry
registers of the score bus. About 400 end on functional inputs, most of them at the score and chain port
registers, and about 2,900 on logic cells that were not followed further. This is a matter of the chain order
and the tree, and costs area rather than timing.

Global route
------------

The router's first pass ended at 36 edges over the adjusted capacity (7 on M2, 19 on M4, 10 on M6), and the
repairs of the same stage left 34, each over by one track, against 27 for release 1.0. The tightest area, at
(180.1, 70.7) to (182.4, 73.0) um, asks for 105% of what detailed routing can fill, and no part of the die is
above 100%.

All but one of the 29 gcells in the last report are short of horizontal tracks, at x = 156 to 187 um and
y = 56 to 71 um, in the south half of the column store where it meets the lanes (``011-crfd16-congestion.png``).
About 300 of the 381 nets that cross them carry the shuffle, from the column store and the sequencer's read
selects to the lanes' R1 registers. The shuffle joins each lane to four blocks of the column, so no order of the
lanes makes it local. More room round the column store, by the placer's routability target or the outline, is
the lever, as in ``runs/009-placement-routability.rst``.

Lane order
----------

Mean place of each lane's cells (its registers and clock gate) and of the units' registers in ``3_place``:

========  =========  =========  ===================  =========  =========
lane      x (um)     y (um)     unit                 x (um)     y (um)
========  =========  =========  ===================  =========  =========
0         107.1      41.7       ingress              166.8      21.7
1         123.3      48.2       column store         174.1      80.0
2         128.4      75.1       posterior            185.3      94.1
3         125.9      62.0       bank registers       168.5      124.9
4         155.0      106.1
5         167.9      114.8
6         134.6      105.6
7         138.4      113.5
8         207.3      94.5
9         199.2      100.0
10        217.9      47.3
11        234.7      34.8
12        242.6      56.5
13        233.4      66.6
14        212.8      86.1
15        223.3      82.0
========  =========  =========  ===================  =========  =========

The lanes are not in index order from west to east. They lie in four clusters of four round the column store,
between x = 107 and 243 um. Lanes 0 to 3 lie to the west, 10 to 13 to the south-east, 8, 9, 14 and 15 to the
east, and lanes 4 to 7 north of the column store in the gap between the bank groups, some 90 um above the
ingress. The score bus reaches the lanes with 157 ps to spare, so the order costs no timing here, only wire. If
it is wanted, it is the placement's to enforce (``011-crfd16-trial.png``).

Not run
-------

Detailed routing, extraction, the ECO stage, the GDS and sign-off were not run, nor the project's own checks of
the final layout. All slacks and clock figures are estimates before detailed routing, and setup in shift mode was
not looked at. The pictures were made by run 15. ``flow/picture.py`` now drops the ``u_crfd`` level of
``crfd16``'s names, which it had drawn as other cells. The picture comes from the DEF of ``4_cts``, written with
the flow's ``write_def.tcl``, and the map from the last global route::

  make LEVEL=crfd16 picture PICTURE_DEF=build/crfd16/flow/results/asap7/crfd16/base/4_cts.def \
    PICTURE_PNG=runs/011-crfd16-trial.png
  python3 scripts/congestion_map.py --def build/crfd16/flow/results/asap7/crfd16/base/4_cts.def \
    --congestion build/crfd16/flow/reports/asap7/crfd16/base/congestion_post_recover_power.rpt \
    --png runs/011-crfd16-congestion.png --width 900
