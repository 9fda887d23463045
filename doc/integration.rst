Brezice-GDR integration
=======================

Brezice-GDR goes into a chip as one hard block. It is a flat ASAP7 layout of
212.922 x 142.560 um with eleven SRAM macros inside, and it runs on a core
clock at 900 MHz and a configuration ring clock at 125 MHz. This document is
written for the chip team that places and connects it. The function and the
ports are described in *Brezice-GDR specification* and *Brezice-GDR
interface*, and the way the layout is made in *Brezice-GDR implementation*.

The figures come from run ``final-r13``, a clean ``make signoff`` of
commit b408fcd in a fresh clone with 12 OpenROAD threads through the
routing stage, taken up again from its final stage with commit c9aeb65.
Its RTL is that of commit e459490, which mends two faults of the ring
crossing (``runs/2026-12-25-crossing-fix.rst``). Its sign-off failed only
``rebuilt``, because the committed views were still those of
``final-r12``. The record commit 505d705 holds the views that
``final-r13`` built, and the sign-off run on it ended SIGNOFF PASS with the
committed views equal to those the layout gives. Every table names its
run.

Views
-----

``make views`` writes the hand-off views of the flow's final layout into
``build/views``, with ``MANIFEST.txt`` giving the size and SHA-256 of each
file. The LEF and the Liberty models are also committed under ``views/``,
and sign-off's ``rebuilt`` check compares them with the ones that
``make views`` builds. The GDS and the SPEF are written with their dates
cleared and the characterisation names no folder, so two builds of one
layout give the same manifest. ``runs/final-r13_views_manifest.txt``
lists the manifest of the present views. The LEF and the constraints are
byte for byte those of ``final-r12``, while the twelve Liberty models,
the characterisation and the layout views changed with the layout. The
views replace those of release 1.2, since the netlist and the pin
positions changed with the RTL.

=================================  ==========================================================  =========
view                               content                                                     run
=================================  ==========================================================  =========
``brezice_gdr.lef``                abstract with outline, pins and obstructions                final-r13
``brezice_gdr_func_SS_late.lib``   late model of the ``func`` mode at SS (0.63 V, 100 C)       final-r13
``brezice_gdr_func_SS_early.lib``  early model of the ``func`` mode at SS                      final-r13
``brezice_gdr_func_TT_*.lib``      late and early models at TT (0.70 V, 25 C)                  final-r13
``brezice_gdr_func_FF_*.lib``      late and early models at FF (0.77 V, 0 C)                   final-r13
``brezice_gdr_shift_*_*.lib``      late and early models of the ``shift`` mode at each corner  final-r13
``brezice_gdr.gds``                full layout                                                 final-r13
``brezice_gdr.def``                placed and routed layout with the supply grid               final-r13
``brezice_gdr.v``                  netlist without physical cells                              final-r13
``brezice_gdr_lvs.v``              netlist with supply pins and physical cells, for LVS        final-r13
``brezice_gdr.spef``               parasitics from the platform's extraction rules             final-r13
``constraints/``                   the SDC of the ``func`` and ``shift`` modes                 final-r13
``characterisation/``              the flat port timing that the models are written from       final-r13
=================================  ==========================================================  =========

Outline and pins
----------------

The outline is 212.922 x 142.560 um, of class ``BLOCK``, and the core sits
2.16 um inside it on each side. Chip wires can cross the block only on the
Pad layer, since the abstract obstructs M1 to M9 and the threshold implant
layers over the whole outline. A signal pin is a 0.024 x 0.084 um shape
on M4 or M5 that touches the block's edge, centred on a track. Pins on one
edge sit at least 0.096 um apart, which is two tracks. Positions
are measured from the block's south-west corner along its edge, as x on
the north and south edges and as y on the east and west edges.

===================  =====  =====  =====  ============================================  ========
interface            edge   layer  pins   position along the edge (um)                  run
===================  =====  =====  =====  ============================================  ========
fetch                north  M5     258    57.036 to 69.420, 198.540 to 210.732          final-r13
current block        north  M5     130    95.532 to 153.036, 166.188 to 172.236         final-r13
seed                 west   M4     98     90.540 to 99.084, 137.100 to 140.268          final-r13
ring with its clock  west   M4     26     88.236 to 95.916, ``ring_scan_in`` 140.364     final-r13
result               east   M4     130    2.604 to 84.300                               final-r13
filter               east   M4     34     2.412 to 63.564                               final-r13
clock, reset, scan   south  M5     35     59.340 to 85.836                              final-r13
VDD                  top    M9     19     straps 1 or 2 um wide, 10.8 um apart          final-r13
VSS                  top    M9     20     straps 1 or 2 um wide, 10.8 um apart          final-r13
===================  =====  =====  =====  ============================================  ========

