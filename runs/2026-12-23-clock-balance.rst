Clock pass: branch sinks, gate balance, scan enable bound
=========================================================

This pass starts from the sign-off of ``final-r4``, which ended open only
on ``clocks``: clock slew of 69.2 ps at TT at one register clock pin, and
port skew of 75.8 ps at SS at 8 of 1,049 port registers, against limits of
60 ps and 55.6 ps. The runs ``cts-r6`` to ``cts-r8`` repeat the clock tree
stage on the placement of ``final-r4``.

Clock slew on a branch net
--------------------------

The pin, ``u_window_buffer.gen_bank[6].u_bank.write_data_q[44]_reg/CLK``,
hangs on ``clknet_3_5_0__39614_``, a net that drives five leaf buffers, 61 um
from its driver. ``flow/report_clocks.tcl`` lists every sink other than a
buffer on such branch nets (``final-r4_branch_sinks.txt``, sign-off's TT
parasitics): 61 sinks, of which those up to 31 um from the driver read at
most 19 ps, one gate at 36 um read 42 ps, two gates at 74 um read 56 ps,
and the register at 61 um read 69 ps. The leaf check of the previous pass
looked only at nets that drive no buffer.

Fix (``split_branch_sinks`` in ``flow/hooks/clock_procs.tcl``): a register
over 30 um from its branch net's driver moves to the nearest leaf of that
net; a gate, or a register with no leaf within 30 um, moves to a copy of
the driver on the same input net. ``check_branch_sinks`` stops the stage if
a sink stays further out. ``cts-r6`` gave the register a copy of the
driver, which put it a buffer stage ahead of its neighbours: 45.5 ps before
the mean at SS, 10 ps inside the port skew limit. ``cts-r7`` moved it to
the nearest leaf (``clkbuf_leaf_55__39614_``, 12.8 um away) instead. Five
branch nets were split in both, and every branch sink then lies within
27.6 um of its driver.

Port skew: gate groups
----------------------

The tree builder balances each gated branch with strings of delay buffers,
and chooses them before the tree under the gate is placed and wired. The
worst port register of ``final-r4``, ``u_constraint_checker.legal_mask0[7]_reg``,
stands behind fine gate ``_76430_``, which ten of the tree builder's delay
buffers and three tree buffers feed. The 8 registers that missed sit behind
four fine gates (``_76430_``, ``_76374_``, ``_76381_``, ``_76407_``), whose
groups arrive 44 to 59 ps after the mean register arrival at the clock tree
stage: the groups arrive late as a whole.

First fix, on the placement of ``final-r4``: a gate whose registers
arrive on average over 20 ps after the mean register arrival (slow corner,
flow parasitics) had its clock input moved up the buffers that feed it, to
the tree net with a pin within 30 um whose arrival brought its group
nearest the mean, for three rounds. ``cts-r6`` and ``cts-r7`` moved 59 and
62 gate inputs. Port registers about the mean arrival at SS, from
``flow/report_port_skew.tcl`` with the flow's placement parasitics after
the clock tree stage, and the port registers of the sign-off of
``final-r4``:

====================  ===============  ===============  ===============
figure                final-r4         cts-r6           cts-r8
====================  ===============  ===============  ===============
earliest              -34.4 ps         -45.5 ps         -34.3 ps
latest                +78.8 ps         +40.7 ps         +41.9 ps
over 55.6 ps          13               0                0
hold buffers          3,138            3,259            3,488
====================  ===============  ===============  ===============

The same report on the routed ``final-r4`` with sign-off's SS parasitics
gives the sign-off's own figures (mean 460.7 ps, latest +75.8 ps, 8 over),
so it measures what the check measures.

