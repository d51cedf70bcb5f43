crfd specification
==================

crfd decodes a 64-state CRF over read chunks of up to 128 timesteps, for a nanopore basecaller. It takes transition scores from a neural-network score engine over a 640-bit AXI4-Stream link, runs the forward, backward and Viterbi recursions, and sends a move, a base and an 8-bit quality for every timestep on a 64-bit result chain. It is hardened as one ASAP7 macro at 1.0 GHz with eight ``fakeram_256x128`` banks, and the chip places eight instances of one grade side by side, each behind its own score engine and joined to its neighbours by the chain.

The block comes in two speed grades, which differ in the number of lanes and in the outline. Level ``crfd`` (8 lanes) is release 1.0, and level ``crfd16`` (16 lanes) is described under "Speed grade crfd16". Both grades give the same result bits for each chunk. Levels ``crfd_eco1`` and ``crfd16_eco1`` are the two grades with a count of discarded score beats in the status beat (see "ECO 1: discarded-beat count"). Level ``crfd16b`` is the 16-lane grade laid out anew with spare cells (see "Revision B of crfd16"), level ``crfd16b_eco2`` adds a reset flag and the metal revision to its status beat in metal alone (see "ECO 2 on revision B: reset flag and metal revision"), and level ``crfd16c`` is that function laid out anew with its posterior gated (see "Revision C of crfd16: power recovery").

The ports, beat formats, errors and reset are given in ``doc/interface.rst``. The Python model in ``model/`` is the reference for every bit of the chain output and follows this document.

States and transitions
----------------------

A state *s* (0 to 63) is a 3-mer ``16*b1 + 4*b2 + b3``. It has five incoming transitions, numbered by the transition index *k*. Index 0 is the stay, whose predecessor is *s*. Index ``1+x`` (*x* = 0 to 3) is the move from predecessor ``p(s, x) = 16*x + (s >> 2)``, which emits base ``b3 = s & 3``.

Seen from a predecessor *p*, the successors are the stay to *p* and the four moves to ``4*(p & 15) + b`` (*b* = 0 to 3), all with transition index ``1 + (p >> 4)``. The move to ``4*(p & 15) + b`` emits base *b*.

The score of transition *k* into state *s* at timestep *t* is the signed byte of the score beat (``doc/interface.rst``), at 1/16 nat per LSB. The edge score is ``e[t][s][k]``: the score itself for a move, and the score plus the chunk's stay bias (both signed 8-bit, summed exactly in 9 bits) for the stay.

Arithmetic
----------

State values are signed 16-bit in 1/16 nat. ``sat`` clamps an exact sum or difference to -32768 to 32767. Every add and subtract of the recursions saturates once, on its exact result.

The pairwise log-sum-exp of two values is

``lse2(a, b) = sat(max(a, b) + T(|a - b|))``

where ``|a - b|`` is exact and ``T(d) = floor(16 * ln(1 + exp(-d/16)) + 0.5)`` for *d* below 128 and 0 from 128 on. The table holds 128 entries of 4 bits, ``T(0) = 11``, and it is 0 from *d* = 56 on. In max-plus mode ``T`` is taken as 0 and ``lse2`` is the maximum.

The five-term combination of a state always has the same shape. With the four move terms ``m0`` to ``m3`` and the stay term ``m_stay``:

``L = lse2(m0, m1)``, ``R = lse2(m2, m3)``, ``M = lse2(L, R)``, ``U = lse2(M, m_stay)``

Forward pass
~~~~~~~~~~~~

The column before timestep 0 is ``A[-1][s] = 0`` for every state. For *t* = 0 to T-1:

- ``m_x = sat(A[t-1][p(s, x)] + e[t][s][1+x])`` and ``m_stay = sat(A[t-1][s] + e[t][s][0])``;
- ``U[t][s]`` from the tree above in log-sum-exp mode;
- ``A[t][s] = sat(U[t][s] - A[t-1][0])``.

Each new column is offset by the previous column's state-0 value. The offset keeps values near zero, and the normalization of the posteriors removes it. Since every state is three moves from any other, the stored values stay within about 1,300 of zero for any scores and bias (the model's saturation case reaches 1,254), so the saturation points of the recursions are reached only by the units' own tests.

Backward pass
~~~~~~~~~~~~~

The column after the last timestep is ``B[T-1][p] = 0`` for every state. For *t* = T-1 down to 0, with ``q = 4*(p & 15)`` and ``k = 1 + (p >> 4)``:

- edge terms ``n[t][p][b] = sat(B[t][q+b] + e[t][q+b][k])`` for *b* = 0 to 3, and ``n[t][p][stay] = sat(B[t][p] + e[t][p][0])``;
- ``U`` from the tree with ``m_b = n[t][p][b]`` and ``m_stay = n[t][p][stay]``, in log-sum-exp mode;
- ``B[t-1][p] = sat(U - B[t][0])``, for *t* above 0.

At *t* = 0 only the edge terms are used, and the column that the lanes compute from them is dropped.

Posteriors and quality
~~~~~~~~~~~~~~~~~~~~~~

An edge falls in one of five classes: class 0 is the stay, and class ``1+b`` is a move that emits base *b*. The posterior terms of timestep *t* are

``w[t][p][0] = sat(A[t-1][p] + n[t][p][stay])`` and ``w[t][p][1+b] = sat(A[t-1][p] + n[t][p][b])``

with ``A[-1] = 0``. Every class *c* is reduced over the 64 predecessors in a fixed order. The 16 terms of *p* = ``16*j`` to ``16*j+15`` form a balanced tree of ``lse2`` in index order (pairs (0,1), (2,3) and so on, then pairs of those), giving ``G[j][c]``. Then

``Q[t][c] = lse2(lse2(lse2(G[0][c], G[1][c]), G[2][c]), G[3][c])``.

The class values are normalized by their own log-sum-exp, because every path takes exactly one transition a timestep:

``Z[t] = lse2(lse2(lse2(Q[t][1], Q[t][2]), lse2(Q[t][3], Q[t][4])), Q[t][0])``.

The quality of class *c* is ``-ln(1 - P[c])`` in 1/16 nat, computed from the other four classes so that high confidence keeps its resolution. With the other classes taken in ascending class index *o0* < *o1* < *o2* < *o3*:

``R[t][c] = lse2(lse2(Q[t][o0], Q[t][o1]), lse2(Q[t][o2], Q[t][o3]))``, and ``quality[t][c] = min(255, max(0, Z[t] - R[t][c]))``

with the difference exact. A decoded class whose other four classes together lie 3.5 nats below it gets quality 56.

Viterbi pass
~~~~~~~~~~~~

The Viterbi pass repeats the forward pass in max-plus mode, giving ``V[t][s]`` with ``V[-1] = 0`` and the same offset, and a 3-bit pointer ``ptr[t][s]``: the winning transition index. Ties go to the lowest predecessor index:

- at L, R and M the left operand wins a tie, because the moves' predecessors rise with *x*;
- at U the stay wins a tie when *s* is at most the winning move's predecessor ``p(s, x)``, and the move wins otherwise. The two are the same state for *s* = 0, 21, 42 and 63, and the stay wins there.

Traceback and emission
~~~~~~~~~~~~~~~~~~~~~~

The traceback starts from the highest value of ``V[T-1]``, taking the lowest state on a tie, and walks back to *t* = 0. At each timestep ``k = ptr[t][s]``. The decoded class is 0 for ``k = 0`` and ``1 + (s & 3)`` otherwise, and the walk continues at *s* for a stay and at ``16*(k-1) + (s >> 2)`` for a move.

The result of timestep *t* is: ``move`` = 1 and ``base`` = ``c - 1`` for a decoded class *c* above 0, ``move`` = ``base`` = 0 for a stay, and ``quality[t][c]``. The results are sent in forward order, four to a result beat.

Passes and slots
----------------

Two chunks are decoded at once, in slots 0 and 1. Each slot moves through its passes on its own beats, and the two lengths may differ. A beat that cannot be taken holds the link, and the other slot's beats behind it wait.

=========  ===========  ===================  ============================================================
pass       order        lane mode            bank traffic of a slot, each timestep
=========  ===========  ===================  ============================================================
P1         forward      log-sum-exp          writes ``A[t]`` to all eight banks at ``{slot, t}``
P2         reversed     log-sum-exp          reads ``A[t-1]``; writes the five qualities to bank 1 at ``{slot, t}``
P3         forward      max-plus             writes the pointers to banks 0, 2, 4 and 6 at ``{slot, t}``
traceback  reversed     none                 reads the four pointer words at ``{slot, t}``; writes the class to bank 3
emission   forward      none                 reads bank 1 at ``{slot, t}`` and the class pair of bank 3; overlaps the slot's next P1
=========  ===========  ===================  ============================================================

A slot holds at most two chunks in its passes, traceback and emission, plus the start of a third whose P1 waits. A chunk's P1 begins only when the previous chunk's traceback has ended and no chunk older than that one still has results to read from the banks. Its P1 writes ``{slot, t}`` only after the emitting chunk has read its result of timestep *t*, or when that chunk has no timestep *t* (its length is at most *t*). Each chunk carries its own length, bias and stream ID through every stage.

Micro-architecture
------------------

Lanes and windows
~~~~~~~~~~~~~~~~~

The recurrence array has ``LANES`` lanes: 8 in ``crfd`` and 16 in ``crfd16`` (see "Size and lane count"). A column is computed in ``W = 64 / LANES`` cycles (8 in ``crfd``, 4 in ``crfd16``), one group of ``LANES`` states a cycle, and lane ``l`` of group ``g`` computes state ``LANES*g + l`` in every pass. The groups of one column form a window. Windows start on a fixed grid of ``W`` cycles, and a slot may start a window when it has the four beats of its next timestep buffered and its previous window started at least ``2*W`` cycles before. When both slots are ready, the one whose timestep was complete first goes first. (Taking turns instead lets a slot whose beats wait at the head of the link hold the other back, and in ``crfd`` the two settle at 24 cycles a timestep.) A slot that has no complete timestep leaves its grid place empty, and the other slot may take it.

Recurrence loop
~~~~~~~~~~~~~~~

A predecessor read in cycle 0 has its successor written back at the end of cycle 4. The five stages are:

=====  ====================================================================================
stage  work
=====  ====================================================================================
R1     shuffle from the column store, add the edge scores (five ``sat`` adds)
R2     ``L`` and ``R``
R3     ``M``
R4     ``U`` and the pointer select
R5     subtract the offset, saturate, write the column store; P1 and P3 write the bank registers
=====  ====================================================================================

The last group of a column is read in window cycle ``W-1`` and the first group of the slot's next column in cycle ``2W``, after the last write at the end of cycle ``W+3``. In ``crfd`` the first write of a column (cycle 4) comes before its last read (cycle 7), so each slot keeps two register sets of 64 values: a window reads one and writes the other, and the next window of the slot swaps them. In ``crfd16`` the first write comes after the last read, and each slot keeps one set (see "Windows and loop at 16 lanes"). The offset (the previous column's state 0) is latched in the cycle that group 0 is read. The first window of each pass reads zero for every state and uses a zero offset.

Shuffles
~~~~~~~~

