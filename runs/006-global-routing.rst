Global-route overflow: the banks' pin edges
===========================================

The layout of run 6 still reached detailed routing with 129 gcell edges over capacity, and only because ``flow/fastroute.tcl`` had given M6 more of its tracks than the other layers. With the stock rule of a quarter of every layer's tracks held back for the detailed router, the same placement (``4_cts`` of commit 479502e, routed again globally) overflowed on 1,763 edges, 1,356 of them on M6:

::

  [INFO GRT-9010] 1763 gcell edges exceed the adjusted capacity by 1788 tracks; all have free tracks.
  M6              829554        334384           40.31%             2 /  0 / 1356

The congestion map (``006-congestion-run6.png``) puts the overflow in two columns: over bank 1, the westmost bank of the east group, from its foot to the top of the core, and over bank 6, the eastmost of the west group. Both banks stood in a pair whose shared pin channel lay on their far side, so their pins faced away from the gap between the groups.

Cause
-----

A script on the placed database (the hot gcells' nets, each net's terminals and the unit that owns them, by hierarchical name or, for cells that synthesis left unnamed, by the registers their output reaches) gave the traffic across bank 1's column. Of the 2,949 nets that cross x = 200 um, about 800 joined a bank's macro pins to its own wrapper registers: the read data of banks 1, 3, 5 and 7 travelled 50 to 125 um west to read registers placed next to the posterior unit and the sequencer's read multiplexer, since those registers have one load on their input and many on their output. Over a bank only M6 runs horizontally (the banks block M1 to M4, and M5 and M7 are vertical), so every such net that left a pin turned away from the gap first had to cross its own bank on M6. The units below the east group (lanes, column store) had filled the room under bank 1's foot, where the rest turned down.

Fix
---

Every bank now turns its pin edge towards the gap: the even banks are mirrored and face east, the odd banks face west, and each has a pin channel of its own (6.05 um plus the 2.16 um back gap), so that no bank's pins face away from the gap and its data need not cross the bank itself (``flow/banks.tcl``). The two groups were then moved out to the core's west and east edges, which widens the gap between the innermost banks from 74 to 137 um. The column store, which had wrapped round bank 1's foot, now lies in the gap above the lanes. ``flow/fastroute.tcl`` is back to the stock rule for every layer, and the floorplan check holds each bank's pin edge and channel (``bank N pins`` rows, with the case ``bank_channel_narrow`` among its bad inputs).

Each step was judged at global routing on a fresh placement from the same netlist:

=====  ===============================================================  ==================  ============
step   change                                                           overflow (edges)    kept
=====  ===============================================================  ==================  ============
run 6  pairs facing shared channels, M6 at 0.15, others at 0.25          129                 \-
a      the same placement, every layer at 0.25                          1,763               \-
b      every pin edge towards the gap, groups centred in their halves   310                 yes
c      b, with M6 straps at twice the pitch (10.8 um)                   299                 no
d      b, posterior and traceback held in the gap by a region           9,609               no
e      b, the east banks' read registers held in the gap by a region    488                 no
f      b, both groups at the core's edges                               15                  yes
g      f, placement density 0.50 instead of 0.55                        53                  no
h      f, placement density 0.60 instead of 0.55                        651                 no
i      f, the chain's port registers held at their own edges            187                 no
final  f, chain and scan outputs limited to 160 ps of slew              27                  yes
=====  ===============================================================  ==================  ============

Wider M6 strap spacing (c) freed tracks that the router then filled with longer wires on M6, and gained little. The regions (d, e) moved the congestion to their own boundaries, where every net of the held cells crossed. A lower density (g) spread the lanes and the column store into each other's paths, and a higher one (h) packed them until their own wires overflowed.

Remaining overflow
------------------

Step i answered a slew fault that the wider model check found: the chain's east output registers sat with the rest of the chain unit in the south-west corner, and 24 to 40 fF of wire inside the block left 20 of the 64 ``chain_out_data`` edges at up to 380 ps at SS, over the 317 ps that the neighbour's input accepts. Holding the port registers at their own edges moved the chain's merge buffer east and the column store west into the lanes, and the overflow rose to 187 edges, so the fault was fixed by a slew limit of 160 ps on the chain and scan outputs in every SDC instead, which the flow's repair meets with buffers along those nets.

The final layout (``006-congestion-final.png``) reaches detailed routing with 27 edges over the adjusted capacity by one track each, all with free tracks left. By layer the router counts 20 on M4, 7 on M6 and 6 on M2:

::

  [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (91.2, 73.0) (93.5, 75.2) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.

They lie at the foot of the innermost banks (6 and 1), where the banks' data turns from M6 down into the rows, and in one column at x = 202 um where the column store meets the lanes, whose wide select nets (25 to 48 pins each) cross there. The detailed router leaves 0 violations and the ECO stage 0. The item stays open: the placement density, the M6 straps and three register regions were tried against it, and each moved or raised the overflow.

Before and after, at the stock capacity of every layer:

=========================  ==========  ===========
figure                     run 6       final
=========================  ==========  ===========
overflow (edges)           1,763       27
overflow on M6 (edges)     1,356       7
router violations          0           0
=========================  ==========  ===========

Not checked here: the detailed router's runtime against run 6. The maps are drawn by ``scripts/congestion_map.py`` from the global router's congestion report and the stage's DEF:

::

  python3 scripts/congestion_map.py --def build/flow/results/asap7/crfd/base/4_cts.def \
    --congestion build/flow/reports/asap7/crfd/base/congestion.rpt --png runs/006-congestion-final.png