The result and filter pins are interleaved on the east edge. ``clk`` sits
at x = 59.436 um on the south edge, between ``rst_n`` (59.340) and
``scan_en`` (59.532). ``ring_clk`` sits at y = 95.916 um on the west edge.
The supply straps run from south to north between y = 2.151 and
140.409 um, and the wide ones lie over the flag maps in the west part of
the block.

The outline, the obstructions, the supply straps and the pin shapes are
those of release 1.2, but the pin positions are not. The flow places the
signal pins on their edges after global placement, so their positions
follow the netlist. In ``final-r13`` 341 of the 711 signal pins sit at
other positions along their edges than in release 1.2, among them
``clk`` and ``ring_clk``. No pin changed its edge or its layer, and
the fetch pins kept their positions. A chip floorplan made for release
1.2 must therefore take the pins from the present LEF. The table above
and the positions of the named pins come from ``make handoff-tables``
(``runs/final-r13_handoff_tables.txt``).

The tracks and rows of the block start at its origin with the platform's
offsets. The block should sit with its origin on a multiple of 8.64 um from the
chip's origin, the least common multiple of the track pitches (0.036 to
0.080 um) and of the site (0.054 x 0.270 um), so that its pins and straps
fall on chip tracks. Only the unmirrored orientation (R0) has been
checked. A mirrored instance needs a separate check of the origin, because
the width of 212.922 um is not a multiple of the M5 pitch.

Clocks
------

============  ========  =====  ===================  ========
clock         period    edge   position (um)        run
============  ========  =====  ===================  ========
``clk``       1.111 ns  south  x = 59.436 on M5     final-r13
``ring_clk``  8 ns      west   y = 95.916 on M4     final-r13
============  ========  =====  ===================  ========

The two clocks are asynchronous to each other, and both trees are built
inside the block from its clock pins. Every crossing is a level or a
four-phase handshake through two-flop synchronizers (*Brezice-GDR
specification*, section *Clocking*). The ratio of the two clocks, each no
faster than its rated period, changes how long a crossing takes, and two
promises rest on those times. Each holds only at some ratios:

==================================================  ===========================================  ===================
promise                                             holds while                                  at the rated clocks
==================================================  ===========================================  ===================
a ``PICTURE`` beat taken after a read of            3 ``clk`` cycles are shorter than 2 ring     3.33 ns against
``COMMIT`` has returned 0 applies the committed     cycles (*Brezice-GDR specification*,         16 ns
set                                                 section *Configuration*)
``STATUS`` holds a state that the core held, also   5 ``clk`` cycles are no longer than 1 ring   5.56 ns against
after a core reset that meets a pull in flight      cycle                                        8 ns
==================================================  ===========================================  ===================

The second condition comes from the status return. After a core reset
that meets a pull in flight, the core can reload the status word four
``clk`` cycles after a ring edge and the ring side write it one ring cycle
after that edge. The crossing's max-delay constraint gives the status data
one ``clk`` cycle to settle, so the ring cycle must last at least five
``clk`` cycles. With ``ring_clk`` at 8 ns this allows ``clk`` periods up to
1.6 ns. At a slower ``clk``, the ring side can write ``STATUS`` after such
a reset from a word that is still settling, so the register can read a
torn or metastable value. Both conditions hold at the rated clocks, and
*Verification*, section *Own checks*, gives the status crossing bench's
runs on either side of the second.

The next table gives the insertion delay of both trees in three forms.
Sign-off's mean arrival at the registers is what the port budgets rest on,
and it models the clock pin's driver with the SDC's ``BUFx2``. The
models' mean counts from an ideal edge at the pin, as the models do, and is
their clock tree path. The range is the earliest and
latest arrival at the register clock pins (``flow/report_clocks.tcl`` with
sign-off's parasitics of each corner and the SDC's driver).

======  ========  ========  ==========  ==========  ==========  ==========  =========
corner  ``clk``   ``clk``   ``clk``     ring        ring        ring        run
        sign-off  models    range (ps)  sign-off    models      range (ps)
