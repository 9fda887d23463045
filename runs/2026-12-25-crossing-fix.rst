Crossing fix: two faults of the ring crossing mended, the base laid out again
=============================================================================

Two faults of the crossing between the ring domain and the core reached the
netlist, so commit e459490 changes the RTL. The base was laid out again
from it in ``final-r12`` and is signed off. The compact variant's runs
``compact-r4`` and ``compact-r5`` ended their ECO route with router
violations against a bank's edge and were stopped, so the compact variant
has no finished layout of the present RTL.

The faults
----------

A ``PICTURE`` beat took the wrong set. ``seed_intake`` takes seed beats
into a two-entry port buffer and parses a ``PICTURE`` beat only once the
beats ahead of it have moved on, and ``boundary_tracker`` applied the set
that ``config_sync`` held as pending when it saw ``picture_start``. A set
whose pull completed while the beat waited behind a block (for its rows,
its strip, a context or output room) was applied to that picture, one
picture early. Now the beat's buffer entry takes the last pulled set as the
beat crosses the port, and the tracker applies that set. The pending flag
is gone, and with it the one surviving mutant of the earlier bench and its
proofs.

A short core reset tore ``STATUS``. A core reset cleared the status
request, and the load condition (``reset_n & ~status_req_q &
~status_ack_core``) held again at once, so the status word was reloaded
while the ring side could still hold the old request in its synchronizer
and write ``STATUS`` from the changing word. Now no status word is loaded
after a core reset until the first pull after it has completed. That
pull's round trip takes the ring side past two of its edges with the
status request low.

Each fault has a test that fails on the RTL before e459490 and passes on
it (commit fa96bae):

=========================  ==============================================  ==========================================
test                       before e459490                                  e459490
=========================  ==============================================  ==========================================
bench run ``picture_set``  ``BENCH FAIL``: block (128, 0) of the first     ``BENCH PASS``, 69 result beats, pictures
                           waiting picture cost 81 for 16383, not clean    2 and 5 taken behind 7 waiting blocks
``make check-crossing``    206 of 2,256 ``STATUS`` writes on a word        none of 2,228, the closest 19.56 ns
                           younger than 8 ns, the closest 6 ps
=========================  ==============================================  ==========================================

The sign-off function checks on e459490 and fa96bae passed: bench 16 of
16, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20,
with ``picture_set`` run as an extra bench by coverage and mutants.

The runs
--------

Both are a clean ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12
FLOW_CPUS=0-14 SIGNOFF_CORES=10`` in a fresh clone with an empty build
folder, ``compact-r4`` with ``VARIANT=compact`` as well, started side by
side at 04:31 UTC. Two detailed routes do not fit in the machine's 47 GB
together, so a watch script outside the project stopped the base's
OpenROAD process (``SIGSTOP``) from 05:15 to 06:51 UTC while the compact
route ran. A swap file of 32 GB was added as a reserve and the base was let
go on at 06:51 beside the compact ECO route; swap use stayed under 2 GB.

final-r12
~~~~~~~~~

``final-r12`` (commit e459490) took 3 hours 59 minutes, 1 hour 36 minutes
of it stopped. The flow's own figures:

====================  ==========================================================
stage                 final-r12
====================  ==========================================================
clock tree            setup +12.1 ps, hold +7.9 ps, 3,057 hold buffers
global route          setup +8.1 ps, hold +3.7 ps, 3,469 hold buffers, no
                      overflow
detailed route        0 violations, 146 minutes (partly stopped and shared)
ECO round, before     setup +36.3 ps, hold -7.7 ps, 47 endpoints under 5 ps
ECO round, after      setup +36.7 ps, hold +3.8 ps, 2 endpoints under 5 ps;
                      71 cells added, 139 nets routed again; the ECO route
                      ended without violations at its 5th iteration
final                 3,524 hold buffers, 60% utilization after routing
====================  ==========================================================

Sign-off ended ``SIGNOFF FAIL brezice_gdr (not signed off): 27 passed;
failed: rebuilt``, with ``lock`` not applicable in the clone (no lock
folder beside it). ``rebuilt`` failed the LEF and the 12 models, which
were still those of the layout before. Every project script passed. The
sign-off figures:

=====================================  ====================================
figure                                 final-r12, sign-off
=====================================  ====================================
setup at SS, TT, FF                    +41.1, +180.2, +248.3 ps
hold at SS, TT, FF                     +9.5, +8.4, +1.6 ps
port skew ``clk`` at SS, TT, FF        54.9, 42.7, 35.7 ps (limit 55.6),
                                       0 of 1,046 port registers over
