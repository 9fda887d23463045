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
changes, and each saves its database under ``build/flow``.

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

====================================  =============================================
file                                  content
====================================  =============================================
``brezice_gdr.gds``                   the final layout
``brezice_gdr.def``, ``.v``           placed and routed DEF, and the netlist without physical cells
``brezice_gdr.spef``                  parasitics of the extraction rules of the platform
``brezice_gdr.lef``                   abstract with pins and obstructions
``brezice_gdr_{SS,TT,FF}.lib``        timing models, one corner a session
``constraints/``                      the SDC of both modes
====================================  =============================================

Each Liberty model is written in a session with only its own corner
loaded, since with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The models are written
without the driving cell of the SDC in front of the inputs, which would
otherwise be counted into every arc. The SRAM views are typical only, so
every arc through an SRAM is an estimate at the slow and fast corners.