======  ========  ========  ==========  ==========  ==========  ==========  =========
SS      457.5 ps  392.4 ps  438 to 539  148.6 ps    112.6 ps    155 to 167  final-r13
TT      337.2 ps  298.2 ps  324 to 400  107.5 ps    84.1 ps     112 to 120  final-r13
FF      270.2 ps  244.4 ps  260 to 323  84.3 ps     68.2 ps     87 to 94    final-r13
======  ========  ========  ==========  ==========  ==========  ==========  =========

Port budgets
~~~~~~~~~~~~

The budgets of *Brezice-GDR interface*, section *Ports*, are counted from
the mean clock arrival at the block's registers, not from the clock pin.
The SDC sets the input and output delays of a port against the register
whose clock arrives nearest that mean. For an input with a budget ``B``,
the chip may take up to ``B`` from the mean arrival to the pin, and the
data may change no earlier than the mean arrival. For an output, the chip
gets ``B`` from the pin to a register that is clocked at the mean arrival.
These figures are easiest to meet when the chip clocks the registers that
talk to the block at the block's mean arrival.

For example, at SS the ``clk`` edge reaches the block's registers 457.5 ps
after it reaches the ``clk`` pin in sign-off, on average. ``fetch_data``
then has to be at its pins no later than 457.5 + 555 = 1012.5 ps after the
edge at the ``clk`` pin, and has to keep its old value until 457.5 ps
after it.

===================  ============  ======  =============  ==========================
interface            clock         budget  block's share  source
===================  ============  ======  =============  ==========================
fetch                ``clk``       555 ps  556 ps         interface document
current block        ``clk``       445 ps  666 ps         interface document
seed                 ``clk``       500 ps  611 ps         interface document
result               ``clk``       445 ps  666 ps         interface document
filter               ``clk``       555 ps  556 ps         interface document
ring in and out      ``ring_clk``  4 ns    4 ns           interface document
core scan, ``func``  ``clk``       333 ps  778 ps         constraints, 30% of period
ring scan, ``func``  ``ring_clk``  2.4 ns  5.6 ns         constraints, 30% of period
scan, ``shift``      both, 10 ns   3 ns    7 ns           constraints, 30% of period
===================  ============  ======  =============  ==========================

The budgets hold for a port register only while its clock arrives near the
mean. The limit is 55.6 ps, 5% of the core period. In ``final-r13`` all
1,046 ``clk`` port registers lie within it. The latest at SS is
``u_constraint_checker.distance_valid_q_reg``, 49.0 ps after the mean and
so 6.6 ps inside the limit, and at TT and FF the farthest is
``u_seed_intake.band_y_q[0]_reg``, 38.2 and 33.0 ps after it. The
earliest, ``u_merge_filter_gate.stage3_q[4]_reg``, arrives 47.7 ps before
the mean at SS (``flow/report_port_skew.tcl``). The flow's final stage
extracts the routed wires with OpenRCX and gives each clock buffer or
gate whose latest register arrives more than 44 ps after the mean at SS
its SLVT flavour, which has the same footprint and pins. In ``final-r13``
it swapped 14 leaf buffers of the register tree, which brought their
registers about 7 ps earlier. The models and the sign-off slacks use the
true arrival at each register.

Resets
------

==============  ============  ==========================================  ========
reset           clock         synchronizer                                run
==============  ============  ==========================================  ========
``rst_n``       ``clk``       ``u_sync_rst``, two flops, low active       final-r13
``ring_rst_n``  ``ring_clk``  ``u_sync_ring_rst``, two flops, low active  final-r13
==============  ============  ==========================================  ========

Each reset is sampled by a two-flop synchronizer on its clock, and the
registers of its domain use the synchronized reset synchronously. Both edges
of a reset act two to three edges of its clock later, and the clock has to
run while the reset is low. A low level over one rising edge of its own
clock is enough for either reset, and the ``core_reset`` bench run checks
this for ``rst_n``. An edge that meets the change of a reset may resolve
either way, and we suggest holding a reset low for at least three edges of
its clock. The SDC bounds each reset pin to one core clock period into
its synchronizer and checks no hold, so the chip may drive the resets from
any clock or from none.

A reset of one domain alone leaves the other domain running. The table
gives what the ports show (*Brezice-GDR specification*, section *Resets*,
and *Brezice-GDR interface*, section *Where requests meet*).

========================================  =============================================  =============================================
ports                                     ``rst_n`` low, ring running                    ``ring_rst_n`` low, core running
========================================  =============================================  =============================================
``fetch_ready``, ``cur_ready``            low, and after release a beat may move in      unchanged
                                          the first cycle
