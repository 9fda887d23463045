Brezice-GDR implementation
==========================

This document describes how the block is built from its RTL to the
hand-off views, and what the integration of the block can rely on. Figures
name the run that made them; the runs themselves are recorded in
``runs/``.

Flow
----

The flow is OpenROAD-flow-scripts on its ASAP7 platform, driven by
``flow/flow.mk``. Each stage runs again only when the content of its inputs
changes, and each saves its database under ``build/flow``. OpenROAD runs
with 12 threads (``FLOW_CORES``) on the cores that ``FLOW_CPUS`` names
(0 to 11 by default). The thread count is part of each stage's stamp,
because the detailed route depends on it. The route does not always
repeat at one count either: ``final-r12`` and ``final-r13``, clean runs of
the same inputs with 12 threads, reached the same global route and then
routed differently, and their ECO rounds started from hold misses of -7.7
and -9.4 ps.

=================== ===========================================================================
target              what the stage does
=================== ===========================================================================
``make kit``        run-time copy of the platform without the withdrawn macro
``make synth``      flat synthesis at the slow corner (``flow/synth.tcl``), register names kept
``make floorplan``  outline, SRAM rows, taps, grid, scan flop swap
``make place``      global placement, scan chains stitched by location, detailed placement
``make cts``        clock tree, SRAM clocks on the register tree, repair at both corners
``make route``      global route with repair, detailed route, the ECO round (below), fill cells
``make final``      final report on extracted wires at both corners, GDS
``make views``      the hand-off views (below)
``make signoff``    the sign-off command on the final layout, the own checks and the drop maps
=================== ===========================================================================

Outline
-------

The core is fixed at RTL freeze: 208.602 x 138.240 um in a die of
212.922 x 142.560 um, sized for 54% utilization at 3:2 from the netlist of
the freeze (``BREZICE_CORE_UM`` in ``flow/config.mk``). Signals use M2 to
M7; M8 and M9 carry only the grid.

Compact derivative
------------------