In R1 the lane that computes state ``s = LANES*g + l`` takes its operands as follows.

========  ===================================  ==========================================================
operand   P1 and P3 (predecessor shuffle)      P2 (successor shuffle)
========  ===================================  ==========================================================
stay      ``C[s]``                             ``C[s]``
move *i*  ``C[16*i + (s >> 2)]``               ``C[4*(s & 15) + i]``
score     state *s*, index ``1+i``             state ``4*(s & 15) + i``, index ``1 + (s >> 4)``
stay sc.  state *s*, index 0, plus the bias    state *s*, index 0, plus the bias
========  ===================================  ==========================================================

*C* is the slot's column store (the set the window reads), and a score of state *x* sits in beat ``x >> 4``, field ``x & 15``. In P2 the move operands of a lane depend only on ``s & 15``, and its scores come from two beats of the timestep, so a P2 window needs the whole timestep buffered.

Banks
~~~~~

Each bank is one ``fakeram_256x128`` behind ``crfd_bank``, which registers the address, write enable, write data and chip enable on their way in and registers the read data on its way out. A request in cycle *c* reaches the macro at E\ :sub:`c+2` and its read data is available in cycle *c+3*.

Each bank has three clock gates of its own, because the macro's view charges 1.345 pJ on every clock edge. A gate enabled in cycle *k* passes edge E\ :sub:`k+1`. With ``scan_en`` at 0, a request in cycle *c* enables them as follows, and a gate is enabled in no other cycle:

=======  ================================================  ====================================
gate     clocks                                            enabled in cycle
=======  ================================================  ====================================
request  address, write enable and write data registers    *c*, for a read or a write
macro    the macro                                         *c+1*, for a read or a write
read     read data register                                *c+2*, for a read only
=======  ================================================  ====================================

The chip enable register and the read's pending flag are clocked in every cycle and cleared by the internal reset. Neither the macro gate nor the read gate is therefore enabled in the cycle after a cycle of internal reset, and a read that lost its macro cycle gets no read enable either. The request gate follows the request alone, in reset too. With ``scan_en`` at 1 every gate is enabled.

The macro's behaviour assumed everywhere: at a rising edge with ``ce_in`` set, a write replaces the addressed word, and the read data returns the word as it was before the edge. The kit's simulation view ORs a write into the stored word instead, so the project's own view (``sim/fakeram_256x128.sv``) is named as the macro's model for every simulation.

Memory map at address ``{slot, t}`` (slot in bit 7):

=============  =========  =======================================================
bank           pass       word
=============  =========  =======================================================
*b* = 0 to 7   P1         ``A[t][8*b + j]`` in ``[16*j +: 16]``, *j* = 0 to 7
1              P2         ``quality[t][c]`` in ``[8*c +: 8]``, *c* = 0 to 4; zero above
0, 2, 4, 6     P3         bank ``2*j``, at odd *t* and at *t* = T-1: ``ptr[t][16*j + i]`` in ``[3*i +: 3]``, *i* = 0 to 15, and for odd *t* ``ptr[t-1][16*j + i]`` in ``[48 + 3*i +: 3]``; zero above
3              traceback  at odd *t* and at *t* = T-1: the decoded class of *t* in ``[2:0]``, and for odd *t* that of *t-1* in ``[5:3]``; zero above
=============  =========  =======================================================

In ``crfd`` group *g* of 8 states is bank *g*. In ``crfd16`` group *g* of 16 states is banks ``2g`` and ``2g+1``, which hold the same words (see "Banks at 16 lanes"). The banks have no write mask, so every later use of a word writes it whole, and only once the forward value in it is dead. P2 reads ``A[t-1]`` while it writes the qualities of *t*, whose forward word was last read one timestep earlier. P3 and the traceback write words that P2 has finished with. A pointer word covers 16 states and two timesteps, and P3 writes it at an odd timestep (or at the last timestep), with an even timestep's pointers held until the next. In ``crfd`` the 16 states are two groups, and the word is written in the R5 cycle of the odd group, with the even group's pointers held one cycle. In ``crfd16`` they are one group, and the word is written in that group's R5 cycle. The traceback then reads two timesteps in one access, and the class word likewise holds a pair.

Bank cycles
~~~~~~~~~~~

The passes use fixed bank cycles, relative to the R1 cycle of group *g*: a P1 or P3 write of group *g* is requested in its R5 cycle, and a P2 read of group *g* one cycle before its R1, so that the forward values meet the edge terms in R3. On the window grid two such requests to one bank never fall in one cycle: they would need two windows of one group 5 cycles apart. The first read of a P2 window is decided in the cycle that decides the window, so in that cycle the banks of group 0 are kept from other requests whenever either slot is in P2. The qualities write, the traceback and the emission take the cycles that the passes leave free, in that order of priority. A window requests each bank at most once, so a bank sees at most one pass access for each grid place of ``W`` cycles, which is one in 8 cycles in ``crfd``.

Posterior reduction
~~~~~~~~~~~~~~~~~~~

In P2 the lanes' R1 registers hold the five edge terms of each lane. The posterior unit delays them one cycle, adds the forward values read from the banks in R3, and reduces each class over the group's lanes in a balanced tree in index order. In ``crfd`` the tree has three ``lse2`` levels over 8 lanes, and the trees of groups ``2j`` and ``2j+1`` are joined into ``G[j]``. In ``crfd16`` it has four levels over 16 lanes and gives ``G[g]`` directly. The unit accumulates the four ``G[j]`` of a window in order. It then forms ``Z``, the five ``R`` and the five qualities, and writes them to bank 1.

Traceback and emission
~~~~~~~~~~~~~~~~~~~~~~

After a slot's last P3 window has written its column, the traceback finds the starting state in its column store and walks two timesteps a cycle. The pointer address ``{slot, t}`` does not depend on the state, so the four pointer words are read ahead and only the 3-bit selects depend on the state just decoded. One traceback unit serves both slots; it fetches the next slot's words while the current slot walks, so two slots that end P3 together wait for each other only briefly. The emission reads bank 1 at ``{slot, t}`` and bank 3 at the word that holds the class of *t*: ``{slot, t+1}`` for an even *t* below T-1, and ``{slot, t}`` otherwise. It works in forward order, builds result beats and passes them to the chain.

Result chain
~~~~~~~~~~~~

The west input register feeds an 8-entry merge buffer. The east output register takes an upstream beat from the buffer when it holds one, and otherwise one of the instance's own beats, as the credit rule of ``doc/interface.rst`` allows.

Reset
~~~~~

``rst_n`` is registered once, into the internal reset, which clears the block's valid bits and states, all from the same edge. ``score_tready`` and ``chain_in_credit`` are cleared by ``rst_n`` itself, one edge earlier, so that the reset's first cycle takes no score beat and shows no credit. The registers that the reset clears and those that keep their contents, its minimum length and the outcome are in ``doc/interface.rst``. The SRAMs need no reset, because every word is written in a pass before it is read.

Throughput
----------

The throughput limit (27 cycles a timestep for ``crfd``, 15 for ``crfd16``) holds for back-to-back pairs of full chunks of 128 timesteps, the chunk length of the score engine. For a chunk pair of length *T* the table below gives about ``6*W*T + 3*2W + 10 + 2*(ceil(T/2) + 8)`` cycles for ``2T`` timesteps, so short chunks cost more a timestep, and it gives a pair of chunks of 8 about 15.6 cycles a timestep at 16 lanes. Measured over a stream of back-to-back pairs of one length, from the first beat of one pair to that of the next, the limit of ``crfd16`` holds from *T* = 10 and that of ``crfd`` from *T* = 15.

Both slots run side by side. A slot's windows stand idle during its own traceback, and also during most of the other slot's, because the link delivers beats in the order sent. Once a tracing slot has buffered the first timestep of its next chunk, its next beat waits at the head of the link, and the other slot's beats wait behind it. The two walks of a chunk pair therefore count in series.

=============================================  ===================  ======  ======
term                                           cycles, *T* = 128    crfd    crfd16
=============================================  ===================  ======  ======
P1, P2, P3, both slots side by side            ``3 * 2W * T``       6,144   3,072
pipeline drain and turnaround, three passes    about ``3*2W + 10``  58      34
two tracebacks in series, two steps a cycle    ``2 * (T/2 + 8)``    144     144
chunk pair, ``2T`` timesteps                                        6,346   3,250
per timestep                                                        24.8    12.7
limit                                                               27      15
=============================================  ===================  ======  ======

The two walks are counted at two steps a cycle. A walk that runs while the other slot's windows run is slower (see "Traceback and emission at 16 lanes"), but it is hidden behind those windows rather than added to them, so the table is the bound that the measurement is held to.

Each slot needs the four beats of a timestep every ``2W`` cycles, so both slots together need four beats every ``W`` cycles: one beat every two cycles in ``crfd`` and one a cycle in ``crfd16``. A chain beat carries four results, so eight instances fill about 8% of the chain at its east end in ``crfd`` and about 16% in ``crfd16``. The margin covers gaps on the link, configuration beats and a slow chain.

The workload run of the testbench (see "Verification") measures the figure on the workload case: eight chunks of 128 timesteps, of streams 10 to 17, sent in that order to slots 0, 1, 0, 1 and so on, in the sender's order of the interface, behind the traffic of seven upstream instances:

=======  ==============  ==================  ====================================================
level    upstream frame  cycles a timestep   run
=======  ==============  ==================  ====================================================
crfd     108 cycles      24.80               run 12, ``runs/008-release.rst``
crfd16   60 cycles       12.81               run 14, ``runs/010-crfd16-bench.rst``
=======  ==============  ==================  ====================================================

Size and lane count
-------------------

``LANES`` is the sizing parameter of ``crfd``. The first synthesis of the complete RTL (slow corner, scan flops not yet swapped) counted the design at both lane counts:

=======  ======  =========  ==================
lanes    cells   registers  cell area (um2)
=======  ======  =========  ==================
16       90,430  20,430     24,288
8        68,963  19,213     22,067
=======  ======  =========  ==================

The requirements' size is about 50,000 cells, and 8 lanes lie nearer to it, so release 1.0 (``crfd``) has 8 lanes. Its throughput limit follows the lane count and is 27 cycles a timestep. The specification's own throughput of at most 15 cycles a timestep (about 67 M timesteps a second at 1.0 GHz) needs 16 lanes, which level ``crfd16`` provides. Registers dominate both counts: the timestep buffers (5,200), the posterior unit, the bank registers (2,100) and the column store (4,100 at 8 lanes, with two sets). The counts of the current RTL are given under "Size and outline".

RTL freeze
----------

The RTL of both grades is frozen at commit 855b211: ``crfd`` with ``LANES`` = 8, and ``crfd16`` with ``rtl/crfd16.sv`` around it, which sets ``LANES`` to 16. The outlines are frozen with it. ``crfd`` has a die of 324.00 by 164.16 um (53,188 um2) and a core of 319.68 by 159.84 um (51,098 um2), and ``crfd16`` a die of 340.848 by 172.53 um (58,807 um2) and a core of 336.528 by 168.21 um (56,607 um2), derived under "Size and outline" from the synthesized area, both 2.16 um inside the die on every side. The assertions of the RTL wait for the first reset before they are checked (``reset_seen``), and stand outside synthesis (``ifndef SYNTHESIS``).

