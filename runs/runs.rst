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
cts-r2      clock tree           -9.6 ps     -195 ps     +9.5 ps     n/a       n/a        n/a
grt-r2      global route         stopped     n/a         n/a         GRT-0116  n/a        n/a
grt-r3      global route         -20.2 ps    -1,281 ps   +3.4 ps     0         n/a        n/a
route-r2    detailed route       n/a         n/a         n/a         0         0          n/a
final-r2    GDS                  +41.8 ps    0           -0.9 ps     0         0          17,421 um2 (60%)
eco-r1      ECO, stopped         n/a         n/a         n/a         n/a       698,954    n/a
eco-r2      ECO, stopped         n/a         n/a         n/a         n/a       n/a        n/a
eco-r3      ECO, no change       +41.8 ps    0           -0.9 ps     0         0          17,421 um2 (60%)
cts-r3      clock tree           -11.2 ps    -251 ps     +9.8 ps     n/a       n/a        n/a
grt-r4      global route         -22.2 ps    -1,308 ps   +9.8 ps     0         n/a        17,003 um2 (59%)
eco-t1      ECO on gcd example   n/a         n/a         +61.1 ps    n/a       0          n/a
ir-r2       sign-off power, ir   n/a         n/a         n/a         n/a       n/a        n/a
final-r3    GDS, sign-off fail   +25.5 ps    0           +2.0 ps     0         0          17,005 um2 (59%)
cts-r5      clock tree           -11.2 ps    -251 ps     +9.8 ps     n/a       n/a        n/a
final-r4    GDS, sign-off open   +41.4 ps    0           +5.1 ps     0         0          17,036 um2 (59%)
cts-r6      clock tree           -26.4 ps    -2,086 ps   +9.2 ps     n/a       n/a        16,967 um2 (59%)
cts-r7      clock tree           -42.8 ps    -4,794 ps   +9.5 ps     n/a       n/a        16,982 um2 (59%)
cts-r8      clock tree           +7.4 ps     0           +9.5 ps     n/a       n/a        16,975 um2 (59%)
final-r5    clock tree, stopped  +19.5 ps    0           +9.7 ps     n/a       n/a        17,050 um2 (59%)
cts-r9      clock tree           +19.7 ps    0           +9.7 ps     n/a       n/a        17,038 um2 (59%)
cts-r10     clock tree           +19.7 ps    0           +9.8 ps     n/a       n/a        17,049 um2 (59%)
cts-r11     clock tree           +20.4 ps    0           +8.4 ps     n/a       n/a        17,030 um2 (59%)
cts-r12     clock tree           +20.4 ps    0           +9.9 ps     n/a       n/a        17,059 um2 (59%)
cts-r13     clock tree           +18.4 ps    0           +9.7 ps     n/a       n/a        17,031 um2 (59%)
final-r6    GDS, sign-off fail   +34.2 ps    0           +5.1 ps     0         0          n/a
cts-r14     clock tree           +18.5 ps    0           +8.7 ps     n/a       n/a        n/a
final-r7    GDS, sign-off pass   -5.3 ps     -5.3 ps     +5.0 ps     0         0          17,066 um2 (59%)
release-r1  GDS, sign-off fail   -7.2 ps     -7.2 ps     +5.2 ps     0         0          n/a
final-r8    GDS, sign-off pass   +25.0 ps    0           +5.2 ps     0         0          n/a
final-r9    GDS, sign-off pass   +25.0 ps    0           +5.2 ps     0         0          n/a
final-r10   GDS, sign-off pass   +25.0 ps    0           +5.2 ps     0         0          n/a
compact-t1  global route         +2.3 ps     0           +8.2 ps     0         n/a        16,953 um2 (74%)
compact-t2  global route         +7.4 ps     0           -16.7 ps    0         n/a        16,985 um2 (74%)
compact-r1  detailed route       n/a         n/a         n/a         0         4          n/a
compact-r2  GDS, sign-off fail   +29.2 ps    0           +4.9 ps     0         0          16,999 um2 (74%)
compact-t3  global route         +17.2 ps    0           +9.2 ps     0         n/a        16,980 um2 (74%)
cts-r15     clock tree           +18.5 ps    0           +8.7 ps     n/a       n/a        16,997 um2 (59%)
compact-r3  GDS, sign-off pass   +26.0 ps    0           +0.9 ps     0         0          16,987 um2 (74%)
final-r11   GDS, sign-off pass   +25.0 ps    0           +5.2 ps     0         0          n/a
final-r12   GDS, sign-off fail   +36.7 ps    0           +3.8 ps     0         0          17,165 um2 (60%)
compact-r4  ECO route, stopped   +20.5 ps    0           +4.8 ps     0         1          n/a
compact-r5  ECO repair, stopped  +20.5 ps    0           +4.8 ps     0         3          n/a
compact-r6  GDS, sign-off fail   +49.2 ps    0           +5.1 ps     0         0          17,192 um2 (75%)
final-r13   GDS, sign-off fail   +36.7 ps    0           +4.8 ps     0         0          17,164 um2 (60%)
final-r14   GDS, sign-off fail   +11.2 ps    0           +5.0 ps     0         0          n/a
==========  ===================  ==========  ==========  ==========  ========  =========  ==================