``make VARIANT=compact`` builds the same netlist, with the same synthesis,
memories and pin sides, in a die of 190.728 x 127.170 um (24,254.9 um2,
80% of the base's). The core is 186.408 x 122.850 um, and the cells and
macros of RTL freeze fill 67.9% of it at the floorplan
(``flow/variants/compact.mk``). Each variant has its own results, logs and
views under ``build/``, and its own sign-off name.

The bank row of the base does not fit this core. Eight banks and four
channels are 153.8 um wide, and the map pair beside them makes 192 um.
With the maps under the row the macros need 126 um of height. So the
banks stand as a block of two rows of four in the north-east corner:

.. figure:: ../runs/compact-t1_placed.png

   The compact floorplan after detailed placement (run ``compact-t1``).

===========================  ====================================  =============================================================
macro                        place                                 reason
===========================  ====================================  =============================================================
banks 0 to 3                 north row, flush north and east       under the fetch pins, which span the block's 80.9 um
banks 4 to 7                 0.96 um under banks 0 to 3            the read bus leaves both rows through two channels into the
                                                                   logic south and west of the block, next to the aligner and
                                                                   the search array
bank channels                7 um, one per column pair             each takes the pins of four banks (556), twice the base's
                                                                   load, and the hold buffers on the write data
flag maps                    mirrored pair, flush south and west   with the banks north-east, the only south corner whose 84 um
                                                                   column has no bank above it, as in the base
collocated store             south edge, back to back with map 1   pins face east, towards the merge and filter gate
===========================  ====================================  =============================================================

The two rows stand 0.96 um apart. The lowest pin of a north bank lies on
its bottom edge, and with the rows abutted its wire came closer than the
M4 spacing to the obstruction of the bank below: in run ``compact-r1``
four such read data pins were left as spacing violations after all 64
passes of the router.

Global route uses no M2 to M4 in the gcell rows along the block's south
edge (``flow/hooks/compact_bank_edge.tcl``). The gcell row that holds that
edge keeps only 132 nm below it, and long nets guided along those few
tracks ended their M3 vias 13 nm from the bank's obstruction, which the
ECO route of ``compact-r4`` could not clear. The hook runs before global
route and again before detailed route, since the ECO round's incremental
global route runs in the detailed-route session and the router keeps the
setting only for its session.

The placer fills the rest. In ``compact-t1`` the register centres of the
units after detailed placement were:

======================  =========  ================
unit                    registers  centre (um)
======================  =========  ================
seed intake             810        34, 98
ring node               138        11, 100
pass sequencer          1,660      57, 85
window buffer           1,727      84, 95
search array            3,218      93, 53
constraint checker      298        108, 6
merge and filter gate   788        133, 14
result packer           273        179, 18
======================  =========  ================

So the merge and filter gate settles south-east under the bank block,
between the checker and the result pins, and not beside the maps, which
stand 80 to 130 um west of it. Its paths to the maps have room: at global
route the worst SRAM input path (the write data of map 1) had 305 ps of
setup slack at SS. Fetch pins lie over the bank block, current block pins
over the middle column, seed and ring pins on the west edge above the
maps, result and filter pins on the east edge below the block, and clock,
reset and scan pins on the south edge east of the store.

We also tried the mirror image, with the banks north-west and the maps
south-east (run ``compact-t2``). Its setup was better at global route
(+7.4 ps against +2.3 ps), but hold repair left four write-data inputs of
bank 6 at -16.7 ps at FF, so the north-east block was taken
(``runs/2026-12-24-compact-trials.rst``). Of the 2,897 hold buffers of
``compact-t1`` at global route, 965 stood within 10 um of an SRAM, against
1,744 of 4,380 in the base.

The grid is the base's, with the wide M9 straps over the maps on
whichever side they stand and the wide M8 straps from the bank block's
lower edge up.

Clock tree
----------

The tree is built of BUFx12 cells from the clock port. The registers stand
behind two levels of clock gates: the coarse gates of the RTL and the fine
gates that synthesis puts on shared enables. In run ``cts-r1`` the coarse
gates sat 3 to 6 buffers below the clock port, not at the root itself, and
the tree builder balanced the gated subtrees with delay buffers.

While the tree is built, the SRAM clock pins are off it. Afterwards each
SRAM hangs on a tree net whose arrival lies about 50 ps before the mean
register arrival at the slow corner, which lowers the hold repair on the
SRAM inputs (design review, item R11). The SDC is read again once the tree
is built, so that port budgets count from the mean clock arrival.

A small gated group can have its registers in two places far apart, and
the tree builder then gives both places one leaf buffer. In ``final-r2``
two such leaves drove sinks 140 and 146 um apart and read 85 and 55 ps of
slew at TT, against the 60 ps limit, while the 893 leaves whose sinks lay
within 70 um read at most 36 ps. So a leaf whose sinks span more than
60 um is cut at the widest gap between them, and the far part gets its own
copy of the buffer on the same input net. The stage stops if any leaf is
still wider (``4_cts_leaf_spans.rpt``). Leaf buffers whose farthest sink
lies more than 25 um away are then moved to the centre of their sinks.

Registers and gates can also hang on a branch net, one that drives leaf
buffers too, and they then see the slew of the whole branch wire. In
``final-r4`` at TT such sinks up to 31 um from their driver read at most
19 ps, and one register 61 um away read 69.2 ps, the only clock pin over
the limit (``runs/final-r4_branch_sinks.txt``). Before the leaves are
split, a register more than 30 um from its branch net's driver moves to the
nearest leaf of that net, and a gate, or a register with no leaf within
30 um, to a copy of the driver at the centre of those sinks. The stage
stops if a branch net keeps a sink further away (``4_cts_branch_sinks.rpt``).

The tree builder balances each gated branch against the rest with strings
of delay buffers chosen before the tree under the gate is placed and wired,
and in ``final-r4`` this left gate groups up to 76 ps after the mean arrival
at SS: 8 of 1,049 port registers missed the port skew limit of 55.6 ps,
all behind four fine gates, the worst behind ten delay buffers. After the
leaves are settled, every gate whose registers arrive on average more than
20 ps after the mean register arrival (slow corner) is fed from a copy of
one of the buffers ahead of it, placed beside that buffer and driven from
the same net: the gate then arrives with that buffer's output. Of the
buffers within 120 um of the gate, the one whose arrival brings its group
nearest the mean is chosen; buffers left without a load are removed. Each
net takes at most four copies a round, the latest groups first, and the
arrivals are measured again for eight rounds (``4_cts_gate_balance.rpt``,
which also gives the latest groups after legalisation, after the SRAM taps
and after repair). Putting the gates themselves on the nets above loaded
those nets and slowed every group below them, and copies within 40 um left
the latest groups without a candidate, since the delay buffers can stand
68 um from the gates that they feed (runs ``final-r5`` and ``cts-r9`` to
``cts-r13``). At a reach of 80 um one gate of ``final-r6`` had no candidate
84 um away, and sign-off read one of its port registers 70.2 ps after the
mean; with 120 um (``cts-r14``) every gate group ends within 21.4 ps,
and in ``final-r7``, the clean run of that setting, sign-off reads every
port register within 45.5 ps of the mean at SS. The cost falls on the
gates' enables: a gate fed from a copy early in the tree takes its clock
early, and its enable has that much less time. In ``final-r7`` the worst
setup path of the block at SS, +0.5 ps in sign-off, runs from the input
``fetch_valid`` to the enable of gate ``_76391_``, clocked 137 ps before
the mean register arrival. On the placement of ``final-r5``, ``cts-r13`` fed 60 gates
from copies and removed 38 buffers, and ``flow/report_port_skew.tcl`` (SS,
the flow's placement parasitics, the port registers of the sign-off of
``final-r4``) reads the port registers from 32 ps before to 40 ps after the
mean, none over the limit, against up to 67 ps after it in ``final-r5``
itself. On the routed ``final-r4`` with sign-off's parasitics the same
report gives the sign-off's figures (mean 460.7 ps, latest +75.8 ps, 8
over). Nine gate groups without port registers stay over 20 ps late (at
most +57 ps), and gates whose registers arrive early are left alone.

