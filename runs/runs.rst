Runs
====

One row for each run that decided something. Slack is from the sign-off command at SS (setup) and FF (hold) with extracted parasitics, in both modes. Overflow counts the global router's gcell edges over capacity, DRC the router's violations, and cell area the standard cells without fill. Run 11 is the layout of the README's figures, and run 12 the release run. Run 13 passed sign-off, but its layout was not kept (its record says why). Run 15 is the placed trial of crfd16, timed with the sign-off SDCs on the global router's estimate, and its cells are those of synthesis. Runs 18 to 20 are one layout of crfd16, and runs 20 and 21 the release runs of release 1.1; from run 17 on the cells and the cell area are the sign-off's figures. Runs 22 to 26 are ECO 1 on the released layouts: their cells are those of the patched RTL's synthesis, the ECO routes incrementally and runs no global routing of the whole layout, so overflow does not apply, and runs 22 and 23 were stopped before their report was written, with slack passing. Runs 27 to 31 are the release runs of release 1.2; run 28 was stopped by the machine's memory. Runs 32 to 39 lay out revision B (``crfd16b``) in the working build; their slack is the flow's own figure after its ECO stage, on extracted parasitics, and their cells and area those of the sign-off where one ran. Run 40 is the sign-off of run 39's layout, and run 41 the same with ``--record``. Runs 42 to 46 are the release runs of release 1.3; runs 43 and 44 are the ECO levels (``crfd_eco1`` and ``crfd16_eco1``). Runs 47 and 48 are ECO 2 on the layout of ``crfd16b`` in metal alone (``crfd16b_eco2``): no global routing of the whole layout runs, so overflow does not apply, and the cells are those of the patched RTL's synthesis. Runs 49 to 54 are the release runs of release 1.4. Runs 55 to 64 lay out revision C (``crfd16c``) in the working build; their slack is the flow's own figure after its ECO stage, on extracted parasitics, run 55 was judged at the tree step, and their cells are those of synthesis. Run 65 is the sign-off of run 64's layout with ``--record``. Runs 66 to 72 are the release runs of release 1.5; runs 67 and 68 are the ECO 1 levels (``crfd_eco1`` and ``crfd16_eco1``). Runs 73 to 95 lay out the derivative ``crfd16d`` in the working build; their overflow is the global router's count at the end of its stage, their slack the flow's own figure after its ECO stage where they were routed, stage ``glob. rt.`` marks a run judged at global routing, and run 95 is the layout of ``flow/crfd16d.mk``. Run 96 is the sign-off of run 95's layout with ``--record``. Runs 97 to 104 are the release runs of release 1.6, one command for all eight levels; runs 98 and 101 are the ECO 1 levels. Runs 105 to 128 repair the RTL and lay every level out anew (``026-repair.rst``), and runs 129 to 136 are the release runs of release 1.7. Run 137 adds the derivative's port-driver stage to run 114's layout in the working build, with the flow's own slack after that stage, and runs 138 and 139 are release runs of ``crfd16d`` alone for release 1.7.1; global routing was not run again, so their overflow is run 114's.

