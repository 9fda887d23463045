Leaf balance of the clock tree
==============================

``compact-r2`` failed sign-off's port skew on one register, 75.7 ps after
the mean at SS against 55.6 ps (record ``2026-12-24-compact-closure.rst``).
This record traces the cause and judges the fix of commit 6171b64 at the
clock tree and global route stages.

Cause
-----

A script of the session (not committed) read the mean clock arrival of the
registers on each clock buffer's output net at SS, against the mean of all
registers, once on ``compact-r2``'s clock tree database with the placement
estimate and once on its final database with sign-off's SS parasitics:

========================  ==========  ==========  ==========================
leaf                      estimate    sign-off    input wire from its driver
========================  ==========  ==========  ==========================
clkbuf_leaf_55__39614_    +51.8 ps    +76.0 ps    126.0 um
clkbuf_leaf_54__39614_    +50.1 ps    +76.4 ps    105.3 um
clkbuf_leaf_11_clk_regs   +45.4 ps    +40.7 ps    52.4 um
========================  ==========  ==========  ==========================

Both late leaves drive four write data registers of bank 7 each (at
x = 167 um, y = 15 to 39 um) and hang on ``clknet_3_5_0__39614_``, whose
driver stands at (104.6, 80.9) um among the other registers of the same
gate. Their gate group as a whole stayed within the 20 ps bar of the gate
balance, which judges only whole gate groups. Every other leaf read
+45.4 ps or less in the estimate and at most +41.0 ps at sign-off. The
estimate's difference to sign-off is not a function of the wire length
alone (it ranges from -14.5 to +35.2 ps over the leaves, and whole gated
subtrees move together), so the fix acts on lateness, not on distance.

In the base's clock tree database (of the build whose final DEF equals
``final-r10``'s), the latest leaf read +41.7 ps in the estimate, and
sign-off's port skew of ``final-r10`` was 45.9 ps.

Fix
---

``balance_clock_gates`` (``flow/hooks/clock_procs.tcl``) takes a kind:
``gates``, as before, or ``leaves``, whose groups are the registers of
each clock buffer's output net. A leaf group over 46 ps late at SS in the
estimate is fed, like a late gate, from a copy of a buffer ahead of it,
placed beside that buffer. The copy drives a single buffer input, so its
reach is 150 um: the nearest buffer ahead of ``clkbuf_leaf_55__39614_``
stood 142.7 um from it, past the gates' 120 um. The step runs after the
gate balance in the clock tree stage (``flow/hooks/cts_post.tcl``) and
reports to ``4_cts_leaf_balance.rpt``.

compact-t3
----------

The clock tree and global route stages of commit 6171b64, run at the
pinned 12 threads on ``compact-r2``'s placement
(``compact-t3_leaf_balance.txt``):

=====================================  ===========  ===========
figure                                 compact-r2   compact-t3
=====================================  ===========  ===========
leaves moved                           0            2
clkbuf_leaf_55__39614_, estimate       +51.8 ps     +18.0 ps
clkbuf_leaf_54__39614_, estimate       +50.1 ps     +6.2 ps
latest leaf at the end of the stage    +51.8 ps     +45.7 ps
clock tree, setup at SS                +0.7 ps      +1.6 ps
global route, setup at SS              +12.4 ps     +17.2 ps
global route, hold at FF               -14.2 ps     +9.2 ps
hold buffers at global route           3,455        3,372
global route overflow                  0            0
=====================================  ===========  ===========

Both leaves are now fed from copies of ``clkbuf_1_1_0__39614_``, one
level up the tree. Their estimate of +18.0 ps leaves 37 ps for the
difference to sign-off that these two leaves showed (24 to 26 ps). The
hold at global route is better, but the hold misses of ``compact-r2`` lay
on bank 5's write data, which the fix does not touch; it is read here as
the placement's normal spread between runs, not as a gain of the fix.

cts-r15
-------

The base built from synthesis to the clock tree with commit 6171b64 at
the pinned 12 threads. The leaf balance moved nothing (latest leaf
+42.0 ps before it, +41.7 ps after repair), and the clock tree database
wrote a DEF equal, line for line, to the clock tree database of the
base's build on this machine whose final DEF equals ``final-r10``'s (the
SHA-256 of ``final-r10``'s manifest).

The fix was judged here, at global route; it went to the GDS in the
release runs of the compact variant and the base from the same commit
(record ``2026-12-24-release-1.2.rst``).