A gate group can be on time while one of its leaves is late. In
``compact-r2`` the tree builder hung two leaves of the bank write data gate
105 and 126 um from their driver on a 52 fF branch net; the placement
estimate read their registers +50.1 and +51.8 ps after the mean, sign-off
+76 ps, and port skew failed on one of them. Every other leaf read at most
+45.4 ps in the estimate and +41.0 ps at sign-off, and the base's latest
leaf reads +41.7 ps. The same balance therefore runs a second time on leaf
groups, the registers of each clock buffer's output net: a leaf over 46 ps
late is fed from a copy of a buffer ahead of it, within 150 um, since the
copy drives a single buffer input and the buffer ahead of the latest leaf
stood 142.7 um away (``4_cts_leaf_balance.rpt``). On ``compact-r2``'s
placement it moved the two leaves to +18.0 and +6.2 ps (record
``2026-12-24-leaf-balance.rst``). In the base of the present RTL it feeds
seven leaves of the register tree, and the latest leaf ends the stage at
+44.1 ps (``final-r13``). On the routed ``compact-r6`` sign-off's port skew
at SS is 46.5 ps, on a register that is late, and the earliest port
register reads -42.5 ps (``runs/compact-r6_clocks.txt``).

Routing moves those leaves later. The three latest leaves at the end of
the clock stage of ``final-r13`` read +43.6 to +44.1 ps on average in the
placement estimate, and their registers read up to +56.2 ps on the routed
wires (OpenRCX), over the limit. The base therefore swaps late leaves to SLVT in its final stage
(see *ECO round* below).

