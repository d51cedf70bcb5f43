Revision C of crfd16
====================

Runs 55 to 64 lay out ``crfd16c`` in the working build, each from synthesis to the final layout at 8 threads
(about four minutes), and run 65 signs off run 64's layout. Setup and hold are the flow's own figures after its
ECO stage (extracted parasitics, SS and FF); the port registers' window is ``make own-clock`` at SS on the final
layout, or the clock report of the tree step where the run was judged there. Run 64 is the layout that was
signed off.

===  ===========================================================  ========  ========  =======  ===================
run  change                                                       overflow  setup ps  hold ps  port registers, SS
===  ===========================================================  ========  ========  =======  ===================
55   posterior gates, revision B's scripts with an LVT tree,      \-        \-        \-       366.2 to 379.8 ps
     judged at the tree step                                                                   (tree step)
56   55, spare flops held off the builder and joined to the       38        +27.9     +8.1     not read
     nearest ungated leaf after it
57   55 to the final layout                                       42        +33.0     +7.6     343.6 to 369.9 ps
58   57, tree levels 0 to 3 in SLVT (5 buffers)                   31        +45.5     +7.9     322.9 to 348.9 ps
59   58, merge buffer gates, levels 0 to 5 in SLVT                42        +32.1     +7.0     not read
60   59, each bank's registers in its pin channel                 312       +38.0     +6.4     not read
61   59, column store padding of 6 sites                          17        +40.7     +6.5     306.3 to 335.9 ps
62   61, the west banks' registers in their pin channels          54        +27.5     +7.2     not read
63   61, spares placed and chains stitched after the main         1         +39.5     +8.6     327.9 to 348.8 ps
     placement
64   63, the root and the whole top tree in SLVT (54 buffers)     1         +19.8     +8.4     317.7 to 344.0 ps
===  ===========================================================  ========  ========  =======  ===================

Runs 56 to 64 rebuild deterministically: run 61 and a rebuild of it under another flow variant gave one final
DEF (md5 ``266451dc``), as did run 63 and its rebuild (``e9ac4268``).

Posterior gates
---------------

The patch ``eco/revc/01-posterior-gates.patch`` gates 4,184 of the posterior's 4,295 registers behind 69 gates
and holds the forward values at zero outside a valid term. Synthesis gives 88,523 cells and 20,146 registers by
its own count, one register more than ``crfd16b_eco2`` (``term_enable``); the enable multiplexers of
``accumulated`` and the qualities became gates. The sign-off's power on run 58's layout (``signoff run --only power``)
was 62.628 mW at TT, against 75.045 mW for B1. ``eco/revc/02-chain-merge-gates.patch`` then gave the merge
buffer's eight entries gates of their own (87,297 cells).

Clock tree
----------

Run 55 built the tree from LVT buffers with the settings of ``crfd16``. The tree step put every register at 364.9
to 385.1 ps at SS, and a chain register 10 buffers below the clock pin. The builder roots the tree at the pin,
takes the clock to the die's centre through two buffers, and balances every sink to the latest, padding the
rest: the path to lane 7's gate runs from the root at (2.3, 2.2) um to the centre (153, 87) and back west to
(106, 65), with three buffers of fanout 2 within 2 um of each other before the gate.

On run 55's placement the tree step was repeated with the spare flops taken off the clock net:

=================================================  ==========================  ==========================
tree step on run 55's placement                    every register, SS          port registers, SS
=================================================  ==========================  ==========================
spare flops among the sinks (run 55)               364.9 to 385.1, mean 373.4  366.2 to 379.8
no spare flop on the clock                         345.1 to 362.0, mean 353.2  345.9 to 357.5
no slot spare on the clock (14 flops)              370.9 to 386.0, mean 378.3  372.2 to 385.5
levels 0 to 3 in SLVT, spare flops among sinks     343.1 to 362.2, mean 351.2  343.1 to 358.4
levels 0 to 5 in SLVT, spare flops among sinks     334.2 to 353.9, mean 343.2  334.2 to 351.1
=================================================  ==========================  ==========================

