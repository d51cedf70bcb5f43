crfd rebuilt after the level setting
====================================

The make files now build each level in a folder of its own and take the synthesis top and its parameters from
the level, and ``flow/banks.tcl`` rounds each bank's row down to the 48 nm grid. None of this should move
``crfd``. Run 16 rebuilt ``crfd`` from synthesis to the final layout with ``make gds`` on the tree of commit
``29d356c`` and compared the results with those of release 1.0 (run 12).

=====================================  =====================================
result                                 against release 1.0
=====================================  =====================================
synthesized netlist (``crfd.v``)       equal byte for byte
final DEF (``6_final.def``)            equal byte for byte
=====================================  =====================================

Synthesis still counts 68,362 cells, 18,907 registers and 21,945.5 um2 with the banks, since the script reads
``crfd`` with ``LANES=8`` as before. The banks' row at 78.00 um already lies on the grid. The whole rebuild took
2 minutes 36 seconds on 8 threads.

The sign-off command was not run again on this layout. Its figures are those of runs 11 and 12, because the
layout that it would judge is the same file. The table of runs repeats run 12's overflow, DRC count, area and cells for it on that ground.