Each SRAM clock buffer stands at its tap net's pin nearest the SRAM, so
that the wire to the SRAM hangs on the buffer, not on the tree. With the
buffers at the SRAM pins, the first tap round read the SRAMs 30 to 126 ps
from the wanted arrival, four of them on one delay net of the tree.

Scan
----

Sixteen core chains of 552 or 553 registers and one chain of 158 in the
``ring_clk`` domain. After global placement the core is cut into 16
vertical strips, and each chain takes the registers of one strip
(``flow/scan_stitch.tcl``). No chain crosses a clock domain or ends on a
synchronizer's first stage. The scan flops have only an inverting output,
so every chain inverts at each stage.

Once the tree is built, each chain is put in a new order
(``flow/scan_reorder.tcl``): its leaves are walked from the latest mean
arrival to the earliest, in 5 ps bins, and by location within a bin. A
shift then never goes to a register clocked more than one bin later than
the one that launches it. In ``final-r2``, where the chains followed only
location, 5,659 of the 9,310 hold buffers sat on shift paths between leaves
of different gate groups. With the new order the clock tree stage of
``cts-r3`` needed 473 on shift paths and 3,140 in all, for 22 mm more
shift wire (``runs/hold_classes.txt``). The order is written to
``scan_chains_cts.json``, which the scan shift simulation
(``scripts/check_scan.py``) reads for every database from the clock tree
on.

Constraints and modes
---------------------

``constraints/func.sdc`` holds ``scan_en`` at 0, ``constraints/shift.sdc``
at 1 with 10 ns shift clocks. Both source the clocks, the interface
budgets and the crossing bounds. The flow itself reads
``constraints/flow.sdc``, which leaves ``scan_en`` free so that the shift
paths get hold repair. Every exception carries its reason in the SDC.

In ``constraints/flow.sdc`` the paths from ``scan_en`` are bounded by the
10 ns shift period, not by the core period: ``scan_en`` changes only
between shift and capture, and sign-off holds it constant in both of its
modes. Timed at the core period it had the flow build a fast ``scan_en``
tree and left the flow's path delay group failing (-21.9 ps at global route
in ``final-r4``). The bound rests on ``scan_en`` reaching nothing but the SE
pins of scan flops and clock gates; ``check_scan_enable_loads`` stops the
placement and global route stages otherwise, and it fails when a D pin is
put on the ``scan_en`` net. Hold on ``scan_en`` keeps the core clock's
check.

ECO round
---------

Slew, load and hold are repaired once more on extracted wires right after
detailed routing, in the routing session itself
(``flow/hooks/drt_post.tcl``). The wires are extracted with OpenRCX from
a copy of the routed database, since extraction drops the router's
patches, and read at the slow and fast corner. ``repair_design`` then
works with the flow's margins, and ``repair_timing -hold`` to a margin of
5 ps, which covers the 1.8 ps by which sign-off's extraction read the
worst hold path of ``final-r2`` worse than the flow's. Every cell that
was placed before keeps its place while the new cells are legalized, the
nets of new cells lose their wires, and a second ``detailed_route`` in the
same session routes them, as the flow does after inserting antenna
diodes. That route starts from the first one's solution and runs its
passes over the whole block again, which took 22 minutes in ``final-r4``.
Fill cells are placed after this step, so no site has to be freed.
Figures before and after are in ``5_2_eco.rpt``. In ``final-r4`` the round
added 23 cells on 42 nets, repaired 10 slew misses and 10 hold endpoints,
and left the router clean.

