crfd integration notes
======================

An instance of ``crfd`` is a rectangular ASAP7 macro of 324.00 by 164.16 um. The chip places eight of them in a row, each fed by its own score engine from the south, and abuts them east to west so that the result chain joins without routing. The second speed grade, ``crfd16``, is a macro of 340.848 by 172.53 um with the same ports, pin edges and clocking. Unless a section names a grade, it holds for both, with the views' name ``crfd`` read as ``crfd16`` for the second grade.

Choosing a grade
----------------

A chip uses one grade for all eight instances. The grades give the same result bits for every chunk and differ in throughput, size and power:

==========================================  ==========================  ==========================
item                                        ``crfd`` (8 lanes)          ``crfd16`` (16 lanes)
==========================================  ==========================  ==========================
throughput behind upstream traffic          24.80 cycles a timestep     12.81 cycles a timestep
timesteps a second at 1.0 GHz               40.3 M                      78.1 M
link rate that the passes need              a beat every 2 cycles       a beat every cycle
die                                         324.00 x 164.16 um          340.848 x 172.53 um
die area                                    53,188 um2                  58,807 um2
chain pins (west and east, y of bit 0 to    12.588 to 67.596 um         12.636 to 75.900 um
``chain_in_credit[3]``)
score pins (x of bit 0 and bit 639)         3.084 and 321.660 um        3.084 and 338.508 um
power, workload at TT (estimate)            52.7 mW                     72.8 mW
cells at synthesis                          68,182                      88,944
cells at sign-off, without fill and taps    87,789                      100,354
views                                       ``crfd.*``, cell ``crfd``   ``crfd16.*``, cell ``crfd16``
==========================================  ==========================  ==========================

The chain pins of the two grades lie at different heights, so a ``crfd16`` does not abut a ``crfd``. The views of the two grades share no cell, macro, library or module name, so one chip database can hold both (``make check-views-joint``). Only ``crfd16`` meets the specification's own throughput of at most 15 cycles a timestep, and ``crfd`` the 27 cycles allowed at 8 lanes.

ECO 1
-----

ECO 1 adds a count of discarded score beats to the status beat of both grades (``doc/spec.rst``, "ECO 1: discarded-beat count"). The chip sees it in one place: bits ``[23:18]`` of each slot's status field (``[23:18]`` and ``[47:42]`` of the status beat) now carry the slot's discard report, where release 1.1 sends 0. Pins, pin order, footprint, port budgets, result beats, credits, clocking and throughput are those of release 1.1, and the ECO keeps every released cell in its place and the clock tree as it was, with 22 flops added to its leaves.

Each ECO level is a drop-in replacement for its grade and keeps the grade's names: the cell, LEF macro, GDS top cell and netlist module of ``crfd_eco1`` are ``crfd``, and those of ``crfd16_eco1`` are ``crfd16``. A chip therefore swaps the files and keeps its floorplan and instances:

=============================  ==========================================  ==========================================
view                           release 1.1                                 release 1.2, with ECO 1
=============================  ==========================================  ==========================================
``crfd`` GDS, LEF, netlist,    ``make LEVEL=crfd views``,                  ``make LEVEL=crfd_eco1 views``,
SPEF, SDC, Liberty SS TT FF    ``build/crfd/views/crfd.*``                 ``build/crfd_eco1/views/crfd.*``
``crfd16`` the same            ``make LEVEL=crfd16 views``,                ``make LEVEL=crfd16_eco1 views``,
                               ``build/crfd16/views/crfd16.*``             ``build/crfd16_eco1/views/crfd16.*``
=============================  ==========================================  ==========================================

``make LEVEL=crfd_eco1 check-lef-same`` (and the same at ``crfd16_eco1``) compares the ECO's abstract with the release's: size, class, site and every pin's layer and shapes must be equal. The two grades' ECO views load together as the release's do (``make LEVEL=crfd_eco1 check-views-joint``). A chip must not mix one grade's release and ECO views, since they share every name. Models, SDC reference and the figures of the sections below are those of release 1.1 unless the ECO's column in ``runs/016-eco1.rst`` gives others.

Revision B of crfd16
--------------------

