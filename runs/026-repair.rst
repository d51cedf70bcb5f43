Repair of the reset entry and of an abort after a completed timestep
====================================================================

Two faults lay in the RTL that every level shares, so the repair (commit ``855b211``) changes the frozen RTL of both
grades, and every level is laid out anew from it: the grades, revisions B and C and the derivative by their own
flows, the ECO levels by their ECO scripts on the new base layouts. Runs 105 to 123 were made in the working
build, each flow from synthesis to the final layout at 8 threads.

Faults and repair
-----------------

An abort (``config_in_pass`` or ``misplaced_last``) cleared the slot's ``held`` bit, which frees its timestep buffer,
even where the sequencer had already decided the window that reads the buffer. That window's ``release_buffer``
came at the end of the window, W cycles after the decision, and at 8 lanes (W = 8) it could come after the next
chunk's start and the four beats of its timestep 0 had set ``held`` again. The stale release cleared it, timestep 0
got no window, its buffer was overwritten by timestep 1, and the window of timestep 1 took the aborted chunk's last
column as its previous column. Every quality of that chunk from timestep 1 on came out wrong. At 16 lanes the
release comes 4 cycles after the decision, no later than the new chunk's fourth beat, whose set wins, so the code
was there but did not show. The sequencer now reports ``buffer_reading``, a decided or running window of the slot,
and an abort frees the buffer only when no window reads it. A window decided before the abort releases the buffer
itself, and the next chunk's beats wait for it.

``score_tready`` and ``chain_in_credit`` were cleared by the internal reset register, one edge after the first edge
that samples ``rst_n`` low, so both still granted a transfer in the reset's first cycle (cycle *a*): a score beat
offered there was taken at E\ :sub:`a+1` and lost, and an upstream instance could place a beat on the credit shown
there. Both registers are now also cleared by ``rst_n`` itself and are 0 from cycle *a* to cycle *b*.

The patch sets of ECO 1, ECO 2 and revisions C and D apply to the new sources with the same changes; they were
regenerated so that no hunk needs fuzz. The bad input of CI's frozen-RTL equivalence and the fault
``chain_repeat_upstream`` were moved to the new lines.

Testbench
---------

Two cases were added to the testbench from the interface's rules (run 105). The ``errors`` run ends with aborts of a
chunk of slot 0 in the cycle after the last beat of its second timestep, by a start or by a misplaced
``score_tlast`` and then a start, over every phase of the window grid in P1 (a pause of 0 to 15 cycles before that
beat), eight more in P2 and P3, and seven that hold the abort 1 to 7 cycles behind the beat; each following chunk of
20 timesteps must match the model bit for bit (vector case ``aborts``). The ``reset_transfer`` run opens with a status
request offered from cycle *a* of a reset of four edges, then from cycle *a* of two resets one edge apart; it must be
taken at E\ :sub:`b+2` and answered, and ``score_tready`` and ``chain_in_credit`` must be 0 from cycle *a* to *b*.

On the RTL before the repair, with the new testbench, the bench failed at every level (``signoff run --only
lock,design,bench``): the first reset of every run reads ``score_tready`` and ``chain_in_credit`` in cycle *a*::

  ERROR cycle 2: score_tready 1 in reset
  ERROR cycle 2: chain_in_credit 8 in reset
  ERROR cycle 31: status request offered in cycle a of the reset taken at E(26), expected at E(b+2) = E(31)

At ``crfd`` the ``errors`` run also gave 14 wrong result beats: in P1 at pauses 4, 5, 12 and 13 (2 of every 8, with
both kinds of abort), in P2 and P3 at 4 and 5, and with the abort 4 to 6 cycles behind the beat::

  ERROR cycle 14479: result beat 0 of chunk 15 on slot 0
      got      639809667807c091 (kind 1 stream 71 slot 0 last 0 count 3 timestep 0)
      expected 639809c67c0cc091 (kind 1 stream 71 slot 0 last 0 count 3 timestep 0)

At 16 lanes the abort case passed on the old RTL, as the timing above says. On the repaired RTL all 12 runs pass and
match the model at all eight levels, in the sign-off's simulator and in the project's own, and
``bench-random-start``, ``unit-gates``, ``unit-gates-16``, ``unit-gates-16c``, ``unit-faults`` and
``unit-faults-16c`` pass. The ``errors`` run grew from 9,344 to 32,217 cycles at ``crfd`` and from 6,192 to 18,957 at
16 lanes; the workload run is still the longest, and the throughput figures are unchanged (24.801 and 12.813
cycles a timestep).

Layouts
-------

Every flow below ran from synthesis to the final layout at 8 threads; setup and hold are the flow's own figures
after its ECO stage, overflow the gcell edges over capacity at the end of global routing, and the port registers'
window ``make own-clock`` at SS on the final layout. Runs 106 to 113 are the first layouts from the repaired RTL
(commit ``b8b44be``), with the settings of release 1.6.

