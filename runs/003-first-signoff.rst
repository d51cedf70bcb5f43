First sign-off runs
===================

The complete sign-off command was run twice on routed layouts of the 8-lane design, both in modes ``func`` and ``shift`` at SS, TT and FF.

Run 3 took the layout of 22:59, whose netlist was synthesized from the RTL before the throughput work. Everything that judges the layout passed: slack at every corner and mode (setup +59 ps at SS, hold +2.1 ps at FF), clocks, electrical, routing with 0 violations, DRC and LVS, the grid and an IR drop of 0.2%. Four checks failed:

::

  FAIL  rtl    600 of 18866 registers' next states differ from the RTL: u_traceback.arrival[1], ...
  FAIL  sdc    input_delay/func: rst_n, scan_in[0], scan_in[1] and 6 more: no [[timing.port]] gives input_ns
  FAIL  goals  bench_cycles_per_timestep: 24.789 (at most 15)
  ERROR record runs/signoff.csv has no row for crfd: run once with --record, and commit it

The rtl failure was the layout being older than the RTL, whose traceback had changed meanwhile. The sdc failure came from ports that the limits file leaves open (reset, scan, the clock's driver, and the shift mode's port budgets); the configuration now states them, as the specification's clocking table gives them. The goal is the 16-lane throughput figure of the limits file, listed in ``signoff/pending``. The hold slack of +2.1 ps led to a hold margin of 15 ps in the flow's repair (10 before).

Run 4 took a layout rebuilt from the frozen RTL with those changes (commit f7c6834) and ran with ``--record``:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  goals        1 of 2 items passed
          fail bench_cycles_per_timestep: 24.79 (at most 15) [open: ...]
  SIGNOFF OPEN crfd (not signed off): 27 passed; open: goals

==========================  =========  =========
figure                      run 3      run 4
==========================  =========  =========
setup slack, SS             +59.1 ps   +54.0 ps
hold slack, FF              +2.1 ps    +1.4 ps
clock latency, SS           \-         328 ps
clock skew                  \-         26.5 ps
port skew                   \-         12.4 ps
clock slew                  \-         46.5 ps
IR drop                     \-         0.23%
power (workload, TT)        54.0 mW    51.7 mW
line and branch coverage    \-         97.5%, 97.1%
mutants caught              \-         27 of 30, 20 of 20 in control
synthesized cells           73,231     68,354
==========================  =========  =========

The hold margin of 15 ps did not raise the sign-off hold slack (+1.4 ps). The worst hold paths run from ``score_tdata`` pins (minimum input delay 0) into the ingress input registers at FF, whose clock the sign-off counts from the mean arrival with extracted parasitics, where the flow's repair saw more margin. It is positive at every corner and mode, and an ECO on the routed database is the way to widen it.

Three mutants survived the bench. Survivor 10 holds a bank's read-register clock gate open, which changes power only. Survivor 27 sets bit 0 of the pass code in R5's P1 test, which changes nothing, since P2 and P3 differ from P1 in bit 1 and an idle stage is not valid. Survivor 17 inverts the clear of ``final_pending``, which is masked because a new chunk's P1 also waits for the previous traceback, which starts only after that window. No bench run can tell these from the design, so none was added; the proof that the sign-off command tries was undecided for them.

Not run: the hand-off views and the check of their timing against the extracted block, and the abutted pair.