Revision B (level ``crfd16b``) is ``crfd16`` with the function of ``crfd16_eco1``, laid out anew with spare cell groups for later metal-only changes (``doc/spec.rst``, "Revision B of crfd16"). At the ports it behaves as ``crfd16_eco1``, discard reports included. Its die, pins, pin order, layers, supply pins and port budgets are those of ``crfd16``, so it takes the place of either earlier view set of the grade in a chip floorplan, and its names are the grade's: cell, LEF macro, GDS top cell and netlist module ``crfd16``.

=============================  ==========================================  ==========================================
view                           replaced                                    release 1.3, revision B
=============================  ==========================================  ==========================================
``crfd16`` GDS, LEF, netlist,  ``build/crfd16/views/crfd16.*`` (1.1) or    ``make LEVEL=crfd16b views``,
SPEF, SDC, Liberty SS TT FF    ``build/crfd16_eco1/views/crfd16.*`` (1.2)  ``build/crfd16b/views/crfd16.*``
spare map                      none                                        ``build/crfd16b/views/crfd16_spares.csv``
=============================  ==========================================  ==========================================

Since three view sets of the grade carry one name and one footprint, each view of revision B also names its revision, ``crfd16 revision B``: the library attribute ``revision`` in each Liberty model, the macro property ``revision`` in the LEF, a property of the GDS top cell, and the first comment line of the netlist, the SPEF, the SDC and the spare map. A chip must take all of a grade's views from one revision, and a metal-only change made for revision B applies to its base layers alone. ``make LEVEL=crfd16b check-views-revision`` reads the stamp of every view, and ``check-lef-same`` compares the abstract with that of ``crfd16``. The views of ``crfd16b`` load together with those of ``crfd_eco1`` (``make LEVEL=crfd16b check-views-joint``).

The GDS property is a cell property in KLayout's extension of the format, which some readers skip; the other stamps are plain text. The spare map lists every spare cell with its master, group, place and orientation, for an ECO script that reconnects spares in metal.

Workload power of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload power of revision B at TT, broken down by group and by unit, comes from ``make LEVEL=crfd16b power-breakdown`` on the final layout of run 117, with its own SPEF and the activity of the sign-off's workload run on that layout (``+test=workload +upstream_frame=60``, seed 1, the 13,121 cycles from 12.5 to 13,133.5 ns at 1.0 GHz). Each bank counts its typical Liberty power and the 2.0 mW of the limits. The banks have a typical view only, so every figure here is an estimate.

====================  ======  =====
group                 mW      %
====================  ======  =====
clock network         7.53    10.2
registers             22.05   29.8
combinational logic   22.20   30.0
banks                 21.02   28.4
leakage               1.16    1.6
total                 73.96   100.0
====================  ======  =====

The clock network holds the tree's buffers and clock gates with the wires that they drive, and the registers' figure includes their clock pins. The banks' figure is their Liberty power without leakage and the 16.0 mW of the eight banks, and leakage is that of every cell and bank. A cell takes the unit of its hierarchical name, and a cell without one the unit of the nearest named cells that its output reaches, as in the layout picture (``flow/picture.py``). The figures by unit include leakage. The spare gates, tied and with open outputs, fall under other, and the spare flops under the registers of the units round them.

==============  =======  ======  =====
unit            cells    mW      %
==============  =======  ======  =====
ingress         13,541   7.53    10.2
lanes           32,893   14.92   20.2
column store    3,565    1.54    2.1
posterior       33,089   15.92   21.5
traceback       2,950    0.31    0.4
emission        1,024    0.39    0.5
chain           3,037    0.95    1.3
sequencer       1,427    0.61    0.8
bank registers  5,927    2.06    2.8
other           2,126    0.13    0.2
banks           8        22.05   29.8
clock network   1,080    7.54    10.2
total           100,667  73.96   100.0
==============  =======  ======  =====

The total is 0.77 mW (1.0%) above the sign-off's 73.20 mW for the same layout, because the layout's own SPEF carries more wire capacitance than the sign-off's extraction, and ``make power-breakdown`` fails when the two lie more than 2% apart. The clock network takes 0.36 mW more than at ``crfd16_eco1`` (7.18 mW there by the same target). Both trees are LVT with the root and trunk in SLVT, 992 LVT and 21 SLVT buffers in the revision against 985 LVT and 16 SLVT at the ECO level, and the revision's tree also clocks the 100 spare flops.

ECO 2 on revision B
-------------------

