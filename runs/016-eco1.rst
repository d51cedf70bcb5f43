ECO 1 on the released layouts
=============================

ECO 1 adds the discarded-beat count to the ingress (``eco/01-ingress-discard-count.patch``) and is laid out on
the released routed database of each grade by the steps of ``flow/eco1.mk``. Runs 22 to 24 are sign-off runs
without the bench group on the working build, and runs 25 and 26 the full sign-off with ``--record`` from clean
clones of commit ``60b95a7``, each after its grade's own build from the RTL.

===  ===========================================================  ===========  ============================================
run  command                                                      commit       result
===  ===========================================================  ===========  ============================================
22   sign-off of ``crfd16_eco1`` without the function group        working      equiv failed on the 22 count flops
23   the same, on the ECO matched against the final netlist       working      22 checks passed, stopped in drc (memory)
24   the same at ``crfd_eco1``                                    working      22 passed, goals lacked the bench's figure
25   ``make LEVEL=crfd16_eco1 signoff SIGNOFF_ARGS=--record``     ``60b95a7``  SIGNOFF PASS, 28 checks
26   ``make LEVEL=crfd_eco1 signoff SIGNOFF_ARGS=--record``       ``60b95a7``  SIGNOFF PASS, 28 checks
===  ===========================================================  ===========  ============================================

Run 23 was stopped by the machine, out of memory with four sign-off runs at once; run 25 repeats it whole.

The cones
---------

Synthesis of the patched RTL adds 22 registers (``discards[21:0]``, two 11-bit counts) to both grades. The
status beat's bits ``[23:18]`` and ``[47:42]`` already had registers in release 1.1, since synthesis keeps every
register of the RTL, and each was cleared by a NOR gate; only their next state changes. So the ECO changes the
next state of 12 registers and adds 22, in the ingress alone, and the chain unit's output registers are
unchanged.

The first patch (run 22) matched the new cones against the released synthesized netlist, reusing any net of
the same simulated function whose driver still stood in the layout. Sign-off's equivalence then failed::

  FAIL  equiv        5 of 6 items passed, 594 s
        fail registers: 22 of 20152 registers' next states differ from the synthesised netlist:
        u_crfd.u_ingress.discards[0], u_crfd.u_ingress.discards[10], ... and 17 more

Simulating the ECO's final netlist showed the first wrong net at an inverter whose input was a reused net: the
synthesized gate of that name still drove it, but repair had moved inverters across it in the released layout,
so the net carried another function there. ``scripts/eco_patch.py`` now matches against the released layout's
own final netlist, and equiv passes at both levels (runs 23 to 26).

==========================================  ==================  ==================
item                                        ``crfd16_eco1``     ``crfd_eco1``
==========================================  ==================  ==================
register inputs changed (status beat)       12                  12
registers added (count flops)               22                  22
gates copied from the patched netlist       163                 163
nets of the layout reused                   9                   10
dead gates removed (``NOR2xp33``)           12                  12
fill cells taken out by the patch           264                 278
cells that repair added (both passes)       2                   10
fill cells taken out for them               4                   13
clock leaves that took count flops          10                  8
scan chains that took count flops           3 (2,515 to 2,527)  1 (2,363 to 2,385)
nets rerouted (sign-off figure)             290            305
==========================================  ==================  ==================

The dead gates are ``_130408_`` to ``_130413_`` and ``_130432_`` to ``_130437_`` in ``crfd16`` and ``_103214_``
to ``_103219_`` and ``_103236_`` to ``_103241_`` in ``crfd``, the twelve gates that cleared the status bits.
``build/LEVEL/flow/reports/asap7/GRADE/base/eco1_patch.txt`` lists every cell added and removed, every fill
cell taken out, each count flop's leaf and scan neighbour, and every net touched. The pictures
``016-crfd16-eco1.png`` and ``016-crfd-eco1.png`` mark the added cells: in both grades they lie beside the
status beat's registers, in the corner of the chain and emission units.

The sign-off's ``[frozen]`` check passes with the twelve dead gates and the 22 count flops under ``except``.
It counts fill apart from the logic, so the fill taken out is no change there; an ``except`` entry naming a
filler failed as a name that matches no change, and the ECO's record lists the fill instead.

Repair
------

The first repair ran with every start cell and every untouched net held, on the start's SPEF for the untouched
nets and placement estimates for the rest; the second on the routed ECO's own extraction. The figures are the
ECO script's own, on its extraction (``FLW-0952`` and ``FLW-0953``)::

  crfd16_eco1  eco1_2_route before, func: setup +2.30 ps at SS, hold +7.51 ps at FF
               through new logic, setup +2.30 ps at SS, hold +14.60 ps at FF
               repair added or resized 2 cells and changed 18 nets
               eco1_3_route before, func: setup +31.63 ps at SS, hold +7.51 ps at FF
               through new logic, setup +46.47 ps at SS, hold +18.21 ps at FF
               repair added or resized 0 cells
  crfd_eco1    eco1_2_route before, func: setup +54.37 ps at SS, hold +12.09 ps at FF
               through new logic, setup +104.86 ps at SS, hold +13.05 ps at FF
               repair added or resized 9 cells and changed 44 nets
               eco1_3_route before, func: setup +54.37 ps at SS, hold +13.33 ps at FF
               through new logic, setup +131.24 ps at SS, hold +21.41 ps at FF
               repair added or resized 1 cells and changed 3 nets

