Closure of crfd16
=================

Run 18 is the layout of ``crfd16`` that closes the classes left by the first full pass (run 17,
``runs/013-crfd16-first-pass.rst``), built by ``make LEVEL=crfd16 gds`` on the settings of commit ``ed318bd``
and judged by the whole sign-off and the project's own checks. Each idea was judged at the tree stage or at
global routing on a layout of its own (flow variants v1 to v12, 4 threads each, from the same synthesized
netlist), and the settings that held went into ``flow/crfd16.mk``. The variants' figures before detailed
routing are the flow's estimates. Those of runs 17 and 18 come from the extracted final layout. Variant v12,
run at 4 threads, gave a final DEF equal byte for byte to that of run 18 at 8 threads.

===================================  ===================  ===================  ===============
figure                               run 17               run 18               limit
===================================  ===================  ===================  ===============
port registers at SS                 348.4 to 357.8 ps    302.1 to 328.4 ps    280 to 350 ps
skew over all registers, SS          17.7 ps              38.2 ps              80 ps
west to east chain registers, SS     4.5 ps               11.3 ps              70 ps
hold buffers (tree, route, ECO)      16,898               5,470                \-
cells without fill and taps          111,070              100,275              \-
standard cell area (sign-off)        16,077 um2           15,203 um2           \-
global-route overflow                34 edges             2 edges              0
chain registers from their edge      44 to 277 um         4.9 to 5.8 um        at their pins
setup at SS (sign-off)               +41.9 ps             +43.8 ps             0
hold at FF, both modes (sign-off)    +13.4 ps             +7.1 ps              0
===================================  ===================  ===================  ===============

a. Insertion delay
------------------

The tree of run 17 had 971 buffers in 11 levels. The tree builder starts a tree at the centroid of its sinks,
near the die's centre (170, 86 um), and joins the root at the southwest corner to it, so every register's
clock first runs about 250 um from ``clk`` to the centre. Below the centre an ungated register sat 9
buffers deep, and the registers behind clock gates, most of them (lanes, column store, timestep buffers,
banks), 10 or 11 with the gate and its own subtree. A path of run 17 to a lane register, with each buffer's
place in um::

  BUFx10 (2,2) -> BUFx10 (81,52) -> BUFx12f (160,104) -> BUFx16f (123,131) -> BUFx12f (170,99)
  -> BUFx16f (170,99) -> BUFx12f (194,91) -> BUFx12f (194,90) -> ICGx2 (206,94) -> BUFx16f (206,93)
  -> BUFx12f (202,57) -> register

The window needs fewer levels or faster ones. The flow's tree arguments replace the stock ones and had left
out the stock sink clustering, so the leaf buffers took whatever the builder's partitioning gave them. The
tree of ``crfd16`` clusters its leaves (at most 30 sinks within 50 um), builds from the strong buffers alone
(BUFx4 to BUFx24) and drives the 250 um trunk from a BUFx24 root. It has 1,003 buffers in 10 levels. SLVT
buffers were tried too: they clocked the port registers 283.6 to 303.1 ps on the extracted layout, 3.6 ps
above the lower bound. LVT buffers meet the window with about 22 ps to spare on either side, so LVT was kept.

=====================================  =====================  ===================  ===========
tree                                   tree stage, estimate   extracted, SS        skew, SS
=====================================  =====================  ===================  ===========
run 17: stock list, no clustering      370.2 to 376.0 ps      348.4 to 357.8 ps    17.7 ps
SLVT buffers and root, clustering      307.0 to 311.9 ps      283.6 to 303.1 ps    21.9 ps
LVT buffers, SLVT root, clustering     \-                     295.1 to 318.1 ps    23.7 ps
run 18: LVT buffers and root           336.7 to 345.3 ps      302.1 to 328.4 ps    38.2 ps
=====================================  =====================  ===================  ===========

The clock report of run 18 (``make LEVEL=crfd16 own-clock``)::

  mode func, corner SS: 20122 registers, 1428 at ports, times in ps
  all registers                20122    301.7    339.9    323.5     38.2  skew <= 80.0           ok
    score inputs                1290    317.3    328.4    323.9     11.1
    west chain                    69    310.7    313.4    312.2      2.7
    east chain                    69    302.1    308.3    306.7      6.3
  west and east chain            138    302.1    313.4    309.5     11.3  spread <= 70.0         ok

