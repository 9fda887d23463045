Release run release-r1: SIGNOFF FAIL on one setup endpoint
==========================================================

Run ``release-r1`` is the release run of commit 78d42cf: a clean
``make signoff FLOW_CORES=12 FLOW_CPUS=0-11`` in a fresh clone with an
empty build folder, without ``--record``, so that sign-off's ``record``
check compares its figures with those of ``final-r7`` in
``runs/signoff.csv``. Commit 78d42cf changes only documents and run records
against ca47dea, the commit of ``final-r7``. It took 1 hour 40 minutes
(14:00 to 15:41 UTC). Since sign-off failed, ``signoff run --release`` was
not run and nothing was tagged.

Verdict
-------

``SIGNOFF FAIL brezice_gdr (not signed off): 28 passed; failed: slack;
not applicable: frozen, antenna, rebuilt, levels, faults``. The one miss:

    setup/func/SS fail -0.002853 ns (at least 0), fetch_valid to _76391_/ENA;
    1 of 18979 endpoints miss, by 0.002853 ns in all

The ``record`` check passed: every recorded figure lies within 2% of
``final-r7``'s. Every project script passed (``make own-checks``).

Where the two runs part
-----------------------

====================  ================================================  ==========================================
figure                final-r7                                          release-r1
====================  ================================================  ==========================================
clock tree (flow)     3,587 hold buffers, setup +18.5 ps, hold +8.7 ps  the same
global route (flow)   4,380 hold buffers, setup +0.4 ps, hold +1.5 ps   the same
ECO round, before     setup -5.3 ps, hold -13.2 ps, 10 slew misses      setup -7.1 ps, hold -12.2 ps, no slew miss
ECO round, changes    37 cells added, 66 nets routed again              35 cells added, 64 nets routed again
sign-off setup at SS  +0.5 ps                                           -2.9 ps
sign-off hold at FF   +5.0 ps                                           +4.6 ps
port skew at SS       45.5 ps                                           45.9 ps
placed cells          52,147                                            52,145
power at TT           82.51 mW                                          82.50 mW
====================  ================================================  ==========================================

The clock tree and global route stages gave the same figures to the
buffer in both runs; the figures part at detailed routing, which is
multi-threaded and did not repeat exactly at 12 threads. The one endpoint
near a miss, the enable of clock gate ``_76391_`` behind the input
``fetch_valid``, moved by 3.4 ps in sign-off between the two routes, and
final-r7's 0.5 ps of margin did not cover that.

Fix
---

The ECO round of the routing stage (``flow/hooks/drt_post.tcl``) repaired
hold and slew, not setup. It now also runs ``repair_timing -setup`` with a
20 ps margin on the flow's extraction, by resizing and Vt swap only. A trial
of that command on release-r1's routed database (a session of its own, with
the flow's extraction of the ECO round) swapped one inverter on the path,
``_74691_``, from RVT to SLVT, and the path went from -7.2 ps to +22.9 ps in
the flow's figures; no other endpoint lay within 20 ps of a miss (the next
at +38.6 ps). The same command without ``global_route -start_incremental``
ahead of it stopped OpenROAD with a segmentation fault in the global
router's callback on the cell swap; the ECO round starts the incremental
route before its repairs. The fix has not yet been judged by a clean run.