``seed_ready``                            low, and after release still low until the     unchanged, and the core pulls the defaults
                                          core has pulled the ring's committed set       after the reset
``result_valid``, ``filter_valid``        low, and blocks in flight are dropped          unchanged
``ring_in_ready``                         unchanged                                      low, and afterwards bytes are ignored up to
                                                                                         a start marker
``ring_out_valid``, ``ring_out_start``    unchanged                                      low, and a byte held at the output is dropped
ring registers                            unchanged, and ``STATUS`` counts pictures      back at their reset values, ``COMMIT`` reads 1
                                          from 0 again
========================================  =============================================  =============================================

After a core reset the source starts the streams again with a ``PICTURE``
beat, then a ``ROW`` beat with ``FIRST`` = 0, and strip 0 on the fetch
port. After a ring reset the core keeps the set that it applied last, and
the first ``PICTURE`` beat that the seed port takes after its pull applies
the defaults. The ring master then writes its set again and commits it.
A commit that meets a pull in flight only causes a second pull.

Scan
----

The block has 16 core chains on ``clk`` and one chain on ``ring_clk``,
stitched by location after placement. No chain crosses a clock domain,
and the synchronizer flops are left out. The scan flops are ASAP7's SDFH,
which has only an inverting output. A chain runs from the ``QN`` of one
flop into the ``SI`` of the next. The value inverts at each stage, and the
last ``QN`` drives the scan output through a buffer. A chain of even
length passes a pattern through as it is, and a chain of odd length
inverts it. ATPG that reads the netlist finds this by itself, while
patterns written by hand have to invert the bit of each second flop along
a chain.

==============  ================  =================  ============  =====  ========  ========
chain           input             output             clock         flops  output    run
==============  ================  =================  ============  =====  ========  ========
core, 14 of 16  ``scan_in[i]``    ``scan_out[i]``    ``clk``       553    inverted  final-r13
core, 2 of 16   ``scan_in[1]``,   ``scan_out[1]``,   ``clk``       554    true      final-r13
                ``scan_in[8]``    ``scan_out[8]``
ring            ``ring_scan_in``  ``ring_scan_out``  ``ring_clk``  158    true      final-r13
==============  ================  =================  ============  =====  ========  ========

The chain lengths are those of ``scan_chains.json`` of the run. All 17
chains, 9,008 scan flops, shift in the scan shift check on the final
netlist of ``final-r13`` (``scripts/check_scan.py``). The order of the flops
along a chain is set after the clock tree (``scan_chains_cts.json``), so it
differs between runs, and the chip's test patterns must be written from
the record of the run that is taped out.

The ``shift`` mode runs both clocks at 10 ns with ``scan_en`` at 1. Hold
passes in both modes at every corner in ``final-r13``. At SS and TT the
worst hold path is a scan path, from ``u_pass_sequencer.block_q[724]_reg``
to the scan input of ``u_window_buffer.read_data[146]_reg``, with +9.2
and +10.1 ps. At FF the worst has +3.5 ps, from ``filter_ready`` to
``u_result_packer.filter_valid_reg``.

``scan_en`` drives the scan enable of the scan flops in both domains and
the test enable of the clock gates. Sign-off holds it constant in both
modes, and the flow's constraints (``constraints/flow.sdc``) bound its
paths by the 10 ns shift period. Its arcs are in the ``shift`` models,
measured with its case analysis taken off. At SS it must arrive at least
1,018.4 ps before the ``clk`` edge at its pin for the ``clk`` domain and
1,040.4 ps before the ``ring_clk`` edge for the ``ring_clk`` domain, and
must hold until 317.0 ps after the ``clk`` edge. At FF the figures are
650.4, 692.9 and 208.6 ps (the first point of the ``shift`` models of
``final-r13``). The chip can therefore change ``scan_en`` from a ``clk``
register at the shift rate with a wide margin, and sees it in its timing
of the ``shift`` models.

Power
-----

The block has one supply, VDD, at 0.70 V at TT, and ground VSS. Its grid
is made by ``flow/pdn.tcl``.