At TT the port registers are clocked at 232 to 253 ps and at FF at 191 to 209 ps, which the window does not
judge. The sign-off's ``clocks`` check holds every port register within 30 ps of their mean, and passed.

b. Hold buffers
---------------

After the tree, run 17's repair inserted 13,135 hold buffers, the global route's repair 2,362 and the ECO stage
1,401. Every scan hop of its final layout, from the ``QN`` of one flop to the ``SI`` of the next with the
buffers between them, was timed at FF in mode shift with its own launch and capture clock:

=======================================  ======  ========
hops                                     count   buffered
=======================================  ======  ========
both flops on one clock net              15,400  7,370
on different clock nets                  4,714   3,477
timestep buffer to timestep buffer       5,245   4,792
lane to lane                             3,082   831
all                                      20,114  10,847
=======================================  ======  ========

After the common path's pessimism was removed, the capture clock lay within 5 ps of the launch clock on every
hop, so neither the chain order across the clock gates nor the skew between neighbours was the cause. One
buffered hop inside a timestep buffer, at FF::

  launch clock at the flop     206.1 ps     QN, loaded by SI alone        +30.0 ps
  capture clock                237.3 ps     common path credit            -30.5 ps
  hold time of SI               +6.9 ps     uncertainty                   +10.0 ps
  slack without the buffer     +12.3 ps     with one BUFx2 (+11.9 ps)     +24.4 ps

A hop whose flop drives only the next scan input meets hold by about 12 ps, and the repair's margin of 15 ps
(the ``HOLD_SLACK_MARGIN`` of ``crfd``) put one BUFx2 into every such hop. A lane register, whose ``QN`` also
drives logic, takes 45 ps from clock to output and needs none, hence 27% of the lane hops against 91% of the
timestep buffers' hops. The ECO stage's margin of 12 ps did the same after routing: on the first layout with
the new tree it added 3,867 buffers. That margin covers the ECO stage's optimism on input paths in ``crfd``
(``runs/005-eco-correlation.rst``). On ``crfd16`` the sign-off read hold within 0.4 ps of the flow's own
figure (run 17: +13.4 against +13.75 ps), so ``flow/crfd16.mk`` aims 5 ps past zero after the tree and 4 ps in
the ECO stage (``ECO_HOLD_MARGIN``). Run 18 has 5,470 hold buffers (3,983, 1,055 and 432), and the sign-off
reads hold +7.1 ps at FF in both modes against the ECO stage's +7.5 ps.

c. Global-route overflow
------------------------

Run 17 left 34 gcell edges over the adjusted capacity. With the chain registers at their pins and the new
tree (v4), 19 remained, each over by one track, at x = 150 and 166 um and y = 52 to 65 um: the west and east
edges of the column store's south half, where the shuffle's nets leave it for the lanes. The column store's
2,080 registers and their multiplexers were packed tight there.

======  ============================================================  =========  ==============
run     change                                                        overflow   where
======  ============================================================  =========  ==============
v4      chain registers at their pins, SLVT tree                      19 edges   column store
v5      v4 and the placer's routability target at 0.9                 8 edges    column store
v6      v4 and 4 sites of padding on the column store's registers     4 edges    bank 6, north
v7      v6 and the routability target at 0.9                          4 edges    bank 6, north
v8      v6 and the sequencer's registers held north of the column     20 edges   column store
        store (80 by 40 um)
v10     v6 and every bank's wrapper registers held in its channel     101 edges  channels
run 18  v6 with the LVT tree                                          2 edges    bank 6, north
======  ============================================================  =========  ==============

The padding cleared the column store. In v7 the placer's busiest gcells already lay below the target, and it
moved nothing. What remains lies on bank 6's pin edge near its north end, at x = 92.3 to 92.9 um and
y = 157.9 um, where M6 is the only horizontal layer over the bank (capacity 6, demand 7). The nets join logic
in the pin channel of bank 4 to bank 2's write data registers, which the placer puts in the north-west corner
of the gap beside the sequencer, so they cross bank 6. Holding the sequencer away from that corner (v8) or the
wrapper registers in their channels (v10) made it worse, as in ``crfd`` (``runs/006-global-routing.rst``), and
v10 also broke the tree (235 ps of slew at a register). Three attempts at this cause (v7, v8, v10) have not met
the stage condition, so 2 edges stay open, each over by one track. The detailed router and the ECO stage
leave 0 violations. ``014-crfd16-congestion.png`` shows where the 2 edges lie.

