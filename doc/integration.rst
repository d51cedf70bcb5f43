crfd integration notes
======================

An instance of ``crfd`` is a rectangular ASAP7 macro of 324.00 by 164.16 um. The chip places eight of them in a row, each fed by its own score engine from the south, and abuts them east to west so that the result chain joins without routing.

Placement and abutment
----------------------

The chain pins are on M4. Every pin of the west edge has a partner on the east edge at the same height: ``chain_in_data[i]`` with ``chain_out_data[i]``, ``chain_in_valid`` with ``chain_out_valid``, and ``chain_in_credit[i]`` with ``chain_out_credit[i]``. Two instances placed side by side with their die edges touching therefore connect every chain signal. The first instance's west chain inputs are tied off (``chain_in_valid`` 0) and its ``chain_in_credit`` is left open. The last instance's east port drives the chip's result sink, which returns a credit count by the rule of ``doc/interface.rst``.

The score pins are on M5 along the south edge, lane field *l* of ``score_tdata`` under the *l*-th sixteenth of the edge. ``clk`` is on M5 at the west end of the south edge, over the chip's clock spine. ``rst_n`` and the scan pins are on M5 in the middle of the north edge.

Power
-----

The macro's supply pins are the M7 straps of its grid, at a pitch of 10.8 um. The chip's grid lands on them from M8. Signals use M7 and below only, so M8 and M9 are free over the macro. The block's own static drop was checked with 2.0 mW in each bank on top of its Liberty power.

Clock and timing
----------------

The insertion delay from ``clk`` to the port registers is about 325 ps at the slow corner and 205 ps at the fast one, with the west and east chain registers within 4 ps of each other. The chain ports have budgets of 350 ps in and out and the score link 450 ps, both counted from the mean clock arrival at the registers. Every chain and score port is registered inside the block, so an abutted pair sees one register-to-register path across the boundary.

The hand-off views (``make views``) are a LEF abstract, Liberty models at SS, TT and FF, the final netlist, its SPEF, the functional SDC and the GDS. The models' clock-to-output arcs carry no on-chip variation, so the chip applies the same 5% derate (``set_timing_derate -early 0.95 -late 1.05``) to them as to its own cells. The SDC sources the port-budget helper of the sign-off command.

Scan
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, each of about 2,364 flops. The kit's scan flop has only an inverting output, so the shifted data inverts at every flop of a chain; the order and length of each chain are written by the flow with the layout. ``scan_en`` is 0 in functional operation and also holds every clock gate open in shift.
