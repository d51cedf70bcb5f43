crfd design review
==================

The plan was reviewed against the requirements alone, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a fault that was shown with a failing case, the fix that the specification now carries, and the test or run that covers it. The run names are those of the testbench (``tb/crfd_tb.sv``), whose plusargs select them.

========  ========  ==========================================================  ==========================================================  ==========================================
id        severity  failing case                                                fix                                                         covered by
========  ========  ==========================================================  ==========================================================  ==========================================
R1        high      The kit's simulation view of ``fakeram_256x128`` ORs a      The project's own view (``sim/fakeram_256x128.sv``)         every bench run, since every chunk
                    write into the stored word. P2 writes qualities over the    replaces the word and is named as the macro's model.        reuses bank words; the kit's view fails
                    dead forward word of bank 1, and emission reads their OR.                                                               them (a planted fault)
R2        high      Slots in lockstep with lengths 128 and 64: slot 1's         Each slot issues windows on its own beats. A beat that      runs ``lengths`` (128 and 64, 128 and 1,
                    reversed beats fill its buffer while slot 0 is still in     cannot be taken holds the link, and the other slot's        one slot idle)
                    P1, ``score_tready`` stays low, and the block hangs.        beats behind it wait.
R3        high      Lengths 128, 1, 1 and 128 in a row: the third chunk's P1    A slot starts a chunk only after the previous traceback     run ``backpressure`` (128, 1, 1, 128 with
                    overwrites the short chunk's results before they are sent.  ended and no older chunk has results left to read from      the chain held back)
                                                                                the banks, and P1 writes timestep *t* only after the
                                                                                emitting chunk has read it.
R4        high      In mode ``shift`` every clock gate's test enable is 1, the  The flow's constraints leave ``scan_en`` free; only the     sign-off slack in mode ``shift`` at FF;
                    flow's timer passes no edge, and about 10,000 flops get no  sign-off modes hold it by case analysis.                     the scan shift simulation
                    shift hold repair.
R5        medium    Pointer reads that depend on the decoded state take three   The four pointer words at ``{slot, t}`` are read ahead,     ``FIGURE cycles_per_timestep`` of run
                    cycles a step.                                              and only the 3-bit select depends on the state.             ``workload``
R6        medium    Instance B alone is reset while A streams through it. The   Every result beat carries stream ID, slot and the           run ``chain_reset``
                    lost beats leave no trace once the credits agree again.     timestep of its first result, so the sink sees the gap.
R7        medium    A registered ``score_tready`` takes a beat at the edge at   ``score_tready`` and ``chain_in_credit`` fall at the edge   run ``reset_transfer`` (a reset in each
                    which the reset clears the block.                           that first samples ``rst_n`` low, one edge before the       cycle of a transfer, a request offered
                                                                                internal reset takes effect, so the reset's first cycle     from the reset's first cycle, an access in
                                                                                takes no beat and shows no credit. A beat taken at that     the first cycle after reset)
                                                                                edge or earlier and not yet decoded is discarded with
                                                                                the state.
R8        medium    290 by 145 um holds the estimate at 49%, not 46%.           The outline is derived from the first synthesis with scan   the floorplan script's utilization figure
                                                                                flops at their scan size.
R9        medium    One result per chain beat: eight instances need 2,048       A result beat carries four results.                         run ``backpressure`` (chain held back)
                    beats in one 1,024-cycle window.                                                                                        and ``workload``
R10       medium    The bank's view charges 1.345 pJ on every clock edge, 2.7   One clock gate per bank, enabled on its access cycles.      sign-off ``power`` and ``ir``
                    mW per bank at 1 GHz, on top of the 2.0 mW of the limits.
R11       medium    The bank has a typical view only and 50 ps of hold on       10% derate on the bank, bank clocks ahead of their          sign-off ``sdc`` and ``slack`` at FF
                    every input.                                                registers, room for hold buffers in the pin channels.
R12       medium    An own clock trunk leaves gated branches unbalanced (84 ps  Every clock gate below a tap with its net listed; the       the clock report script
                    at 72 gates), past the 80 ps and 70 ps windows.             trunk is kept only if it beats the stock tree.