===  ===================================================  ========  ========  =======  ===  ====================
run  level and change                                     overflow  setup ps  hold ps  DRC  port registers, SS
===  ===================================================  ========  ========  =======  ===  ====================
106  ``crfd``                                             63        +35.7     +13.8    0    within the window
107  ``crfd16``, LVT tree                                 5         +25.7     +7.5     0    343.3 to 362.8 ps
108  ``crfd16b``, SLVT tree                               9         +34.9     +8.4     0    279.3 to 294.2 ps
109  ``crfd16c``, LVT tree with SLVT root and trunk       1         +15.4     +5.9     0    305.5 to 346.9 ps
110  ``crfd16d``, LVT tree                                9         +38.9     +8.1     0    344.0 to 359.3 ps
111  ``crfd_eco1``, ECO 1 on run 106                      \-        \-        \-       0    within the window
112  ``crfd16_eco1``, ECO 1 on run 107                    \-        \-        \-       0    not read
113  ``crfd16b_eco2``, ECO 2 on run 108                   \-        \-        \-       0    not read
114  ``crfd16d``, SLVT root and trunk (79 buffers)        5         +20.3     +8.4     0    297.9 to 334.2 ps
115  ``crfd16``, SLVT root and trunk (16 buffers)         6         +39.6     +7.5     0    315.6 to 336.4 ps
116  ``crfd16b``, LVT tree                                \-        \-        \-       0    342.6 to 360.4 ps
117  ``crfd16b``, SLVT root and trunk (21 buffers)        12        +26.2     +8.1     0    307.2 to 330.2 ps
118  ``crfd16_eco1``, ECO 1 on run 115                    \-        \-        \-       0    within the window
119  ``crfd16b_eco2``, ECO 2 on run 117                   \-        \-        \-       0    within the window
===  ===================================================  ========  ========  =======  ===  ====================

The final layouts are those of runs 106, 109, 111, 114, 115, 117, 118 and 119 (DEF md5 ``ec004362``, ``e68adfe4``,
``9f255200``, ``53e1eef0``, ``6a101e3b``, ``b1a8e972``, ``d5f603fe`` and ``c85bb991``). Runs 109 and 114 were made
again after the settings of runs 115 and 117, which their flow inputs include, and gave the same DEFs.

Clock trees
~~~~~~~~~~~

The same settings gave other trees on the new placements: the builder's depth at ``crfd16`` rose from 10 to 11
levels and at ``crfd16d`` to 13, and the port registers of three levels fell outside 280 to 350 ps at SS. Each took
revision C's scheme, the tree from LVT buffers with its root and trunk (the buffers from the clock pin down to the
leaves of the first build) swapped to SLVT by ``flow/clock_trunk.tcl``. At ``crfd16b``, whose tree was all SLVT, the
SLVT tree sat 0.7 ps below the window and the LVT tree 10.4 ps above it (run 116); with the SLVT trunk the window
is 307.2 to 330.2 ps. ``crfd16c`` kept its settings, with 3.1 ps to spare at 350 ps.

ECO levels
~~~~~~~~~~

ECO 1's patch step found the same change on the new base layouts: 22 flops added, 12 status bits' inputs changed
and 12 dead NOR gates removed, 189 cells added and 243 nets touched at ``crfd_eco1``, 184 and 244 at
``crfd16_eco1``. The synthesized names of the removed gates moved with the new netlists, so both frozen tables
except the new names. ECO 2's gate list names nets of ``crfd16b``'s final layout: the request is now ``net2242``,
the reset ``net18695`` (a buffer of the reset tree 19 um from group ``spare_2_11``) and the flag flop's scan output
``scan_chain_3_335``, and the group, its eight cells and the two status flops' outputs are the same. Run 117's new
tree left these names as they were, since the tree comes after the placement's repair::

  [INFO FLW-0987] ECO eco2_1_spares: 8 spares taken, 2 pins cut over, 7 nets new, 15 nets touched

Run 113's layout, the first ECO 2 layout, passed the sign-off's frozen check with 7 of 7 items (run 120).

Record
~~~~~~

Runs 120 to 128 are ``signoff run --only`` on these layouts. At ``crfd`` the wire length rose 2.2% (912,333 um
against 892,582 um), past the record's 2% band, and the setup slack fell from +64.0 to +44.8 ps, 0.8 ps inside the
band; at ``crfd16b`` the power fell 2.5% with the tree's new buffers (73.20 against 75.04 mW). Every new final
layout was therefore run with ``--record`` for the checks whose figures move with a layout (placement, routing,
slack and power at the 8-lane levels, slack and power at the 16-lane levels), and ``runs/signoff.csv`` holds those
figures. ``crfd16c``'s slack and power were compared and kept (+27.2 ps and 62.91 mW against +33.4 ps and
63.09 mW). At ``crfd_eco1`` one process of the routing check was killed for memory, with three other runs beside
it; its figures were written, and the release runs the check whole.

==================  ========  =======  ========  ===============
level, layout run   setup ps  hold ps  power mW  wire length um
==================  ========  =======  ========  ===============
``crfd``, 106       +44.8     +13.3    52.67     912,333
``crfd_eco1``, 111  +44.8     +13.3    52.71     915,231
``crfd16``, 115     +47.3     +7.5     72.76     \-
``crfd16_eco1``     +47.3     +7.5     72.80     \-
``crfd16b``, 117    +39.8     +7.6     73.20     \-
``crfd16b_eco2``    +39.8     +7.5     73.20     \-
``crfd16c``, 109    +27.2     +5.9     62.91     \-
``crfd16d``, 114    +36.7     +7.8     63.78     \-
==================  ========  =======  ========  ===============
