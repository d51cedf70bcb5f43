Lane count from the first synthesis
===================================

The first synthesis of the complete RTL (commit 8510cb8, slow-corner LVT libraries, registers kept by name, scan flops not yet swapped) was run at both lane counts that the requirements accept.

=======  ======  =========  ===============
lanes    cells   registers  cell area (um2)
=======  ======  =========  ===============
16       90,430  20,430     24,288
8        68,963  19,213     22,067
=======  ======  =========  ===============

The requirements' size is about 50,000 cells, and 8 lanes lie nearer, so ``LANES`` was set to 8 (commit d85ad85). Registers dominate at both counts: the timestep buffers hold 5,200 bits, the posterior unit 4,200 at 16 lanes, the bank registers 2,100 and the column store 2,048 per set. Halving the lanes removes about 21,000 cells of arithmetic but only 1,200 registers, since the column store needs a second set per slot at 8 lanes.

The throughput limit follows the lane count to 27 cycles a timestep. The limits file still carries the 16-lane figure of 15, so that goal is listed in ``signoff/pending``.