ECO 2 (level ``crfd16b_eco2``) is revision B with a reset flag and the metal revision in the status beat, made in metal alone on revision B's base layers (``doc/spec.rst``, "ECO 2 on revision B: reset flag and metal revision"). Firmware reads bits ``[53:48]`` of each status beat as follows.

================  ===============  ========  ========================================================
level             ``[53:50]``      ``[49]``  ``[48]``
================  ===============  ========  ========================================================
``crfd``          0                0         0
``crfd16``        0                0         0
``crfd_eco1``     0                0         0
``crfd16_eco1``   0                0         0
``crfd16b``       0                0         0
``crfd16b_eco2``  1 (revision B1)  0         1 in the first status beat after a reset of the instance
================  ===============  ========  ========================================================

A status beat with bit 48 set tells the firmware that the instance was reset since its previous status beat, so that chunks in flight and a status beat waiting in the instance were lost. The first status beat after the chip's own reset reports 1 as well. Revision 0 does not tell the five earlier levels apart. Their discard reports (``[23:18]`` and ``[47:42]``, zero at ``crfd`` and ``crfd16``) and the chip's own records do.

================================  ==========================================  ==============================================
view                              replaced                                    release 1.4, ECO 2
================================  ==========================================  ==============================================
``crfd16`` GDS, LEF, netlist,     ``build/crfd16b/views/crfd16.*``            ``make LEVEL=crfd16b_eco2 views``,
SPEF, SDC, Liberty SS TT FF       (revision B, release 1.3)                   ``build/crfd16b_eco2/views/crfd16.*``
spare map                         ``build/crfd16b/views/crfd16_spares.csv``   ``build/crfd16b_eco2/views/crfd16_spares.csv``,
                                                                              with the used spares marked in column ``eco``
================================  ==========================================  ==============================================

Every view of ECO 2 carries the stamp ``crfd16 revision B1`` in the places that revision B's views carry theirs, and ``make LEVEL=crfd16b_eco2 check-views-revision`` reads them. Its abstract is equal in size and all pins to revision B's (``check-lef-same``), and its views load alone and with those of ``crfd_eco1`` (``check-views-joint``). The base layers are revision B's: ``make LEVEL=crfd16b_eco2 masks`` compares the two GDS files layer by layer and finds every cell, fill included, in its place and the masks M2 to M7 and V1 to V6 changed, all within the box from (274.1, 40.0) to (324.9, 68.9) um. M1 keeps its shapes, because the new vias between M1 and M2 land on the cells' own M1 pins. A chip that carries revision B's base layers takes ECO 2 as a new set of these twelve masks.

Revision C
----------

Revision C (level ``crfd16c``) is the function of ECO 2 laid out anew on the die, pins, pin order, layers and supply pins of ``crfd16``, with the posterior's data registers and the chain's merge buffer behind clock gates (``doc/spec.rst``, "Revision C of crfd16: power recovery"). Its ports behave as those of ``crfd16b_eco2``, and bits ``[53:50]`` of each status beat read 2. Every view carries the stamp ``crfd16 revision C0``, which ``make LEVEL=crfd16c check-views-revision`` reads, its abstract is equal in size and all 804 pins to revision B's (``check-lef-same``), and its views load alone and with those of ``crfd_eco1`` (``check-views-joint``). Its base layers are new, so a chip takes all of its masks.

================================  ==========================================  ==============================================
view                              replaced                                    revision C
================================  ==========================================  ==============================================
``crfd16`` GDS, LEF, netlist,     ``build/crfd16b_eco2/views/crfd16.*``       ``make LEVEL=crfd16c views``,
SPEF, SDC, Liberty SS TT FF       (revision B1), or any earlier ``crfd16``    ``build/crfd16c/views/crfd16.*``
spare map                         B1's ``crfd16_spares.csv``, in the same     ``build/crfd16c/views/crfd16_spares.csv``, every
                                  folder                                      spare free
================================  ==========================================  ==============================================

The workload power of B1 and C0 at TT below comes from one script and one workload: ``make power-breakdown`` on each level's final layout with its own SPEF and the activity of its own sign-off's workload run (``+test=workload +upstream_frame=60``, seed 1, the 13,121 cycles from 12.5 to 13,133.5 ns), B1 on the layout of run 119 and C0 on that of run 109. Each total lies 1.0% above its sign-off's figure (73.20 and 62.91 mW), for the reason given under "Workload power of revision B". The banks have a typical view only, so every figure is an estimate.