d. Lane order
-------------

v3 held each lane's 196 registers in a column of its own, lanes 0 to 15 from west to east above the ingress
(21 um wide, y = 30 to 75 um). It is compared with v2, the same settings without the columns, and its timing
with that of v6:

================================  ==============  ===============
figure at global route            placer's order  index order, v3
================================  ==============  ===============
overflow (v2)                     16 edges        123 edges
wire (v2)                         1,093,276 um    1,370,431 um
worst setup, SS (v6)              +24.2 ps        +21.2 ps
R1, shuffle and score add (v6)    +100.0 ps       +128.3 ps
R1, select fan-out (v6)           +43.2 ps        +40.0 ps
R1, score from timestep buffers   +179.7 ps       +143.5 ps
================================  ==============  ===============

The order costs little timing either way, but a quarter more wire and eight times the overflow, because the
shuffle joins each lane to four blocks of the column store: lane *l* reads the states whose place in their
group is ``l >> 2``, ``4 + (l >> 2)``, ``8 + (l >> 2)`` and ``12 + (l >> 2)``. The specification now
describes the arrangement that is built. The lanes stand round the column store where the placer puts them,
and the index order holds at the south edge, where score field *l* lies in the *l*-th sixteenth and its entry
registers and timestep buffers stand in the ingress band above its pins (``014-crfd16-layout.png``). In run 18
the score fields reach the lanes from the timestep buffers with 179.0 ps to spare at global routing.

e. Chain port registers
-----------------------

The west input and credit registers (``west_data``, ``west_valid``, ``chain_in_credit``) and the east output
and credit registers (``chain_out_data``, ``chain_out_valid``, ``east_credit``), 69 on each side, stand in a
strip 4.32 um wide at the core's edge beside their pins (``flow/regions.tcl``). In run 17 they stood 44 to
68 um from the west edge and 86 to 277 um from the east edge, with the chain unit. In run 18 each stands 4.9
to 5.8 um from its edge. The chain unit stays where the placer puts it, and its paths to the strips have
more than 160 ps to spare.

The pins were timed on the hand-off views (netlist, SPEF and hand-off SDC) at SS with the 5% derate, from the
edge at ``clk``, against ``crfd`` on its released views in the same way:

=========================================  ===============  ===============
bit 0 of the chain, SS                     crfd (1.0)       crfd16, run 18
=========================================  ===============  ===============
clock at the east output register          319.1 ps         330.3 ps
clock to ``chain_out_data[0]``             628.0 ps         503.1 ps
slack of the output budget (350 ps)        +295.5 ps        +440.3 ps
``chain_in_data[0]`` to its register       114.8 ps         111.3 ps
setup at the pin, from the capturing edge  -110.0 ps        -121.2 ps
slack of the input budget (350 ps)         +436.5 ps        +444.6 ps
=========================================  ===============  ===============

The output path of ``crfd16`` is the register, the polarity inverter (INVxp33, 55.7 ps) and the output buffer
(BUFx2, 48.5 ps). The input path is four hold buffers and the input buffer, which the hold repair needs,
since the register sits at the pin. Two abutted ``crfd16``, timed from the models (``make LEVEL=crfd16
check-abutment``), close the chain with +576.4 ps of setup at SS and +67.4 ps of hold at FF from west to east,
and +626.2 ps and +72.5 ps on the credit from east to west.

f. The rest
-----------

The sign-off of run 18 (``signoff run signoff/crfd16.toml`` on the layout in
``build/crfd16/flow/results/asap7/crfd16/base``) passed every check: each FAIL line of the run was only the
pending list's row of a check that now passes, and the list was cleared afterwards (commit ``3d8f292``).
Setup at SS has +43.8 ps in mode ``func`` and +9.04 ns in mode ``shift``, hold at FF +7.1 ps in both. The
own checks passed: clock (above), floorplan (45.97% at the floorplan, 45.89% placed), Vt mix (SLVT 1.92% of
cells), scan shift through the eight chains of 2,515 or 2,516 flops, and the four-state reset of the RTL and
both netlists. The clean-checkout record and release runs are in ``runs/015-release-1.1.rst``.