The clean run of that commit (``final-r5``) came out differently: its
placement differs, since the flow's SDC changed (below), and at its clock
tree stage the port registers still reached +66.6 ps (2 over the limit,
and five within 2 ps of it). The stage's report showed 14 gates moved in the
first round onto one delay net, ``delaynet_31_clk``, whose load then slowed
all of their groups: they ended 34 to 64 ps late. The run was stopped there,
and the stage was repeated on its placement. Latest gate group and latest
port register after the stage (SS, flow parasitics; for ``final-r5`` by
``report_gate_groups`` on its database, with the flow's settings):

========  =================================================  ============  ============  ==========  ============
run       change                                             latest group  port, latest  over limit  hold buffers
========  =================================================  ============  ============  ==========  ============
final-r5  gates moved onto the nets above (30 um, 3 rounds)  +63.8 ps      +66.6 ps      2           4,443
cts-r9    one gate a net a round, 8 rounds                   +84.7 ps      +99.7 ps      64          4,258
cts-r10   gate fed from a copy of a buffer ahead             +68.6 ps      +75.6 ps      6           4,311
cts-r11   four copies a net a round, within 40 um            +59.0 ps      +62.7 ps      89          4,043
cts-r12   SRAM tap buffers at the tree's pin                 +60.1 ps      +63.9 ps      99          4,440
cts-r13   buffers within 80 um                               +57.0 ps      +39.6 ps      0           4,056
========  =================================================  ============  ============  ==========  ============

In ``cts-r9`` each move still loaded the net above, and the latest group
went from 69 to 86 ps over eight rounds. From ``cts-r10`` on, a late gate is
fed from a copy of one of the buffers ahead of it, placed beside that
buffer and driven from the same net, so that the net above takes one
buffer input and the copy drives the wire to the gate. Each round then
mended the groups that it moved, but the latest groups were limited by the
copies allowed per net (``cts-r10``) and then by distance: in ``cts-r11`` the
latest group, ``_76374_``, had no buffer within 40 um, since its delay
buffers stand 68 um away from its leaf. ``cts-r12`` also put the SRAM clock
buffers at their tap net's pin nearest the SRAM in place of at the SRAM's
pin, so that the SRAM wires hang on the buffers and not on the tree (in the
first tap round of ``cts-r11`` the SRAMs read 30 to 126 ps from the wanted
arrival, four of them on one delay net); the gate groups after the taps came
out within 1 ps of those before them. ``cts-r13`` allowed buffers up to
80 um away: 60 gates were fed from copies and 38 unloaded buffers removed,
and no port register is over the limit at the clock tree stage. Nine gate
groups stay over 20 ps late (the latest at +57.0 ps); none of them holds a
port register, and they were left. The hold buffers of the stage rose from
3,138 in ``final-r4`` to about 4,000 to 4,400, with the gate groups that
moved earlier; this was not traced further.

Scan enable bound
-----------------

``cts-r7`` left the flow's ``path delay`` group at -42.8 ps (TNS
-4,794 ps): its worst path runs from ``scan_en``, whose input delay counts
from the mean clock arrival, to a ``ring_clk`` register's ``SE`` under the
crossing bound of one core period. Sign-off holds ``scan_en`` constant in
both modes and never times it. ``constraints/flow.sdc`` now bounds the
paths from ``scan_en`` by the 10 ns shift period, and
``check_scan_enable_loads`` (``flow/hooks/checks.tcl``) stops placement and
global route if ``scan_en`` reaches anything but the ``SE`` pins of scan
flops and clock gates (9,071 on ``cts-r8``; it failed when one register's
``D`` was put on the ``scan_en`` net). ``cts-r8`` ran the clock tree stage
with this SDC: the clock tree came out the same as in ``cts-r7``, the path
delay group at +932 ps and the worst setup slack of the stage at +7.4 ps
(TNS 0).

Clean run of commit 2b7ddd1 (``final-r6``)
------------------------------------------

A clean ``make signoff`` in a fresh clone, 1 hour 49 minutes at 12
threads. Its clock tree stage equals ``cts-r13``. Global route had no
overflow; the ECO round of the routing stage inserted 13 buffers for slew
and 20 hold buffers (hold WNS -10.0 ps to +5.1 ps at FF on extracted
wires). Sign-off ended SIGNOFF FAIL with 26 checks passing; ``clocks``
failed on two items:

- ``pending/slew/*``: nothing fails under the pending row of clock slew.
  The worst register clock pin reads 31.4 ps at TT, against 69.2 ps in
  ``final-r4``; the row is removed.
- ``port_skew/func/SS/clk``: 70.2 ps at 1 of 1,050 port registers,
  ``u_result_packer.done_queue_q[3][7]_reg`` (528.3 ps against a mean of
  458.0 ps).

That register stands behind gate ``_76366_``, one of the nine gate groups
that ``cts-r13`` left over 20 ps late (+56.6 ps). The nearest buffer ahead
of the gate, ``delaybuf_31_clk``, stood 84 um away, past the 80 um reach,
so the gate had no candidate. The group was left because the port
registers were judged with the port register list of the sign-off of
``final-r4``, against which ``flow/report_port_skew.tcl`` counted 1,049
registers in the clock tree stages above; with the list of ``final-r6`` it
counts 1,050 and finds this one. Which register the older list lacked was
not traced.

Figures (``runs/final-r6_clocks.txt``, ``runs/signoff.csv``): setup +37.8 ps
at SS, hold +20.9, +12.6 and +5.1 ps at SS, TT and FF, 52,574 placed cells
of which 4,834 hold buffers, power 82.47 mW, IR 1.46% on VDD and 1.38% on
VSS (``final-r6_drop_VDD.png``, ``final-r6_drop_VSS.png``). Own checks all
pass: SLVT 13.6%, idle 10.32%, scan shift on 17 chains, four-state reset,
withdrawn macro, floorplan and scan plan. ``make views`` and
``make handoff-views`` ran on it (``final-r6_port_timing.txt``): the Liberty
models differ from flat timing as in ``final-r4`` (earliest output change
up to 63.2 ps later than flat at SS).

Reach of 120 um (``cts-r14``)
-----------------------------

Commit 688da97 lets the gate balance copy buffers up to 120 um from the
gate. On the placement of ``final-r6`` the clock tree stage fed 73 gates
from copies and removed 49 buffers; after repair 3 of 71 gate groups are
over 20 ps late (the latest +21.4 ps), the port registers lie within
-34.0 to +42.2 ps of the mean at SS with the port list of ``final-r6``
(flow parasitics), and the stage has 3,587 hold buffers against 4,056 in
``cts-r13``. No clean run of this commit has been made.
