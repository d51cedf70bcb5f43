crfd interface
==============

This is what an instance of ``crfd`` or of its 16-lane grade ``crfd16`` shows at its ports. Both grades have the same ports, formats, credit rule and reset, and differ only in how fast they take score beats and send results. Levels ``crfd_eco1`` and ``crfd16_eco1``, the two grades with ECO 1, differ from them at the ports only in bits ``[23:18]`` of each slot's status, which report the slot's discarded score beats. Level ``crfd16b``, revision B of ``crfd16``, has the RTL of ``crfd16_eco1``, and its ports behave exactly as that level's, discard reports included. Level ``crfd16b_eco2``, ECO 2 on revision B, behaves as ``crfd16b`` but for bits ``[53:48]`` of the status beat, which report the layout's revision and a reset flag. Level ``crfd16c``, revision C of ``crfd16``, behaves exactly as ``crfd16b_eco2`` at every port but for the revision that it reports. The derivative ``crfd16d`` is a macro of its own name in a smaller outline, and behaves exactly as ``crfd16c`` at every port but for the revision that it reports. A testbench can be written from it and from the arithmetic in the specification (``doc/spec.rst``). Every port is synchronous to the rising edge of ``clk``. Edges are counted as E\ :sub:`k`, and cycle *k* is the time between E\ :sub:`k` and E\ :sub:`k+1`. A value "sampled at E\ :sub:`k`" is the value held during cycle *k-1*.

Ports
-----

======================  =====  =====  ======  =========================================================
port                    dir    width  edge    purpose
======================  =====  =====  ======  =========================================================
``clk``                 in     1      south   clock, at the west end of the south edge
``rst_n``               in     1      north   synchronous reset, active low
``scan_en``             in     1      north   scan shift enable, also the clock gates' test enable
``scan_in``             in     8      north   scan chain inputs
``scan_out``            out    8      north   scan chain outputs
``score_tdata``         in     640    south   score or configuration beat
``score_tvalid``        in     1      south   AXI4-Stream valid
``score_tready``        out    1      south   AXI4-Stream ready, driven by a register
``score_tlast``         in     1      south   last beat of a chunk's pass
``score_tuser``         in     1      south   set on a configuration beat
``score_tid``           in     1      south   slot (0 or 1)
``chain_in_data``       in     64     west    result beats from the upstream instance
``chain_in_valid``      in     1      west    ``chain_in_data`` holds a beat
``chain_in_credit``     out    4      west    free entries of the merge buffer, to the upstream instance
``chain_out_data``      out    64     east    result beats to the downstream instance
``chain_out_valid``     out    1      east    ``chain_out_data`` holds a beat
``chain_out_credit``    in     4      east    free entries of the downstream instance
======================  =====  =====  ======  =========================================================

Every score and chain input is sampled by a register, and every score and chain output is driven by one. ``scan_en`` is 0 in functional operation. In functional operation ``scan_in`` is ignored and ``scan_out`` carries no defined value.

Score link
----------

A beat is transferred at E\ :sub:`k` when ``score_tvalid`` and ``score_tready`` are both 1 in cycle *k-1*. ``score_tready`` may be 0 in any cycle. The sender follows AXI4-Stream rules: once ``score_tvalid`` is 1, it and the beat stay unchanged until the transfer. ``score_tid`` selects the slot for every beat. Beats of one slot are taken in the order sent. Beats of the two slots may be interleaved in any order, one beat at a time.

Score beats
~~~~~~~~~~~

A score beat (``score_tuser`` = 0) carries 16 states of one timestep of one pass. Beat *g* of a timestep (*g* = 0 to 3) carries states ``16*g`` to ``16*g+15``. Lane field ``l`` is ``score_tdata[40*l +: 40]`` and holds state ``16*g + l``. Its score of transition index *k* (0 to 4) is the signed byte ``[8*k +: 8]`` of the field. Index 0 is the stay, and index ``1+x`` is the move from predecessor ``16*x + (s >> 2)``.

A chunk of length *T* is sent three times, and every pass sends ``4*T`` beats:

