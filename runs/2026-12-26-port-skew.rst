Port skew of the base: late clock leaves to SLVT in the final stage
===================================================================

Sign-off holds every port register's clock within 55.6 ps (5% of the
period) of the mean register arrival. ``final-r12`` passed with
``u_constraint_checker.distance_valid_q_reg`` 54.9 ps after the mean at
SS, 0.7 ps inside the limit. That margin belongs to one detailed route,
and the route does not repeat from run to run, so a clean ``make
signoff`` can miss the limit on the same register. This record covers two
clean runs of the unchanged flow and the fix, a swap of late clock leaves
to SLVT in the base's final stage.

Runs
----

``final-r13`` is ``make signoff FLOW_CPUS=0-9`` in a fresh clone of commit
b408fcd, which makes 12 threads the flow's default and puts the thread
count into every stage's stamp. Its RTL and stage inputs are those of
``final-r12``. It was stopped in its final stage and taken up again from
there with commit c9aeb65, which adds the swap. ``final-r14`` is ``make
signoff FLOW_CPUS=10-14`` in a fresh clone of commit 85b3204, whose
default was 8 threads, side by side with ``final-r13``.

Both reached the same figures as ``final-r12`` up to global route:

============  ==========================  ==========================  ================
stage         final-r12 (12 threads)      final-r13 (12 threads)      final-r14 (8)
============  ==========================  ==========================  ================
clock tree    +12.1 / +7.9 ps, 3,057      +12.05 / +7.90 ps, 3,057    +12.05 / +7.90 ps
global route  +8.1 / +3.7 ps, 3,469       +8.11 / +3.71 ps, 3,469     +8.11 / +3.71 ps
ECO, before   +36.3 / -7.7 ps, 47 under   +36.6 / -9.4 ps, 44 under   +37.9 / -9.3 ps, 51
ECO, after    +36.7 / +3.8 ps, 2 under    +36.5 / +4.8 ps, 2 under    +11.2 / +5.0 ps, 0
============  ==========================  ==========================  ================

Setup at SS and hold at FF in the flow's figures, then hold buffers or
the endpoints under the ECO round's 5 ps. The placed databases of
``final-r13`` and ``final-r14`` are byte-identical, and their clock tree
and global route figures agree to the digit, but the detailed routes
differ. ``final-r12`` and ``final-r13`` had the same thread count and the
same global route figures and still routed differently, so the thread
count is not the only cause, and the other is not known.

Cause
-----

The leaf balance of the clock stage holds each leaf's registers within
46 ps of the mean in the placement estimate. The leaves of the register
tree end the stage close to that bar (``clkbuf_leaf_18_clk_regs`` at
+44.1 ps), and routed wires put them about 12 ps later. A session script
(not committed) read the routed database of ``final-r13`` with the ECO
round's OpenRCX extraction at the slow corner: ten leaves of the register
tree drive registers 50 ps or more after the mean. The five latest:

==========================  ==========  =========
leaf                        latest      registers
==========================  ==========  =========
clkbuf_leaf_16_clk_regs     +56.2 ps    7
clkbuf_leaf_18_clk_regs     +55.9 ps    7
clkbuf_leaf_0_clk_regs      +55.9 ps    7
clkbuf_leaf_19_clk_regs     +55.7 ps    13
clkbuf_leaf_6_clk_regs      +55.4 ps    10
==========================  ==========  =========

``u_constraint_checker.distance_valid_q_reg`` read +55.8 ps there, over
the limit. In ``final-r14``, without the swap, sign-off read
``u_seed_intake.band_y_q[0]_reg`` 55.4 ps after the mean at SS, 0.1 ps
inside it. Three routes of the same placement thus put the latest port
register at 54.9, 55.4 and (on OpenRCX) 55.8 ps.

Fix
---

``flow/hooks/base_final_pre.tcl`` runs first in the base's final report
session. It extracts the routed wires with OpenRCX, and swaps each clock
buffer or gate whose latest register lies more than 44 ps after the mean
at SS to its SLVT flavour, latest first. The flavours have the same
footprint and pins, so no wire changes. A swap is undone if the worst
setup slack drops under 20 ps or the worst hold slack under 4 ps (or
under the value before the step, where that is lower). The step reports
to ``6_leaf_vt.rpt`` (``runs/final-r13_leaf_vt.txt``)::

  before: latest leaf clkbuf_leaf_16_clk_regs +56.2 ps, setup WNS 36.5 ps, hold WNS 4.8 ps (OpenRCX, slow and fast)
  clkbuf_leaf_16_clk_regs           +56.2 ps   7 regs BUFx12_ASAP7_75t_L     to BUFx12_ASAP7_75t_SL, now +49.0 ps, setup WNS 36.5 ps, hold WNS 4.8 ps
  clkbuf_leaf_9_clk_regs            +53.9 ps  11 regs BUFx12_ASAP7_75t_L     to BUFx12_ASAP7_75t_SL, now +46.6 ps, setup WNS 36.6 ps, hold WNS 4.7 ps
  after: 14 buffers to SLVT, 0 undone; latest leaf clkbuf_leaf_16_clk_regs +49.4 ps, setup WNS 36.7 ps, hold WNS 4.8 ps