R13       high      Quality from the log posterior at 1/16 nat jumps from 45    Quality is ``Z - R`` with ``R`` the log-sum-exp of the      model tests; runs ``saturation`` and
                    to 255: with the other classes 3.5 nats below, ``T(56)``    other four classes, so the example gives 56.                ``random`` (qualities across 0 to 255)
                    is 0 and the posterior rounds to 1.
R14       high      After a lone reset the engine sends B's configuration,      A start must follow the slot's previous P3 and precede      run ``errors`` (resynchronization after a
                    A's P2, A's P3 and B's P1; an idle slot with a stored       its chunk's P1. After a reset or an error the slot          reset and after each error)
                    configuration decodes them as B, and stays a pass off.      discards score beats until the next start, and a start
                                                                                in mid-pass aborts the open chunk.
R15       medium    Two chunks of one stream in slots 0 and 1 finish in the     The result beat carries the slot, and chunks of one slot    run ``lengths`` (stream 5 in both slots,
                    wrong order, and the sink cannot tell them apart.           are sent in order.                                          128 steps on slot 0 and 64 on slot 1)
R16       medium    An engine that alternates slots beat by beat makes P2       The sender sends a timestep's four beats back to back and   run ``workload`` uses that order (24.8);
                    wait 16 cycles a timestep: 16.7 cycles overall at 16        alternates slots by timestep; other orders are legal and    run ``workload`` with ``+order=beat``
                    lanes (36.8 measured at 8 lanes).                           only slower.                                                measures beat order (36.8)
R17       medium    Windows that start on any cycle let a P2 read and a P1      Windows start on a grid of W cycles, on which two such      an assertion in the sequencer
                    write of one group meet at one bank 5 cycles apart.         accesses to one bank never meet.
R18       medium    A chunk aborted in P2 can leave a qualities write in        An aborted chunk's in-flight writes are dropped, or the     run ``errors`` (abort in P2, then a new
                    flight that lands after the next chunk's P1 has written     next chunk's P1 waits until they have drained.              chunk of length 1)
                    the same word.
R19       low       A second status request cannot hold ``score_tready``        The request waits in the input queue, and the link is       run ``status`` (four requests behind a
                    low before it is taken: the port is registered, and         held once the queue is full; every request gets its own     held chain)
                    back-to-back requests reach the block before the first      status beat, in order.
                    is decoded.
R20       medium    Banks in pairs facing a shared channel turn half of their   Every bank turns its pin edge towards the gap between the   the floorplan check (bank pins rows); the
                    pin edges away from the central logic. Each such bank's     groups, with a channel of its own, and the groups stand at  global route of ``runs/006-global-
                    data crosses the bank on M6, the only horizontal layer      the core's edges, which leaves the gap to the column        routing.rst``
                    over the banks, and the global router overflows on 1,763    store.
                    gcell edges over banks 1 and 6.
========  ========  ==========================================================  ==========================================================  ==========================================

The slow-corner budget of a loop stage was also corrected to about 720 ps once skew and the scan flop overhead are counted. The loop stages R1 (about 500 ps) and R4 (about 600 ps) still fit it.

Closure of the layout
---------------------

The items below were raised against the signed-off layout of run 6, after the review above. Each is either closed by the change named or stays open with its figure.

================================  ======  ==================================================================
item                              state   change or reason
================================  ======  ==================================================================
throughput goal of the limits     closed  the limits now hold 27 cycles a timestep for 8 lanes and the
                                          frozen die area; the pending row is gone
global-route overflow             open    27 gcell edges at the stock capacity of every layer (1,763 before
                                          the banks faced the gap); ``runs/006-global-routing.rst``; a
                                          routability target of 90% left 9 but raised the insertion delay
                                          to 347 ps, ``runs/009-placement-routability.rst``
ECO on the routed database        closed  ``flow/eco.tcl`` in ``make gds``, correlated in
                                          ``runs/005-eco-correlation.rst``; the flow-only input hold margin
                                          is gone