The base's final report session starts with a step of its own
(``flow/hooks/base_final_pre.tcl``). The routed wires are extracted with
OpenRCX again, and each clock buffer or gate whose latest register arrives
more than 44 ps after the mean at SS is swapped to its SLVT flavour, latest
first. The flavours have the same footprint and pins, so no wire changes,
and a BUFx12 leaf arrives 6 to 7 ps earlier at SS. A swap is undone if it
takes the worst setup slack under 20 ps or the worst hold slack under 4 ps
(or under the value before the step, where that is lower), since the ECO
round's hold margin of 5 ps covers the difference to sign-off. In
``final-r13`` the step swapped 14 leaves and undid none. The latest leaf
went from +56.2 to +49.4 ps, setup and hold stayed at +36.7 and +4.8 ps in
the flow's figures, and sign-off reads port skew of 49.0 ps at SS
(``runs/final-r13_leaf_vt.txt``, ``runs/final-r13_clocks.txt``).

The compact layout has one more step, an ECO of that layout alone in the
final report's session (``flow/hooks/compact_final_pre.tcl``). Its ECO
round left one hold miss at FF on the flow's extraction, -6.3 ps at
``u_merge_filter_gate.u_colloc_store.write_data_q[6]_reg``, whose clock
comes 45 ps after that of its launching register in the seed intake, with
a single NOR2 between them. Both registers move from LVT to RVT, which
share footprint and pins, so no wire changes, and sign-off then reads
+5.1 ps at FF. The hook checks the cell and place of each register and
stops the flow on any layout where either differs, as on the base's.

A round on the finished database in a session of its own did not work:
a router started afresh takes every net with a guide as its own, and its
first pass reported 1.65 million violations (run ``eco-r1``), and about
700,000 with the other nets' guides cleared. Swapping cells to a slower
threshold flavour needs no wires, but swapping a register stopped
OpenROAD with an assertion (``eco-r2``), and without registers the round
found no cell to swap on ``final-r2`` (``eco-r3``).

Hand-off views
--------------

``make views`` writes ``build/views`` from the flow's final layout:

=========================================  =============================================================
file                                       content
=========================================  =============================================================
``brezice_gdr.gds``                        the final layout, its dates written as zeros
``brezice_gdr.def``, ``.v``                placed and routed DEF, and the netlist without physical cells
``brezice_gdr_lvs.v``                      the netlist with supply pins and physical cells, for LVS
``brezice_gdr.spef``                       parasitics of the extraction rules of the platform, no date
``brezice_gdr.lef``                        abstract with pins and obstructions
``brezice_gdr_{func,shift}_*_late.lib``    late timing models at SS, TT and FF
``brezice_gdr_{func,shift}_*_early.lib``   early timing models at SS, TT and FF
``constraints/``                           the SDC of both modes
``characterisation/``                      the flat port figures that the models are written from
``MANIFEST.txt``                           size and SHA-256 of every file
=========================================  =============================================================

The timing models are not written by ``write_timing_model``, which drops
the derates and has one clock-to-output table for each edge.
``flow/port_timing.tcl`` times every port of the flat netlist instead, one
mode and corner a session and six sessions side by side, on a grid of 25
points of clock slew, data slew and output load: the three points of each
table axis and the middle of every interval. ``flow/liberty_model.py``
writes a late and an early model from those figures, with its table
points moved to the pessimistic side where a middle lies beyond the
straight line. Four things in this OpenSTA shaped the script. A slew
annotated on a port reaches the far pins of its net unchanged, so the
slews are set with ``set_input_transition`` and read back. ``set_drive 0``
keeps the SDC's driving cell, and on a port without one holds the slew at
0 ps, so ``set_driving_cell`` is left out while the SDC is read. A port
net's parasitics stay reduced with the first load timed, so the
extraction is read again at each load. A clock gate whose test enable is
held at 1 passes no rising edge, so in ``shift`` the scan enable is held
at the scan flops alone. The inputs are searched in groups that reach no
common pin, which gives each port's worst path at about a thirtieth of the
time of a search a port. The SRAM views are typical only, so every arc
through an SRAM is an estimate at the slow and fast corners.

The LEF and the models are committed under ``views/``, and sign-off's
``rebuilt`` check compares them with the ones that ``make views`` builds,
so ``make signoff`` builds the views before the sign-off run.