===  ==================  =========  ==================  ===  =============  ========  ===  ===============  ======  ============================
run  design              stage      setup WNS, SS (ps)  TNS  hold, FF (ps)  overflow  DRC  cell area (um2)  cells   record
===  ==================  =========  ==================  ===  =============  ========  ===  ===============  ======  ============================
1    8510cb8, 16 lanes   synthesis  \-                  \-   \-             \-        \-   24,288           90,430  ``001-lane-count.rst``
1    8510cb8, 8 lanes    synthesis  \-                  \-   \-             \-        \-   22,067           68,963  ``001-lane-count.rst``
2    a33b7fa             bench      \-                  \-   \-             \-        \-   \-               \-      ``002-throughput.rst``
3    layout of 22:59     sign-off   +59                 0    +2.1           1,931     0    13,923           73,231  ``003-first-signoff.rst``
4    f7c6834             sign-off   +54                 0    +1.4           1,951     0    13,574           68,354  ``003-first-signoff.rst``
5    M6 adjustment 0.15  sign-off   \-                  \-   -2.3           124       \-   \-               68,354  ``004-routing-and-hold.rst``
6    479502e             sign-off   +52                 0    +9.5           129       0    \-               68,354  ``004-routing-and-hold.rst``
7    ECO stage, margin   slack      +53.4               0    +12.0          \-        0    \-               68,354  ``005-eco-correlation.rst``
8    ECO, no margin      slack      +50.1               0    +12.7          \-        0    \-               68,354  ``005-eco-correlation.rst``
9    ECO at 8 and 12 ps  slack      +50.4               0    +12.6          \-        0    \-               68,354  ``005-eco-correlation.rst``
10   floorplan, a to i   routing    \-                  \-   \-             15        \-   \-               68,354  ``006-global-routing.rst``
11   8813fe8, clean      sign-off   +64                 0    +13.2          27        0    13,670           68,354  ``007-closure.rst``
12   4a5d5da, release    sign-off   +64                 0    +13.2          27        0    13,670           68,354  ``008-release.rst``
13   47fd4b6, route 0.9  sign-off   +77                 0    +11.4          9         0    13,689           68,354  ``009-placement-routability.rst``
14   50fc426, crfd16     bench      \-                  \-   \-             \-        \-   \-               \-      ``010-crfd16-bench.rst``
15   29d356c, crfd16     routing    +27.1               0    +15.0          34        \-   15,969           88,442  ``011-crfd16-trial.rst``
16   29d356c, crfd       final      \-                  \-   \-             27        0    13,670           68,354  ``012-crfd-rebuild.rst``
17   74b6283, crfd16     sign-off   +41.9               0    +13.4          34        0    16,077           88,434  ``013-crfd16-first-pass.rst``
18   ed318bd, crfd16     sign-off   +43.8               0    +7.1           2         0    15,203           88,434  ``014-crfd16-closure.rst``
19   3d8f292, crfd16     sign-off   +43.8               0    +7.1           2         0    15,203           88,434  ``015-release-1.1.rst``
20   5a907a9, crfd16     release    +43.8               0    +7.1           2         0    15,203           88,434  ``015-release-1.1.rst``
21   5a907a9, crfd       release    +64                 0    +13.2          27        0    13,670           68,354  ``015-release-1.1.rst``
22   ECO, crfd16_eco1    sign-off   \-                  \-   \-             \-        0    \-               88,821  ``016-eco1.rst``
23   ECO, crfd16_eco1    sign-off   \-                  \-   \-             \-        0    \-               88,821  ``016-eco1.rst``
24   ECO, crfd_eco1      sign-off   +64                 0    +13.2          \-        0    13,693           68,363  ``016-eco1.rst``
25   60b95a7, crfd16     ECO        +40.8               0    +7.1           \-        0    15,226           88,821  ``016-eco1.rst``
26   60b95a7, crfd       ECO        +64                 0    +13.2          \-        0    13,693           68,363  ``016-eco1.rst``
27   71ab3e8, crfd16     release    +43.8               0    +7.1           2         0    15,203           88,434  ``017-release-1.2.rst``
28   71ab3e8, crfd       stopped    \-                  \-   \-             27        0    \-               68,354  ``017-release-1.2.rst``
29   71ab3e8, crfd       release    +64                 0    +13.2          27        0    13,670           68,354  ``017-release-1.2.rst``
30   71ab3e8, crfd16     ECO        +40.8               0    +7.1           \-        0    15,226           88,821  ``017-release-1.2.rst``
31   71ab3e8, crfd       ECO        +64                 0    +13.2          \-        0    13,693           68,363  ``017-release-1.2.rst``
32   crfd16b, first      layout     +39.9               0    +7.7           28        0    \-               \-      ``018-crfd16b.rst``
33   spares chained      layout     +26.7               0    +8.0           2         0    \-               \-      ``018-crfd16b.rst``
34   spares off tree     layout     +24.8               0    +6.3           20        0    \-               \-      ``018-crfd16b.rst``
35   SLVT tree, lanes    layout     +38.5               0    +6.3           5         0    \-               \-      ``018-crfd16b.rst``
36   chains split        layout     +45.5               0    +8.2           22        0    \-               \-      ``018-crfd16b.rst``
37   bank M6 straps      layout     +33.1               0    +7.7           14        0    \-               \-      ``018-crfd16b.rst``
38   store padding 5     layout     +21.3               0    +7.3           5         0    \-               \-      ``018-crfd16b.rst``
39   35 again            layout     +38.5               0    +6.3           5         0    \-               \-      ``018-crfd16b.rst``
40   layout of run 39    sign-off   +47.6               0    +6.2           5         0    15,363           88,821  ``018-crfd16b.rst``
41   run 39, --record    sign-off   +47.6               0    +6.2           5         0    15,363           88,821  ``018-crfd16b.rst``
42   b7d0638, crfd16     release    +43.8               0    +7.1           2         0    15,203           88,434  ``019-release-1.3.rst``
43   b7d0638, crfd       ECO        +64                 0    +13.2          \-        0    13,693           68,363  ``019-release-1.3.rst``
44   b7d0638, crfd16     ECO        +40.8               0    +7.1           \-        0    15,226           88,821  ``019-release-1.3.rst``
45   b7d0638, crfd       release    +64                 0    +13.2          27        0    13,670           68,354  ``019-release-1.3.rst``
46   b7d0638, crfd16b    release    +47.6               0    +6.2           5         0    15,363           88,821  ``019-release-1.3.rst``
47   bfb64da, ECO 2      ECO        \-                  \-   \-             \-        0    \-               \-      ``020-crfd16b-eco2.rst``
48   18a8990, ECO 2      sign-off   +47.6               0    +6.2           \-        0    15,363           88,823  ``020-crfd16b-eco2.rst``
49   36ece31, crfd16     release    +43.8               0    +7.1           2         0    15,203           88,434  ``021-release-1.4.rst``
50   36ece31, crfd       ECO        +64                 0    +13.2          \-        0    13,693           68,363  ``021-release-1.4.rst``
51   36ece31, crfd16     ECO        +40.8               0    +7.1           \-        0    15,226           88,821  ``021-release-1.4.rst``
52   36ece31, crfd16b    release    +47.6               0    +6.2           5         0    15,363           88,821  ``021-release-1.4.rst``
53   36ece31, ECO 2      release    +47.6               0    +6.2           \-        0    15,363           88,823  ``021-release-1.4.rst``
54   36ece31, crfd       release    +64                 0    +13.2          27        0    13,670           68,354  ``021-release-1.4.rst``
55   crfd16c, LVT tree   tree       \-                  \-   \-             \-        \-   \-               88,523  ``022-crfd16c.rst``
56   spares off tree     final      +27.9               0    +8.1           38        0    \-               88,523  ``022-crfd16c.rst``
57   crfd16c, LVT tree   final      +33.0               0    +7.6           42        0    \-               88,523  ``022-crfd16c.rst``
58   trunk 0 to 3 SLVT   final      +45.5               0    +7.9           31        0    \-               88,523  ``022-crfd16c.rst``
59   merge buffer gates  final      +32.1               0    +7.0           42        0    \-               87,297  ``022-crfd16c.rst``
60   bank registers      final      +38.0               0    +6.4           312       0    \-               87,297  ``022-crfd16c.rst``
61   padding of 6 sites  final      +40.7               0    +6.5           17        0    \-               87,297  ``022-crfd16c.rst``
62   west bank regs      final      +27.5               0    +7.2           54        0    \-               87,297  ``022-crfd16c.rst``
63   spares after place  final      +39.5               0    +8.6           1         0    \-               87,297  ``022-crfd16c.rst``
64   root, trunk SLVT    final      +19.8               0    +8.4           1         0    15,377           87,297  ``022-crfd16c.rst``
65   f06e628, crfd16c    sign-off   +33.4               0    +8.2           1         0    15,377           87,289  ``022-crfd16c.rst``
66   1ebd48e, crfd16     release    +43.8               0    +7.1           2         0    15,203           88,434  ``023-release-1.5.rst``
67   1ebd48e, crfd       ECO        +64                 0    +13.2          \-        0    13,693           68,363  ``023-release-1.5.rst``
68   1ebd48e, crfd16     ECO        +40.8               0    +7.1           \-        0    15,226           88,821  ``023-release-1.5.rst``
69   1ebd48e, crfd16b    release    +47.6               0    +6.2           5         0    15,363           88,821  ``023-release-1.5.rst``
70   1ebd48e, crfd16c    release    +33.4               0    +8.2           1         0    15,377           87,289  ``023-release-1.5.rst``
71   1ebd48e, ECO 2      release    +47.6               0    +6.2           \-        0    15,363           88,823  ``023-release-1.5.rst``
72   1ebd48e, crfd       release    +64                 0    +13.2          27        0    13,670           68,354  ``023-release-1.5.rst``
73   crfd16d, trial 1    final      \-                  \-   \-             9         0    \-               87,330  ``024-crfd16d.rst``
74   density 0.50        glob. rt.  \-                  \-   \-             6         \-   \-               87,330  ``024-crfd16d.rst``
75   density 0.45        glob. rt.  \-                  \-   \-             11        \-   \-               87,330  ``024-crfd16d.rst``
76   density 0.52        glob. rt.  \-                  \-   \-             9         \-   \-               87,330  ``024-crfd16d.rst``
77   no timing weights   glob. rt.  \-                  \-   \-             6         \-   \-               87,330  ``024-crfd16d.rst``
78   inputs in channels  glob. rt.  \-                  \-   \-             207       \-   \-               87,330  ``024-crfd16d.rst``
79   control in channel  glob. rt.  \-                  \-   \-             44        \-   \-               87,330  ``024-crfd16d.rst``
80   bank columns        glob. rt.  \-                  \-   \-             1,276     \-   \-               87,330  ``024-crfd16d.rst``
81   posterior region    placement  \-                  \-   \-             \-        \-   \-               87,330  ``024-crfd16d.rst``
82   write paths moved   glob. rt.  \-                  \-   \-             32        \-   \-               87,330  ``024-crfd16d.rst``
83   wider channels      glob. rt.  \-                  \-   \-             12        \-   \-               87,330  ``024-crfd16d.rst``
84   west group R180     glob. rt.  \-                  \-   \-             50        \-   \-               87,330  ``024-crfd16d.rst``
85   banks 2.7 um low    glob. rt.  \-                  \-   \-             21        \-   \-               87,330  ``024-crfd16d.rst``
86   banks 4.32 um low   glob. rt.  \-                  \-   \-             34        \-   \-               87,330  ``024-crfd16d.rst``
87   74, 6.48 um apart   glob. rt.  \-                  \-   \-             1         \-   \-               87,330  ``024-crfd16d.rst``
88   banks 6.48 apart    final      +29.7               0    +6.0           1         0    \-               87,330  ``024-crfd16d.rst``
89   88, SLVT trunk      final      +12.9               0    +6.8           3         0    \-               87,330  ``024-crfd16d.rst``
90   other back gaps     glob. rt.  \-                  \-   \-             2         \-   \-               87,330  ``024-crfd16d.rst``
91   rows 3 um below     glob. rt.  \-                  \-   \-             6         \-   \-               87,330  ``024-crfd16d.rst``
92   rows 1.0 um clear   glob. rt.  \-                  \-   \-             51        \-   \-               87,330  ``024-crfd16d.rst``
93   rows 1.9 um clear   glob. rt.  \-                  \-   \-             2         \-   \-               87,330  ``024-crfd16d.rst``
94   93, density 0.53    glob. rt.  \-                  \-   \-             8         \-   \-               87,330  ``024-crfd16d.rst``
95   93, density 0.50    final      +33.1               0    +6.5           1         0    \-               87,330  ``024-crfd16d.rst``
96   629faa6, crfd16d    sign-off   +47.6               0    +6.5           1         0    15,373           87,322  ``024-crfd16d.rst``
97   156ea92, crfd16     release    +43.8               0    +7.1           2         0    15,203           88,434  ``025-release-1.6.rst``
98   156ea92, crfd       ECO        +64                 0    +13.2          \-        0    13,693           68,363  ``025-release-1.6.rst``
99   156ea92, crfd       release    +64                 0    +13.2          27        0    13,670           68,354  ``025-release-1.6.rst``
100  156ea92, crfd16b    release    +47.6               0    +6.2           5         0    15,363           88,821  ``025-release-1.6.rst``
101  156ea92, crfd16     ECO        +40.8               0    +7.1           \-        0    15,226           88,821  ``025-release-1.6.rst``
102  156ea92, crfd16c    release    +33.4               0    +8.2           1         0    15,377           87,289  ``025-release-1.6.rst``
103  156ea92, ECO 2      release    +47.6               0    +6.2           \-        0    15,363           88,823  ``025-release-1.6.rst``
104  156ea92, crfd16d    release    +47.6               0    +6.5           1         0    15,373           87,322  ``025-release-1.6.rst``
105  3144d02, bench      bench      \-                  \-   \-             \-        \-   \-               \-      ``026-repair.rst``
106  b8b44be, crfd       final      +35.7               0    +13.8          63        0    13,927           68,182  ``026-repair.rst``
107  b8b44be, crfd16     final      +25.7               0    +7.5           5         0    \-               88,944  ``026-repair.rst``
108  b8b44be, crfd16b    final      +34.9               0    +8.4           9         0    \-               88,392  ``026-repair.rst``
109  b8b44be, crfd16c    final      +15.4               0    +5.9           1         0    15,618           86,901  ``026-repair.rst``
110  b8b44be, crfd16d    final      +38.9               0    +8.1           9         0    \-               88,008  ``026-repair.rst``
111  b8b44be, crfd       ECO        \-                  \-   \-             \-        0    \-               68,344  ``026-repair.rst``
112  b8b44be, crfd16     ECO        \-                  \-   \-             \-        0    \-               88,392  ``026-repair.rst``
113  b8b44be, ECO 2      ECO        \-                  \-   \-             \-        0    \-               88,670  ``026-repair.rst``
114  94f30cf, crfd16d    final      +20.3               0    +8.4           5         0    15,653           88,008  ``026-repair.rst``
115  94f30cf, crfd16     final      +39.6               0    +7.5           6         0    15,398           88,944  ``026-repair.rst``
116  crfd16b, LVT tree   final      \-                  \-   \-             \-        0    \-               88,392  ``026-repair.rst``
117  94f30cf, crfd16b    final      +26.2               0    +8.1           12        0    15,491           88,392  ``026-repair.rst``
118  94f30cf, crfd16     ECO        \-                  \-   \-             \-        0    \-               88,392  ``026-repair.rst``
119  94f30cf, ECO 2      ECO        \-                  \-   \-             \-        0    \-               88,670  ``026-repair.rst``
120  113, ECO 2          slack      +43.7               0    +8.0           \-        \-   \-               \-      ``026-repair.rst``
121  106, crfd           record     +44.8               0    +13.3          \-        \-   13,709           \-      ``026-repair.rst``
122  111, crfd_eco1      record     +44.8               0    +13.3          \-        \-   13,733           \-      ``026-repair.rst``
123  109, crfd16c        slack      +27.2               0    +5.9           \-        \-   \-               \-      ``026-repair.rst``
124  115, crfd16         record     +47.3               0    +7.5           \-        \-   \-               \-      ``026-repair.rst``
125  117, crfd16b        record     +39.8               0    +7.6           \-        \-   \-               \-      ``026-repair.rst``
126  114, crfd16d        record     +36.7               0    +7.8           \-        \-   \-               \-      ``026-repair.rst``
127  118, crfd16_eco1    record     +47.3               0    +7.5           \-        \-   \-               \-      ``026-repair.rst``
128  119, ECO 2          record     +39.8               0    +7.5           \-        \-   \-               \-      ``026-repair.rst``
129  a51d9c1, crfd16     release    +47.3               0    +7.5           6         0    15,169           88,936  ``027-release-1.7.rst``
130  a51d9c1, crfd       ECO        +44.8               0    +13.3          \-        0    13,733           68,336  ``027-release-1.7.rst``
131  a51d9c1, crfd       release    +44.8               0    +13.3          63        0    13,709           68,174  ``027-release-1.7.rst``
132  a51d9c1, crfd16b    release    +39.8               0    +7.6           12        0    15,262           88,384  ``027-release-1.7.rst``
133  a51d9c1, crfd16     ECO        +47.3               0    +7.5           \-        0    15,192           88,384  ``027-release-1.7.rst``
134  a51d9c1, crfd16c    release    +27.2               0    +5.9           1         0    15,389           86,893  ``027-release-1.7.rst``
135  a51d9c1, ECO 2      release    +39.8               0    +7.5           \-        0    15,262           88,662  ``027-release-1.7.rst``
136  a51d9c1, crfd16d    release    +36.7               0    +7.8           5         0    15,443           88,000  ``027-release-1.7.rst``
137  568c3cf, crfd16d    layout     +20.3               0    +8.4           \-        0    \-               \-      ``028-port-driver.rst``
138  26941eb, crfd16d    release    +36.7               0    +7.8           5         0    15,443           88,000  ``028-port-driver.rst``
139  fa2ceda, crfd16d    release    +36.7               0    +7.8           5         0    15,443           88,000  ``028-port-driver.rst``
===  ==================  =========  ==================  ===  =============  ========  ===  ===============  ======  ============================