A later change of the RTL needs a reason from a report, a review or a failing test, and must leave ``crfd`` logically equal to the RTL of commit 855b211. CI checks this with the equivalence check between the placed netlist of ``crfd`` and that RTL. If the netlist or layout of ``crfd`` changes all the same, ``crfd`` is signed off again before the next release.

Floorplan
---------

The outline is a rectangle of about 2:1, long side east-west, with the standard cells and the banks at 46% of the core at the floorplan. The figure counts every cell of the floorplan (the synthesized cells with scan flops at their scan size, and the tap and tie cells that the flow adds) and the banks, over the core; it is 46.5% for ``crfd`` and 45.97% for ``crfd16``. The project's floorplan check holds the floorplan to 45 to 47% and the placed core, with the buffers that placement adds, to at most 50%.

::

  north  rst_n, scan ..............................................................
         [0]>[2]>[4]>[6]>   posterior   lanes   column store   <[1]<[3]<[5]<[7]
  west   chain_in   ---------------- lanes 0..LANES-1 ----------------   chain_out  east
  south  clk  ingress, timestep buffers, score pins under their lanes ....................

The banks stand upright along the north edge, the even banks from the west edge of the core and the odd banks up to its east edge, so that the gap between the two groups (137 um between banks 6 and 1 in ``crfd``, 153 um in ``crfd16``) is as wide as the outline allows. Every bank turns its pin edge towards that gap (``>`` and ``<`` above), with a pin channel of its own at least 6 um wide, because everything that the banks read and write lies between the groups or below them. A pin edge turned away from the gap sends the bank's own data across the bank on M6, the only horizontal layer that the banks leave free, and the global router then overflowed over the innermost banks (1,763 gcell edges at the stock capacity, in the layout of commit 479502e). The data of an outer bank still crosses the banks between it and the gap: in the layout of ``crfd`` about 620 nets cross bank 1 on M6, against 841 tracks there that the global router can use. In ``crfd`` every lane writes each bank in turn (group *g* is bank *g*), and in ``crfd16`` each lane writes the four banks of the west or the east bank group in turn (see "Floorplan at 16 lanes"), so the bank order within a group is free at both grades. The score pins are spread along the south edge under the lanes that read them. The chain pins sit at the lanes' height, each at the same offset and layer on the west and east edges, so that abutted copies join without routing. Signals route on M7 and below.

Clocking
--------

There is one clock, ``clk``, at 1.0 GHz in functional mode and 100 MHz in scan shift. All flops are scan flops, in eight chains stitched by placement. The kit's scan flop has no asynchronous reset, so the reset is synchronous everywhere. Clock gates are instantiated through ``crfd_clock_gate``, whose test enable is ``scan_en``, for every bank and for the column store, timestep buffers and idle pipeline stages.

The slow-corner budget of a loop stage is 1000 ps, less 30 ps of setup uncertainty, up to 80 ps of skew, about 110 ps of scan flop overhead and 5% derate: about 720 ps of logic and wire. A pairwise log-sum-exp is estimated at 550 ps there. R1 carries the operand select across the whole lane row. The table below holds for both grades.

=====================  ================================================================
item                   value
=====================  ================================================================
clock                  ``clk``, 1.0 ns in mode ``func``, 10 ns in mode ``shift``
uncertainty            setup 30 ps, hold 10 ps, in both modes
corners                SS 0.63 V 100 C for setup, FF for hold, TT for power, 5% derate
bank derate            10%, since the bank has a typical view only
score link budget      ``score_*`` input and output 450 ps, mode ``func``
chain budget           ``chain_*`` input and output 350 ps, mode ``func``
reset and scan ports   ``rst_n``, ``scan_*`` input and output 300 ps, driven by ``BUFx2_ASAP7_75t_L``, 4 fF
shift mode ports       the score and chain budgets of mode ``func`` hold in mode ``shift`` too
insertion delay        280 to 350 ps at every score and chain port register, at SS
skew                   80 ps over all registers, 70 ps between the west and east chain
                       registers, every port register within 50 ps of the mean arrival
=====================  ================================================================

The insertion delay window is judged at SS, the corner of setup sign-off. The requirements give it without a corner, and the tree of about 325 ps at SS gives about 245 ps at TT and 200 ps at FF, so one window cannot hold at every corner. The port budgets are counted from the mean clock arrival at the port registers at each corner, so the port timing does not rest on the window at TT and FF, where the clock report gives the insertion delay without judging it.

Speed grade crfd16
------------------

Level ``crfd16`` is the top module ``crfd16`` (``rtl/crfd16.sv``), which instantiates ``crfd`` with ``LANES`` = 16. It has the ports, pin edges, clock, modes, port budgets, insertion delay window, skew limits, threshold voltages, routing layers and IR drop limit of ``crfd``, and an outline of its own.

Each view of the grade carries the name ``crfd16``: the module, the LEF macro, the Liberty cell, the GDS top cell and the netlist. The synthesized netlist is flat. It defines module ``crfd16`` alone and no module that the netlist of ``crfd`` defines, and a chip can read the views of both grades at once. The chip places eight instances of one grade in a row, and a chain pin of ``crfd16`` need only match the same pin of another ``crfd16``.

Windows and loop at 16 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``W`` = 4 a window reads one group of 16 states a cycle, and a slot starts a window at most every ``2W`` = 8 cycles. The cycles of one window, counted from the R1 cycle of group 0, are:

==============================================  ==============  ==============
event                                           crfd            crfd16
==============================================  ==============  ==============
window decided (grid cycle ``W-1``)             -1              -1
group *g* read (R1)                             *g* = 0 to 7    *g* = 0 to 3
offset latched                                  0               0
group *g* written (end of R5)                   4 to 11         4 to 7
first write against last read                   4 before 7      4 after 3
group 0 of the slot's next column read          16              8
spare cycles before that read                   4               0
==============================================  ==============  ==============

In P1 and P3 group 0 of the next column reads states 0 to 3, 16 to 19, 32 to 35 and 48 to 51, which lie in all four groups, and in P2 it reads every state. It needs the last group of the previous column, which is written at the end of cycle 7 and read in cycle 8. The loop R1 to R5 fits with no spare cycle. A long path in R1 to R5 must be fixed by moving work between stages or by placement, because a sixth stage would write the last group at the end of cycle 8, after the read that needs it.

The first write of a window (end of cycle 4) comes after its last read (cycle 3), and one register set per slot serves as both columns (``SETS`` = 1 in ``crfd_column_store`` and ``crfd_sequencer``). A window reads the whole previous column in cycles 0 to 3 and overwrites group *g* at the end of cycle ``4+g``. The offset, state 0 of the previous column, is latched in cycle 0, before the write of group 0 overwrites state 0, and is used in R5 in cycles 4 to 7. The traceback's argmax reads the slot's single set.

=================================  ===================  ===================
column store                       crfd                 crfd16
=================================  ===================  ===================
register sets per slot             2                    1
column registers, both slots       4,096                2,048
offset registers, both slots       32                   32
clock gates (slot, set, group)     32                   8
set that a window reads            alternates           the only set
=================================  ===================  ===================

Banks at 16 lanes
~~~~~~~~~~~~~~~~~

Group *g* of 16 states uses banks ``2g`` and ``2g+1``. Lanes 0 to 7 write the even bank and lanes 8 to 15 the odd bank, lane *l* in ``[16*(l mod 8) +: 16]``. Bank *b* then holds states ``8b`` to ``8b+7`` as in ``crfd``, and the memory map is the same at both grades. A P2 read of group *g* takes both banks in one cycle and gives the group's 16 forward values. The pointer word of bank ``2g`` covers group *g* alone. P3 writes it from the group's 16 pointers in the group's R5 cycle, and unlike in ``crfd`` no pointers of an even group are held.

The bank cycles of a window, counted from the R1 cycle of group 0, are:

=====  ===========  =======  ===  ========  ===========
group  banks        P2 read  R1   P1 write  P3 write
=====  ===========  =======  ===  ========  ===========
0      0 and 1      -1       0    4         4, bank 0
1      2 and 3      0        1    5         5, bank 2
2      4 and 5      1        2    6         6, bank 4
3      6 and 7      2        3    7         7, bank 6
=====  ===========  =======  ===  ========  ===========

P3 writes only at odd *t* and at *t* = T-1, and P2 reads nothing at *t* = 0. A write of group *g* by a window that starts in cycle *S* falls in cycle ``S+4+g``, and a P2 read of group *g* by a window that starts in cycle *S'* falls in cycle ``S'+g-1``. The two meet only for ``S' = S+5``, which the grid of 4 cycles excludes, so no pass write meets a P2 read on one bank. Two writes, or two reads, of one bank could fall in one cycle only within a single window, which requests each bank once. A bank sees at most one pass access for each window, that is at most two in 8 cycles, against one in ``crfd``.

Posterior reduction at 16 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Group *g* holds predecessors ``16*g`` to ``16*g+15``, the terms of ``G[g]``. The posterior unit reduces each class over the 16 lanes in four ``lse2`` levels, in pairs in index order, which is the tree of "Posteriors and quality" itself, and it joins no group trees. It accumulates the four ``G[j]`` in order as in ``crfd``. The qualities of a window come 11 cycles after the edge terms of its last group at both grades.

=========================================  ============  ============
posterior unit                             crfd          crfd16
=========================================  ============  ============
edge terms a cycle                         8 x 5         16 x 5
tree levels                                3             4
join of groups ``2j`` and ``2j+1``         1 level       none
``lse2`` in trees and joins, five classes  40            75
=========================================  ============  ============

Traceback and emission at 16 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The traceback and emission units have no lane parameter and work as in ``crfd``. The argmax reads the slot's last column eight states a cycle from the cycle after group 0 is written, which keeps it behind the column writes at both grades. The walk reads the four pointer words at ``{slot, t}`` and takes two timesteps a cycle, one unit serves both slots, and the emission reads banks 1 and 3.

The argmax of a last column takes 8 cycles at both grades, and one argmax serves both slots. In ``crfd`` two last columns are written at least one grid place of 8 cycles apart, so an argmax has always ended when the next one is due, and none waits. In ``crfd16`` a slot's last column can be written 4 cycles into the other slot's argmax, and the waiting slot's argmax then follows as soon as that one ends.

Both units take the bank cycles that the passes leave free. A read of the walk needs banks 0, 2, 4 and 6 in one cycle, and a window holds one of them in each of four cycles (cycles 4 to 7 for a P1 or P3 write, -1 to 2 for a P2 read). While the other slot's windows run, a walk in ``crfd16`` gets the cycles that they leave: three in 8 while the other slot is in P2 (group 0's banks are also held in each deciding cycle then), four in P1, four at odd *t* and all eight at even *t* in P3. It then advances 0.75 to 2 steps a cycle. In ``crfd`` a window holds them in four of its 16 cycles.

Score link at 16 lanes
~~~~~~~~~~~~~~~~~~~~~~