====================  =======  =======
group, mW             B1       C0
====================  =======  =======
clock network         7.53     6.73
registers             22.05    16.03
combinational logic   22.20    18.59
banks                 21.02    21.02
leakage               1.16     1.18
total                 73.96    63.55
====================  =======  =======

==============  ========  ======  ========  ======
unit            B1 cells  B1 mW   C0 cells  C0 mW
==============  ========  ======  ========  ======
ingress         13,549    7.53    14,231    8.16
lanes           32,893    14.92   32,287    15.22
column store    3,565     1.54    3,649     1.58
posterior       33,089    15.92   32,512    5.76
traceback       2,950     0.31    3,202     0.32
emission        1,024     0.39    1,080     0.39
chain           3,037     0.95    1,822     0.39
sequencer       1,427     0.61    1,466     0.62
bank registers  5,927     2.06    6,621     2.19
other           2,118     0.13    2,219     0.13
banks           8         22.05   8         22.05
clock network   1,080     7.54    1,511     6.74
total           100,667   73.96   100,608   63.55
==============  ========  ======  ========  ======

With the clock network shared out over the units by the clock pins below each tree cell (``make power-units``, same inputs), the posterior takes 18.59 mW at B1 (8.35 in registers, 2.67 of the clock, 7.54 combinational, 0.03 leakage) and 7.27 mW at C0 (2.82, 1.51, 2.90 and 0.04).

Derivative crfd16d
------------------

The derivative (level ``crfd16d``) is the function of revision C in a smaller outline, a macro of its own name for
chips that want the area back (``doc/spec.rst``, "Derivative crfd16d: area recovery"). Its ports behave as those
of ``crfd16c``, and bits ``[53:50]`` of each status beat read 3. Every view is named ``crfd16d`` (cell, LEF macro,
GDS top cell, netlist module) and carries the stamp ``crfd16d revision D0``, which ``make LEVEL=crfd16d
check-views-revision`` reads, and its views load alone and beside those of ``crfd16c`` in one timing session a
corner (``make LEVEL=crfd16d check-views-joint``), so one chip library can hold both footprints.

================================  ==========================================  ==========================================
figure                            ``crfd16`` and its revisions                ``crfd16d``
================================  ==========================================  ==========================================
die                               340.848 by 172.530 um, 58,807 um2           311.040 by 155.520 um, 48,373 um2
core                              2.16 um inside the die on every side        the same
a row of eight instances          2,726.784 by 172.530 um                     2,488.320 by 155.520 um, 238.464 um
                                                                              shorter
``clk``                           M5, x = 2.172 um on the south edge          the same
score field *l*                   the *l*-th sixteenth of the south edge      the same, 19.17 um a lane
``rst_n`` and scan                M5, in the middle of the north edge         x = 147.852 to 163.212 um
chain pins                        M4, y = 12.636 to 75.900 um                 M4, y = 12.540 to 59.004 um
supply pins                       M7 straps at 10.8 um                        the same
================================  ==========================================  ==========================================

Every view differs from those of ``crfd16c``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and spare
map are new, with the derivative's name, footprint and pin offsets. The chain pins stand at other heights than
those of ``crfd16``, so a ``crfd16d`` abuts only another ``crfd16d``, and a chip uses one footprint for all eight
instances. Port budgets, clocking, modes and supply are those of ``crfd16c``.

From release 1.7.1 on, the buffer that drives ``scan_out[7]`` from its pin is a ``BUFx2``, as at the other ports
driven from their pins, so the models give that port a ``max_capacitance`` of 92.16 fF (184.32 in release 1.7),
against the 3.9 to 15.7 fF of the neighbour's ``scan_in``. Toward the ends of such a port's tables, the timing engine
that the checks use reads the block slower than the model, by up to 5.2 ps at 92 fF, because it takes the whole load
behind the vias to the pin where the layout tool that writes the models takes an effective part of it
(``runs/028-port-driver.rst``). Over the chip's range every port of the models is within 1.01 ps of the block.

The workload power of C0 and D0 at TT below comes from one script and one workload: ``make power-breakdown`` on
each level's final layout with its own SPEF and the activity of its own sign-off's workload run (``+test=workload
+upstream_frame=60``, seed 1, the 13,121 cycles from 12.5 to 13,133.5 ns), C0 on the layout of run 109 and D0 on
that of run 114. Each total lies 1.0% above its sign-off's figure (62.91 and 63.78 mW), for the reason given under
"Workload power of revision B". The banks have a typical view only, so every figure is an estimate.

