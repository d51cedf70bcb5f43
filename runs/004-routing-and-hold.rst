Global-route overflow and input hold
====================================

Every layout up to run 4 left global-route overflow of one or two tracks on about 1,900 gcell edges, 1,504 of them on M6 over the east bank group, and the detailed router cleared it each time with 0 violations. Seven attempts of the floorplan and placement (two register fences, placement density 0.50 and 0.70, two sites of padding, a wider M6 strap pitch, wide clock rules on the root) left it as it was or made it worse (``flow/README.rst``).

Cause: M6 is the only horizontal layer above the banks, which block M1 to M4 while M5 and M7 run vertically. The stock adjustment takes 25% off every layer's capacity, and the detailed router showed that M6 has the room. ``flow/fastroute.tcl`` now takes 15% off M6 and keeps 25% elsewhere.

::

  before  [INFO GRT-9038] Overflow: 2007 tracks on 1951 gcell edges, 0 edges short of tracks.
  after   [INFO GRT-9038] Overflow: 124 tracks on 124 gcell edges, 0 edges short of tracks.

The remaining edges lie on M2, M4 and M6 at the west corner of the east bank group, where the central logic's wires turn around the banks (tightest gcell at 195 um, 82 um).

The rerouted layout (run 5) then missed hold at FF:

::

  fail hold/func/FF: -0.002287 ns (at least 0), score_tdata[0] to u_ingress.g_entry[1].stored[0]$_DFF_P_/D; 4 of 38994 endpoints miss

The same paths had been the worst at +1.4 ps in run 4: inputs with a minimum delay of 0 into the ingress registers, which the sign-off times against the mean clock arrival with extracted wires, up to 17 ps below the flow's estimate, so the flow's 15 ps margin was used up. The flow's SDC now gives every input 25 ps of extra hold (minimum input delay -25 ps in the flow alone). Run 6:

=====================  =========  =========  =========
figure                 run 4      run 5      run 6
=====================  =========  =========  =========
overflow (edges)       1,951      124        129
setup slack, SS        +54.0 ps   \-         +52.1 ps
hold slack, FF         +1.4 ps    -2.3 ps    +9.5 ps
router violations      0          \-         0
=====================  =========  =========  =========

Overflow is still not zero before detailed routing; that item stays open.

The full sign-off of run 6 (``--record``) ended as below, and the own checks, the hand-off views and their checks passed on the same layout (``make own-checks``, ``make views check-models check-abutment``):

::

  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  goals        1 of 2 items passed
  SIGNOFF OPEN crfd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

  SS      all                                3200  worst difference 0.97 ps
  FF      b_to_a   hold       4          109.47  a/chain_out_credit[1]