The spare flops are worth 20 ps, as revision B's record found, but not through the slot spares alone: the
builder's depth moves with its set of sinks. Run 56 held the spare flops off the builder and joined each to the
ungated leaf net with the nearest register clock pin. Most registers are gated, so the 93 spare flops hung on
wires of 25.3 um on average and up to 94.7 um (``spare_slot0_2_1``), over bank 6 among others, and global
routing left 38 edges over capacity. The spare flops therefore stay sinks of the builder (run 57), whose LVT
tree left the port registers at up to 369.9 ps on the final layout. As the plan allows, only root and trunk
then took SLVT: the levels of the buffers' names up to 3 in run 58 and up to 5 in runs 59 to 63, which missed the
root, whose name has no branch index, and whose buffer count moved from 13 to 18 with the placement, and from run
64 on every buffer from the clock pin down to the leaves of the builder's first build (``flow/clock_trunk.tcl``,
54 buffers). The port registers then stand 6.0 ps inside the bound. The faster trunk moves the gated subtrees
against one another, and the worst setup path, from a leaf of the posterior's tree to level 1 through one
``lse2``, fell from +39.5 ps to +19.8 ps.

No designed trunk was tried: the builder's own tree met the window once its trunk was fast, and an own trunk
once left gated branches 84 ps apart in this design (design review R12).

Overflow
--------

Run 57 left 42 gcell edges over capacity in two places: at the column store's south-east corner (x = 142 to
159 um, y = 52 to 66 um, on M2 and M4), where the registers of the shuffle, each driving about 45 lane
operands, stand 4 sites apart, and on M6 over bank 6 near its north end (x = 76 to 93 um, y = 141 to 172 um),
the one horizontal layer over a bank. Of the 47 nets on M6 there, 20 were scan links between ``write_data_in``
registers of banks 0, 2 and 4, and the rest the address and write data of those banks' pins, which stand at the
banks' north ends, driven from the gap. The registers of bank 0 stood in five places, from its own pin channel
(10 of them) to the gap east of bank 6 (25).

Four attempts at the causes followed, each judged at global routing:

- run 60 kept each bank's 267 registers in the pin channel beside its pins. The data nets of the far banks
  then all crossed the nearer banks before their registers, and the overflow rose to 312 edges, 287 of them on
  M6 over the east banks;
- run 61 gave the column store's registers 6 sites of room in place of 4: the corner fell from 16 edges to 2,
  and 12 stayed over bank 6 (17 in all, ``runs/022-crfd16c-run61-congestion.png``);
- run 62 kept only the west banks' registers in their channels, with run 61's padding: 54 edges;
- run 63 placed the spare groups and stitched the chains after the main placement (see below). The chains
  then follow the final places of the flops, the scan links no longer cross bank 6, and one edge is left, on
  M2.

The detailed router left 0 violations in every run.

Spares after the main placement
-------------------------------

Run 61's layout failed the floorplan check's lane share: lane 3 had 2.6% of its cells within 30 um of its group
(5 of 196), lane 2 34.2% and lane 4 47.4%, against the bar of 50%. Revision B places the groups from the first
placement, which takes the main placement's options so that the lanes land where that placement puts them. On
revision C's netlist the main placement put lanes 2 to 4 elsewhere: the sixteen lanes are alike, and the two
placements differ in the placed pins and in the spare cells that the second one sees. Runs 57 and 60 failed in
the same way (lanes 13 and 2 lowest). ``flow/crfd16c.mk`` therefore runs ``spares_stitch.tcl`` after the main
placement (``POST_GLOBAL_PLACE_TCL``), where it finds every cell placed and adds the groups and the chains
alone. Every lane then reaches at least 80.1% (lane 14) on the final layout, with 100 groups, 8 lanes holding a
second one.

Figures against crfd16b_eco2
----------------------------

Run 65's sign-off, own checks, views and ``make power-breakdown`` / ``make power-units`` against
``crfd16b_eco2``'s release run 53 (the breakdowns run on run 48's layout, which run 53 rebuilt byte for byte):