======  ==========  ===================  ==========  ========================================  ========
layer   direction   width (um)           pitch (um)  use                                       run
======  ==========  ===================  ==========  ========================================  ========
M1, M2  horizontal  0.018                0.54        rails along the rows                      final-r13
M5      vertical    0.12                 5.4         straps, and 0.12 at 2.16 over the SRAMs   final-r13
M6      horizontal  0.288                5.4         straps                                    final-r13
M7      vertical    0.544                10.8        straps                                    final-r13
M8      horizontal  1.0, 2.0 over banks  10.8        mesh                                      final-r13
M9      vertical    2.0 over maps, 1.0   10.8        mesh and the block's supply pins          final-r13
======  ==========  ===================  ==========  ========================================  ========

The chip connects to the block on its M9 straps only, since M8 and the
layers below lie inside the obstruction. The chip's grid reaches the
straps from the Pad layer through V9, or bumps land on them directly.

Feed points of the drop run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop of the block was computed with bumps on a 40 um grid over
the block, each with a 16 um pad. ``flow/bump_sources.py`` reads the final
M9 straps and writes a feed point every 4 um along the centre line of each
strap under a pad into the ``[power]`` table of the sign-off
configuration.

======  ====================================================  =====  ==========  =====  ========
rail    bump centres (um)                                     bumps  straps fed  feeds  run
======  ====================================================  =====  ==========  =====  ========
VDD     x at 20, 60, 100, 140, 180 and y at 20, 60, 100, 140  20     7 of 19     98     final-r13
VSS     x at 40, 80, 120, 160, 200 and y at 40, 80, 120       15     8 of 20     96     final-r13
======  ====================================================  =====  ==========  =====  ========

==============================  ====================  ==================
figure                          value                 run
==============================  ====================  ==================
power on the workload at TT     82.94 mW (estimate)   final-r13, sign-off
of it in the eleven SRAMs       65.46 mW (estimate)   final-r13, sign-off
static drop of VDD at TT        1.46% (10.2 mV)       final-r13, sign-off
static drop of VSS at TT        1.38% (9.7 mV)        final-r13, sign-off
limit for the block, each rail  3% (21 mV at 0.70 V)  specification
==============================  ====================  ==================

With the specification's macro power, the worst VDD drop lies at window
bank 7 in the north-east corner (202.4, 119.6 um) and the worst VSS drop
at flag map 0 on the west edge (10.5, 44.1 um), the two macro groups. The
SRAM power rests on the kit's abstract SRAM models, and with it the total
and the drop, so these figures are estimates. The specification counts
3 mW for each of the eight window banks, 5 mW for each of the two flag
maps and 2 mW for the vector store, 36 mW in all, which is an estimate on
the same abstract models. The sign-off run of ``final-r13`` counts them on
top of the SRAMs' own Liberty power of 28.46 mW, with the vector store at
3 mW as it shares the window banks' master, which gives the 82.94 mW
above, and we suggest the chip's power plan uses that figure.

Share of the drop
~~~~~~~~~~~~~~~~~

In the chip, the drop of the chip's grid from its bumps down to the
block's M9 straps adds to the drop inside the block. The block keeps its
3% per rail only if the chip's budget leaves it that much. With a chip
budget of 5% per rail, for example, the chip's grid may take at most 2%
(14 mV at 0.70 V) down to the block's straps. The 1.46% of ``final-r13``
holds for feeds at the points above. If the chip feeds fewer straps, or
feeds them farther apart, the drop inside the block rises. The chip's
drop run should then take the block's DEF with its grid rather than the
abstract.

Two instances
-------------

A chip with two encoder cores holds two instances of the block. The same
views serve both, placed in R0 on the 8.64 um grid.

Keep-out
  Nothing of the chip can run over a block below the Pad layer, since the
  abstract covers M1 to M9 over the whole outline. The block's cells end at
  its core, 2.16 um inside the outline. Edges with pins need a routing
  channel. The load check below routed all 711 pins globally from a
  25.92 um margin with 2.5% of M5 in use. A narrower channel was not
  tried.

Pin access
  The pins face all four sides. Two instances side by side put the east
  edge of one, with the result and filter pins (164 on M4), against the
  west edge of the other, with the seed and ring pins (124 on M4). The
  north edge carries 388 pins on M5, and we suggest leaving it open
  towards the fetch and current block sources of each instance.

Clocks and scan
  Each instance has separate ``clk`` and ``ring_clk`` pins and trees, with
  the insertion delays above. The chip balances each ``clk`` pin against
  the registers that talk to that instance. Each instance brings 16 core
  chains and one ring chain, and ``scan_en`` can be shared.

Configuration ring
  Each instance is one node of the ring, and both answer ``ID`` with
  0x6D47. The hop count of a frame tells them apart, in ring order.

