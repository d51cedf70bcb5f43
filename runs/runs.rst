Runs
====

One row for each run that decided something. Slack is in ps at the sign-off corners with extracted parasitics where the stage says sign-off, and from the flow's own report otherwise. Overflow counts the global router's gcell edges over capacity; DRC counts the router's violations. Area is the standard-cell area without fill.

====  =======================  ==========  ==================  =========  =====  =========  ========  =====  ==========  ===========================
run   design                   stage       WNS setup (SS)      TNS        hold   overflow   DRC       area   cells       record
====  =======================  ==========  ==================  =========  =====  =========  ========  =====  ==========  ===========================
1     8510cb8, 16 and 8 lanes  synthesis   ideal clocks        \-         \-     \-         \-        24,288 90,430 (16)  ``001-lane-count.rst``
                                                                                                      22,067 68,963 (8)
2     a33b7fa                  bench       \-                  \-         \-     \-         \-        \-     \-          ``002-throughput.rst``
3     22:59 layout (8 lanes)   sign-off    +59                 0          +2.1   1,931      0         13,923 73,231      ``003-first-signoff.rst``
4     f7c6834                  sign-off    +54                 0          +1.4   1,951      0         13,574 68,354      ``003-first-signoff.rst``
====  =======================  ==========  ==================  =========  =====  =========  ========  =====  ==========  ===========================
