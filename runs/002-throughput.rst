Throughput of the workload at 8 lanes
=====================================

The testbench's workload run (back-to-back chunk pairs of 128 timesteps, the sender offering a beat in every cycle in the interface's order) reported ``FIGURE cycles_per_timestep 34.326`` at commit a33b7fa, above the limit of 27. A monitor of window issue per slot and pass gave the breakdown below.

======================================  ===================  =====
per chunk                               before               after
======================================  ===================  =====
P1, P2, P3, cycles a timestep           16, then 24 to 24.9  16.0
gap between passes                      8                    0
traceback, slot 0                       139                  73
traceback, slot 1 (waits for slot 0)    265                  129
chunk period                            9,464                6,280
======================================  ===================  =====

Causes and fixes (commit 6153582):

- With the slots taking turns at the lanes, a slot whose beats waited at the head of the link held the other slot back, and both settled at one timestep every 24 cycles after the first chunk. Windows now go to the slot whose timestep was complete first. This alone gave 25.40.
- Both slots end P3 together, and their tracebacks queued on the same four pointer banks. Pointer and class words now hold two timesteps, the walk takes two steps a cycle, the argmax runs right behind the last window's column writes, and the next slot's words are fetched while the current slot walks.
- The emission started each result beat one read late; it now starts the next beat straight after the previous one's last read.

The figure is now 24.790 (limit 27). Every bench run passes, and cells fell from 68,963 to 68,362 (registers 19,213 to 18,907), since the traceback's word buffer went.