mutant 10 (bank 5 read gate)      closed  caught by the white-box bench ``make unit-gates``; sign-off's
                                          benches may not reach inside the block, so sign-off still counts it
mutants 17 and 27                 open    equivalent by the argument in ``runs/007-closure.rst``; no
                                          specified signal meaning that an assertion could state tells them
                                          apart
throughput behind upstream        closed  the workload run carries seven upstream instances' beats and checks
traffic                                   each; ``FIGURE cycles_per_timestep`` comes from that pass
chain output slew at abutment     closed  160 ps limit on chain and scan outputs in every SDC
clock gates in shift              closed  the white-box bench holds ``scan_en`` at 1 in reset and checks
                                          all 91 gates; fault ``column_gate_scan_low`` shows it fail
layout picture, clock report      closed  ``flow/picture.py``; the clock report prints SS, TT and FF and
                                          judges the window at SS, as ``doc/spec.rst`` says
================================  ======  ==================================================================

Speed grade crfd16
------------------

The plan of the 16-lane grade was reviewed in the same way, by working cases at 16 lanes through it (C1 to C5),
and the grade's section of the specification was then given, with the requirements alone, to a reviewer who had
no part in it (D1 to D10). D11 to D14 were found while the grade's layout was closed and its tests completed.

========  ========  ==========================================================  ==========================================================  ==========================================
id        severity  failing case                                                fix                                                         covered by
========  ========  ==========================================================  ==========================================================  ==========================================
C1        medium    Both slots end P3 four cycles apart and one traceback       The throughput table counts both walks in series, 12.7      ``FIGURE cycles_per_timestep`` of level
                    unit walks them one after the other, while the other        cycles a timestep at *T* = 128 and two steps a cycle.       ``crfd16``: 12.81 (run 14,
                    slot's beats wait on the shared link. A table that counts                                                               ``runs/010-crfd16-bench.rst``)
                    one walk (12.4) is too low.
C2        medium    One column-store set a slot, adopted after the outline is   The outline is frozen from the synthesis of the grade's     the floorplan check of run 18: 45.97% at
                    frozen, removes about 2,000 flops and leaves the frozen     RTL as frozen. No RTL change was needed, so the trial       the floorplan, 45.89% placed; the goal on
                    core at 44.5 to 44.9%.                                      outline is the frozen one.                                  the die area in the locked limits
C3        medium    A loop path moved between stages in ``crfd_lane`` changes   ``crfd`` stays equal to its frozen RTL (commit 855b211),    CI step ``ci-release-equivalence``; its bad
                    the 8-lane netlist too, and ``make signoff`` no longer      proved in CI; a change that moves ``crfd``'s netlist or     input (one credit less on the west port)
                    rebuilds the frozen layout.                                 layout all the same means ``crfd`` is signed off again.     ends with a counterexample
C4        medium    Both grades as top ``crfd`` give the chip two LEF macros,   Top module ``crfd16`` around the same RTL; every view of    ``make check-views-joint``: both grades'
                    Liberty cells, GDS cells and netlists of one name.          the grade is named ``crfd16``, and its netlist shares no    views in one session a corner at SS and
                                                                                module name with that of ``crfd``.                          FF, each name defined once, each grade
                                                                                                                                            timed; it fails with crfd16's views
                                                                                                                                            renamed to crfd
C5        low       The 8-lane throughput row is 24.76, not 24.9, and scaling   The outline is derived from the synthesized areas.          the derivation of "Size and outline" in
                    cell area by cell count overstates the 16-lane core (345                                                                ``doc/spec.rst``; the floorplan check of
                    by 172 um would start near 43.5%).                                                                                      run 18
D1        medium    The 15-cycle limit fails for short chunks by the            The limit is stated for back-to-back pairs of full chunks   ``FIGURE cycles_per_timestep`` of run
                    specification's own formula (a pair of chunks of 8 takes    of 128 timesteps, with the formula for any *T* and the      ``workload``: 12.81 (run 14)
                    about 15.6 cycles a timestep), and the workload case that   lengths from which it holds; the workload case is
                    measures it was not defined.                                defined (eight chunks of 128, slots alternating).