Shared supplies
  Both instances hang on the same VDD and VSS. Each needs its 3% per rail,
  with the chip's drop computed for both loads together, 166 mW on the
  workload at TT by ``final-r13`` (82.94 mW each), with the macro figures
  of the specification counted on top of the SRAMs' Liberty power
  (estimates). The drop of ``final-r13`` is highest by the bank row along
  the north edge, and feeds near the north edges help most.

Checks of the views
-------------------

``make handoff-views`` (``scripts/handoff.mk``, ``flow/views_load.tcl``,
``flow/port_timing.tcl`` and ``flow/compare_models.py``) loads the views
the way a chip would and writes its results to ``build/handoff``.
``HANDOFF_VIEWS`` names the views, by default ``build/views``. It runs in
every ``make signoff`` with the project's own checks. For ``final-r13``
its summary and verdict are kept in ``runs/final-r13_port_timing.txt``.

Load
~~~~

The first step reads the ASAP7 technology LEF and the LVT, RVT and SLVT
cell LEFs of the run-time kit copy, then the block's LEF and its late
``func`` model at TT. It builds a top with a port for each signal pin of the block and
a die 25.92 um larger than the block on each side, which is a margin of
20 um rounded up to the 8.64 um grid, and places the block there as a
fixed macro. It checks that each signal pin has a shape on M2 to M7 that
touches the block's edge on a track of the top, places the top's pins on
M4 and M5, runs ``check_placement`` and routes the top's nets globally on
M2 to M7. The step fails on a pin without such a shape, as it did on a
copy of the LEF with the ``clk`` shape moved 1 um into the block.

=======================  ==================================  ========
figure                   value                               run
=======================  ==================================  ========
block pins reachable     711 of 711                          final-r13
supply pins              VDD 19 and VSS 20 straps on M9      final-r13
placement check          no fault                            final-r13
global route of the top  711 nets, no overflow, 18,642 um    final-r13
=======================  ==================================  ========

Port timing
~~~~~~~~~~~

Each mode has a pair of Liberty models at each corner. The late model
(``brezice_gdr_MODE_CORNER_late.lib``) holds the setup times and the
latest output changes and transitions, with the block's late derates. The
early model (``..._early.lib``) holds the hold times and the earliest
output changes and transitions, with the early derates. The derates are
those of the block's constraints: 5% on cells and wires, and 10% on the
SRAMs, which have a typical view only. Both models carry every arc, setup
and hold included, so that they link as a pair. A chip reads them as a
maximum and minimum pair, one corner a session:

.. code-block:: tcl

   read_liberty -max views/brezice_gdr_func_SS_late.lib
   read_liberty -min views/brezice_gdr_func_SS_early.lib

For scan timing the chip reads the ``shift`` pair instead, which times the
chains at 10 ns on both clocks. In that mode the characterisation holds
``scan_en`` at 1 on the scan flops alone and leaves the clock gates free,
since OpenSTA passes no rising edge through a gate whose test enable is
held at 1, and the registers behind the gates would go untimed. ``scan_en``
has arcs only in the ``shift`` models. They were measured with its case
analysis taken off, and they time its change against the scan flops and
the clock gates of both domains.

The models are not written by ``write_timing_model``. That command leaves
out the derates and gives one clock-to-output table for each edge, so the
models of release 1.0 were up to 65 ps optimistic at SS. ``flow/port_timing.tcl``
measures every port of the flat netlist instead, with the flow's
parasitics and the mode's SDC, per edge and per clock, and
``flow/liberty_model.py`` writes the tables from those figures. The tables
have three points on each axis:

===========================  ===========  ============  ==========
axis                         first point  middle point  last point
===========================  ===========  ============  ==========
slew at the clock pin        0 ps         40 ps         80 ps
slew at a data input         0 ps         40 ps         80 ps
load on an output            4 fF         18 fF         32 fF
===========================  ===========  ============  ==========

The block is measured on a grid of 25 points. Each axis holds the three
table points and the middle of each interval between them (20 and 60 ps,
11 and 25 fF). A point sets the slew of the clock pins from one axis, and
the slew of the data inputs and the load of the outputs together from the
other. The slew is set at the port with ``set_input_transition``, so the
block's own wire from the pin to its first cell shapes the edge, as it
does in the chip. The extraction is read again for each load, since
OpenSTA keeps a port net's parasitics as it reduced them with the first
load that it timed.