=====  ===============================  ===========================================
pass   timestep order                   beats of one timestep
=====  ===============================  ===========================================
P1     0, 1, ..., T-1                   beat 0, 1, 2, 3
P2     T-1, T-2, ..., 0                 beat 0, 1, 2, 3
P3     0, 1, ..., T-1                   beat 0, 1, 2, 3
=====  ===============================  ===========================================

``score_tlast`` is 1 on the last beat of each pass (beat 3 of the pass's last timestep) and 0 on every other score beat.

To reach the stated throughput, the sender offers a beat in every cycle while both slots are in a pass (the block takes about one beat every two cycles then in ``crfd``, and one beat every cycle in ``crfd16``), sends the four beats of a timestep back to back, and alternates the slots timestep by timestep while both are active. Any other order gives the same results, only slower.

Configuration beats
~~~~~~~~~~~~~~~~~~~

A configuration beat has ``score_tuser`` = 1. ``score_tlast`` is ignored on it, and so are the bits not listed.

============  ==========  ========================================================
bits          field       meaning
============  ==========  ========================================================
``[7:0]``     length      chunk length *T*, 1 to 128
``[15:8]``    bias        stay bias, signed, added to every stay score of the chunk
``[22:16]``   stream      stream ID, copied into every result beat of the chunk
``[24]``      start       opens a new chunk in slot ``score_tid`` with the fields above
``[25]``      status      asks for a status beat
============  ==========  ========================================================

A configuration beat with start opens the chunk whose P1 follows it. It must come after the slot's previous P3 and before its own P1 beats. Beats of the other slot and configuration beats without start may come between a start and its first P1 beat. A configuration beat may carry start, status, both, or neither (it is then ignored).

Slot states and errors
~~~~~~~~~~~~~~~~~~~~~~

Each slot's ingress is in one of three states:

- idle: after reset, and after a chunk was aborted. Score beats are discarded.
- open: a chunk has been started and not all of its ``12*T`` score beats have arrived.
- closed: the open chunk has received its last P3 beat. Score beats are discarded until the next start.

In states idle and closed ``score_tlast`` is not checked.

Every error sets a sticky flag of its slot. The flags are reported and cleared by a status beat.

===  =================  ====================================================  ========================================================
bit  flag               case                                                  outcome
===  =================  ====================================================  ========================================================
0    bad_length         a start with length 0 or over 128                     no chunk opens, and the slot becomes idle
1    missing_config     a score beat in state closed                          the beat is discarded
2    idle_beat          a score beat in state idle                            the beat is discarded
3    misplaced_last     ``score_tlast`` set on a beat that is not the last    the open chunk is aborted and the beat discarded;
                        of a pass, or clear on the last                       the slot becomes idle
4    config_in_pass     a start in state open                                 the open chunk is aborted, then the start is taken
                                                                              as in state idle or closed
===  =================  ====================================================  ========================================================

An aborted chunk sends no result beat. Its slot discards score beats until the next start, so that a slot that lost its place in the engine's sequence (after a reset of the instance alone, for example) resynchronizes on the next configuration beat. A start with a bad length in state open sets both bad_length and config_in_pass.

Result chain
------------

Beats
~~~~~

Bits ``[63:62]`` give the kind of a chain beat: ``01`` is a result beat and ``10`` a status beat. No other kind is sent.

Result beat:

============  ==========  ==========================================================
bits          field       meaning
============  ==========  ==========================================================
``[63:62]``   kind        ``01``
``[61:55]``   stream      stream ID of the chunk
``[54]``      slot        slot that decoded the chunk
``[53]``      last        set on the chunk's last result beat
``[52:51]``   count       number of results in the beat, less one
``[50:44]``   timestep    timestep of result 0
``[43:0]``    results     result *i* in ``[11*i +: 11]``, for *i* below count+1; zero above
============  ==========  ==========================================================

A result is ``{quality[7:0], base[1:0], move}``: ``move`` in bit 0, ``base`` in bits 2 and 1, ``quality`` in bits 10 to 3. Result *i* belongs to timestep ``timestep + i``. A chunk of length *T* gives ``ceil(T/4)`` result beats with timesteps 0, 4, 8 and so on. For a stay, ``move`` and ``base`` are 0.

Status beat:

============  ==========  ==========================================================
bits          field       meaning
============  ==========  ==========================================================
``[63:62]``   kind        ``10``
``[61:55]``   stream      stream field of the configuration beat that asked
``[54]``      slot        ``score_tid`` of that beat
``[53:50]``   revision    revision of the layout, see below
``[49]``      zero
``[48]``      reset       a reset took effect since the previous status beat was built, see below
``[47:24]``   slot 1      slot 1 status, laid out as slot 0
``[23:0]``    slot 0      see below
============  ==========  ==========================================================

Slot status, within its 24 bits:

============  ==============  ===========================================================
bits          field           meaning
============  ==============  ===========================================================
``[4:0]``     errors          the error flags above, collected since the last status beat
``[7:5]``     phase           0 idle, 1 closed, 2 P1, 3 P2, 4 P3
``[8]``       tracing         1 from the end of a chunk's last P3 window until its traceback
                              sends its last class word to bank 3
``[9]``       emitting        1 from the end of a chunk's traceback until its last result beat
                              is placed on the east port
``[17:10]``   chunks          chunks whose traceback has ended since reset, modulo 256
``[23:18]``   discards        at ``crfd_eco1``, ``crfd16_eco1``, ``crfd16b``, ``crfd16b_eco2``,
                              ``crfd16c`` and ``crfd16d`` the report of the slot's discarded
                              score beats (specification, "ECO 1: discarded-beat count"), and
                              zero at ``crfd`` and ``crfd16``
============  ==============  ===========================================================

The status beat's error flags are those raised by every beat taken before the configuration beat that asked, and not reported yet. The flags are cleared as they are copied, so an error is reported at most once. A status beat that waits in the instance when it is reset, or that is in the merge buffer of an instance downstream when that instance is reset alone, is lost, and its flags with it. At every level that sends a discard report, the report follows the same rule and is lost with the beat. Phase is the slot's state after every beat taken before the request, with P1 to P3 while the slot is open. A request in a start beat reports the slot's phase before the start. Tracing, emitting and chunks are sampled in the cycle the request is decoded and are exact only while the slot's traffic is quiet. While one status beat waits to be sent, a later request is not decoded. It waits in the block's two-entry input queue, and once that queue is full ``score_tready`` stays 0 until the waiting status beat has been sent. Every request gets its own status beat, in the order asked.

Bits ``[53:48]`` hold at every level:

================  ==============  ===============  ================================================
level             ``[53:50]``     ``[49]``         ``[48]``
================  ==============  ===============  ================================================
``crfd``          0               0                0
``crfd16``        0               0                0
``crfd_eco1``     0               0                0
``crfd16_eco1``   0               0                0
``crfd16b``       0               0                0
``crfd16b_eco2``  1               0                the reset flag
``crfd16c``       2               0                the reset flag
``crfd16d``       3               0                the reset flag
================  ==============  ===============  ================================================

The revision field names the layout: 3 at ``crfd16d`` (derivative D0), 2 at ``crfd16c`` (revision C0), 1 at ``crfd16b_eco2`` (revision B1) and 0 at every earlier level, which the field does not tell apart.

At ``crfd16b_eco2``, ``crfd16c`` and ``crfd16d`` the reset flag is set in every cycle of the internal reset (cycles *a* to *b-1*, see "Reset") and cleared under the rule of the error flags: the status beat of the first request decoded after the reset reports 1 and clears the flag, and the next status beat reports 0 unless another reset came between. This holds also for a request taken at E\ :sub:`b+2`, the first edge at which the block takes a beat again. A status beat that waits in the instance when it is reset is lost, and the next status beat reports 1, which tells the sink of the loss. A status beat lost in the merge buffer of a downstream instance that is reset alone is not reported by this instance, and the downstream instance's own next status beat reports its reset. The flag is unknown until the first reset. Result beats are the same at every level.

Order of beats
~~~~~~~~~~~~~~

The instance sends its own beats (results of both slots and status) behind upstream traffic: in a cycle in which the merge buffer holds an upstream beat, that beat is sent first. Upstream beats leave in the order they arrived.

The result beats of one slot leave in timestep order, and the chunks of one slot in the order they were started. The order between the two slots' beats, and between a status beat and result beats, is free. A sink sorts results by slot, stream and timestep.

Credits
~~~~~~~

``chain_in_credit`` is a count of free entries in the merge buffer, refreshed in every cycle. The merge buffer has 8 entries. The count excludes the beats held in the buffer and in the west input register in the cycle before each edge, so a beat is taken into the count two edges after the edge at which its sender placed it on the wire.

A sender may place a new beat on the wire at edge E\ :sub:`k` only if the credit it sampled at E\ :sub:`k-1`, less the number of beats it placed at E\ :sub:`k-1`, E\ :sub:`k-2` and E\ :sub:`k-3`, is at least 1. The east port of ``crfd`` follows this rule against ``chain_out_credit``, and the receiver's buffer then never overflows. With the fixed round trip of four edges and eight entries, a chain of abutted instances sustains one beat a cycle.

Reset
-----

``rst_n`` is sampled at every edge into the internal reset register. Let E\ :sub:`a` be the first edge at which ``rst_n`` is sampled 0 and E\ :sub:`b` the first edge after it at which it is sampled 1. The internal reset is asserted in cycles *a* to *b-1* and acts at edges E\ :sub:`a+1` to E\ :sub:`b`. It clears every valid bit, error flag and state, and every count and pointer that is read without a valid bit. Registers that are read only behind a valid bit or a state hold data, tags, or the counters that a job loads when it starts. Most of them have no reset and keep their contents, among them the west input and east output data registers, the merge buffer, the input queue entries, the timestep buffers, the column store, the status beat, and each bank's address, write enable, write data and read data registers, so ``chain_out_data`` is undefined while ``chain_out_valid`` is 0. ``score_tready`` and ``chain_in_credit`` are also cleared by ``rst_n`` itself, at edges E\ :sub:`a` to E\ :sub:`b`. The SRAM contents are not cleared and need not be.

- ``rst_n`` must stay 0 for at least 4 consecutive edges (*b* - *a* at least 4). The chain's round trip needs 2 of them.
- ``score_tready`` and ``chain_in_credit`` are 0 in cycles *a* to *b*, and ``chain_out_valid`` in cycles *a+1* to *b*. No score beat is taken at edges E\ :sub:`a+1` to E\ :sub:`b+1`, so a beat offered in cycle *a* is held through the reset and taken at E\ :sub:`b+2` at the earliest. No beat is placed upstream on credit shown in reset, and the west port takes no chain beat from E\ :sub:`a+1` to E\ :sub:`b`.
- A score beat taken at E\ :sub:`a` or earlier and not decoded before cycle *a* is discarded with the rest of the state. So are the results of every chunk that had not sent its last result beat, and every beat in the merge buffer.
- At E\ :sub:`b+1` the block leaves reset with both slots idle. Unless ``rst_n`` is sampled 0 again at E\ :sub:`b+1`, which is then the next reset's E\ :sub:`a`, ``score_tready`` is 1 and ``chain_in_credit`` is 8 in cycle *b+1*, so the first beat can be taken at E\ :sub:`b+2`.

A reset of one instance alone loses the beats it held and those that reach it during the reset. Its neighbours need no action: their credit counts agree again within the round trip. A sink sees the loss as missing timesteps in the result beats of a stream.

Resources shared by requests
----------------------------

========================================  =====================================================================================
where requests meet                       outcome
========================================  =====================================================================================
a bank word reused by a later pass        every word is written whole and only once its earlier content is dead
                                          (specification, bank memory map); results are as if each pass had its own memory
a later chunk against an earlier          the later chunk's P1 writes timestep *t* only after the earlier chunk's result for *t*
chunk's results in one slot               has been read, so a slow chain delays P1 and never changes a result
a third chunk in one slot                 its start is taken and up to six of its beats (four in the slot's timestep buffer,
                                          two in the input queue), then ``score_tready`` stays 0 until the older chunks allow
                                          its P1 (traceback of the previous chunk ended, and no chunk older than that one still
                                          has results to read from the banks)
a start for a busy slot                   as in the error table: closed takes it as the next chunk, open aborts the current chunk
a status request in mid-pass              answered; the pass is not disturbed
two status requests                       the second waits in the input queue until the first status beat has been sent
the merge of upstream and own beats       upstream first; between own beats the order is free
both slots ready for the lanes            the slot whose timestep was complete first goes first
a reset of one instance                   its own state and buffers are lost; neighbours recover through the credit count
========================================  =====================================================================================