D2        medium    The window's bound of 350 ps at the port registers has no   Closed. The tree of ``crfd16`` clusters its leaves, uses    the clock report of run 115
                    shown margin at the larger outline: a wider placement of    strong LVT buffers, a BUFx24 root and an SLVT root and      (``runs/026-repair.rst``, "Clock trees")
                    ``crfd`` already reached 346.9 ps.                          trunk: 315.6 to 336.4 ps at SS.
D3        medium    The white-box test of the clock gates builds ``crfd``       The white-box bench is also built on ``crfd16``, with its   ``make unit-gates-16`` (67 gates, 4 runs);
                    alone, so the 8 column-store gates of ``crfd16`` and its    upstream frame, and checks its 67 gates and 8 banks.        fault ``column_gate_scan_low_16`` shows it
                    denser bank traffic are never checked.                                                                                  fail
D4        low       The interface gave the link rate of ``crfd`` alone (a beat  The interface names both grades and gives their rates.      the workload run of each level
                    every two cycles); a sender sized to it gives about 24
                    cycles a timestep at ``crfd16``.
D5        low       A walk while the other slot is in P2 gets three bank        The walk rate is given per pass of the other slot, and      ``FIGURE cycles_per_timestep``, 12.81
                    cycles in 8, not four, and the figure of 3,378 cycles       the 3,378 figure is gone.                                   against the table's 12.7
                    added walks that the other slot's windows would hide.
D6        low       The text had the emission read bank 3 at ``{slot, t}``,     The text gives the word of the pair, as the RTL reads it.   every bench run (results of even
                    but the class of an even *t* below T-1 is in the word of                                                                timesteps)
                    *t+1*; word 0 of a chunk of 4 holds forward values.
D7        low       The P1 rule "or when that chunk is shorter than *t*" lets   "or when that chunk has no timestep *t*".                   run ``backpressure`` (128, 1, 1, 128)
                    a chunk of 5 hold back the next chunk's P1 at *t* = 5
                    until its emission ends.