====================  =======  =======
group, mW             C0       D0
====================  =======  =======
clock network         6.73     7.11
registers             16.03    15.98
combinational logic   18.59    19.13
banks                 21.02    21.01
leakage               1.18     1.18
total                 63.55    64.43
====================  =======  =======

==============  ========  ======  ========  ======
unit            C0 cells  C0 mW   D0 cells  D0 mW
==============  ========  ======  ========  ======
ingress         14,231    8.16    14,204    8.15
lanes           32,287    15.22   33,349    15.62
column store    3,649     1.58    3,600     1.52
posterior       32,512    5.76    33,218    5.99
traceback       3,202     0.32    3,338     0.32
emission        1,080     0.39    1,076     0.40
chain           1,822     0.39    1,916     0.40
sequencer       1,466     0.62    1,453     0.59
bank registers  6,621     2.19    6,692     2.18
other           2,219     0.13    1,711     0.10
banks           8         22.05   8         22.05
clock network   1,511     6.74    1,550     7.12
total           100,608   63.55   102,115   64.43
==============  ========  ======  ========  ======

The derivative's clock network, 1,327 LVT and 79 SLVT buffers with the same gates, draws 0.38 mW more than revision
C's of 1,335 LVT and 32 SLVT buffers, 0.30 mW of that in the SLVT buffers, and its posterior and lanes draw 0.23 and
0.40 mW more.

Placement and abutment
----------------------

The chain pins are on M4. Every pin of the west edge has a partner on the east edge at the same height: ``chain_in_data[i]`` with ``chain_out_data[i]``, ``chain_in_valid`` with ``chain_out_valid``, and ``chain_in_credit[i]`` with ``chain_out_credit[i]``. Two instances placed side by side with their die edges touching therefore connect every chain signal. The ports left at the two ends of the row are given under "Ends of the row" below.

The score pins are on M5 along the south edge, lane field *l* of ``score_tdata`` under the *l*-th sixteenth of the edge. ``clk`` is on M5 at the west end of the south edge, over the chip's clock spine. ``rst_n`` and the scan pins are on M5 in the middle of the north edge.

Power
-----

The macro's supply pins are the M7 straps of its grid, at a pitch of 10.8 um. The chip's grid lands on them from M8. Signals use M7 and below only, so M8 and M9 are free over the macro. The block's own static drop was checked with 2.0 mW in each bank on top of its Liberty power.

Clock and timing
----------------

The insertion delay from ``clk`` to the port registers, and the spread of the west and east chain registers, are given for each corner under "Insertion delay" below. The chain ports have budgets of 350 ps in and out and the score link 450 ps, both counted from the mean clock arrival at the registers. Every chain and score port is registered inside the block, so an abutted pair sees one register-to-register path across the boundary.

The hand-off views (``make views``) are a LEF abstract, Liberty models at SS, TT and FF, the final netlist, its SPEF, the hand-off SDC and the GDS. The models' clock-to-output arcs carry no on-chip variation, so the chip applies the same 5% derate (``set_timing_derate -early 0.95 -late 1.05``) to them as to its own cells.

The hand-off SDC (``crfd.sdc``) times the final netlist with its SPEF in mode ``func`` and holds plain SDC commands only: the clock, the case analysis of ``scan_en``, the derates, drivers and loads of ``constraints/crfd_func.sdc``, and the port budgets. ``make views`` writes it from ``constraints/crfd_handoff.sdc`` and states the budgets' reference as a number for each corner, the mean clock arrival at the registers measured on the final tree with the same constraints. The integrator sets ``crfd_corner`` to ``SS``, ``TT`` or ``FF`` before reading the file, once for each corner timed, and reading it without that variable fails. On the final layout (run 106) the reference is 337.2 ps at SS, 256.8 ps at TT and 210.8 ps at FF. The SDC of ``crfd16`` (``crfd16.sdc``) reads the same variable, and on its final layout (run 115) the reference is 328.4 ps at SS, 258.2 ps at TT and 220.0 ps at FF. The functional SDC names the register nearest the mean as a reference pin instead, and the timer takes that pin's late arrival for max delays and its early arrival for min delays, which on the layout of run 6 lay 22.4 ps after and before the mean at SS. Timed on the views, the input paths therefore show about that much more setup and hold slack with the hand-off SDC than with the functional one, and the output paths that much less. ``make views`` also loads every view alone in fresh timing sessions with the kit's files only (``check-views-load``).