====================================  =====================================  =====================================
figure                                crfd16b_eco2 (B1)                      crfd16c (C0), run 65
====================================  =====================================  =====================================
power at TT, the sign-off's           75.045 mW                              63.093 mW
energy a timestep                     961.5 pJ (power times 12.813 cycles)   808.4 pJ
clock network, breakdown              9.08 mW                                7.25 mW
registers, breakdown                  22.11 mW                               16.00 mW
combinational logic, breakdown        22.39 mW                               18.28 mW
banks and leakage, breakdown          21.01 and 1.21 mW                      21.02 and 1.17 mW
posterior, power-units (registers,    19.10 mW (8.30, 3.26, 7.50, 0.04)      7.33 mW (2.81, 1.61, 2.87, 0.04)
clock, combinational, leakage)
chain, power-units                    1.48 mW (0.79, 0.52, 0.17, 0.01)       0.57 mW (0.23, 0.18, 0.16, 0.00)
clock buffers                         1,326 SLVT                             1,403 LVT and 54 SLVT
buffers from the pin to a chain       12                                     11
register
port registers, SS                    305.0 to 319.3 ps                      317.7 to 344.0 ps
skew over all registers, SS           16.8 ps                                33.5 ps
west to east chain registers, SS      7.4 ps                                 7.7 ps
setup at SS, hold at FF               +47.6 ps, +6.2 ps                      +33.4 ps, +8.2 ps
global-route overflow                 5 edges (``crfd16b``)                  1 edge
cells at synthesis, sign-off's count  88,823                                 87,289
clock gates                           67                                     144
SLVT share of the cells               1.98%                                  2.40%
utilization, floorplan and final      46.01%, 47.39%                         45.80%, 47.42%
IR drop, VDD                          0.38%                                  0.31%
====================================  =====================================  =====================================

The posterior's share fell by 11.8 mW and the chain's by 0.9 mW; the rest of the saving is the clock network's
shares in other units. Each breakdown's total lies 1.0% above its sign-off's figure, because the layout's own
SPEF carries more wire capacitance than the sign-off's extraction. The enables of the new gates meet their
clock gating check at SS with room: the posterior's worst is +469.8 ps (``term_tag.valid`` through three
buffers to ``g_level[0].u_node.g_gate[7]``, whose clock arrives at 227.7 ps), and the merge buffer's +333.0 ps
(entry 7).

Sign-off
--------

Run 65 is ``make LEVEL=crfd16c signoff SIGNOFF_ARGS=--record`` on run 64's layout in the working build, with
the sources of commit ``f06e628``. It ended ``SIGNOFF PASS crfd16c: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`` and wrote the level's 19 rows of ``runs/signoff.csv``::

  PASS  bench        15 of 15 items passed, 858 s
  PASS  coverage     3 of 3 items passed, 432 s
  PASS  mutants      2 of 2 items passed, 2316 s
  PASS  equiv        6 of 6 items passed, 338 s
  PASS  frozen       4 of 4 items passed, 292 s
  PASS  power        3 of 3 items passed, 1361 s
  PASS  clocks       10 of 10 items passed, 2024 s
  PASS  drc          3 of 3 items passed, 2317 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... power_mw=63.093 ... setup_slack_ns=0.033366 hold_slack_ns=0.008167 ... energy_per_timestep_pj=808.41

Coverage is 98.19% of lines and 97.98% of branches, and 29 of 30 mutants and 20 of 20 control mutants are
caught; the survivor is mutant 6, bit 13 of the lane's offset subtraction stuck at 1 in its saturation test, as
at the other levels of the grade. The own checks passed (clock report with the new row of gates on port leaves
at 0 in every mode and corner, floorplan with the spares, lowest lane share 80.1%, Vt mix, scan shift through
the eight chains, four-state reset on the RTL and both netlists, the displaced random seed, the default
revision), and so did the views: the abstract equal in size and all 804 pins to ``crfd16b``'s, the models within
5.30 ps of the extracted block, the abutted pair at +595.8 ps setup at SS and +61.3 ps hold at FF, the stamp
``crfd16 revision C0`` in every view, and the joint load with ``crfd_eco1``'s views.

Run 65 ran before the record rows existed, so its ``record`` check wrote them and compared nothing. Release run 70, from
a clean clone of ``1ebd48e``, ended SIGNOFF PASS with 30 checks, record included (``runs/023-release-1.5.rst``).
