Release 1.2: the compact derivative signed off beside the released base
=======================================================================

Release 1.2 adds the compact variant (the same netlist in 80% of the
base's area) and the hand-off models of both variants rebuilt after the
review of release 1.1. Commit 6171b64 holds every input of the flow and of
sign-off for both variants; the record commit adds only the figures,
documents and the compact models that the runs below wrote. Two runs
decided it, then a release run of each variant.

The runs
--------

Both are a clean ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12
FLOW_CPUS=0-14 SIGNOFF_CORES=10`` in a fresh clone of commit 6171b64 with
an empty build folder, ``compact-r3`` with ``VARIANT=compact`` as well.
Both started at 17:16 UTC on a new machine of 15 cores and 47 GB and ran
side by side. A first start of the same two commands on the earlier
machine ended with that machine, and its build folders were lost with it.

Detailed routing takes about 25 GB in either variant, more than the two
could hold at once. A watch script outside the project stopped the base's
OpenROAD process (``SIGSTOP``) whenever less than 10 GB of memory was
free while the compact run went on, and let it go on (``SIGCONT``) once
16 GB were free again or the compact run had ended. It was stopped from
18:00 to 19:29 and from 19:46 to 19:52 UTC, each time in detailed routing
or its ECO round. A swap file of 32 GB was added to the machine as a
reserve; the kernel wrote no page to it (``pswpout`` stayed 0). Pausing a
process changes the router's timing, not its work: the base's figures
below equal those of ``final-r10`` at every stage.

compact-r3
----------

``compact-r3`` took 2 hours 41 minutes (17:16 to 19:57 UTC), sharing the
cores with ``final-r11`` for about an hour of it. Its floorplan, placement
and clock tree repeat those of ``compact-t3``: the leaf balance moved the
same two leaves (``clkbuf_leaf_55`` and ``clkbuf_leaf_54``, +51.8 and
+50.2 ps, each fed from a copy of ``clkbuf_1_1_0``), and its report is
that of ``runs/compact-t3_leaf_balance.txt`` line for line.

====================  ==============================================
stage                 compact-r3 (flow's own figures)
====================  ==============================================
clock tree            setup +1.6 ps, hold +9.8 ps, 3,035 hold buffers
global route          setup +17.2 ps, hold +9.2 ps, 3,372 hold
                      buffers, 1,212 of them within 10 um of an SRAM,
                      no overflow
detailed route        0 violations, 60 minutes
ECO round, before     setup +25.2 ps, hold -7.2 ps, 17 endpoints under
                      5 ps, 2 slew misses
ECO round, after      setup +26.0 ps, hold +0.9 ps, 3 endpoints under
                      5 ps, no slew miss; 14 hold buffers added
final                 51,457 placed cells, 3,386 hold buffers, 0
                      router violations, 0 antenna violations
====================  ==============================================

Sign-off ended ``SIGNOFF FAIL brezice_gdr-compact (not signed off): 28
passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults,
record``. ``rebuilt`` passed the LEF and failed the 12 Liberty models,
since ``views/compact/`` then held those of ``compact-r2``; the new layout
moves the models' figures by a few picoseconds (the mean ``clk`` arrival
of the SS models from 425.4 to 421.5 ps). Every other check passed, with
these figures:

=====================================  ===================================
figure                                 compact-r3, sign-off
=====================================  ===================================
die, core                              190.728 x 127.170 um (24,254.9 um2),
                                       186.408 x 122.850 um
cell area, utilization after routing   7,752.1 um2, 74.2%
setup at SS, TT, FF                    +19.0, +172.1, +254.2 ps
hold at SS, TT, FF                     +26.0, +10.7, +0.9 ps
port skew ``clk`` at SS, TT, FF        49.7, 38.0, 31.4 ps (limit 55.6),
                                       0 of 1,050 port registers over
clock slew at TT                       46.8 ps (limit 60)
power on the workload, TT              83.62 mW, 65.86 mW of it in SRAMs
static drop, VDD / VSS                 1.03% / 1.23%
wire length, router violations         454,714 um, 0
=====================================  ===================================

The worst setup path is the base's, ``filter_ready`` to
``u_result_packer.credit_count_q[1]_reg``. The worst hold path at FF is
``u_merge_filter_gate.stage1_q[31]_reg`` to ``stage2_q[31]_reg`` at
+0.9 ps: the ECO round repairs hold to a 5 ps target and left three
endpoints under it, and this is the thinnest margin of either variant.
Every project script passed (``build/logs/own-checks-compact.log``): the
withdrawn-macro check, the floorplan and scan plan, the four-state reset,
Vt mix (SLVT on 14.0% of the instances), scan shift through every chain,
idle power (10.08% of full load) and the hand-off views, whose models are
compared with flat timing at 25 points of every arc in both modes at SS,
TT and FF (261,450 arcs): none optimistic, 0.01 to 0.02 ps pessimistic at
the first point, at most 2.99 ps anywhere
(``runs/compact-r3_port_timing.txt``).

The first start on the earlier machine reached the same global route and
then read the ECO round at setup +24.7 ps and hold -6.6 ps before, and
+25.4 ps and +4.1 ps after. Its detailed route therefore did not repeat
that of ``compact-r3``, as ``final-r7``'s did not repeat the base's; its
logs were lost with the machine, so the difference cannot be traced.

Excerpts: ``runs/compact-r3_clocks.txt`` (insertion delay, spread and slew
at each corner, port skew at SS), ``runs/compact-r3_handoff_tables.txt``
(pins, supplies, reset and scan; equal to ``compact-r2``'s),
``runs/compact-r3_port_timing.txt``, ``runs/compact-r3_drop_VDD.png`` and
``runs/compact-r3_drop_VSS.png``, the routed picture
``runs/brezice_gdr-compact_routed.png`` and the manifest of every view
``runs/compact-r3_views_manifest.txt``.

final-r11
---------

``final-r11`` took 3 hours 44 minutes (17:16 to 21:00 UTC), of which its
OpenROAD process stood stopped for 1 hour 35 minutes. It repeated
``final-r10`` at every stage that its records give:

====================  ===========================================  =====================================
figure                final-r10                                    final-r11
====================  ===========================================  =====================================
clock tree (flow)     3,587 hold buffers                           the same
global route (flow)   4,380 hold buffers                           the same
ECO round, before     setup -7.1 ps, hold -12.2 ps, 15 endpoints   the same
ECO round, changes    35 cells added, 1 resized, 66 nets again     35 cells added (13 buffers, 22 hold)
ECO round, after      setup +25.0 ps, hold +5.2 ps                 the same
sign-off setup        +29.112 ps at SS                             the same
sign-off hold         +5.347 ps at FF                              the same
placed cells          52,145, 4,402 hold buffers                   the same
power at TT           82.504 mW                                    the same
IR, VDD and VSS       1.46%, 1.38%                                 the same
====================  ===========================================  =====================================

Sign-off ended ``SIGNOFF PASS brezice_gdr: 29 passed; not applicable:
frozen, antenna, levels, faults, record``, with ``rebuilt`` passing 13 of
13 items on the committed base views, and every project script passed.
``record`` wrote the base's 15 figures to ``runs/signoff.csv`` unchanged.
``build/views/MANIFEST.txt`` of ``final-r11`` equals
``runs/final-r10_views_manifest_repeat.txt`` line for line: the DEF, GDS,
SPEF, netlist, LVS netlist, LEF, the 12 models, the characterisation
tables and the SDC files have the same size and SHA-256 as the views that
``make views`` rebuilt from the ``final-r10`` layout. So the base's layout
is that of release 1.1 (netlist and DEF equal), and the leaf balance of
commit 6171b64 and the shared flow changes since release 1.1 leave it
unmoved.

The record commit
-----------------

The record commit changes, against 6171b64, only run records and
documents, ``runs/signoff.csv`` as ``--record`` wrote it in the two runs,
and the 12 compact models under ``views/compact/``, copied from
``build/views-compact`` of ``compact-r3`` (the LEF is unchanged). In
``runs/signoff.csv`` the compact rows moved from ``compact-r2``'s figures
to ``compact-r3``'s: cell area 7,764.19 to 7,752.07 um2, hold slack
+4.9 to +0.9 ps, power 83.71 to 83.62 mW, setup slack +17.8 to +19.0 ps and
wire length 458,809 to 454,714 um. The base rows are unchanged.

Release runs
------------

The record commit is db75e2f. In each clone, checked out clean at
db75e2f, the release run is ``signoff run signoff/brezice_gdr.toml
--release -j 7`` with the build folder of its run (``-D variant=compact
-D suffix=-compact`` for the compact variant, ``--out`` in a folder of its
own). The two ran side by side from 21:07 UTC.

* Compact, on ``compact-r3``'s build: ``SIGNOFF PASS brezice_gdr-compact:
  30 passed; not applicable: frozen, antenna, levels, faults``, with
  ``rebuilt`` (13 of 13, the committed compact models now those of
  ``compact-r3``), ``record`` (17 of 17) and ``goals`` (3 of 3, the die
  area at most 24,284 um2 among them) passing; 14 minutes.
* Base, on ``final-r11``'s build: ``SIGNOFF PASS brezice_gdr: 30 passed;
  not applicable: frozen, antenna, levels, faults``, with ``rebuilt``
  (13 of 13), ``record`` (17 of 17) and ``goals`` (2 of 2) passing;
  16 minutes.

Tag ``v1.2`` stands on db75e2f. The record commit's own layout was not
built again, since against 6171b64 it changes no input of the flow; the
compact models it adds are those that ``compact-r3`` built, and its
``rebuilt`` check compares them with that build.
