The 16-lane RTL through the bench
=================================

Run 14 measured ``crfd16``, the RTL of release 1.0 at 16 lanes with nothing changed but the lane count, through
the bench that now serves both grades. It is the sign-off command's function groups,
``signoff run signoff/crfd16.toml --only lock,design,bench,coverage,mutants``, on the content of commit
``50fc426``. The bench instantiates ``crfd16`` and paces the seven upstream instances at the grade's limit,
seven beats every 60 cycles.

Every run passed at 16 lanes, so no run gives a first wrong beat, and the workload's figure is 12.81 cycles a
timestep against the limit of 15. The same bench at 8 lanes, with the frame of 108 cycles, repeats the figures
of release 1.0 exactly (24.801 behind upstream traffic, 24.794 without it, 36.767 in beat order).

==================================  ===========================  ===========================
figure                              ``crfd``, frame 108          ``crfd16``, frame 60
==================================  ===========================  ===========================
cycles a timestep, with upstream    24.801                       12.813
cycles of the workload              25,396                       13,121
cycles a timestep, no upstream      24.794                       12.808
cycles a timestep, beat order       36.767                       24.777
upstream beats placed, waits        \-                           1,532, no wait for credit
==================================  ===========================  ===========================

Runs
----

=======================  ==================  ==================  =======
run                      ``crfd`` cycles     ``crfd16`` cycles   result
=======================  ==================  ==================  =======
workload                 50,937              26,384              pass
lengths                  35,122              18,450              pass
backpressure             26,689              15,190              pass
chain_reset              10,420              7,305               pass
reset_transfer           13,711              8,825               pass
errors                   9,344               6,192               pass
status                   13,473              7,380               pass
saturation               19,355              10,171              pass
ties                     13,040              6,960               pass
random                   37,013              20,261              pass
random, seed 2           36,978              20,242              pass
workload, beat order     37,777              25,500              pass
=======================  ==================  ==================  =======

The cycles of a run are those of the whole simulation, both passes of the workload included. The 16-lane build
simulates about 1.6 times slower a cycle, and every run still took under 0.4 s.

Where the cycles go
-------------------

At 16 lanes a slot issues a window every ``2W`` = 8 cycles, so the three passes of a chunk pair of 128 timesteps
take 3,072 cycles. The measured 13,121 cycles for the workload's 1,024 timesteps are 12.81 a timestep, within
1% of the specification's 12.7 for both walks in series. The link delivers one beat a cycle in the passes and
bounds the grade at 12.0, so the two walks and the turnaround cost about 0.8 cycles a timestep. The upstream
traffic adds 0.005.

Beat order (run ``workload`` with ``+order=beat``) alternates the slots beat by beat. A slot's timestep is then
complete only eight link cycles after its first beat, one window grid place later than in step order, so each
slot issues a window every 16 cycles rather than 8 and the passes take twice as long. 24.78 cycles a timestep is
above the grade's limit of 15. The specification makes step order the sender's order and states that other
orders are legal and slower, so this is no miss of the design.

Coverage and mutants
--------------------

=========================  ================================  =============
item                       ``crfd16``                        bar
=========================  ================================  =============
lines                      98.3% (893 of 908)                90%
branches                   98.2% (327 of 333)                90%
mutants, all               27 of 30 caught, 90%              85%
mutants, control           18 of 20 caught, 90%; 20 of 20    70%
                           with the bench of ``e7789af``
=========================  ================================  =============

Both checks pass. Four of the six branches not reached are saturation points of the lanes, the pairwise
log-sum-exp and the posterior weights, which the offsets keep out of reach at the top level, as at 8 lanes. The
other two are in the traceback's queue of chunks (``rtl/crfd_traceback.sv``, lines 81 and 84): a walk that ends,
or a new chunk that is pushed, in the cycle in which the emission pops the queue. At 16 lanes the bench never
makes them meet, so those two orders go untested at this grade. Five mutants survived:

=======  ========  ===========================================================  =======================================
mutant   group     change                                                       outcome
=======  ========  ===========================================================  =======================================
96       control   a timestep whose beat 3 is decoded in the cycle that         caught by the bench of commit
                   decides the slot's next window is not seen as ready there,   ``e7789af``: run ``backpressure`` sends a
                   so the window slips by one grid place                        chunk with beat 3 one cycle late and
                                                                                fails
99       control   slot 0 always wins a tie at a window decision, also when     caught by the bench of commit ``e7789af``:
                   slot 1's timestep was complete first                         run ``ties`` sends two chunks in beat
                                                                                order and their mirror image and fails
6        all       a bit of the lane's saturation compare below -32768 stuck    changes no output for any input: the
                   at 1                                                         compare gives the same result for all
                                                                                2^17 input values
22       all       a bit of the posterior weight's saturation compare above     changes no output for any input, by the
                   32767 stuck at 1                                             same count
25       all       the posterior weight saturates from 32,512 instead of        reached only by the posterior's unit
                   32,768                                                       bench (42 of 752 checks fail); weights
                                                                                in the windows of all twelve runs lie
                                                                                between -883 and 1,634
=======  ========  ===========================================================  =======================================

The two control mutants changed only when beats were taken and results left, never a result bit, and the bench
checked no timing. Both had changed the cycle counts of 8 of the 12 runs unseen. Mutant 99 survived because the
beat-order sender always leads with slot 0, and a tie won by slot 1 came up once in all twelve runs. Each was
reproduced on a copy of the RTL and failed the bench's new check, with lines such as::

  ERROR ... traced beat 2 of 384 taken in cycle 26 after the reset, against 22
  ERROR ... slot ties, slot 1 leading against slot 0 leading: traced beat 12 of 3074 taken in cycle 22 after the reset, against 18

With the bench of commit ``e7789af`` the function groups were run again (run 14b, same command): every run
passes at both levels with the same figures, ``crfd16`` catches 27 of 30 mutants and 20 of 20 in control, with
mutants 6, 22 and 25 left, and ``crfd`` still gives 27 of 30 and 20 of 20, with coverage of 97.5% and 97.1% as in
release 1.0.

Not run
-------

A whole sign-off run of ``crfd16`` (``signoff run signoff/crfd16.toml``) ended SIGNOFF OPEN: lock, design, size,
bench, coverage, mutants and goals passed, gate-level simulation passed on the synthesized netlist, and every
check that needs the final layout, which the grade does not have yet, stands in ``tb/pending``. Apart from that,
gate-level simulation of a final netlist, equivalence and everything after synthesis were not part of this run; the placed trial
of the same RTL is run 15 (``011-crfd16-trial.rst``).