D8        low       The interface said every register is cleared by reset, but  The interface names them among the registers that keep      the four-state reset simulation (no
                    each bank's address, write enable and write data            their contents through a reset, harmless since the chip     control output unknown after reset)
                    registers are gated by requests alone and hold through a    enable register is cleared.
                    reset.
D9        low       Utilization was defined two ways, with and without the      One definition: every cell of the floorplan and the banks   the floorplan check: 45.97% (runs 15 and
                    cells that the flow adds (45.16% or 46.0% for the trial).   over the core, as the floorplan check counts them.          18)
D10       low       The insertion window named score and chain port registers   Not changed: the reset register is a port register of the   sign-off ``clocks`` (``crfd``: port
                    only; the reset register samples a port too.                sign-off's clock check, which holds every port path's       registers within 10.0 ps)
                                                                                registers within 30 ps of the mean arrival.
D11       low       With a random start state (``+verilator+rand+reset+2``)     Every module with assertions disables them until its first  ``make bench-random-start`` at both
                    the internal reset register starts at 0, and assertions in  reset (``reset_seen``, outside synthesis); both netlists    levels, 12 of 12 runs; it fails on the RTL
                    the traceback, posterior and sequencer fire at the first    are unchanged.                                              before the change
                    edge.
D12       low       The chunk queue's order "traceback ends in the cycle of an  Not changed, since the RTL is frozen and the branch is      ``make unit-traceback-coverage`` (16-lane
                    emission pop" (``crfd_traceback.sv`` line 81) needs a       harmless. The unit bench reaches it with both grants given  timing, 2,524 checks)
                    class write and an emission read granted together, which    at once, and the other order (a push in the cycle of a
                    bank 3's one port never allows: it is dead at both grades.  pop, line 84) with the block's own arbitration.
D13       medium    Lanes 0 to 15 in index order from west to east take a       The specification describes the arrangement that is built:  variants v2 and v3 of
                    quarter more wire and leave 123 gcell edges over capacity   the lanes round the column store, the index order at the    ``runs/014-crfd16-closure.rst``, class d
                    at global routing, against 16 for the placer's              score pins, entry registers and timestep buffers.
                    arrangement, since the shuffle joins each lane to four
                    blocks of the column.
D14       medium    The hold margins of ``crfd`` (15 ps after the tree, 12 ps   ``crfd16`` aims 5 ps and 4 ps past zero; its sign-off       run 18: 5,470 hold buffers, hold +7.1 ps
                    in the ECO stage) buffer every scan hop whose flop drives   reads hold within 0.4 ps of the flow.                       at FF in both modes by sign-off
                    only the next scan input, which meets hold by about 12 ps:
                    16,898 hold buffers at 16 lanes.
========  ========  ==========================================================  ==========================================================  ==========================================

ECO 1
-----

The rows below were raised against the plan of ECO 1, the discarded-beat count of both grades, and against its application to the released layouts. The specification describes the change under "ECO 1: discarded-beat count".

========  ========  ==========================================================  ==========================================================  ==========================================
id        severity  failing case                                                fix                                                         covered by
========  ========  ==========================================================  ==========================================================  ==========================================
E1        high      The plan repaired the ECO's logic after the last route and  Repair on placement parasitics, route, repair again on      sign-off ``routing`` and ``lvs`` of
                    then only filled. A new scan flop's hop needs a hold        extracted parasitics, route again, and fill last.           ``crfd_eco1`` and ``crfd16_eco1``
                    buffer at FF and a long status net a repeater, and the
                    nets of both buffers are left unrouted.
E2        medium    The released routed database is filled, so a placement      Fill is taken out only under the new cells and listed in    sign-off ``frozen``, and the ECO's goals
                    that keeps the released cells in place finds no free site.  the ECO's record. Fill, tap and decap cells are counted     on its cell figures
                    A full refill moves fill cells, and each one shows as       apart from the logic, as the sign-off's ``[frozen]`` check
                    removed and added in the sign-off's ``[frozen]`` placement  does too, and fill is added again last.
                    and in the ECO's own cell goals.
E3        medium    A 6-bit count saturates on any error at chunk level: a      An 11-bit count that saturates at 2,047, reported in 6      run ``discards`` through every exponent up
                    chunk of 128 timesteps sent to an idle slot discards 1,536  bits as a 4-bit exponent and a 2-bit mantissa, rounded      to saturation, and mutants of the encoder
                    beats, and a last left clear at the end of P1 discards      down.
                    1,025.
E4        medium    New flops on a leaf that also clocks a port register move   The new flops are spread over ungated leaves that clock no  the clock report of ``make own-checks`` at
                    that register's insertion delay out of its window (280 to   port register, each leaf driver's load is checked, and a    ``crfd_eco1`` and ``crfd16_eco1``
                    350 ps at SS).                                              resized leaf buffer is listed under ``except``.
E5        low       A status beat lost downstream (an instance reset alone      The interface and the specification say that an error or a  run ``chain_reset``
                    while the beat is in its merge buffer) loses its flags,     discard is reported at most once, and name the cases that
                    and at ECO 1 its discard reports. "Every error is reported  lose a status beat.
                    exactly once" was already too strong at release 1.1.
========  ========  ==========================================================  ==========================================================  ==========================================

Revision B of crfd16
--------------------

The rows below were raised against the plan of revision B, the layout of ``crfd16`` anew with spare cells, and against its insertion point in the flow. The specification describes the revision under "Revision B of crfd16".

========  ========  ==========================================================  ==========================================================  ==========================================
id        severity  failing case                                                fix                                                         covered by
========  ========  ==========================================================  ==========================================================  ==========================================
S1        high      Spares too weak and too far for a fix in the recurrence     x1 masters only, a group inside each lane's cells and one   the floorplan check's lane-to-own-group
                    loop. R2 to R4 meet setup by 31 to 43 ps at SS. A 30 um     in the column store, and the specification states each      item on the placed and the final layout,
                    tap adds about 23 ps to an INVx1 source, and an xp spare    loop stage's slack, so that a loop fix uses the stage with  and the next metal-only change, timed at
                    driving back adds 57 to 108 ps, so a one-gate metal fix     room.                                                       SS and FF
                    in a loop stage cannot close; the xp masters are outside
                    the flow's usable cells.
S2        medium    The 30 um reach cannot pass on a 30 um square grid. The     Two groups in each slot between banks, one in each slot     the floorplan check's reach item on the
                    centre of a grid square is 30 um from its four groups       beside the central gap, and a staggered grid of about 26    placed and on the final layout
                    before legalization, and the slots between banks (8.2 um    um elsewhere, with points that fall in a bank moved out
                    wide, 84 um tall, every 24.9 um) leave bank register        past its nearest edge.
                    cells 48 um or more from any group.
S3        medium    The insertion point does not exist in the flow. The         The groups are created FIRM on free sites just before the   the scan shift simulation through every
                    chains are stitched after the first placement, before the   stitch, so the chains take the spare flops in the equal     chain, and the floorplan check's
                    main global placement, so spares created after it leave     cut, and they are locked after detailed placement.          spare-flop-in-chain and balance items in
                    their flops' SI open, and spares created before it                                                                      CI
                    without FIRM status are moved off their places.
S4        medium    Spare capacity does not follow where changes land. ECO 1    Groups placed by unit instance (each lane, the column       the spare map and the floorplan check's
                    needed 22 flops and 163 gates in one corner, and a          store, the bank slots) on top of the grid, and the          count and mix items
                    one-gate fix in ``crfd_lse2`` is 64 gates over 16 lanes,    specification states the largest change that each unit's
                    of which a grid gives about 12 groups in the lane area.     spares cover.
S5        low       Three layouts under one name. Release 1.1, ECO 1 and        Every view of ``crfd16b`` carries its revision where the    ``make check-views-revision`` at
                    revision B are all ``crfd16`` with one footprint and pin    format has a place for one, and a view check compares       ``crfd16b``, with one mismatched view as
                    list, so a chip can pair revision B's abstract and          them.                                                       its bad input
                    netlist with another's GDS, and a metal-only change for
                    revision B can be applied to other base layers, with
                    every view check passing.
========  ========  ==========================================================  ==========================================================  ==========================================

ECO 2 on revision B
-------------------

The rows below were raised against the plan of ECO 2, the reset flag and metal revision in the status beat, made in metal alone on the layout of ``crfd16b``. The specification describes it under "ECO 2 on revision B: reset flag and metal revision".

========  ========  ==========================================================  ==========================================================  ==========================================
id        severity  failing case                                                fix                                                         covered by
========  ========  ==========================================================  ==========================================================  ==========================================
M1        high      The gate list changes the wrong registers. Synthesis keeps  The change lands at the D pins of ``status_beat[48]`` and   the sign-off's equivalence at
                    every register, so ``crfd16b`` holds                        ``[50]``, with a spare flop as the flag, from the group     ``crfd16b_eco2``, and the patched
                    ``u_ingress.status_beat[53:48]``, each cleared by a NOR     nearest those registers. The east port registers are left   testbench's check of bit 48 after every
                    gate. A list that rewires the east port registers fails     alone.                                                      reset
                    equivalence on four registers, and the flag, cleared when
                    the request is decoded, reads 0 by the time the chain
                    takes the beat.
M2        high      A patch in ``eco/`` also changes the base. ECO 1's step     ECO 2's patches stand in ``eco/eco2/``, applied to a        the release run, in which every level of
                    applies every ``eco/*.patch`` to the copy from which        second copy made from ECO 1's.                              release 1.3 rebuilds its final DEF byte
                    ``crfd_eco1``, ``crfd16_eco1`` and ``crfd16b`` are built,                                                               for byte
                    so a fourth patch there rebuilds ``crfd16b`` with the new
                    fields and the metal ECO is compared with a layout that is
                    not the released base.
M3        medium    The spare checks fail once a spare is used. The floorplan   The map marks each used spare with its ECO, and the check   the floorplan check at ``crfd16b_eco2``,
                    check requires every spare input and flop D on its tie net  holds used spares to the gate list's connections and the    with a used spare on a wrong net as its
                    and every output open, and the map reader takes exactly     rest to the tie items.                                      bad input
                    eight columns.
M4        low       The bound on rerouted nets has no room for the router. At   The bound is the list's nets, tie and cut nets included,    the sign-off goal on ``nets_rerouted``
                    ``crfd16_eco1`` the patch and repair changed at most 261    plus 29 for the router's rip-up, measured at ECO 1.
                    nets, and the sign-off counted 290.
M5        low       A revision fixed in the RTL. A later base revision built    The revision is a parameter of the top, 0 by default and 1  the patched testbench's check of bits
                    from the patched RTL would report metal revision 1, as the  in ``crfd16b_eco2``'s design description.                   ``[53:50]`` at ``crfd16b_eco2``, and
                    layout of ECO 2 does.                                                                                                   ``make own-default-revision``, which must
                                                                                                                                            report 0
========  ========  ==========================================================  ==========================================================  ==========================================

The rows below were raised against the plan of revision C, the 16-lane grade laid out anew with clock gates on the posterior's data registers. The specification describes it under "Revision C of crfd16: power recovery".

========  ========  ==========================================================  ==========================================================  ==========================================
id        severity  failing case                                                fix                                                         covered by
========  ========  ==========================================================  ==========================================================  ==========================================
P1        high      A stage gated by its own valid bit takes stale data. With   Each group's gate is enabled by the valid bit of the data   the testbench's twelve runs bit-exact
                    the normalizer and its delayed rest sums enabled by         that it takes, the stage before it (``term_valid``, the     against the model at ``crfd16c``, both
                    ``normalizer_valid``, they load at the edge at which the    tree levels' incoming valid bits, ``class_valid``,          slots in P2 in the workload, the gate
                    qualities read them, so every quality of a window is        ``pair_valid``, ``rest_valid``), and a register that        bench's rule for every new gate
                    built from the previous window's normalizer; with both      already has an enable keeps it as its gate's enable.        (``make unit-gates-16c``) and the fault
                    slots in P2, pair registers gated by ``pair_valid`` take                                                                ``posterior_gate_own_valid``
                    the other slot's partial sum.
P2        medium    An LVT tree was seen to miss the window on this placement.  The tree builder builds from LVT buffers. The spare flops,  the own clock report (window, skew,
                    Revision B's record puts the port registers at 347 to 362   revision B's cause, were tried off the builder; no own      west-east spread) and the sign-off's
                    ps at SS with LVT buffers, an own trunk once left gated     trunk was designed, so only the root and trunk (the         power goal
                    branches 84 ps apart, and revision C adds about 66 gates.   builder's top tree) take SLVT, and the goal's derivation
                                                                                counts 1 mW, not 1.9 mW, from the tree.
P3        medium    The gate rule and the enables disagree in a reset cycle.    Each gate follows its incoming valid bit alone, in reset    the gate bench on the reset and
                    In the first cycle of internal reset during P2 the valid    too, as the bank request gate does, and the gate bench      chain-reset runs
                    bits are still 1, so the gates pass an edge whose data is   expects an edge exactly when that bit is 1, and every
                    never used, and adding the block-wide reset to about 66     edge with ``scan_en`` at 1.
                    enables breaks the rule that an enable comes from a
                    register near its gates.
P4        medium    A reset register behind a gate misses its reset. The reset  Every valid bit, every tag that feeds a valid or a select,  the four-state reset simulation on the
                    is synchronous, so a gated ``normalizer_valid`` loads 1     and every register with a reset stays on the ungated        RTL and both netlists, the reset runs of
                    with a window and gets no edge until the next one: the      clock.                                                      the testbench, and the fault
                    qualities are written again and the quality count                                                                       ``posterior_gate_reset_register``
                    underflows, and a reset held while the gate is off never
                    reaches it.
P5        low       The power arithmetic counts switching that the gates leave  ``forward_used`` is zero unless ``term_tag.valid``, and     the per-unit power breakdown of B1 and C0
                    running. Outside P2 ``forward_value`` still changes every   the goal's derivation takes the leakage out (about 0.4 mW)  side by side, from the same script and
                    cycle, since its bank select follows the free-running       before the two thirds.                                      workload (``doc/integration.rst``)
                    window grid, so the 80 saturating adders in front of the
                    tree keep switching; the unit's figure also holds its
                    leakage.
========  ========  ==========================================================  ==========================================================  ==========================================

The rows below were raised against the plan of the derivative ``crfd16d``, revision C's function in a smaller outline under a macro name of its own. The specification describes it under "Derivative crfd16d: area recovery".

========  ========  ==========================================================  ==========================================================  ==========================================
id        severity  failing case                                                fix                                                         covered by
========  ========  ==========================================================  ==========================================================  ==========================================
D1        high      The outline departs from the specification's 46%. The       The derivative's outline requirement is its own (a die of   the floorplan check at ``crfd16d`` in CI
                    plan's core holds revision C's cells and banks at 55.9% at  at most 48,500 um2 at about 56% at the floorplan), the      and in ``make own-floorplan``; the check
                    the floorplan, against the specification's 46% starting     base grade and its revisions keep 46%, and the floorplan    at ``crfd16c`` with the derivative's
                    utilization and the floorplan check's bounds of 45 to 47%   check takes its bounds by level: 55 to 57% at the           bounds fails (case ``derivative_window``)
                    at the floorplan and at most 50% placed, so the level       floorplan and 55 to 60% placed at ``crfd16d``.
                    fails its first CI run.
D2        high      The rule that picks the outline may pick none. No 16-lane   A trial is accepted at no more overflow than revision C (1  the outline trials in
                    layout had reached global routing without overflow on the   gcell edge), 0 violations after detailed routing and setup  ``runs/024-crfd16d.rst``, and the
                    larger die, tracks shrink with the area while wire shrinks  at SS after the tree at least 0 in the flow's figure; the   floorplan check's aspect item
                    with the side, "timing nearly met" had no number, and a     outlines are tried in a fixed order (48,373 um2, then
                    220 by 220 um die meets an area goal alone.                 about 2% larger each) after three recorded attempts at the
                                                                                causes; a missed area goal stands pending with its best
                                                                                figure; the floorplan check holds about 2:1 with the long
                                                                                side east-west.
D3        medium    No source defines module ``crfd16d``. Revision C's copy     A patch set of its own (``eco/revd``) adds the top          ``ci-rtl-equivalence`` in CI (one netlist
                    has the top ``crfd16``, so naming the level's top           ``crfd16d``, the wrapper of ``crfd`` at 16 lanes under its  proved equal to the RTL of ``crfd16d`` and
                    ``crfd16d`` fails to elaborate, keeping ``crfd16`` puts     own name, to a copy made from revision C's; the             to that of ``crfd16c`` at revision 3), and
                    one module name on two footprints, and renaming the         testbench's top define names it.                            the joint view check of ``crfd16d`` beside
                    netlist after synthesis leaves the testbench and                                                                        ``crfd16c``
                    equivalence on another top.
D4        medium    Floorplan edits in shared scripts lay out every released    The derivative's changes are settings that the scripts      the release run, in which every level of
                    level again. The bank spacing, the strap pitches and the    read, with today's values as defaults, set only in          release 1.5 rebuilds its final DEF byte
                    pin slots sit in scripts that every level's flow reads, so  ``flow/crfd16d.mk`` (``BANK_BACK_GAP``); the power grid     for byte
                    editing them for the derivative lays out all seven          keeps its pitches.
                    released levels again, and a new strap pitch moves every
                    level's score pins.
D5        low       The example die exceeded the goal. 311 by 156 um is 48,516  Core 306.72 by 151.20 um (560 rows), die 311.04 by 155.52   the sign-off's goal on ``die_area_um2``
                    um2, and the nearest die on the placement grid of that      um, 48,373 um2 at 2.00:1, and the 56% derived from that
                    shape is 48,541 um2.                                        core.
========  ========  ==========================================================  ==========================================================  ==========================================