The misses of ``grt-r1``, ``cts-r2`` and ``grt-r3`` are all in the
``path delay`` group (``clk`` itself: +11.7 ps and +1.9 ps in the last two), where the
flow's SDC times ``scan_en`` at the functional period (see the global route
record).

``grt-r2`` stopped in its incremental route after repair (overflow over
bank 0); ``eco-r1`` stopped in detailed routing, whose first pass counted
the violations in the DRC column; ``eco-r2`` stopped on an assertion in
OpenROAD. From ``cts-r2`` on, the runs come from the netlist of the RTL
change after the freeze. Sign-off judged ``final-r1`` to ``final-r4``,
``final-r6`` and ``final-r7``; ``runs/signoff.csv`` holds the figures
recorded from ``final-r7``. ``final-r3``, ``final-r4``, ``final-r6`` and
``final-r7`` are clean runs of ``make signoff`` in a fresh clone, and ``eco-t1`` ran on the platform's own
``gcd`` example.

``place-r2`` repeated ``trial-c18`` after the SRAM derate change and gave
the same database. Records: ``2026-12-22-candidates.rst``,
``2026-12-22-trial-placement.rst``, ``2026-12-22-early-constraints.rst``,
``2026-12-22-cts.rst``, ``2026-12-22-global-route.rst``,
``2026-12-22-detailed-route.rst``, ``2026-12-22-final.rst``,
``2026-12-22-signoff.rst``, ``2026-12-22-second-pass.rst``,
``2026-12-23-closure.rst``, ``2026-12-23-clock-balance.rst``,
``2026-12-23-signoff-pass.rst``, ``2026-12-23-release-r1.rst`` and
``2026-12-23-release.rst``.

