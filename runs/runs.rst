Implementation runs
===================

Each run of the back end that decided something, in order. Setup is at the
slow corner and hold at the fast corner, both from the flow's own timing at
that stage (ideal clocks before ``cts-r1``). Cell area counts standard
cells, taps and macros, as the flow reports it.

==========  ===================  ==========  ==========  ==========  ========  =========  ==================
run         stage reached        WNS         TNS         hold WNS    overflow  DRC count  area
==========  ===================  ==========  ==========  ==========  ========  =========  ==================
place-r2    detailed placement   +27.5 ps    0           -7 ps       n/a       n/a        16,388 um2 (57%)
cts-r1      clock tree           +4.9 ps     0           +9.5 ps     n/a       n/a        17,339 um2 (60%)
grt-r1      global route         -4.2 ps     -112 ps     +6.8 ps     0         n/a        17,487 um2 (61%)
==========  ===================  ==========  ==========  ==========  ========  =========  ==================

The misses of ``grt-r1`` are all in the ``path delay`` group, where the
flow's SDC times ``scan_en`` at the functional period (see the global route
record).