Each slot buffers one timestep. The buffer is released in the R1 cycle of the window's last group (cycle ``W-1`` = 3), and the slot's next window is decided in cycle ``2W-1`` = 7, so the four beats of its next timestep must reach the buffer in cycles 3 to 7. The other slot's window, one grid place later, takes its beats in cycles 7 to 11. The link has no idle cycle during the passes, and a beat that comes late delays its slot's window by at least one grid place of 4 cycles. The sender's order of the interface, with the four beats of a timestep back to back and the slots alternating by timestep, meets this rate.

An abort (config_in_pass or misplaced_last) frees the buffer only when it holds a timestep of the aborted chunk that no window reads. A window decided before the abort takes effect frees the buffer itself in the R1 cycle of its last group, and the next chunk's beats wait for it.

The link alone bounds both grades at 12.0 cycles a timestep. A chunk of length *T* crosses the link three times as ``4*T`` beats, which makes 12 beats a timestep, and the link takes at most one beat a cycle. In ``crfd16`` the passes ask for exactly that rate, ``3 * 2W`` = 24 cycles a timestep in each of two slots. Each cycle in which the link stands still, during a walk, a drain or a configuration beat, adds to the time of a chunk pair (see "Throughput").

Size and outline
~~~~~~~~~~~~~~~~

Synthesis of the current RTL (slow-corner LVT libraries, registers kept by name, scan flops not yet swapped, banks included) gives the counts below. Those of "Size and lane count" come from an older RTL and stand as the record of the lane-count decision.

=======  ======  =========  ===============
level    cells   registers  cell area (um2)
=======  ======  =========  ===============
crfd     68,362  18,907     21,945.5
crfd16   88,442  20,122     24,098.0
=======  ======  =========  ===============

The registers, counted by unit from their names in the two netlists:

=========================================  ======  ======
unit                                       crfd    crfd16
=========================================  ======  ======
ingress (input queue, timestep buffers)    6,754   6,754
column store                               4,128   2,080
lanes                                      1,544   3,088
posterior unit                             2,540   4,295
bank wrappers                              2,136   2,136
sequencer                                  629     593
traceback and emission                     513     513
result chain                               662     662
internal reset                             1       1
total                                      18,907  20,122
=========================================  ======  ======

The outline of ``crfd16`` is derived from the synthesized area, as that of ``crfd`` was, and not from the cell count. The scan flop ``SDFHx1`` (0.3645 um2) is 0.0729 um2 larger than ``DFFHQNx1`` (0.2916 um2), the flop that synthesis maps. At the floorplan of ``crfd`` the standard cells came to 12,530 um2, against 12,088 um2 from synthesis at scan size. The difference of 442 um2 (tap, tie and other cells that the flow adds) is 0.87% of the core of ``crfd``, and the same share of the core is taken here.

==================================================  ==============
step                                                area (um2)
==================================================  ==============
cell area from synthesis, banks included            24,098.0
banks, 8 x 16.72 x 84 um                            11,235.8
standard cells from synthesis                       12,862.2
scan flops, 20,122 registers x 0.0729 um2           1,466.9
standard cells at scan size                         14,329.1
standard cells at scan size and banks               25,564.9
core at 46%: 25,564.9 / (0.46 - 0.0087)             about 56,650
==================================================  ==============

At 2:1 that core is about 336 by 168 um. Snapped to the placement grid (0.432 um in x, rows of 0.27 um), the core is 336.528 by 168.21 um, 2.16 um inside the die on every side. The standard cells at scan size, the cells that the flow adds and the banks fill 46.0% of it.

=============  ==================================  ==================================
outline        crfd, frozen                        crfd16, frozen
=============  ==================================  ==================================
core           319.68 x 159.84 um (51,098 um2)     336.528 x 168.21 um (56,607 um2)
die            324.00 x 164.16 um (53,188 um2)     340.848 x 172.53 um (58,807 um2)
die aspect     1.97                                1.98
=============  ==================================  ==================================

This outline was first the trial outline of the placed trial (run 15). No RTL change was needed for the grade, so the RTL and this outline were frozen together (see "RTL freeze").

Floorplan at 16 lanes
~~~~~~~~~~~~~~~~~~~~~

The floorplan scripts are the same for both levels and find the outline, the banks and the pins by query. The floorplan of "Floorplan" then reads as follows at 16 lanes:

- The bank groups stand at the core's west and east edges with their pin edges towards the gap. Lanes 0 to 7 write the even banks of the west group, and lanes 8 to 15 the odd banks of the east group.
- Score field *l* lies on the south edge in the *l*-th sixteenth, in index order. Its entry registers and its timestep buffers stand in the ingress band along the south edge, above the pins.
- The lanes stand round the column store, above the ingress, where placement puts them, and not in index order. The shuffle joins each lane to four blocks of the column: lane *l* reads the states whose place in their group is ``l >> 2``, ``4 + (l >> 2)``, ``8 + (l >> 2)`` and ``12 + (l >> 2)``, so no order of the lanes makes it local. Lanes held in index order from west to east took a quarter more wire and left 123 gcell edges over capacity at global routing, against 16 without the order, at the same timing (run record "Closure of crfd16", class d). From the timestep buffers the score fields reach the lanes in R1 with more than 140 ps to spare.
- The column store stands in the middle of the gap, above the ingress, with 4 placement sites of room on either side of each of its registers, because the shuffle's nets leave it on every side. The posterior unit and the traceback stand beside the banks that they read.
- The chain pins lie at the lanes' height, at identical offsets on the west and east edges, between 10 um above the core's south edge and 10 um below the banks. The chain port registers stand in a strip 4.32 um wide at the core's edge beside their pins: ``west_data``, ``west_valid`` and ``chain_in_credit`` at the west edge, ``chain_out_data``, ``chain_out_valid`` and ``east_credit`` at the east edge. The chain unit stands where placement puts it.
- ``clk`` is at the southwest corner, and ``rst_n`` and the scan pins are in the middle of the north edge.

R1 carries the operand select to 16 lanes. The shuffle fans out to 80 lane operands (16 lanes x 5), and the 640-bit score bus reaches all 16 lanes.

Clock at 16 lanes
~~~~~~~~~~~~~~~~~

The clock requirements of "Clocking" hold unchanged. The tree must keep each score and chain port register between 280 and 350 ps at SS on a core 16.85 um wider and 8.37 um taller than that of ``crfd``, and it clocks 6% more registers. The tree builder starts the tree at the centroid of the registers, near the centre of the die, so the clock runs about 250 um from the southwest corner before it branches, and most registers sit behind a clock gate and its own subtree. The tree of ``crfd`` (stock buffer list, no sink clustering) put the port registers of ``crfd16`` at 348 to 358 ps. The tree of ``crfd16`` therefore clusters its leaves (at most 30 sinks within 50 um), builds from the strong LVT buffers (BUFx4 to BUFx24) and drives the trunk from a BUFx24 root. It has 11 levels and about 1,000 buffers. From LVT buffers alone it put the port registers at 343 to 363 ps at SS, so its root and trunk, the 16 buffers from the clock pin down to the leaves of its first build, are swapped to SLVT after the build (``flow/clock_trunk.tcl``, as in revision C). The port registers then stand at 315.6 to 336.4 ps at SS.

The repair of ``crfd16`` aims 5 ps past zero for hold after the tree and 4 ps in the ECO stage, against 15 and 12 ps in ``crfd``. A scan hop whose flop drives nothing but the next flop's scan input meets hold at FF by about 12 ps, so the margins of ``crfd`` put a buffer into most hops of the timestep buffers. On ``crfd16`` the sign-off reads hold within 0.4 ps of the flow.

ECO 1: discarded-beat count
---------------------------

ECO 1 gives each slot a count of the score beats that its ingress discarded, and reports the count in every status beat. Levels ``crfd_eco1`` and ``crfd16_eco1`` are the two grades with ECO 1. Each keeps its grade's top module and view names (``crfd`` and ``crfd16``), so a chip reads either the release's views of a grade or those of its ECO level. Each also keeps its grade's pins, port budgets, result beats, credits and throughput. Levels ``crfd`` and ``crfd16`` of release 1.1 are unchanged and hold bits ``[23:18]`` and ``[47:42]`` of the status beat at 0.