The detailed router left 0 violations in every pass. The released layout of ``crfd16`` reads +35.09 ps of setup
on the same extraction (its own ECO stage, ``5_4_eco.log``), so the first route moved unchanged paths by about
3.5 ps there; the sign-off's figures below are the ones that count.

Worst paths through the added cells
-----------------------------------

``make LEVEL=... eco1-paths`` on the final layout and its SPEF, mode ``func``:

================  ==========================================================  ==========================================================
level             setup at SS                                                 hold at FF
================  ==========================================================  ==========================================================
``crfd16_eco1``   +46.2 ps, ``u_ingress.timestep[9]`` to ``discards[6]``      +18.2 ps, ``discards[1]`` to ``discards[7]`` (scan hop)
``crfd_eco1``     +131.1 ps, ``u_ingress.timestep[1]`` to ``discards[0]``     +21.4 ps, ``discards[10]`` to ``u_posterior.node[951]`` (scan hop)
================  ==========================================================  ==========================================================

The setup paths run from the timestep count through the decode of a misplaced last into the count's
increment; the hold paths are the new scan hops.

Before and after
----------------

Sign-off figures of the released layout (runs 20 and 21) and of the ECO (runs 25 and 26), and the project's
clock report at SS:

===================================  =================  =================  =================  =================
item                                 ``crfd16`` 1.1     ``crfd16_eco1``    ``crfd`` 1.1       ``crfd_eco1``
===================================  =================  =================  =================  =================
setup, SS (ps)                       +43.8              +40.8              +64.0              +64.0
hold, FF (ps)                        +7.1               +7.1               +13.2              +13.2
power, workload at TT (mW)           73.0               73.1               51.7               51.7
cell area (um2)                      15,203             15,226             13,670             13,693
port registers, SS (ps)              302.1 to 328.4     302.3 to 328.4     295.4 to 313.2     295.6 to 313.3
skew over all registers, SS (ps)     38.2               38.1               25.5               25.4
west and east chain spread, SS (ps)  11.3               11.2               17.9               17.8
registers                            20,122             20,144             18,907             18,929
===================================  =================  =================  =================  =================

Other figures
-------------

Both runs ended SIGNOFF PASS with 28 checks, and the ECO's own goals held::

  SIGNOFF PASS crfd16_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  figures: cells_added=187 cells_removed=12 cells_resized=0 cells_moved=0 nets_rerouted=290
  SIGNOFF PASS crfd_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  figures: cells_added=195 cells_removed=12 cells_resized=0 cells_moved=0 nets_rerouted=305

The clones lay outside the project's folder, where the ``lock`` check has no locked copy to compare; the
release runs compare it. The setup of ``crfd16_eco1`` lost 3.0 ps on the released worst path,
``u_posterior.node[1920]`` to ``node[894]``: three count flops joined the leaf of its launching register,
whose clock now arrives 1.9 ps later with a slew of 37.4 ps against 33.7. This is the effect that review row
E4 foresaw at the port registers, here on a register that is not at a port; the port registers moved by 0.2
ps at most. Hold, and every figure of ``crfd_eco1`` but its cell area, are unchanged.

=====================================  ==================  ==================
figure                                 ``crfd16_eco1``     ``crfd_eco1``
=====================================  ==================  ==================
bench runs                             12 of 12            12 of 12
coverage, lines and branches           98.41%, 98.27%      97.62%, 97.19%
mutants, all and control               27 of 30, 20 of 20  27 of 30, 20 of 20
survivors (as at release 1.1)          6, 22, 25           10, 17, 27
throughput (cycles a timestep)         12.813              24.801
static IR drop, worst rail             0.25% (1.73 mV)     0.28% (1.93 mV)
shift mode setup, SS                   +9.04 ns            +9.06 ns
placed cells without fill and taps     100,442             87,351
DRC and LVS                            pass                pass
=====================================  ==================  ==================

No mutant of the draw fell in the new logic at ``crfd16_eco1``, and one at ``crfd_eco1`` (the missing-config
term of slot 1 stuck at 0), which was caught. The bench's checks of the new field were shown to fail on 17
hand-broken RTLs in scratch copies, each caught by the run ``discards`` (no saturation, a missing or wrong
exponent, swapped or rounded-up mantissa, a stuck counter bit, no clear on a request or a reset, a missing or
extra counted case, the slots swapped, a missing or short table). The own
checks passed at both levels: clock report (table above), floorplan (the grade's floorplan, and the ECO's
final layout at 47.16% and 49.21% utilization), Vt mix (SLVT 1.92% and 0.88%), scan shift through the eight
chains at their new lengths, and the four-state reset on the patched RTL, its netlist and the ECO's final
netlist.

Not run
-------

The count flops were not placed on a leaf that clocks a port register to show the effect that review row E4
foresees, and no leaf buffer needed resizing, so none is listed under ``except``.
