Implementation runs
===================

Each run of the back end that decided something, in order. Setup is at the
slow corner and hold at the fast corner, both from the flow's own timing at
that stage (ideal clocks before ``cts-r1``). Cell area counts standard
cells, taps and macros, as the flow reports it.

==========  ===================  ==========  ==========  ==========  ========  =========  ==================
run         stage reached        WNS         TNS         hold WNS    overflow  DRC count  area
==========  ===================  ==========  ==========  ==========  ========  =========  ==================
trial-c16   detailed placement   +41.5 ps    0           -6.6 ps     n/a       n/a        16,011 um2 (57%)
trial-c18   detailed placement   +27.5 ps    0           -7.2 ps     n/a       n/a        16,388 um2 (57%)
place-r2    detailed placement   +27.5 ps    0           -7 ps       n/a       n/a        16,388 um2 (57%)
cts-r1      clock tree           +4.9 ps     0           +9.5 ps     n/a       n/a        17,339 um2 (60%)
grt-r1      global route         -4.2 ps     -112 ps     +6.8 ps     0         n/a        17,487 um2 (61%)
route-r1    detailed route       n/a         n/a         n/a         0         0          17,487 um2 (61%)
final-r1    GDS                  +46.1 ps    0           -12.5 ps    0         0          17,487 um2 (61%)
==========  ===================  ==========  ==========  ==========  ========  =========  ==================

The misses of ``grt-r1`` are all in the ``path delay`` group, where the
flow's SDC times ``scan_en`` at the functional period (see the global route
record).

``place-r2`` repeated ``trial-c18`` after the SRAM derate change and gave
the same database. Records: ``2026-12-22-candidates.rst``,
``2026-12-22-trial-placement.rst``, ``2026-12-22-early-constraints.rst``,
``2026-12-22-cts.rst``, ``2026-12-22-global-route.rst``,
``2026-12-22-detailed-route.rst``, ``2026-12-22-final.rst`` and
``2026-12-22-signoff.rst``.
