Revision B of crfd16
====================

Runs 32 to 39 lay out ``crfd16b``, the RTL of ``crfd16_eco1`` with spare cell groups, on the die and pins of
``crfd16``, in the working build from the floorplan on, each run to the final layout at 8 threads. Setup and hold
are the flow's own figures after its ECO stage (extracted parasitics, SS and FF), and the port registers' window
is the clock report of ``make own-clock`` at SS. Run 39 is the layout that was signed off.

===  ============================================================  ========  ========  =======  ===================
run  change                                                        overflow  setup ps  hold ps  port registers, SS
===  ============================================================  ========  ========  =======  ===================
32   first insertion: one group a lane at the median, 93 groups    28        +39.9     +7.7     not read
33   spare flops linked among themselves in the chains             2         +26.7     +8.0     346.7 to 361.5 ps
34   spare flops off the tree builder, joined to built leaves      20        +24.8     +6.3     352.9 to 364.7 ps
35   spares back in the tree; SLVT tree; lane groups at the        5         +38.5     +6.3     305.0 to 319.3 ps
     densest point, a second where the first reaches under 75%
36   35, and each clock group's chain linked side by side across   22        +45.5     +8.2     not read
     a bank
37   36, and the banks' own M6 straps at twice the core's pitch    14        +33.1     +7.7     not read
38   37, and 5 sites of padding round the column store's           5         +21.3     +7.3     not read
     registers
39   35 again                                                      5         +38.5     +6.3     305.0 to 319.3 ps
===  ============================================================  ========  ========  =======  ===================

Run 39 rebuilt run 35's final DEF byte for byte. ``runs/018-crfd16b.png`` is its layout, with the spare groups
marked.

Chains across the banks
-----------------------

Run 32 left 28 gcell edges over capacity, 24 of them on M6 in one row over bank 6 at y = 151 um and 4 above its
north-east corner::

  M6             916556        309122           33.73%             1 /  0 / 24
  Total          7073534       1507974           21.32%             3 /  0 / 28

Over a bank M6 is the only horizontal layer (capacity 6 a gcell). One of the seven nets in that row was the scan
link from ``spare_slot4_6_1_sdfh_0``, between banks 4 and 6, to a flop 60 um east in the gap: the spare flops sat
in the ungated clock group, whose chain runs in 3 um bands across the whole die, so every spare in a slot linked
across a bank. The stitch now puts the spare flops in a group of their own (run 33), and the overflow fell to 2
edges, at the column store's south half and at bank 6's pin edge near its north end, as in ``crfd16``.

Insertion delay
---------------

Run 33 met setup and hold but put the port registers at 346.7 to 361.5 ps at SS, past the bound of 350 ps
(``crfd16``: 302.1 to 328.4 ps). Its tree had 1,277 buffers against 1,003, and a path from the clock pin to a
chain register passed 11 buffers against 8: the tree builder rooted the tree at the clock pin and routed its
trunk the long way round, where in ``crfd16`` it branched near the die's centre. Building the tree on run 33's
placement without the spare flops gave 1,016 buffers and 339 ps by the estimate, against 372 ps with them.

Run 34 therefore held the spare flops off the tree builder and joined each to the nearest built ungated leaf
that clocks no port register. That tree still had the deep topology (11 buffers to a chain register), and the
slot spares joined leaves up to 77 um away across a bank, which put clock wire over banks 3, 5 and 6 and left 20
edges. The tree builder's depth changed from one placement to the next, so the spare flops were put back into
the tree, as the plan has them, and the tree's buffers were taken in SLVT, the same sizes and root (run 35).
On the same placement the SLVT tree's latency was 306 to 362 ps at the tree step against 342 to 392 ps with LVT,
and after routing the port registers stand at 305.0 to 319.3 ps. The SLVT share of the cells is 1.98%.

Lane groups
-----------

