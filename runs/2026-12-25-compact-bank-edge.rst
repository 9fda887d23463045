Compact layout of the crossing mends: bank edge
===============================================

``compact-r4`` and ``compact-r5``, the compact layouts of commit e459490,
ended their ECO route with M3 spacing violations between long repair nets
and the bottom edge of bank 4 (record ``2026-12-25-crossing-fix.rst``).
``compact-r6`` is ``make signoff VARIANT=compact SIGNOFF_FLAGS=--record
FLOW_CORES=12 FLOW_CPUS=0-14 SIGNOFF_CORES=10`` from a fresh clone of
commit 5d7ca19, which keeps global route out of the strip under the bank
block. Its RTL is that of e459490. Its global route and detailed route
were read before the run went on, and an ECO of its routed layout
(commit a78577f) mended the one hold miss that its ECO round left.

Cause
-----

Every violation of ``compact-r4`` was the end of an M3 via 13 nm below the
bank's M3 obstruction (``bbox = (113.6520, 40.0190) - (113.6700,
40.0320) on Layer M3``). The global-route grid has 0.57 um gcells from the
die origin, so the row from y = 39.90 to 40.47 um holds the bottom edge of
the south banks at y = 40.032 um. Only 132 nm of that row lie below the
edge, yet the router counted their few M2 and M4 tracks as capacity and
sent long nets along them. A net guided there has to change layers within
a few tracks of the obstruction, and the detailed router, kept to its
guide, could not move the via away. ``net9750``, for example, runs from
``wire9769`` at x = 69 um to ``_65875_`` in the channel between banks 6
and 7, and its guide took the strip under bank 4 rather than M6 over the
banks.

In ``compact-r4``'s ``route.guide``, 9 nets had M2 to M4 guides inside that
row under the banks, away from the first and last gcell of each run of
banks.

Fix
---

``flow/hooks/compact_bank_edge.tcl`` takes all M2 to M4 capacity out of
the gcell rows within 1 um of the south banks' bottom edge, under each run
of abutting banks (x = 107.688 to 124.408, 131.408 to 164.848 and 171.848
to 188.568 um), by ``set_global_routing_region_adjustment`` with an
adjustment of 1.0. The channels between the banks keep their capacity. The
router leaves the gcells on a region's border unchanged at that setting,
so the region reaches 1 um beyond the edge on both sides. The compact
variant sources the file before global route and before detailed route,
since the ECO round's incremental global route runs in the detailed-route
session and the router keeps region adjustments only for its session. The
base reads neither file, and its stage inputs are unchanged.

A bare ``global_route`` on ``compact-r4``'s clock-tree database, with the
same layer adjustments, left 13 nets with M2 to M4 guides inside the row
without the adjustment and none with it. A first try with a region only
32 nm tall, inside that row, changed nothing, because the row was then on
the region's border.

Result
------

The global route of ``compact-r6`` had no overflow and no M2 to M4 guide
inside the edge row under the banks. Its detailed route and its ECO route
ended with no violation. The figures are the flow's own up to the final
stage, then sign-off's:

==============================  ==============================  ==============================
stage                           compact-r4                      compact-r6
==============================  ==============================  ==============================
global route                    setup +11.3 ps, hold -22.4 ps,  setup +22.7 ps, hold -9.7 ps,
                                4,435 hold buffers, no          4,001 hold buffers, no
                                overflow, 9 nets in the edge    overflow, no net in the edge
                                row                             row
detailed route                  0 violations, 60 minutes        0 violations, 57 minutes
ECO round, before               setup +14.3 ps, hold -25.1 ps,  setup +8.0 ps, hold -15.0 ps,
                                26 endpoints under 5 ps         61 endpoints under 5 ps
ECO round, after                setup +20.5 ps, hold +4.8 ps,   setup +49.2 ps, hold -6.3 ps,
                                215 nets routed again           1 endpoint under 5 ps, 314
                                                                nets routed again
ECO route                       3 M3 spacing violations from    4,664, 367, 209, 29, 2, 2 and
                                iteration 5, 1 at iteration 64  0 violations, about 26 minutes
final stage                     not reached                     two registers to RVT, hold
                                                                +5.1 ps at FF
sign-off                        not run                         setup +50.0 ps at SS, hold
                                                                +19.9, +13.5, +5.1 ps at SS,
                                                                TT, FF, port skew 46.5 ps
==============================  ==============================  ==============================

The one hold miss after the ECO round was on
``u_merge_filter_gate.u_colloc_store.write_data_q[6]_reg/D``::

    u_seed_intake.event_beat[14]_reg/CLK (SDFHx1_ASAP7_75t_L)   279.07
    _65338_/Y (NOR2x1_ASAP7_75t_R)                              322.67
    clock network delay (propagated)                             323.77
    -6.30   slack (VIOLATED)

Its capture clock comes 45 ps after the launch clock, and the data path
is one NOR2. Repair in a new session on the routed database had failed
before (``eco-r1``), so the ECO swaps cells without touching wires.
Swapped on the final database with the flow's extraction, the two
registers gave at FF, TT and SS:

=======================  ========  ========  ========
registers swapped        FF        TT        SS
=======================  ========  ========  ========
none                     -6.3 ps   +2.6 ps   +12.5 ps
capture to RVT           -3.4 ps   +2.0 ps   +12.6 ps
both to RVT              +5.1 ps   +16.1 ps  +36.8 ps
=======================  ========  ========  ========

Setup through both registers stayed above 600 ps at SS.
``flow/hooks/compact_final_pre.tcl`` swaps both in the final report's
session, before ``6_final.odb`` is written, and stops the flow if either
register has another cell or place (it does on the base's final
database). ``make signoff`` was run again in the same clone and build
folder at commit a78577f. Synthesis ran again for the changed comment in
``config_sync.sv`` and gave the same netlist, the earlier stages kept
their stamps, and the final stage, the views and sign-off ran. Sign-off
then passed every check but ``rebuilt``, whose committed views were
``compact-r3``'s, and ``routing``, which asked for its pending row to be
removed::

    FAIL  routing      7 of 8 items passed, 456 s
            fail pending/rules: nothing fails under the pending row brezice_gdr-compact:routing:rules: remove the row
    PASS  drc          3 of 3 items passed, 583 s
    SIGNOFF FAIL brezice_gdr-compact (not signed off): 27 passed; failed: routing; open: rebuilt

Every project script passed (``own-checks: all passed``), with SLVT on
15.2% of the instances and an idle share of 10.26%. The views, recorded
figures and excerpts of ``compact-r6`` are committed in 116ef5c, with
both compact rows taken off the pending list. ``signoff run
signoff/brezice_gdr.toml -D variant=compact -D suffix=-compact`` on a
clean checkout of that commit, with the same build folder, ended::

    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  routing      7 of 7 items passed, 420 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS brezice_gdr-compact: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` on a fresh clone of 116ef5c, with an empty home folder, passed.

Not checked
-----------

- ``compact-r6`` is not one clean run: it was taken up again from its
  final stage after the ECO was added, so no compact run was timed from
  start to end, and no fresh clone of the final commit was built through
  to sign-off.
- The base was not laid out again. Its stage inputs are unchanged by the
  compact variant's hooks, which ``flow/flow.mk`` adds to the compact
  variant's inputs only.
- The region adjustment reaches the edge row only while gcells are under
  1 um tall (0.57 um on this platform); nothing checks that.
- The sign-off DRC deck ran on 52 of the die's 260 windows, as it does by
  default.
