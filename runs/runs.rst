Runs
====

One row per run that decided something. Slacks are at the slow corner for
setup and the fast corner for hold, in ps. Area is the standard-cell area
in um2 without macros.

==========  ===================  ======  =====  =======  ========  =====  ======
run         stage reached        WNS     TNS    hold     overflow  DRC    area
==========  ===================  ======  =====  =======  ========  =====  ======
trial-c16   detailed placement   +41.5   0      -6.6     n/a       n/a    6,882
trial-c18   detailed placement   +27.5   0      -7.2     n/a       n/a    7,259
==========  ===================  ======  =====  =======  ========  =====  ======

Records: ``2026-12-22-candidates.rst`` (choice of ``CANDIDATES``),
``2026-12-22-trial-placement.rst`` (trial netlist through placement).
