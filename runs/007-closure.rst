Closure: sign-off from a clean checkout
=======================================

Run 11 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit ``8813fe8`` with an empty ``build/``. It rebuilt the layout from the RTL (synthesis, the flow with its ECO stage, the GDS), ran the sign-off command with ``--record``, then ``make own-checks`` and the hand-off views with ``check-lef``, ``check-models`` and ``check-abutment``. The layout came out byte for byte equal to the one built in the working tree at 8 threads (``6_final.def``), which the views and the picture were also taken from.

::

  PASS  slack        36 of 36 items passed, 508 s
  PASS  clocks       10 of 10 items passed, 2212 s
  PASS  mutants      2 of 2 items passed, 2210 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS crfd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pass  own-clock
  pass  own-floorplan
  pass  own-vt
  pass  own-scan
  pass  own-four-state

``check-views-load``, ``check-lef``, ``check-models`` and ``check-abutment`` passed on the same views. The checks not applicable have nothing to judge here: no [frozen] table, no antenna rules on ASAP7, no committed view to compare, one level, and no project fault listed. ``bash .ci/run`` passed on a fresh clone of the same commit with an empty ``HOME`` (8 steps, 9 minutes).

Changes since run 6
-------------------

Four changes decided the layout. The bank floorplan (``runs/006-global-routing.rst``) took global-route overflow at the stock capacity from 1,763 to 27 edges. The ECO stage (``runs/005-eco-correlation.rst``) repairs hold on extracted parasitics, so the flow-only input hold margin went. The wider model check found the chain outputs reaching the neighbour's input with up to 380 ps at SS, over the 317 ps that its model accepts, and a slew limit of 160 ps on the chain and scan outputs in every SDC now holds it to 82 ps. The workload run carries the upstream beats of seven instances at the limit, and power is taken over that pass (``from_ns`` and ``to_ns`` in ``signoff/crfd.toml``).

=======================================  ==============  ==============
figure                                   run 6           run 11
=======================================  ==============  ==============
verdict                                  SIGNOFF OPEN    SIGNOFF PASS
setup slack, SS (func)                   +52.1 ps        +64.0 ps
hold slack, FF (both modes)              +9.5 ps         +13.2 ps
global-route overflow, stock capacity    1,763 edges     27 edges
router violations                        0               0
cycles a timestep (goal at most 27)      24.79           24.80, behind upstream traffic
clock latency, SS (mean)                 325 ps          305 ps
skew over all registers, SS              30.7 ps         25.5 ps
static IR drop                           0.25%           0.28%
power, workload at TT                    \-              51.7 mW
SLVT share                               1.3%            0.88%
standard cells placed, without fill      \-              87,168
worst model difference                   0.97 ps         2.11 ps, over the wider range
=======================================  ==============  ==============

Surviving mutants
-----------------

The draw is the same as in run 6, since the RTL is unchanged, and the same three mutants survive the bench.

Mutant 10 holds bank 5's read-register clock gate enabled. The specification now gives the cycles in which each bank's three gates are enabled (``doc/spec.rst``, Banks). The white-box bench ``tests/unit/tb_crfd_gates.sv`` binds a checker into every bank and counts the edges of each gated clock against the requests at the bank's ports. ``make unit-faults`` applies the same change to a copy of the RTL and requires the checker to fail:

::

  ERROR at 4.0 ns, tb_crfd_gates.bench.dut.u_bank[5].u_gates: read gate gave 1 edges, expected 0 (...)
  1173514 passed, 48902 failed

Sign-off's benches may not reach inside the block, and its mutants run on a flat netlist written without assertions, so the sign-off command still counts mutant 10 as a survivor.

Mutant 17 inverts the clear of ``final_pending`` for slot 1. The flag is set when slot *s* issues its last P3 window in cycle *c0*, and that window's last write (``final_valid``) always comes 12 cycles later, so the flag is 1 in cycles *c0+1* to *c0+12*. The mutant clears it in *c0+1* instead, and holding it longer would need another window of slot *s* 11 cycles earlier, while a slot's windows are at least 16 cycles apart. The only cycle in that span in which a window could start is *c0+8*, and ``recent[s]`` blocks slot *s* there in both designs. Both therefore make the same decision in every cycle. The specification gives ``final_pending`` no meaning of its own, and its rule (a P1 waits for the previous traceback) holds in both, so no assertion written from the specification tells them apart. It is listed as equivalent.

Mutant 27 holds bit 0 of the pass code at 1 in R5's P1 compare. The compare then differs only for pass code 0. A valid R5 stage always carries the pass it was issued with, which comes from the ingress pass register (reset to P1 and only ever set to P1, P2 or P3) or from its copy ``tag_pass``, and the specification has the passes P1 to P3 only. ``pass_write`` never changes, and an assertion that a valid stage carries P1 to P3 holds in both designs. It is listed as equivalent.

Not checked
-----------

The white-box bench ties ``scan_en`` to 0, so the gate table's line for ``scan_en`` at 1 is not exercised, and it checks each bank's gates against the bank's own request pins, not that the sequencer issues requests in the specified bank cycles. No bench run fails on a slow east port by itself: the throughput goal of the sign-off does. Own beats that leave directly behind an upstream beat are counted (33 in the workload run), and no run fails if there are none.