clock slew at TT                       27.7 ps (limit 60)
power on the workload, TT              82.89 mW
static drop, VDD / VSS                 1.46% / 1.38%
wire length, router violations         421,594 um, 0
synthesized cells                      47,267 (45,980 before e459490)
=====================================  ====================================

The worst setup path at SS is ``filter_ready`` to
``u_result_packer.admit_credit_reg``. The worst hold path at FF is
``scan_in[12]`` to the scan input of ``u_seed_intake.first_q[5]_reg`` at
+1.6 ps, and the thinnest port skew is
``u_constraint_checker.distance_valid_q_reg``, 54.9 ps after the mean
arrival. Both pass with less margin than ``final-r11`` had (+5.3 ps and
45.9 ps). The project scripts: SLVT on 15.3% of the instances, idle power
10.93% of full load, every scan chain shifting (16 of 553 or 554 flops and
the ring chain of 158), the four-state reset, the withdrawn-macro and
floorplan checks, and the hand-off models compared with flat timing at 25
points of 261,450 arcs: none optimistic, 0.01 to 0.02 ps pessimistic at
the first point, at most 3.00 ps anywhere. With the new placement 341 of the 711 signal pins moved
along their edges (``runs/final-r12_handoff_tables.txt``); no pin changed
edge or layer, and the outline, the obstructions and the M9 straps are
unchanged.

Excerpts: ``runs/final-r12_clocks.txt``,
``runs/final-r12_handoff_tables.txt``, ``runs/final-r12_port_timing.txt``,
``runs/final-r12_drop_VDD.png``, ``runs/final-r12_drop_VSS.png``,
``runs/final-r12_views_manifest.txt`` and the routed picture
``runs/brezice_gdr_routed.png``.

compact-r4 and compact-r5
~~~~~~~~~~~~~~~~~~~~~~~~~

``compact-r4`` (commit e459490) reached the same kind of layout as
``compact-r3`` up to its routing stage, from a new netlist:

====================  ==========================================================
stage                 compact-r4 (flow's own figures)
====================  ==========================================================
clock tree            setup +6.8 ps
global route          setup +11.3 ps, hold -22.4 ps on three SRAM data inputs of
                      bank 4 (``wd_in[46]``, ``wd_in[6]``, ``wd_in[3]``), 4,435
                      hold buffers, no overflow
detailed route        0 violations, 60 minutes
ECO round, before     setup +14.3 ps, hold -25.1 ps, 26 endpoints under 5 ps,
                      3 slew misses
ECO round, after      setup +20.5 ps, hold +4.8 ps, 3 endpoints under 5 ps, no
                      slew miss; 90 cells added, 12 resized or moved, 215 nets routed
                      again
ECO route             3 M3 spacing violations from iteration 5, 1 from about
                      iteration 58 to 64, about 70 minutes
====================  ==========================================================

Every remaining violation lies between an M3 wire end and the bottom edge
of bank 4 (y = 40.032 um), on ``net9738`` or ``net9750``, long nets that
repair buffers drive through the 1.15 um channel between the last cell row
and the bank block (``net9750`` runs from ``wire9769`` at x = 69 um to
``_65875_`` at x = 166 um). The run was stopped after its routing stage,
since its layout could not pass ``routing``.

``compact-r5`` (commit e93aa4b) took ``compact-r4``'s global route again
with a repair in the ECO round: the ECO route stopped after 24 iterations,
and each net at a remaining violation was to be routed again in the same
session, with its spot blocked on M3 and a pin taken off and put back for
the incremental global route. Its stages up to the ECO route repeated
``compact-r4`` to the figure. The ECO route stopped with the three
violations, and the repair's first round, 24 more iterations, ended with
the same three spots to the nanometre (``5_2_repair_drc_1.rpt``), so
neither the blocks nor the new global route moved the two wires. The run
was stopped in the second round, and the repair was reverted (e830573).

The compact variant therefore has no finished layout of the present RTL.
``views/compact`` still holds the LEF and models of ``compact-r3``, and
``signoff/pending`` lists ``routing`` and ``rebuilt`` under
``brezice_gdr-compact``. A fix needs a change ahead of the routing stage
that keeps the repair buffers' long nets out of the channel under the
bank block, for example a routing blockage on M3 along the banks' bottom
edge or a wider channel, judged at global route and detailed route before
a clean run.

The base's records were committed as 8413743 with the views of
``final-r12``. ``signoff run signoff/brezice_gdr.toml`` on a clean
checkout of that commit in the same clone and build folder ended
``SIGNOFF PASS brezice_gdr: 30 passed; not applicable: frozen, antenna,
levels, faults``, with ``lock``, ``rebuilt`` (13 of 13), ``record`` (17
of 17) and ``goals`` passing, in 12 minutes. The flow of the present
commit is that of e459490 again, since the repair of e93aa4b was reverted.