The tables interpolate in straight lines, and the flat figures bend
between the points. With two points on each axis the lines fell up to
3.1 ps short of the flat figures at SS, and a line between the first and
the last point cannot be raised to cover its middle without taking up to
four times that on the far points. We therefore put in a third point and
also cover the middles. The third point halves every interval, which
leaves up to 1.1 ps to cover. Where a middle of the final tables still
lies beyond the line, ``flow/liberty_model.py`` moves the table points
around it to the pessimistic side until the line covers it. The first
point keeps its own figure, since it is the point that a chip most likely
uses and carries the 5 ps bar, and the others take the rise. This costs
25 measured points where two points on each axis took four.

Every figure is relative to the clock edge at the block's clock pin. The
clock tree's insertion delay is inside the arcs, and the clock pins carry
the mean arrival at the registers as their clock tree path, for the chip's
tree builder to balance against. Each value is moved 0.01 ps to the
pessimistic side and rounded away from the optimistic side to 0.01 ps,
which covers the single-precision times of OpenSTA. The models hold no
clock uncertainty and no input driver.

Each input and clock pin of the models carries a ``max_transition`` of
80 ps and each output a ``max_capacitance`` of 32 fF, the range of the
tables. A chip's timing run with the models reports a slew or a load
beyond that range among its limit violations
(``report_check_types -max_slew -max_capacitance``), as
``tests/handoff/model_limits.tcl`` shows with 100 ps on ``fetch_valid``
and 40 fF on ``result_valid``. Loads under 4 fF are extrapolated from the
tables, are not reported and were not compared.

``make handoff-views`` times the models in a top of one instance and
compares each arc, per edge and clock, with the flat figure at all 25
points of the grid. The comparison fails when a model is optimistic on
any arc at any point, when an arc is in only one of the two, or when a
model is more than 5 ps pessimistic at the first point. It failed as it
should on a copy of the ``func`` SS late model with one setup table 10 ps
smaller, at the table points and in the middles
(``make check-model-optimistic``, part of ``make handoff-views``). The
comparison of ``final-r13``:

======================  ===============  ============  ============  ============
mode and corner         arcs each point  first point   table points  middles
======================  ===============  ============  ============  ============
``func`` SS             1,740            0.01 to 0.02  0.01 to 2.10  0.01 to 2.16
``func`` TT             1,740            0.01 to 0.02  0.01 to 3.00  0.01 to 2.38
``func`` FF             1,740            0.01 to 0.02  0.01 to 2.74  0.01 to 2.94
``shift`` SS            1,746            0.01 to 0.02  0.01 to 2.10  0.01 to 2.17
``shift`` TT            1,746            0.01 to 0.02  0.01 to 3.00  0.01 to 2.38
``shift`` FF            1,746            0.01 to 0.02  0.01 to 2.81  0.01 to 2.93
======================  ===============  ============  ============  ============

The figures are the pessimism of the model over flat timing in ps, least
and most over the arcs. An arc is one port, kind, edge and clock, and
none is optimistic at any of the 25 points. Between the points of the
grid the models were not compared.

A chip that has read the models first released with 1.1 should take the
present ones instead. Those were measured with slews annotated on the
ports, which left out the ports' own wires, and with output loads that
OpenSTA did not apply to the parasitics of the output nets. Against the
present characterisation they are up to 13 ps optimistic at the first
point and up to 86 ps at 32 fF, on ``cur_ready`` at SS (*Release 1.1:
hand-off views of the released layout*, section *Correction*).

The table below gives the worst flat figure of each interface
at SS at the first point, from ``build/handoff/port_timing.txt`` of
``final-r13``.

=====================  =====  ========  ========  ========  ========
interface, ``func``    ports  setup     hold      latest    earliest
=====================  =====  ========  ========  ========  ========
fetch                  130    -38.2     334.2     621.3     536.8
current block          66     -15.9     387.5     616.2     526.3
seed                   64     28.9      336.3     613.1     537.2
result                 92     60.9      339.1     621.4     472.9
filter                 26     34.5      335.7     580.2     475.8
ring in and out        22     322.3     71.4      250.6     197.6
scan                   34     -15.9     362.3     677.7     203.4
=====================  =====  ========  ========  ========  ========

The ``func`` and ``shift`` figures agree within 0.01 ps on every
functional port, since the port paths are the same and the budgets count
from the clock edge. They differ on the resets, whose one-period bound
becomes a setup time of 6,918.0 ps against the 8 ns ``ring_clk`` in
``func`` and of 29.0 ps at 10 ns in ``shift``, and on ``scan_en``, which
has arcs in ``shift`` alone.