Each BUFx12 leaf gained 5.7 to 7.4 ps. A first form of the step kept hold at
its value before the step, 4.8 ps, and undid the swap of
``clkbuf_leaf_9_clk_regs`` for a loss of 0.1 ps, which left that leaf at
+53.9 ps. The bar of 4 ps keeps 1 ps of the ECO round's 5 ps margin for
such swaps.

Sign-off
--------

``signoff run`` on ``final-r13`` (the build of the make run) ended
``SIGNOFF FAIL``: 29 checks passed, and ``rebuilt`` failed, because the 12
committed models were those of ``final-r12`` (the LEF was equal). Every
project script passed.

==============================  ======================  ======================
figure                          final-r12               final-r13
==============================  ======================  ======================
port skew at SS, TT, FF         54.9, 42.7, 35.7 ps     49.0, 38.2, 33.0 ps
latest port register at SS      distance_valid_q_reg    distance_valid_q_reg
earliest port register at SS    -47.8 ps                -47.7 ps
setup at SS                     +41.1 ps                +41.1 ps
hold at SS, TT, FF              +9.5, +8.4, +1.6 ps     +9.2, +10.1, +3.5 ps
clock slew at TT                27.7 ps                 27.3 ps
power on the workload, TT       82.89 mW                82.94 mW
static drop, VDD / VSS          1.46% / 1.38%           1.46% / 1.38%
wire length                     421,594 um              421,535 um
SLVT share, idle share          15.3%, 10.93%           15.4%, 11.03%
==============================  ======================  ======================

The record commit 505d705 holds the views and figures of ``final-r13``.
``signoff run signoff/brezice_gdr.toml`` on a clean checkout of it, with
the same build folder, ended ``SIGNOFF PASS brezice_gdr: 30 passed; not
applicable: frozen, antenna, levels, faults``, with ``lock``, ``rebuilt``
(13 of 13) and ``record`` (17 of 17) among them.

The worst hold path at FF of ``final-r13`` runs from ``filter_ready`` to
``u_result_packer.filter_valid_reg``. The hand-off models compared with
flat timing as before: none optimistic, at most 3.00 ps pessimistic
(``runs/final-r13_port_timing.txt``). The pin, supply, reset and scan
tables of ``make handoff-tables`` are the same as those of ``final-r12``.

``final-r14``, the unchanged flow with 8 threads, ended ``SIGNOFF FAIL``
with 28 checks passing. ``rebuilt`` failed as in ``final-r13``, and
``record`` failed on the setup slack at SS, +14.8 ps against the recorded
+41.1 ps, outside its tolerance of 2% of the period (22.2 ps). Its ECO
round took setup from +37.9 to +11.2 ps in the flow's figures while it
mended hold, and the worst setup path is again ``filter_ready`` to
``u_result_packer.admit_credit_reg``. Port skew passed with 55.4, 43.1 and
36.2 ps at SS, TT and FF, hold was +8.6, +9.7 and +5.0 ps, and every
project script passed. So the setup figure at SS also follows the route,
through the ECO round's hold repair, and a clean run can fail ``record``
on it. The ECO round's hold repair was not changed.

``final-r14`` was then taken up again from its final stage with the
hook of c9aeb65 copied into its clone (85b3204 passes a base hook to the
final stage when the file exists). The step swapped the same 14 leaves and
undid none, and the latest leaf went from +55.7 to +48.9 ps on OpenRCX.
Sign-off then read port skew of 48.5, 38.5 and 33.5 ps at SS, TT and FF
(``u_constraint_checker.distance_valid_q_reg`` latest at SS), setup +17.1
ps at SS and hold +8.6, +9.7 and +4.4 ps. It failed ``rebuilt``, against
the models of ``final-r12`` in that clone, and ``record``, on setup as
before. So the swap holds port skew near 49 ps on both routes, while the
setup figure stays with the route.

Not done
--------

``final-r13`` is not one run from start to end: its final stage ran again
with c9aeb65 on the routed database of b408fcd, whose stage inputs up to
routing are those of c9aeb65. The compact layout was not built again, and
the swap is not part of its flow.

Excerpts: ``runs/final-r13_clocks.txt``, ``runs/final-r13_leaf_vt.txt``,
``runs/final-r13_port_timing.txt``, ``runs/final-r13_handoff_tables.txt``,
``runs/final-r13_views_manifest.txt``, ``runs/final-r13_drop_VDD.png``,
``runs/final-r13_drop_VSS.png`` and the routed picture
``runs/brezice_gdr_routed.png``.