The ECO is the patch set ``eco/*.patch``. ``make eco-source`` applies it in name order to a copy of ``rtl/``, ``model/``, ``tb/``, ``sim/`` and ``tests/cases/`` in ``build/eco1/src/``, and writes the copy's vectors again from the patched model. The released RTL, testbench, model and vectors stay as they are, and the vectors of the released cases come out equal to them.

Counted beats
~~~~~~~~~~~~~

A slot counts the score beats (``score_tuser`` = 0) sent to it that its ingress discards as it decodes them:

- a beat in state idle (error idle_beat);
- a beat in state closed (error missing_config);
- a beat with a misplaced ``score_tlast`` (error misplaced_last), which aborts the open chunk. The beats of the chunk that follow it arrive in state idle and are counted as such.

A configuration beat is never counted, whatever it carries. Nor are the beats of a chunk that an abort (a misplaced last, or a start in state open) loses after they were written to the timestep buffer. One lost chunk discards many beats: a chunk of 128 timesteps sent to an idle slot discards all 1,536, and a misplaced last on beat *k* of a chunk of length *T* (beats counted from 0 over the three passes) discards ``12*T - k`` if the rest of the chunk follows.

Count and report
~~~~~~~~~~~~~~~~

The count of each slot is 11 bits wide and saturates at 2,047. The status beat reports it in 6 bits, as a 4-bit exponent *e* in bits ``[5:2]`` and a 2-bit mantissa *m* in bits ``[1:0]``, rounded down. A count *c* below 4 has *e* = 0 and *m* = *c*. A larger count whose leading one is bit *k* has *e* = *k* - 1, and the two bits below the leading one (``c[k-1:k-2]``) are *m*. A report stands for the value *m* when *e* is 0 and ``(4 + m) << (e - 1)`` otherwise, which is exact up to 7 and above 7 at most 25% below the count. The exponent runs from 0 to 9 and the report from 0 to 39. Report 39 stands for 1,792 and covers every count from 1,792 to the saturated 2,047.

=========  ========  ========  =============  ==========
count      exponent  mantissa  report (hex)   stands for
=========  ========  ========  =============  ==========
0 to 3     0         *c*       0 to 3         *c*
4 to 7     1         *c* - 4   4 to 7         *c*
8          2         0         8 (08)         8
11         2         1         9 (09)         10
12         2         2         10 (0a)        12
1,535      9         1         37 (25)        1,280
1,536      9         2         38 (26)        1,536
2,047      9         3         39 (27)        1,792
=========  ========  ========  =============  ==========

Reporting and reset
~~~~~~~~~~~~~~~~~~~

The report of a slot stands in bits ``[23:18]`` of its status field, which are bits ``[23:18]`` of the status beat for slot 0 and ``[47:42]`` for slot 1. It is reported and cleared under the rule of the error flags. A status beat reports the discards of the beats taken before the configuration beat that asked and not yet reported, and both slots' counts are cleared as they are copied. The ingress decodes one beat a cycle from one queue, and a discard is a score beat while a request is a configuration beat, so a discard and a status request never fall in one cycle.

A reset clears both counts, and the discards not yet reported are lost. A score beat that the reset discards before it is decoded (see "Reset" in ``doc/interface.rst``) is not counted.

At every level a status beat can be lost on its way to the sink: it waits in the instance when that instance is reset, or an instance downstream is reset alone while the beat is in its merge buffer. Its error flags are then lost, and so are its discard reports where the level sends them, because the flags and counts were cleared when the beat was built. An error or a discard is therefore reported at most once.

Layout at ECO 1
~~~~~~~~~~~~~~~

ECO 1 is placed and routed in the released layout of each grade, and every released logic cell keeps its place. The released database is filled, so fill is taken out only where the new cells go, and the ECO's record lists every fill cell taken out. Fill, tap and decap cells are counted apart from the logic in the ECO's cell figures, and the sign-off's ``[frozen]`` check counts them apart too, so fill taken out is no change there. The dead cells of the patch and the new flops in the clock tree are listed under ``except`` in that table.

The new flops are spread over ungated clock leaves that clock no score or chain port register, because a new flop on a port register's leaf can move that register's insertion delay out of the window of 280 to 350 ps at SS. The load of each leaf driver is checked, and a leaf buffer that must be resized is listed under ``except`` as well.

The new logic is repaired on placement parasitics, routed, repaired again on extracted parasitics and routed again, and fill is added last. A scan hop of a new flop needs a hold buffer at FF and a long status net a repeater, and a repair after the last route would leave their nets unrouted.

Verification at ECO 1
~~~~~~~~~~~~~~~~~~~~~

The model's encoder is ``discard_report`` in ``model/crfd_model.py``, and the patched vector generator writes its table to ``discard_report.hex`` in the cases folder: 2,048 lines of two hex digits, line *c* (counted from 0) holding the report of count *c*. The file is plain ``$readmemh`` data with no title line. The testbench of the ECO levels counts each slot's discards itself, encodes its count with that table and checks bits ``[23:18]`` of each slot's status in every status beat. Its run ``discards`` takes a slot's count through every exponent to saturation. The model's tests check the boundaries of every exponent, the exact reports up to 7, the 25% bound for every count and the saturation.

Revision B of crfd16
--------------------

Level ``crfd16b`` is the next base-layer revision of the 16-lane grade. It has the function of ``crfd16_eco1``, laid out anew on the die, pins, pin order, layers and supply pins of release 1.1's ``crfd16``, with spare cell groups in the floorplan so that a later small change can be made in metal alone. The 8-lane grade stays at release 1.2.

Sources and views
~~~~~~~~~~~~~~~~~

``crfd16b`` is built from the patched copy that ``make eco-source`` writes (see "ECO 1: discarded-beat count"): the RTL, model, testbench and vectors of ``crfd16_eco1``, with its own design description (``designs/crfd16b.json``) and top module ``crfd16``. Its ports, throughput and status field are those of ``crfd16_eco1``. ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` stay as they are, so every level of release 1.2 rebuilds as before. The flow runs the settings and hooks of ``crfd16`` with ``flow/crfd16b.mk`` on top. The sign-off's ``[frozen]`` table holds the ports, pins, pin order and outline to the final layout of ``crfd16``, and the abstract is compared with the released one in size and pins.

Every view is named ``crfd16``, as at the other levels of the grade, so three layouts share one name and one footprint. Each view of ``crfd16b`` therefore also carries its revision, and ``make check-views-revision`` compares the stamps across the level's views (see ``doc/integration.rst``).

Spare groups
~~~~~~~~~~~~

A group is one fixed mix of LVT cells, enough to build any two-input function, a 2:1 multiplexer, a register with enable, a counter bit or a compare bit, and a buffer for a long new net. The flow keeps the xp masters out of the logic, and a tap of 30 um into a loop stage cannot afford their delay, so only x1 masters are used.

===================  =====  =====================================================
cell                 count  typical use
===================  =====  =====================================================
``TIELOx1``          1      ties every input of the group
``SDFHx1``           1      a register; with the AO22 and an inverter, one with enable
``AO22x1``           1      a multiplexer with one inverter, an and-or
``XOR2x1``           1      a counter or compare bit
``NAND2x1``          2      any two-input function with the inverters
``NOR2x1``           2      any two-input function with the inverters
``INVx1``            2      polarity, select inversion
``BUFx2``            1      a long new net
===================  =====  =====================================================

The 11 cells stand in two abutted rows 2.268 um wide, the tie cell, the flop, the AO22 and the buffer in the lower row, and take 1.225 um2. Groups stand where changes land, not only on a grid:

==========================  ======  =====================================================================
place                       groups  rule
==========================  ======  =====================================================================
lanes                       19      one at the densest point of each lane's registers in the first
                                    placement, the registers' place with the most of them within 30 um;
                                    a second one at the densest point of the rest where the first reaches
                                    fewer than 75% (lanes 6, 7 and 12)
column store                1       at the densest point of its registers
slots between banks         12      two in each of the six slots, at a quarter and three quarters of the
                                    bank height
slots beside the gap        2       one at mid-height in the slot at the pin edge of banks 6 and 1
grid                        66      staggered, 13 columns of 25.89 um and 7 rows of 24.03 um fitted to the
                                    core, every other row offset by half a column; a point in a bank or
                                    within 4 um of one moves out past the bank's nearest edge if that is
                                    at most 13 um away, and no point stands in a slot or within 13 um of a
                                    group placed above
total                       100     1,100 cells (1.09% of the cells) and 122.5 um2 (0.79% of the cell
                                    area), run 117
==========================  ======  =====================================================================

The project's floorplan check holds the placed and the final layout to this plan: the group count and mix, every logic cell within 30 um (Manhattan) of a spare of each master, and in each lane at least 50% of the lane's registers within 30 um of one of the lane's own groups. The flow aims higher, with a second group wherever the first reaches fewer than 75% in the first placement, but the main placement and repair then spread a lane's registers round groups that stay where they were made. The final layout of run 117 reaches 67.3% in its lowest lane (lane 1). The bar of 50% holds the lane groups to their purpose, a fix in a lane's adders with a spare of that lane for most of its registers, and leaves room for that spread. A register outside its lane's reach still has the grid's spares within 30 um.

The instances are named ``<group>_<cell>_<index>``, with the cell as ``tielo``, ``sdfh``, ``ao22``, ``xor2``, ``nand2``, ``nor2``, ``inv`` or ``buf`` and the index from 0. The groups are ``spare_lane<N>_<part>`` (part 0, and 1 for a second group), ``spare_store``, ``spare_slot<A>_<B>_<part>`` between banks *A* and *B* (part 0 the lower), ``spare_slot<N>_centre`` beside bank *N*, and ``spare_<row>_<column>`` on the grid, counted from the southwest. An ECO script finds a group by unit or by place. The flow writes the spare map, every spare with its master, group, place, orientation, status and dont_touch, beside the final layout (``6_final_spares.csv``), and it goes with the views.

Insertion and ties
~~~~~~~~~~~~~~~~~~

The chains are stitched after the first placement, before the main global placement, and the groups are created just before the stitch (``flow/spares_stitch.tcl``). The first placement takes the pins, which the floorplan placed, and the main placement's options, so that the lanes stand there about where the main placement puts them. Each group is created FIRM on the free sites of two abutted rows nearest its planned place, clear of taps, banks and the chain register strips. The chains then take the spare flops in the equal cut, the tree clocks them, and the main placement goes round them. They are locked after detailed placement, and fill goes round them.

Every spare input, and the flop's D, is on the group's tie net, which the group's ``TIELOx1`` drives alone, and every spare output is left open. The spare flop's SE is on ``scan_en``, its SI and QN are in a chain, and its clock pin is an ungated sink of the tree. The spare flops form a scan group of their own and are linked among themselves, because a link from a spare between two banks to the next ungated flop crosses a bank on M6, the one layer that runs over it. The spare gates, the tie cells and the tie nets are dont_touch, so repair neither sizes nor reuses them. The spare flops are not, since the tree builder stops at a dont_touch flop.

Spare capacity
~~~~~~~~~~~~~~

``scripts/spare_units.py`` counts the groups by unit on the final layout of run 117. A lane, store or slot group counts for its unit, and a grid group for the unit of most of the labelled cells within 15 um of it. Each group has one flop and nine gates beside its tie cell.

==============  ======  ==========================================================================
unit            groups  largest change its spares cover
==============  ======  ==========================================================================
lanes           31      in every lane, one gate in each of its four ``crfd_lse2`` instances
                        (``u_left``, ``u_right``, ``u_move``, ``u_total``: 64 gates in all) from
                        the lane's own groups, or a register with enable in each lane
column store    2       a register with enable, or two gates, at the store's densest point; the
                        lanes' groups round the store add to it
ingress         10      a 10-bit counter (10 flops, 10 XOR2, and the carry from the NAND2 and
                        inverters), one bit short of a slot's discard count of ECO 1
posterior       21      21 flops and 189 gates, such as a 21-bit register with enable
bank registers  20      a register with enable and a 2:1 multiplexer at the pins of each bank,
                        from the groups of its slot
chain           12      an 11-bit register or counter since ECO 2, which took eight cells of
                        ``spare_2_11`` (12 bits at ``crfd16b``)
traceback       3       a 3-bit register (one group each round the traceback, the emission unit
                        and the sequencer)
==============  ======  ==========================================================================

After ECO 2 the spare map of ``crfd16b_eco2`` marks the eight cells that it took, and ``scripts/spare_units.py`` counts only the free cells of each unit: 99 flops and 893 gates in all, the chain's groups with 11 flops and 101 gates. One grid group stands where no labelled cell lies within 15 um (``spare_0_11``, below the east end of the ingress band).

A change in the recurrence loop must fit the slack of the stage it lands in. The worst setup slack of each loop stage at SS, on the final layout of run 117 with its own extraction (``make paths STAGE=6_final PATHS_SPEF=6_final.spef``), is:

=====  ================================  ===============
stage  work                              setup slack, ps
=====  ================================  ===============
R1     shuffle and score add             141.5
R1     shuffle select fan-out            54.3
R1     score from the timestep buffers   142.6
R2     ``L`` and ``R``                   33.4
R3     ``M``                             30.7
R4     ``U`` and the pointer select      38.2
R5     offset, saturate and write back   116.1
=====  ================================  ===============

A tap of 30 um from an ``INVx1`` costs about 23 ps, so a one-gate fix in R2, R3 or R4 must use a spare within that reach of the gate that it changes, and the lane's own groups are the nearest. A fix that needs more than a stage's slack moves work into R1 or R5, which have room.

Layout of revision B
~~~~~~~~~~~~~~~~~~~~

The revision is closed with the scripts of ``crfd16`` to the same limits and own targets. Two settings differ. The spare groups go in as above, and the spare flops are linked among themselves. The tree is that of ``crfd16``, LVT buffers with an SLVT root and trunk (21 buffers). On this placement the whole tree put the port registers at 279 to 294 ps at SS in SLVT and at 343 to 360 ps in LVT, and with the SLVT trunk they stand at 307.2 to 330.2 ps. ``runs/018-crfd16b.rst`` records the runs.

ECO 2 on revision B: reset flag and metal revision
--------------------------------------------------

ECO 2 reports in every status beat whether the instance was reset since the previous status beat, and which metal revision of the layout it is. The chip's firmware needs both: a reset of one instance alone loses its chunks in flight and a waiting status beat without a trace, and three layouts named ``crfd16`` share one footprint. Level ``crfd16b_eco2`` is ECO 2 on the released layout of ``crfd16b``, made in metal alone with the layout's spare cells. Its top module and view names are ``crfd16``, and its pins, port budgets, result beats, credits, throughput and discard reports are those of ``crfd16b``. Every earlier level holds bits ``[53:48]`` of the status beat at 0 and stays as released.

Status fields
~~~~~~~~~~~~~

===========  ========  =========================================================================
bits         field     meaning
===========  ========  =========================================================================
``[53:50]``  revision  the revision of the layout: 3 at ``crfd16d``, 2 at ``crfd16c``, 1 at
                       ``crfd16b_eco2``, 0 at every earlier level
``[49]``     zero      0
``[48]``     reset     a reset of the instance took effect after the previous status beat was
                       built
===========  ========  =========================================================================

The reset flag is a register of the ingress, set in every cycle of the internal reset and cleared under the rule of the error flags: the cycle in which a status request is decoded copies the flag into bit 48 of the status beat and clears it, and a reset in the same cycle wins. The first status beat whose request is taken after a reset therefore reports 1, also for a request taken in the first cycle in which the block takes beats again, and the next one reports 0 unless another reset came between. The flag powers up unknown, and the reset that the chip applies at power-up sets it. A status beat that waits in the instance when it is reset is lost as before, and the flag of the next status beat tells the sink that a reset came. A status beat lost in the merge buffer of a downstream instance that is reset alone is reported by that instance's own next status beat, as a reset of that instance. Result beats do not change.

The revision is the parameter ``REVISION`` of the top module, 0 by default. ``designs/crfd16b_eco2.json`` sets it to 1 through the define ``CRFD_REVISION``, which synthesis, the testbench and the sign-off read from the design description, so that a later base revision built from this RTL reports its own metal revision and not this layout's.

Sources
~~~~~~~

The ECO's patch set is ``eco/eco2/*.patch`` (RTL, model and testbench), in a folder of its own. ``make eco-source`` at ``crfd16b_eco2`` copies ECO 1's patched copy ``build/eco1/src`` to ``build/eco2/src``, applies the set in name order and writes the copy's vectors again. ECO 1's patch set, its copy and the levels built from it (``crfd_eco1``, ``crfd16_eco1``, ``crfd16b``) do not change, so the ECO starts from, and is compared with, the released base layers.

The RTL patch is written as the change that the next base revision would carry. Synthesis keeps every register of the RTL, so ``crfd16b`` already holds the status beat's constant bits as registers, ``u_ingress.status_beat[53:48]``, each held at 0 by a NOR gate that clears it when ``status_request`` loads the beat. The patched RTL changes the next state of ``status_beat[48]`` (the flag, at a request) and ``status_beat[50]`` (1, at a request) and adds one register, ``reset_flag``. Every other register keeps its next state, and ``chain_out_data`` copies the status beat as before. The patched RTL's synthesis has 88,823 cells and 20,145 registers by the sign-off's count, two cells and one register more than that of ``crfd16b``.

Gate list
~~~~~~~~~

The layout change is ``eco/eco2/spares.txt``: each spare that the ECO takes, by name, with the new net of each of its pins, and each existing pin that it moves to another net. It uses eight of the eleven cells of group ``spare_2_11``, the group nearest the two registers (about 9 um from ``status_beat[48]``), and the group's flop as the flag register.

======================  =====================================================  ==========================
cell                    function                                               output net
======================  =====================================================  ==========================
``spare_2_11_nand2_1``  ``status_request`` inverted, both inputs on it         ``eco2_request_n``
``spare_2_11_nor2_0``   flag held: not ``status_request`` and the flag         ``eco2_flag_hold``
``spare_2_11_nor2_1``   not (reset or flag held)                               ``eco2_flag_next_n``
``spare_2_11_inv_0``    next state of the flag                                 ``eco2_flag_next``
``spare_2_11_sdfh_0``   the flag register, its D cut over from the tie net     ``scan_chain_5_1388`` (QN)
``spare_2_11_ao22_0``   at a request the flag's QN, else bit 48's own QN       ``eco2_beat48_n``
``spare_2_11_inv_1``    next state of ``status_beat[48]``                      ``eco2_beat48``
``spare_2_11_nand2_0``  next state of ``status_beat[50]``: a request, or held  ``eco2_beat50``
======================  =====================================================  ==========================

The D pins of ``status_beat[48]`` and ``status_beat[50]`` are cut over to ``eco2_beat48`` and ``eco2_beat50``. The two NOR gates that held them at 0 stay in place with their outputs open. The list reads ``status_request`` from the net that drives the six NOR gates (``net3085``) and the internal reset from a buffer of the reset tree that stands 24 um from the group (``net17382``). The flag flop keeps its place in chain 5, its scan enable and its ungated clock pin, so the chains, the clock tree and the scan shift simulation do not change.

Metal-only layout
~~~~~~~~~~~~~~~~~

``flow/eco2_spares.tcl`` applies the list to the routed and filled database of ``crfd16b``. It takes each used spare's inputs off the group's tie net, connects its pins, cuts the listed pins over, and lifts dont_touch from the cells that it uses. The tie net keeps the group's unused inputs and its dont_touch. It refuses a list whose spare input is not on its tie net, whose spare output drives a net already, or whose spare gate leaves a pin out. It then routes the changed nets alone, globally and in detail, on the filled database. No step inserts, sizes or moves a cell, and no repair runs. A hold or setup fix would take spare buffers or inverter pairs of nearby groups through the same list. The stock finish stage then writes the final report, netlist, parasitics and GDS.

The sign-off's ``[frozen]`` table holds the final layout to that of ``crfd16b``: ports, pins, pin order, outline, placement, clock tree and base layers (every cell, fill included, in its place). The ECO's goals are 0 cells added, removed, resized and moved, and at most 44 nets rerouted: the 15 nets of the list (seven new, five that gain pins, the two cut nets and the group's tie net) and 29 for neighbours that the router rips up, the most that the sign-off counted beyond the patch's own nets at ECO 1. ``make masks`` compares the level's GDS with that of ``crfd16b`` layer by layer and lists the masks that changed, for the hand-off notes.

The spare map of the level marks each used spare with the ECO that took it, in a ninth column ``eco``. The floorplan check holds each used spare to the connections of the gate list and every other spare to its tie items (``--gates``).

Verification at ECO 2
~~~~~~~~~~~~~~~~~~~~~

The model's ``revision_field`` gives bits ``[53:48]`` from the revision and the flag, and ``reset_flag_next`` the flag's rule. The patched testbench keeps the flag itself, sets it at every reset of the block and clears it when it builds a request's expected beat, and checks bits ``[53:48]`` of every status beat of every run against the level's revision (``CRFD_REVISION``, or 0 without it), bit 49 at 0 and bit 48 against its flag. Its reset runs check the flag on the next status beat after every reset, with a request taken in the first cycle after a reset ends, a status beat lost at reset followed by one that reports the reset, and a second beat after a reset that reports 0. ``make own-default-revision`` runs the patched RTL and testbench without ``CRFD_REVISION`` (run ``+test=status``), in which every status beat must report revision 0.

Equivalence compares the final netlist with the patched RTL's synthesis, which judges the hand-written list, and it pairs the flag flop with ``reset_flag``. CI applies both patch sets to clean copies, runs the patched model's tests and lock, design and bench at ``crfd16b_eco2``, proves its synthesized netlist equal to the patched RTL and runs the early sign-off on it.

Revision C of crfd16: power recovery
------------------------------------

Level ``crfd16c`` is the next base-layer revision of the 16-lane grade. It has the function of ``crfd16b_eco2`` at every port, discard reports and reset flag included, laid out anew on the die, pins, pin order, layers and supply pins of release 1.1's ``crfd16``, with clock gates on the posterior's data registers and on the result chain's merge buffer. The status beat's revision field reads 2 (layout C0). Its top module and view names are ``crfd16``, every view carries the stamp ``crfd16 revision C0``, and the throughput stays 12.81 cycles a timestep: the gates add no cycle to the recurrence loop or to the pass schedule.

Causes
~~~~~~

Revision B1 draws 73.20 mW at TT on the sign-off's workload (run 119). ``make power-units`` splits the per-instance power of that run's layout by unit, with the clock network shared out over the units by the register and bank clock pins below each tree cell (figures in mW, leakage apart):

==============  ======  =========  =====  =============  =======  ======
unit            flops   registers  clock  combinational  leakage  total
==============  ======  =========  =====  =============  =======  ======
ingress         6,778   4.11       1.16   3.40           0.03     8.70
lanes           3,088   5.89       1.93   9.00           0.03     16.85
posterior       4,295   8.35       2.67   7.54           0.03     18.59
chain           662     0.79       0.41   0.16           0.00     1.37
other units     5,421   2.92       1.31   2.10           0.03     6.36
banks           0       0.00       0.05   21.02          1.03     22.10
total           20,244  22.05      7.53   43.22          1.16     73.96
==============  ======  =========  =====  =============  =======  ======

The posterior takes as much as the sixteen lanes, although its results are used only in the backward pass P2, in which the posterior takes terms in 31% of the workload's cycles. Its input registers (``term_delay``, 1,280 flops) and the registers of its group tree (``node``, 2,480 flops) were on the ungated clock and took the lanes' edge terms and the tree's sums in every cycle, so the tree's 75 ``lse2`` units switched in P1 and P3 for nothing. Those two groups alone drew 7.6 mW in their registers. The clock network drew 0.36 mW more than that of ``crfd16_eco1``, whose tree is built alike from LVT buffers with an SLVT root and trunk, and 0.14 mW of that is the tree's share of the 100 spare flops that revision B adds as sinks. Leakage is 1.2 mW, so a Vt swap gains little.

Posterior gates
~~~~~~~~~~~~~~~

Each data register group of the posterior is clocked only in a cycle in which it takes data that will be used. Its gate is therefore enabled by the valid bit of the data that it takes, which is the valid bit of the stage before it, and a group whose register already had an enable keeps it as its gate's enable. Each group is a ``crfd_gated_register``, which splits its flops into equal slices of at most 64, each behind a ``crfd_clock_gate`` with ``scan_en`` as test enable, so that each gate and its subtree stay inside the cells that they clock.

=========================  =====  =====  ==================================  ==========================
group                      flops  gates  takes                               enable
=========================  =====  =====  ==================================  ==========================
``u_term_delay``           1,280  20     the lanes' edge terms               ``term_valid``, as
                                                                             ``term_enable``
``g_level[0].u_node``      1,280  20     the tree's leaves                   ``term_tag.valid``
``g_level[1].u_node``      640    10     sums of the leaves                  ``tree_tag[0].valid``
``g_level[2].u_node``      320    5      sums of level 1                     ``tree_tag[1].valid``
``g_level[3].u_node``      160    3      sums of level 2                     ``tree_tag[2].valid``
``g_level[4].u_node``      80     2      the block sum                       ``tree_tag[3].valid``
``u_accumulated``          80     2      the class values                    ``block_last.valid``
``u_pairs``                112    2      the six pairs and the stay class    ``class_valid``
``u_rests``                96     2      the rest sums and the stay pair     ``pair_valid``
``u_normalizer_register``  96     2      the normalizer and the rest sums    ``rest_valid``
``u_quality``              40     1      the qualities                       ``normalizer_valid``
=========================  =====  =====  ==================================  ==========================

Every valid bit, every tag that feeds a valid or a select (``slot``, ``group``, ``timestep``) and every register with a reset stays on the ungated clock, as do ``quality_slot`` and ``quality_timestep``, which address bank 1. The reset is synchronous, so a gated register would see it only at an edge that its gate passes, and a gated register holds its power-up value until its first enable. Each gate follows its valid bit alone, in reset too, as the bank request gate does: in the first cycle of an internal reset during P2 the valid bits are still 1, the gates pass the edge, and the data taken is never used. The forward values are held at zero outside a valid term (``forward_used`` is 0 unless ``term_tag.valid``), so that the 80 saturating adders in front of the tree stop switching too.

A gate's clock arrives a subtree earlier than its flops', so its enable has less than a cycle, and every enable comes from a register of the posterior. ``term_valid`` is made in the sequencer, which stands far from the posterior, from ``stage_valid[2]`` and ``stage_pass[2]``. The posterior therefore keeps its own copy, ``term_enable``, a register with reset that takes ``r1_valid`` and ``r1_pass == P2`` (``term_valid_next``) one cycle ahead. It equals ``term_valid`` in every cycle after the first reset, which an assertion of the RTL checks in every bench run.

Other units
~~~~~~~~~~~

``make power-units`` also lists every register group of at least 16 flops whose clock edges outnumber the cycles in which it takes used data, with the duty of the signal that qualifies that data and the saving of a gate: the clock-pin power of its flops times the share of edges that the gate removes, less 5 uW a gate of 64 flops. A group is gated where the saving is at least 0.1 mW. The lanes, the ingress timestep buffers, the column store and the bank read registers already have gates that follow their data.

==================================  =====  ==================================  =====  ======  =================================
group                               flops  qualifying signal                   duty   saving  decision
==================================  =====  ==================================  =====  ======  =================================
``u_chain.merge``                   512    ``west_valid`` at write place *e*   0.015  0.54    gated, one gate an entry
``u_emission.output_beat``          128    a result beat taken or assembled    0.020  0.14    left: its enable is the chain's
                                                                                              ``result_taken``, made in the
                                                                                              credit logic, not a register
``u_ingress.status_beat``           64     ``status_request``                  0.000  0.07    left, under 0.1 mW
``u_emission.arrival``              69     the read grant and stage valids     0.078  0.07    left, under 0.1 mW
``u_bank[*].write_data_in``         1,024  a write request                     0.112  0.06    left, under 0.1 mW
``u_chain.west_data``               64     ``chain_in_valid``                  0.117  0.06    left: a port register
``u_chain.chain_out_data``          64     a beat sent                         0.136  0.06    left: a port register
==================================  =====  ==================================  =====  ======  =================================

Every other group listed would save 0.04 mW or less. The spare flops are on the ungated clock and drew 0.26 mW at B1 with their share of the tree, which only a layout without clocked spares would save. The merge buffer's entry *e* takes a beat when ``west_valid`` is 1 and the write place ``merge_write`` is *e*, both registers of the chain, so its gate (``u_chain.g_merge[e].u_entry``) is enabled by exactly that.

Clock gates at revision C
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ==================================================
unit                   gates  enabled by
=====================  =====  ==================================================
banks                  24     each bank's request, macro and read rule
column store           8      a write of its slot, set and group
ingress                10     a transfer into its input queue entry, and a
                              score beat written to its timestep buffer place
lanes                  16     ``lane_enable``, a window in stages R1 to R4
sequencer              9      a P3 window's pointers, held and earlier
posterior              69     the table above
chain                  8      a beat written to the merge buffer entry
total                  144
=====================  =====  ==================================================

Clock tree
~~~~~~~~~~

The tree builder roots the tree at the clock pin at the southwest corner and balances every sink to the latest, so the latency of the whole tree is set by its deepest branch. Built from LVT buffers on revision C's placement, with the settings of ``crfd16``, it put the port registers at 366 to 380 ps at SS at the tree step and at 343.6 to 369.9 ps on the final layout (runs 55 and 57), past the bound of 350 ps. Revision B's record names the spare flops as the cause: they stand where the function has no registers, each a sink of its own. Held off the builder, they took the tree's latency at the tree step from 373 to 353 ps, but joined to the nearest ungated leaf after the build they hung on wires of up to 95 um, since most registers are gated, and global routing left 38 gcell edges over capacity (run 56). Held off without the slot spares alone, the latency rose to 378 ps instead: the builder's depth moves from one set of sinks to the next, and no single group of sinks sets it.

The builder's own tree therefore stands, with the spare flops among its sinks, and its root and trunk take SLVT: the buffers from the clock pin down to the leaves of its first build (``clkbuf_leaf_*``), 32 of the tree's 1,367 buffers (``flow/clock_trunk.tcl``). Every register's clock passes through the trunk, so the whole tree comes earlier. The port registers stand at 305.5 to 346.9 ps at SS inside a window of 41.4 ps, skew over all registers is 52.9 ps, and the west and east chain registers are 17.1 ps apart (run 109). The clock network draws 6.73 mW at TT, against 7.53 mW at B1 (``make power-breakdown``, each on its own layout's SPEF and the sign-off's workload activity), with 1,335 LVT and 32 SLVT buffers against 992 LVT and 21 SLVT buffers. No port register shares a leaf with a posterior gate: the posterior's gates are sinks of the tree like every other gate, its flops hang on the gates' own subtrees, and ``make own-clock`` fails where a port register's leaf net carries one.

Spares
~~~~~~

Revision C keeps revision B's spare plan: groups, mix, reach, lanes and bank slots, spare map and floorplan check. The groups are placed from revision C's own placement, so their number follows its lanes' shares: 95 groups of 11 cells on the final layout of run 109: 18 in the lanes (two lanes with a second group), 1 in the column store, 14 in the bank slots and 62 on the grid. The groups are placed, and the chains stitched, after the main placement: the first placement, from which revision B placed them, put lanes 2, 3 and 4 elsewhere than the main one did, and lane 3 kept 2.6% of its cells within reach of its group (run 61). From the main placement every lane reaches at least 68.9% (lanes 6 and 7). ``scripts/spare_units.py`` counts them by unit on the final layout:

==============  ======  ==========================================================================
unit            groups  largest change its spares cover
==============  ======  ==========================================================================
lanes           28      in every lane, one gate in each of its four ``crfd_lse2`` instances from
                        the lane's own groups, or a register with enable in each lane
column store    1       a register with enable, or two gates, at the store's densest point; the
                        lanes' groups round the store add to it
ingress         11      an 11-bit counter or register
posterior       19      19 flops and 171 gates, such as a 19-bit register with enable
bank registers  18      a register with enable and a 2:1 multiplexer at the pins of each bank,
                        from the groups of its slot
chain           13      a 13-bit register or counter
traceback       4       a 4-bit register
emission        1       a 1-bit register or a few gates
==============  ======  ==========================================================================

Every group of revision C is free: 95 flops and 855 gates.

Targets
~~~~~~~

Revision C's limits are those of ``crfd16b_eco2`` with the power settings locked (workload ``test=workload,upstream_frame=60`` between ``workload_from_ns`` and ``workload_to_ns``, mode ``func``, 2.0 mW a bank), and two goals. Power is at most 66.0 mW at TT: the posterior's 15.8 mW (its cells alone, as ``make power-breakdown`` counts a unit) hold about 0.4 mW of leakage, and its switching outside P2 is at least two thirds of the rest, about 10 mW. At least 8 mW of that is recovered after the gates' own power, and at least 1 mW comes from the tree's buffers, so 75.04 - 8 - 1 = 66.0 mW. Energy a timestep, power times cycles a timestep (pJ at 1.0 GHz), is at most 846 pJ, 66.0 mW at 12.813 cycles, so that power is not bought with throughput. Every other target is B1's.

Verification at revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench at ``crfd16c`` is the released testbench with the patches of both ECOs, unchanged, and reads the revision from ``CRFD_REVISION`` (2 in ``designs/crfd16c.json``). Revision C changes neither the model nor the vectors, so the testbench reads ECO 2's copy of the cases, the folder that its patch names. ``make own-default-revision`` requires revision 0 without the define.

The white-box gate bench of revision C (``make unit-gates-16c``) binds a checker into the posterior and one into the chain. In every cycle from the first reset on, reset included, each new gate must pass an edge exactly when its incoming valid bit (the table's, and for the merge buffer ``west_valid`` at the entry's write place) was 1 at the rising edge, and every edge while ``scan_en`` is 1. It runs the workload, reset, chain-reset and random runs, and fails when a gate is never enabled in a run, or when the gates found differ from the tables. ``make unit-faults-16c`` requires three faults to fail a named run: a normalizer gate enabled by its own stage's valid bit (fault P1 of the design review), ``normalizer_valid`` clocked behind the normalizer's gate (P4), which the RTL's latency assertion catches, and merge buffer gates enabled by ``west_valid`` alone. The four-state reset simulation finds no control output unknown after reset on the RTL and both netlists.

Derivative crfd16d: area recovery
---------------------------------

Level ``crfd16d`` is the function of ``crfd16c`` in a smaller outline, for chips that want the area back: the chip places eight instances in a row, so each um2 of the block counts eight times. It is a macro of its own. Every view (module, LEF macro, Liberty cell, GDS top cell, netlist) is named ``crfd16d`` and carries the stamp ``crfd16d revision D0``, and its netlist defines no module that the netlist of ``crfd16c`` defines, so that one chip library can hold both footprints. Its ports behave exactly as those of ``crfd16c``, but for the status beat's revision field, which reads 3 (layout D0). Ports, pin edges and pin order, layers, clock, modes, port budgets and throughput (12.81 cycles a timestep) are those of ``crfd16c``.

Sources
~~~~~~~

The patch set ``eco/revd/01-top-crfd16d.patch`` adds ``rtl/crfd16d.sv``, the top module ``crfd16d``: the same wrapper as ``crfd16`` round ``crfd`` at 16 lanes, under its own name. ``make eco-source`` at ``crfd16d`` applies it to ``build/revd/src``, a copy of revision C's copy, so that ``rtl/``, ``model/``, ``tb/``, the three earlier patch sets and their copies stay as they are. ``designs/crfd16d.json`` names ``crfd16d`` as top and as the testbench's ``CRFD_TOP``, and sets ``CRFD_REVISION`` to 3. Synthesis is flat, so the netlist holds the one module ``crfd16d``.

Outline
~~~~~~~

The derivative's outline requirement is its own: a die of at most 48,500 um2, 17.5% below the 58,807 um2 of ``crfd16`` and its revisions, about 2:1 with the long side east-west, at about 56% of the core at the floorplan. The base grade and its revisions keep the specification's 46%. The floorplan check takes its bounds by level: 55 to 57% at the floorplan and 55 to 60% placed at ``crfd16d``, 45 to 47% and 45 to 50% elsewhere.

The outline follows from revision C's areas. Its cells and banks take 25,926 um2 at the floorplan (45.80% of 56,607 um2) and its final standard cells, tree, hold buffers and spare groups included, 15,607 um2, which need about 28,400 um2 at the placer's 55%. The banks (16.72 by 84 um) with their pin channels take a strip of about 92 um at each end of the core. A core of 306.72 by 151.20 um (560 rows) in a die of 311.04 by 155.52 um (48,373 um2, 2.00:1) holds them at 55.9% at the floorplan, with a gap of about 123 by 151 um between the bank groups and two bands of about 92 by 67 um below them. The next outlines, about 2% larger each, were to be tried in turn if three recorded attempts at the causes could not bring this one to no more overflow at global routing than revision C (1 gcell edge), no violation after detailed routing and setup at SS of at least 0 after the tree. The first outline met that bar in run 95, the third cause worked on, and is fixed for the level (``runs/024-crfd16d.rst``).

Floorplan
~~~~~~~~~

The floorplan is that of revision C, designed again where the shorter core changed the data flow:

- The banks keep their groups, order and orientation: banks 0, 2, 4 and 6 from the west edge of the core, mirrored so that their pins face east, and banks 1, 3, 5 and 7 up to its east edge, with their top edges on the core's. They take 56% of the core's height, against 50% in ``crfd16``, so the bands below them lose 17 um and the gap between the groups about 30 um.
- Neighbouring banks stand 6.48 um apart, a pin channel of 6.048 um and a back gap of 0.432 um, against 8.208 um at every earlier level (``BANK_BACK_GAP`` in ``flow/crfd16d.mk``). With 8.2 um the placement could not keep the west group's write registers, their select and the posterior in the shorter gap: they spilled into the west pin channels, each outer bank's write register stood at the gap, and its own 128 wires crossed the nearer banks. 468 nets crossed the upper half of bank 6, where the write data, address and control pins are, against 474 tracks of M6, the one horizontal layer over a bank (6 tracks a gcell), and 349 in ``crfd16c``. The narrower spacing widens the gap by 10 um.
- The rows of each pin channel stand 1.9 um clear of both banks, not 2 um, so that a spare group (2.27 um in each of its two rows) fits between the taps of a channel row (2.43 um against 2.21 um).
- The bank registers, the posterior, the traceback and the lanes stand where placement puts them, at a density of 0.50: the posterior in the gap and in the bands below both groups, the column store above the lanes in the middle of the gap, the lanes round it and above the ingress, and the ingress in a band along the south edge under its score pins. Regions for the banks' registers were tried and left out: a region is a fence that keeps every other cell outside it, so the pin channels or bank columns that held them lost the rest of their room (runs 78 to 81).
- The column store's registers keep revision C's padding of 6 sites, and the chain port registers their strips of 4.32 um along the west and east edges at their pins.

Pins
~~~~

The pins keep their edges, order and layers, on the scripts of every earlier level, which place them by the core's size:

==================================  =====  ============================================================
pins                                layer  place
==================================  =====  ============================================================
``clk``                             M5     x = 2.172 um on the south edge
``score_tdata`` field *l*           M5     the *l*-th sixteenth of the core on the south edge, 19.17 um
                                           a lane (lane 0 from x = 3.084 to 20.988 um)
``score_tvalid`` to ``score_tid``   M5     x = 155.292 to 155.676 um on the south edge
``rst_n``, ``scan_en``, scan        M5     x = 147.852 to 163.212 um on the north edge
``chain_in_*``, ``chain_out_*``     M4     y = 12.540 to 59.004 um on the west and east edges, each
                                           pair at one height, in the band from 10 um above the core's
                                           bottom to 10 um below the banks
==================================  =====  ============================================================

The chain pins therefore stand at other heights than those of ``crfd16`` (12.636 to 75.900 um), so a ``crfd16d`` abuts only another ``crfd16d``.

Clock tree
~~~~~~~~~~

The tree is built with revision C's settings, its root and trunk in SLVT (``flow/clock_trunk.tcl``). The trunk from the southwest corner to the core's centre is about 23 um shorter than in ``crfd16``, but the builder gives this placement 13 levels, and from LVT buffers alone the port registers stood at 344 to 359 ps at SS. With the 79 buffers of the root and trunk in SLVT they stand at 297.9 to 334.2 ps at SS on the final layout, with skew over all registers of 50.8 ps and the west and east chain registers 11.9 ps apart (``make own-clock``).

Spares
~~~~~~

Revision C's spare plan holds: groups by lane, one in the column store, two in each slot between banks and one beside the central gap, a staggered grid, x1 masters, 30 um reach, placed with the chains stitched after the main placement. The smaller core takes 79 groups of 11 cells on the final layout of run 114: 24 in the lanes (eight lanes with a second group), 1 in the column store, 14 in the bank slots and 40 on the grid, against 95 in revision C. Every logic cell has a spare of every master within 27.35 um, and every lane keeps at least 75.5% of its cells near its own group (lane 5). ``scripts/spare_units.py`` counts them by unit on the final layout:

==============  ======  ==========================================================================
unit            groups  largest change its spares cover
==============  ======  ==========================================================================
lanes           34      in every lane, one gate in each of its four ``crfd_lse2`` instances from
                        the lane's own groups, or a register with enable in each lane
column store    3       a register with enable, or two gates, at the store's densest point, with
                        the lanes' groups round the store
ingress         7       a 7-bit counter or register
posterior       15      15 flops and 135 gates, such as a 15-bit register with enable
bank registers  15      a register with enable and a 2:1 multiplexer at the pins of each bank,
                        from the groups of its slot
chain           2       a 2-bit register
traceback       2       a 2-bit register
emission        1       a 1-bit register or a few gates
==============  ======  ==========================================================================

Every group of the derivative is free: 79 flops and 711 gates. The chain's corner holds fewer groups than in revision C (13), because the east band below the banks is shorter.

Power grid
~~~~~~~~~~

The grid keeps its structure and pitches (M5 straps at 2.7 um, M6 at 5.4 um, M7 at 10.8 um, the supply pins on M7), so the strap pattern starts at the core's corner as before. The static drop is 0.37% on VDD and 0.42% on VSS at 2.0 mW a bank (the sign-off on run 114's layout), against 0.41% in ``crfd16c`` (run 109).

Targets
~~~~~~~

The limits of ``crfd16d`` are those of ``crfd16c``, its power workload and both power goals included (at most 66.0 mW at TT and 846 pJ a timestep), with the die area at most 48,500 um2 in place of ``crfd16``'s outline, so that area is not bought with power. The derivative has no ``[frozen]`` table: the frozen check reads its start layout under the derivative's top name, which ``crfd16``'s layout does not have, so the pins' edges, the lanes' order and the chain pairs are held by the floorplan check.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench at ``crfd16d`` is the released testbench with the patches of both ECOs, unchanged, with ``CRFD_TOP`` set to ``crfd16d`` and ``CRFD_REVISION`` to 3; like revision C's it reads ECO 2's copy of the cases. ``make own-default-revision`` requires revision 0 without the define. CI proves the RTL of ``crfd16d`` equal to that of ``crfd16c`` at one revision setting, port for port (``ci-rtl-equivalence``): one netlist, synthesized from the derivative's RTL at revision 3, is proved equal to that RTL and to revision C's RTL at revision 3, so the two RTLs have one implementation in common. The same check with revision C's RTL at its own revision 2 finds bit 50 of the status beat different.

Verification
------------

The Python model is the reference and defines every bit of the chain output from the score link input. The self-checking testbench compares every chain beat with vectors that the model writes, and one of its runs is the sustained workload that gives throughput and the activity for power. One testbench serves both grades. It instantiates the level's top, which a define in each level's design description chooses, and nothing else in it depends on the lane count.

Every instance but the first runs behind upstream traffic, and the workload run (``+test=workload``) sends the workload case twice, with that traffic and without it. In the first pass the west port carries the beats of seven upstream instances of the same grade at its throughput limit. An instance at the limit of *L* cycles a timestep sends one result beat every ``4*L`` cycles, so the testbench places seven beats in every frame of ``4*L`` cycles, at random cycles of the frame, as the credit rule allows. The frame is the run setting ``+upstream_frame=N``, which each level's design description gives: 108 cycles for ``crfd`` and 60 for ``crfd16``. It must lie between 48 and 256 cycles, and the workload run fails without it. Every upstream beat must leave the east port unchanged and in the order placed, the instance's own beats must follow the merge rule and still match the model's vectors in order per slot, no beat may be lost or repeated, and the upstream source must never wait for credit. This pass gives the figure ``cycles_per_timestep`` and its window, ``workload_from_ns`` to ``workload_to_ns``, from the first beat taken on the score link to the last result beat. In the second pass the west port stays idle, and the figure is ``cycles_per_timestep_no_upstream``.

The bank clock gates are checked against the table of the bank section by a white-box testbench (``tests/unit/tb_crfd_gates.sv``, run by ``make unit-gates``). It binds a checker into every bank, counts the edges of each gated clock in every cycle against the requests at the bank's ports, and runs on the traffic of the testbench's workload, reset and random runs. The bench is built on each level's top (``make unit-gates`` for ``crfd``, ``make unit-gates-16`` for ``crfd16``, with the upstream frame of each). A second checker is bound into every clock gate of the block (91 gates in ``crfd``, 67 in ``crfd16``, 144 in ``crfd16c``). The bench holds ``scan_en`` at 1 for three rising edges of the first reset, when every gate's own enable is 0, and each gate must pass each of those edges. ``make unit-faults`` applies each patch of ``tests/cases/faults/`` to a copy of the RTL in ``build/`` and requires the run named in ``tests/unit/unit.mk`` to fail with the line given there.

The traceback's chunk queue is checked at the window timing of 16 lanes by a unit testbench (``tests/unit/tb_crfd_traceback.sv``, run by ``make unit-traceback``), which stands in for the sequencer, the banks and the chain, and compares every result beat with the beats that this specification gives. ``make unit-traceback-coverage`` requires both orders of the queue's pop branch to be taken: a push in the cycle of a pop, which the block's own arbitration reaches, and a traceback end in the cycle of a pop, which needs the class write and the emission read of bank 3 in one cycle. The sequencer never grants those two together, so the bench reaches the second order only by granting both.

The ties run begins with two chunks of one timestep, slot 1's sent one group ahead of slot 0's, whose last P3 windows fall in neighbouring grid places. At 16 lanes slot 0's argmax then waits for slot 1's, and at 8 lanes it follows directly behind it. Slot 0's last P3 beat must be taken at most 8 cycles after slot 1's, and the result beats of both chunks must arrive within 200 cycles of it.

The assertions of the RTL are checked from the first reset on. ``make bench-random-start`` runs every bench run of the level with a random start state (``+verilator+rand+reset+2``) and fails if an assertion fires or a run fails.