Timing models
-------------

One Liberty model a corner (``crfd_SS.lib``, ``crfd_TT.lib``, ``crfd_FF.lib``) serves both modes. ``write_timing_model`` writes a port held by case analysis as a bare pin with its capacitance and no arc, so the models are written with ``scan_en`` free, which gives it setup and hold arcs. Every other arc came out identical to the models written with ``scan_en`` held at 0, and at SS within 0.3 ps (on ``clk``'s own arcs only) of a model written in mode ``shift`` with ``scan_en`` held at 1. Separate shift models would therefore repeat the same arcs, and the chip's case analysis on ``scan_en`` turns its arcs off in every mode that holds it.

``make check-models`` times every port of each model and of the extracted block in sta, in mode ``func`` (1 ns, ``scan_en`` held at 0) and in mode ``shift`` (10 ns). Mode ``shift`` leaves ``scan_en`` free, because held at 1 it stops every rising edge at the clock gates in sta and leaves the registers behind them untimed. Each setup, hold and clock-to-output figure of the model must lie within 10 ps of the block's in each of five conditions:

==========  ==================  ===========================================  ================================================
condition   ``clk`` slew        input slew                                   output load
==========  ==================  ===========================================  ================================================
nominal     20 ps               20 ps                                        4 fF
chip min    chip range, low     low end of the group's chip range            low end of the group's chip range
chip max    chip range, high    high end of the group's chip range           high end of the group's chip range
table min   first index         first index of the port's own tables         first index less the pin's capacitance
table max   last index          last index of the port's own tables          last index less the pin's capacitance
==========  ==================  ===========================================  ================================================

The chip range is derived from the port table. Each input is driven by its driver (``BUFx4_ASAP7_75t_L`` for ``clk`` and the score inputs, ``BUFx2_ASAP7_75t_L`` for the chain and control inputs) from a step, as ``set_driving_cell`` drives it, into the port's capacitance in the model. A chain or scan input may also be driven by the neighbour's partner output (``chain_out_data`` into ``chain_in_data``, ``chain_out_valid`` into ``chain_in_valid``, ``chain_in_credit`` into ``chain_out_credit``, ``scan_out`` into ``scan_in``), so its range reaches the slew that the same model gives at that output's largest load. An output's load runs from the capacitance of the neighbour's partner input, abutted without wire, to the SDC's load (10 fF on ``score_tready``, 4 fF on the chain and scan outputs), and down to 0 on ``chain_in_credit``, which the first instance leaves open. Every bit of a bus is checked at the ends of the whole bus's range.

=====================  ==============  ==============  ==============  =============  ====
ports                  SS              TT              FF              table, SS      unit
=====================  ==============  ==============  ==============  =============  ====
``clk``                16.2 to 16.4    11.1 to 11.4    8.7 to 8.9      0 to 319.3     ps
``score_tdata``        11.5 to 95.8    7.9 to 62.8     6.2 to 45.6     0 to 319.9     ps
``score_tvalid``       39.8 to 49.6    27.8 to 32.8    21.3 to 24.1    0 to 307.3     ps
``score_tlast``        43.1 to 54.4    30.2 to 35.9    23.1 to 26.4    0 to 295.1     ps
``score_tuser``        43.7 to 55.3    30.6 to 36.5    23.5 to 26.8    0 to 295.4     ps
``score_tid``          18.9 to 19.8    12.7 to 13.4    9.7 to 10.1     0 to 318.7     ps
``chain_in_data``      21.9 to 93.9    15.3 to 61.7    11.7 to 48.9    0 to 316.3     ps
``chain_in_valid``     23.5 to 50.9    16.5 to 33.6    12.6 to 25.3    0 to 315.5     ps
``chain_out_credit``   28.4 to 66.2    20.0 to 53.5    15.3 to 47.4    0 to 313.4     ps
``rst_n``              23.7 to 30.0    16.8 to 20.0    13.1 to 14.8    0 to 315.6     ps
``scan_en``            12.3 to 13.8    8.6 to 9.5      6.8 to 7.4      0 to 319.6     ps
``scan_in``            10.7 to 124.0   7.3 to 85.8     5.7 to 66.0     0 to 319.7     ps
``score_tready``       10.0            10.0            10.0            0 to 75.7      fF
``chain_out_data``     3.9 to 5.6      3.9 to 5.6      3.9 to 5.6      0 to 179.9     fF
``chain_out_valid``    4.0 to 4.3      4.0 to 4.3      4.0 to 4.4      0 to 91.2      fF
``chain_in_credit``    0 to 8.8        0 to 8.8        0 to 8.9        0 to 178.1     fF
``scan_out``           1.0 to 15.3     1.1 to 15.3     1.1 to 15.4     0 to 90.7      fF
=====================  ==============  ==============  ==============  =============  ====

The worst differences on the final layout of run 106 are below, from ``make views check-models``, in ps. The largest is on the setup of ``rst_n`` (8.2 ps at SS), and every other port lies within 1.5 ps. Every arc is listed in ``check/compare_MODE_CORNER.txt`` of the views folder.

======  ======  =======  ========  ========  =========  =========
corner  mode    nominal  chip min  chip max  table min  table max
======  ======  =======  ========  ========  =========  =========
SS      func    8.08     8.09      8.07      8.09       8.15
SS      shift   8.08     8.09      8.07      8.09       8.15
TT      func    5.79     5.75      5.79      5.73       5.77
TT      shift   5.79     5.75      5.79      5.73       5.77
FF      func    4.59     4.50      4.47      4.65       4.64
FF      shift   4.59     4.50      4.47      4.65       4.63
======  ======  =======  ========  ========  =========  =========

The chain and scan outputs are limited to 160 ps of slew at the pin in every SDC, because each drives the neighbour's input over the abutment, whose model accepts 316 ps at SS. With that limit the neighbour's ``chain_in_data`` sees at most 93.9 ps at SS. Without it, the chain's output registers sat in the west of the block and 24 to 40 fF of wire gave up to 380 ps.

Scan
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, each of about 2,364 flops. The kit's scan flop has only an inverting output, so the shifted data inverts at every flop of a chain; the order and length of each chain are written by the flow with the layout. ``scan_en`` is 0 in functional operation and also holds every clock gate open in shift.

The chains of the final layout (run 106) are listed below, with the lengths of the flow's chain report and the inverting stages that the scan shift check (``make own-scan``) counted in the final netlist. Besides the flops, some links pass through inverters, which come in even numbers on every chain. A bit applied at ``scan_in[i]`` reaches ``scan_out[i]`` after as many shifts as the chain has flops, inverted when that number is odd.

=====  =====  ==========  =====================================
chain  flops  inversions  ``scan_out`` after as many shifts
=====  =====  ==========  =====================================
0      2,363  2,373       ``scan_in`` inverted
1      2,363  2,367       ``scan_in`` inverted
2      2,364  2,368       ``scan_in``
3      2,363  2,445       ``scan_in`` inverted
4      2,363  2,493       ``scan_in`` inverted
5      2,364  2,406       ``scan_in``
6      2,363  2,363       ``scan_in`` inverted
7      2,364  2,382       ``scan_in``
=====  =====  ==========  =====================================

Clock skew between neighbours
-----------------------------

The chain across an abutted pair is timed by ``make check-abutment`` on the final layout (run 106). It joins two copies of the Liberty model, instance *a* west of instance *b*, on one clock with no skew between their ``clk`` pins, at SS and FF. ``chain_out_data`` and ``chain_out_valid`` of *a* reach *b* (a to b), and ``chain_in_credit`` of *b* returns to *a* (b to a). The run applies the chip's 5% derate to the models' delay arcs (``set_timing_derate -early 0.95 -late 1.05``), 30 ps of setup uncertainty, 10 ps of hold uncertainty and a 20 ps transition at ``clk``. The models' setup and hold arcs were written from the block with its own 5% derate.

A ``clk`` pin of *b* later than that of *a* uses up the hold slack of a to b and the setup slack of b to a, and a later pin of *a* uses up the other two. The largest skew that the chain tolerates in each direction is the smaller slack of its pair:

======  =============  ==================  ==================  ============
corner  later ``clk``  a to b slack (ps)   b to a slack (ps)   largest skew
======  =============  ==================  ==================  ============
SS      *b* (east)     hold 290.8          setup 590.8         290.8 ps
SS      *a* (west)     setup 345.5         hold 190.4          190.4 ps
FF      *b* (east)     hold 140.5          setup 759.1         140.5 ps
FF      *a* (west)     setup 630.9         hold 99.6           99.6 ps
======  =============  ==================  ==================  ============

For ``crfd16`` the same check on the final layout (run 115) gives:

======  =============  ==================  ==================  ============
corner  later ``clk``  a to b slack (ps)   b to a slack (ps)   largest skew
======  =============  ==================  ==================  ============
SS      *b* (east)     hold 161.7          setup 631.5         161.7 ps
SS      *a* (west)     setup 559.3         hold 169.6          169.6 ps
FF      *b* (east)     hold 67.7           setup 784.9         67.7 ps
FF      *a* (west)     setup 757.2         hold 76.7           76.7 ps
======  =============  ==================  ==================  ============

The figures hold on top of the run's uncertainty, so a chip that uses more than 30 ps of setup or 10 ps of hold uncertainty takes the excess off them.

Insertion delay
---------------

The clock report (``make own-clock``) gives the arrival of ``clk`` at the registers of the score and chain ports on the final layout (run 106), with its extracted parasitics, in mode ``func``. Mode ``shift`` gives the same figures. Each arrival is taken midway between the early and late arrival, so it carries no derate. The window of 280 to 350 ps is judged at SS, as ``doc/spec.rst`` gives it.

======  ========  ========  =========  ===========================  ==============
corner  min (ps)  max (ps)  mean (ps)  west and east chain spread   window
======  ========  ========  =========  ===========================  ==============
SS      333.9     344.2     337.3      3.0 ps                       judged, met
TT      252.0     260.9     256.1      2.6 ps                       not judged
FF      204.9     213.3     209.7      3.1 ps                       not judged
======  ========  ========  =========  ===========================  ==============

For ``crfd16`` (run 115):

======  ========  ========  =========  ===========================  ==============
corner  min (ps)  max (ps)  mean (ps)  west and east chain spread   window
======  ========  ========  =========  ===========================  ==============
SS      315.6     336.4     331.9      13.5 ps                      judged, met
TT      248.9     264.7     260.3      11.6 ps                      not judged
FF      212.4     225.6     221.2      10.5 ps                      not judged
======  ========  ========  =========  ===========================  ==============

Static IR drop
--------------

The requirements allow a static drop of 2.5% on each rail, and the drop of the chip's grid adds to that of the macro. The sign-off's ir check on the layout of run 106 measured the block's own drop from its M7 pins to its cells, which leaves the rest to the chip's grid up to those pins:

====  =================  =================
rail  block, run 106     left for the chip
====  =================  =================
VDD   0.17% (1.20 mV)    2.33%
VSS   0.22% (1.56 mV)    2.28%
====  =================  =================

For ``crfd16`` (run 115) the block's own drop is 0.26% (1.84 mV) on VDD and on VSS, which leaves 2.24% on each rail for the chip.

Reset
-----

``rst_n`` is active low and synchronous (``doc/interface.rst``). It must be held at 0 for at least 4 consecutive ``clk`` edges with the clock running. The reset clears the block's control state but neither its data registers nor the SRAM contents, so ``chain_out_data`` is undefined until the first beat leaves. ``score_tready`` and ``chain_in_credit`` are 0 from the first edge that samples ``rst_n`` at 0, and ``chain_out_valid`` from the edge after it. One edge after the first edge that samples ``rst_n`` at 1, ``score_tready`` is 1 and ``chain_in_credit`` is 8. A reset of one instance alone needs no action from its neighbours, whose credit counts agree again within the chain's round trip.

Ends of the row
---------------

The chain ports at the two ends of the row are connected as below. A constant credit of 8, the count of an empty merge buffer, lets the last instance send a beat in every cycle, so it suits only a sink that takes every beat. Any other sink returns its free count by the credit rule of ``doc/interface.rst``.

=================  =========================  ============================================
instance           port                       connection
=================  =========================  ============================================
first (west end)   ``chain_in_data[63:0]``    tied to 0
first (west end)   ``chain_in_valid``         tied to 0
first (west end)   ``chain_in_credit[3:0]``   left open (output)
last (east end)    ``chain_out_credit[3:0]``  tied to 8 (``4'b1000``), or the sink's count
last (east end)    ``chain_out_data[63:0]``   to the chip's result sink
last (east end)    ``chain_out_valid``        to the chip's result sink
=================  =========================  ============================================