One group at the median of a lane's registers reached only 44.9% of lane 6's registers within 30 um on the placed
design of run 33, since that lane's registers lie in two clusters and the main placement moved it about 7 um.
From run 35 each lane's group stands at the place of the lane's register that has the most of the lane's
registers within 30 um in the first placement, and a lane whose group reaches under 75% there gets a second
group at the densest point of the rest. Lanes 6, 7, 12, 13 and 14 have two. The lowest share is 68.9% (lane 14)
on the placed design and 69.9% on the final layout.

Overflow north of bank 6
------------------------

Run 35 leaves 5 edges over by one track: 2 on the column store's east side (x = 161.3 um, y = 64 to 67 um) and 3
at bank 6's pin edge near its north end (x = 92.3 to 93.5 um, y = 165 to 167 um). The nets over bank 6 there are
the address pins of banks 0, 2 and 4, whose pins lie at the banks' north ends (``addr_in`` at 78.4 to 80.4 um
above a bank's foot), driven from the gap, scan links between write data registers of bank 2 in the gap and in
the slot of bank 4, and the select nets of the wrapper multiplexers, which reach cells on both sides of bank 6.
Three attempts at the cause followed, each from run 35:

- run 36 linked each clock group's flops side by side where a gap wider than 10 um parts them, so that a chain
  crosses a bank once and not in every band: 22 edges, with more of the west banks' write data registers in the
  gap;
- run 37 gave the banks their own M6 straps at twice the core's pitch, which took the straps over bank 6 from 30
  to 16 and cleared the middle of the bank: 14 edges, 9 of them at the column store;
- run 38 gave the column store's registers a fifth site of padding: 5 edges, but setup fell to +21.3 ps.

None cleared the overflow, and the placement moved with each change, so run 39 returned to run 35's settings.
The detailed router and the ECO stage leave 0 violations in every run. Setup, hold and the clock report are
those of run 35.

Figures against crfd16
----------------------

===================================  =====================  =====================
figure                               crfd16, release 1.1    crfd16b, run 39
===================================  =====================  =====================
setup at SS, flow                    +43.8 ps               +38.5 ps
hold at FF, flow                     +7.1 ps                +6.3 ps
port registers at SS                 302.1 to 328.4 ps      305.0 to 319.3 ps
skew, all registers, SS              38.2 ps                16.8 ps
west to east chain registers, SS     11.3 ps                7.4 ps
chain registers, far side from edge  5.6 to 6.5 um          5.0 to 6.5 um
clock buffers                        1,003                  1,326
global-route overflow                2 edges                5 edges
router violations                    0                      0
SLVT share of the cells              1.92%                  1.98%
spare groups, cells                  none                   99, 1,089
===================================  =====================  =====================

Sign-off
--------

Run 40 is ``signoff run signoff/crfd16b.toml`` on run 39's layout in the working build. Every check passed but
``record``, since ``runs/signoff.csv`` had no row for the new level::

  PASS  structure    6 of 6 items passed, 96 s
  PASS  equiv        6 of 6 items passed, 272 s
  PASS  frozen       4 of 4 items passed, 320 s
  PASS  clocks       10 of 10 items passed, 1847 s
  PASS  mutants      2 of 2 items passed, 2242 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for crfd16b: run once with --record, and commit it
    setup_slack_ns=0.047589 hold_slack_ns=0.006159 power_mw=75.045 cell_area_um2=15363

The structure check, which judges constants and unread pins at the ports only, and the equivalence, which
leaves registers free, took the tied spares without an entry. Run 41 repeated the sign-off with ``--record``,
ended SIGNOFF PASS with 29 checks (record not applicable) and wrote the level's 18 rows of ``runs/signoff.csv``,
with the same figures. The own checks passed on run 39's layout: the clock report
(above), the floorplan check with every spare item (reach 24.92 um at worst, lane 14 lowest at 69.9%), the Vt
mix (SLVT 1.98%), the scan shift simulation through the eight chains of 2,530 and 2,531 flops, the four-state
reset and the displaced bench run. The views passed their checks: models within 1.72 ps at SS, the abstract equal
to ``crfd16``'s in size and all 804 pins, every revision stamp read, the views loaded alone and beside those of
``crfd_eco1``, and the abutted pair with +569.6 ps of setup at SS and +71.3 ps of hold at FF.