The chip still adds its own clock uncertainty and its own driver on each
input, whose slew the tables take, and its own variation on its own paths.
It should not derate the block's arcs again, since the models already
carry the block's derates (``set_timing_derate`` on the block's cell at
1.0 in a session that derates cells). The insertion delay in the models
counts from an ideal edge at the clock pin, so it is 392.4 ps at SS, not
the 457.5 ps of sign-off, which models the clock pin's driver with the
SDC's ``BUFx2``. A chip clock driver that gives a slower edge than 80 ps
at the pin lies outside the tables, and the chip's timing run reports it.

The characterisation reads the flow's extraction (``6_final.spef``), one
file for every corner. Sign-off's extraction of each corner of
``final-r13`` differs from it only in the date line.

Basis of the views
~~~~~~~~~~~~~~~~~~

The kit's SRAM views are typical only and serve all three corners. The
port arcs run between the port registers and the pins, and none of the
worst paths of the table starts or ends at an SRAM. The block's internal
timing, its power and its drop do rest on the SRAM views. Those figures
are estimates at each corner, and the constraints give the SRAMs twice
the cell derate for that reason.

Not run
~~~~~~~

The checks did not route the top in detail, did not try a mirrored or
rotated placement, and ran no drop analysis at chip level. The models
were compared with flat timing at the 25 points of the grid only, not
between them and not at loads under 4 fF.

Compact derivative
------------------

The compact variant is the same design in a smaller outline, for chips
that want the area back. It has the same ports, pin sides, modes, clocks
and SDC, and its views are built by ``make VARIANT=compact views`` and
committed under ``views/compact/``. The committed compact views and the
figures below come from run ``compact-r6``, a layout of the RTL of commit
e459490, which sign-off passes (``runs/2026-12-25-compact-bank-edge.rst``).

The outline is 190.728 x 127.170 um (24,254.9 um2, 80% of the base), with
the core 2.16 um inside on each side. The pins keep their edges but move
along them (``runs/compact-r6_handoff_tables.txt``):

===================  =====  =====  =====  ============================================
interface            edge   layer  pins   position along the edge (um)
===================  =====  =====  =====  ============================================
fetch                north  M5     258    107.724 to 120.108, 176.364 to 188.556
current block        north  M5     130    59.340 to 105.612
seed                 west   M4     98     90.540 to 124.908
ring                 west   M4     26     88.236 to 125.004
result               east   M4     130    2.220 to 38.028
filter               east   M4     34     3.372 to 36.396
clock, reset, scan   south  M5     35     59.340 to 188.172
===================  =====  =====  =====  ============================================

``clk`` stands at x = 59.340 um and ``rst_n`` at 88.428 um on the south
edge, and ``ring_clk`` at y = 96.684 um on the west edge. The grid has 17
M9 straps of VDD and 18 of VSS at a 10.8 um pitch.

What else differs from the base, both with sign-off's extraction:

===========================================  ===============  ===============
figure                                       base             compact
                                             (final-r13)      (compact-r6)
===========================================  ===============  ===============
mean ``clk`` arrival at the registers, SS    489.0 ps         518.0 ps
mean ``clk`` arrival at the registers, TT    360.1 ps         378.9 ps
mean ``clk`` arrival at the registers, FF    288.2 ps         300.9 ps
worst register clock slew, TT                27.3 ps          40.9 ps
mean ``clk`` arrival in the models, SS       392.4 ps         419.1 ps
power on the workload, TT                    82.94 mW         83.83 mW
static drop, VDD / VSS, TT                   1.46% / 1.38%    1.04% / 1.23%
===========================================  ===============  ===============

The models' arrival is measured from an ideal 0 ps edge at the clock pin.
The compact models are compared with flat timing at the same 25 points as
the base's and are never optimistic there, at most 0.02 ps pessimistic at
the first point and at most 3.00 ps anywhere
(``runs/compact-r6_port_timing.txt``). A chip that balances its clock to
the base must give the compact block about 27 ps more insertion at SS by
the models (29 ps by the registers' mean arrival with sign-off's
extraction). The hold margin at FF is thin in both blocks, +5.1 ps on one
register pair from the seed intake to the collocated store in the compact
block and +3.5 ps from ``filter_ready`` in the base, so a chip that times either
block flat should check hold inside it at FF in its own run.