``cts-r6`` to ``cts-r8`` ran the clock tree stage on the placement of
``final-r4``, ``cts-r9`` to ``cts-r13`` on that of ``final-r5``, a clean run
of commit b660943 that was stopped after its clock tree stage, once the
port skew there was seen to be unmended. From ``cts-r8`` on, the flow's SDC
bounds ``scan_en`` by the shift period. ``final-r6`` is a clean run of
commit 2b7ddd1 (1 hour 49 minutes); ``cts-r14`` ran the clock tree stage of
commit 688da97 on its placement. A clean run of 688da97 was started and
stopped during synthesis. ``final-r7`` is a clean run of commit ca47dea
(the clock tree of 688da97 and an empty pending list, 1 hour 38 minutes);
its clock tree stage equals ``cts-r14``, and sign-off ends SIGNOFF PASS,
with setup at +0.5 ps where the flow's own figure above reads -5.3 ps on
the same path (record ``2026-12-23-signoff-pass.rst``). ``release-r1``,
the clean release run of commit 78d42cf with the same flow inputs, ended
SIGNOFF FAIL on that path at -2.9 ps: its detailed route did not repeat
that of ``final-r7`` (record ``2026-12-23-release-r1.rst``). ``final-r8``
is a clean run of commit 00028ac, whose ECO round also repairs setup: sign-off
passed every check but ``record`` (setup moved from +0.5 to +29.1 ps), and
passed with ``--record`` on the same layout (record
``2026-12-23-release.rst``).
``final-r9`` is a clean run of commit 9764c37 on a machine without the
earlier build folders, and repeated ``final-r8`` in every figure of its
records. ``final-r10`` is the clean run of the release commit of release
1.1, which adds the hand-off views to ``make signoff`` (record
``2026-12-24-release-1.1.rst``).
``compact-t1`` and ``compact-t2`` are the first trials of the compact
derivative, with the bank block north-east and north-west, taken through
global route (record ``2026-12-24-compact-trials.rst``). The compact
variant's area is that of its 186.408 x 122.850 um core.
``compact-r1`` kept four spacing violations where the bank rows abutted
and was stopped in its ECO round; ``compact-r2``, a fresh clone with the
rows 0.96 um apart, routed clean and failed sign-off only on the port
skew of one register (record ``2026-12-24-compact-closure.rst``).
``compact-t3`` took ``compact-r2``'s placement through the clock tree and
global route with the leaf balance of commit 6171b64, and ``cts-r15``
built the base to its clock tree with the same commit, which moved nothing
there (record ``2026-12-24-leaf-balance.rst``).
``compact-r3`` and ``final-r11`` are the clean runs of release 1.2, each a
``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
6171b64, the first with ``VARIANT=compact``; their release runs are made
on a clean checkout of the record commit in the same clones and build
folders (record ``2026-12-24-release-1.2.rst``).
``final-r12`` and ``compact-r4`` are clean runs of commit e459490, which
mends two faults of the ring crossing in the RTL. ``final-r12`` failed
sign-off only on ``rebuilt``, since the committed views were those of the
layout before. ``compact-r4`` was stopped after its routing stage, whose
ECO route kept one router violation against the edge of bank 4 through
all 64 iterations. ``compact-r5`` repeated it with a repair of such nets
in the ECO round (commit e93aa4b), which routed them again at the same
three spots, and was stopped; the repair was reverted (record
``2026-12-25-crossing-fix.rst``).
``compact-r6`` is a ``make signoff VARIANT=compact SIGNOFF_FLAGS=--record``
from a fresh clone of commit 5d7ca19, whose global route uses no M2 to M4
along the bank block's south edge. It routed clean, its ECO round left
one hold miss at FF, and it was taken up again from its final stage with
the ECO of commit a78577f, which moves the two registers of that path to
RVT. Its own sign-off failed only ``rebuilt``, against the views of
``compact-r3``, and ``routing``, on the pending row that it no longer
needed (record ``2026-12-25-compact-bank-edge.rst``).
``final-r13`` is a clean ``make signoff`` of commit b408fcd, which makes
12 threads the flow's default, taken up again from its final stage with
commit c9aeb65, which swaps clock leaves more than 44 ps late on the
routed wires to SLVT. Its route differs from that of ``final-r12``,
whose inputs and thread count it shares, and OpenRCX read one port
register 55.8 ps late before the swap. Sign-off read port skew of 49.0 ps
after it and failed only ``rebuilt``, against the models of ``final-r12``.
``final-r14``, a clean ``make signoff`` of commit 85b3204 with its default
of 8 threads, routed differently again. Its sign-off read port skew of
55.4 ps and failed ``rebuilt`` and ``record``, the latter on setup at SS,
+14.8 ps against the recorded +41.1 ps, after its ECO round had traded
setup for hold. Taken up again from its final stage with the swap, it
read port skew of 48.5 ps and failed the same two checks (record
``2026-12-26-port-skew.rst``).
