Brezice-GDR integration
=======================

Brezice-GDR goes into a chip as one hard block. It is a flat ASAP7 layout of
212.922 x 142.560 um with eleven SRAM macros inside, and it runs on a core
clock at 900 MHz and a configuration ring clock at 125 MHz. This document is
written for the chip team that places and connects it. The function and the
ports are described in *Brezice-GDR specification* and *Brezice-GDR
interface*, and the way the layout is made in *Brezice-GDR implementation*.

The figures come from run ``final-r2``, the layout that the flow of commit
2a00b93 made from the RTL of commit c34d9fc. Each table names the run or
the source of its figures in its last column, and a later run replaces
the rows one by one. The block is not signed off. Its sign-off run on
``final-r2`` ends open on three items that the chip sees: one hold
endpoint at FF behind ``scan_in[5]`` misses by 2.7 ps, 3 register clock
pins exceed the 60 ps clock slew limit at TT, and 7 port registers lie up
to 63.0 ps from the mean clock arrival at SS against a limit of 55.6 ps.

Views
-----

``make views`` writes the hand-off views of the flow's final layout into
``build/views``. Those of ``final-r2`` are kept with the run.

======================  ====================================================  ========
view                    content                                               run
======================  ====================================================  ========
``brezice_gdr.lef``     abstract with outline, pins and obstructions          final-r2
``brezice_gdr_SS.lib``  timing model at SS (0.63 V, 100 C)                    final-r2
``brezice_gdr_TT.lib``  timing model at TT (0.70 V, 0 C)                      final-r2
``brezice_gdr_FF.lib``  timing model at FF (0.77 V, 25 C)                     final-r2
``brezice_gdr.gds``     full layout                                           final-r2
``brezice_gdr.def``     placed and routed layout with the supply grid         final-r2
``brezice_gdr.v``       netlist without physical cells                        final-r2
``brezice_gdr.spef``    parasitics from the platform's extraction rules       final-r2
``constraints/``        the SDC of the ``func`` and ``shift`` modes           final-r2
======================  ====================================================  ========

The Liberty models describe the ``func`` mode only. They were written with
``scan_en`` held at 0. ``scan_en`` has no arc in them, and the scan ports
carry their functional arcs.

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
fetch                north  M5     258    57.036 to 69.420, 198.540 to 210.732          final-r2
current block        north  M5     130    95.532 to 153.036, 166.188 to 172.236         final-r2
seed                 west   M4     98     88.716 to 96.588, 137.100 to 140.268          final-r2
ring with its clock  west   M4     26     88.236 to 96.684, ``ring_scan_in`` 140.364     final-r2
result               east   M4     130    2.220 to 82.476                               final-r2
filter               east   M4     34     2.796 to 37.932                               final-r2
clock, reset, scan   south  M5     35     59.340 to 111.564                             final-r2
VDD                  top    M9     19     straps 1 or 2 um wide, 10.8 um apart          final-r2
VSS                  top    M9     20     straps 1 or 2 um wide, 10.8 um apart          final-r2
===================  =====  =====  =====  ============================================  ========

The result and filter pins are interleaved on the east edge. ``clk`` sits
at x = 59.532 um on the south edge, between ``rst_n`` (59.340) and
``scan_en`` (59.628). ``ring_clk`` sits at y = 96.684 um on the west edge.
The supply straps run from south to north between y = 2.151 and
140.409 um, and the wide ones lie over the flag maps in the west part of
the block.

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
``clk``       1.111 ns  south  x = 59.532 on M5     final-r2
``ring_clk``  8 ns      west   y = 96.684 on M4     final-r2
============  ========  =====  ===================  ========

The two clocks are asynchronous to each other, and both trees are built
inside the block from its clock pins. The next table gives their insertion
delay in two forms. The mean arrival at the registers is what the port
budgets rest on. The range is what the Liberty models carry as their
clock tree path, for the rising edge and without derates. The means come
from the flat timing of the views (``make handoff-views``, described
below) and agree with the sign-off run of ``final-r2`` to 0.1 ps.

======  ============  ==========  =================  ==========  ========
corner  ``clk`` mean  range (ps)  ``ring_clk`` mean  range (ps)  run
======  ============  ==========  =================  ==========  ========
SS      462.6 ps      392 to 545  152.9 ps           145 to 166  final-r2
TT      340.6 ps      286 to 401  110.6 ps           105 to 120  final-r2
FF      272.5 ps      226 to 320  86.5 ps            82 to 94    final-r2
======  ============  ==========  =================  ==========  ========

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

For example, at SS the ``clk`` edge reaches the block's registers 462.6 ps
after it reaches the ``clk`` pin, on average. ``fetch_data`` then has to
be at its pins no later than 462.6 + 555 = 1017.6 ps after the edge at the ``clk`` pin,
and has to keep its old value until 462.6 ps after it.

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
mean. The limit is 55.6 ps, 5% of the core period. In ``final-r2`` 7 of
1,050 port registers exceed it at SS, the worst by 63.0 ps at
``u_constraint_checker.distance_reference_q[12]_reg``, while TT (46.4 ps)
and FF (37.6 ps) are within it. The flat timing of the views uses the true
arrival at each register, and the sign-off slacks already carry this.

Resets
------

==============  ============  ==========================================  ========
reset           clock         synchronizer                                run
==============  ============  ==========================================  ========
``rst_n``       ``clk``       ``u_sync_rst``, two flops, low active       final-r2
``ring_rst_n``  ``ring_clk``  ``u_sync_ring_rst``, two flops, low active  final-r2
==============  ============  ==========================================  ========

Each reset is sampled by a two-flop synchronizer on its clock, and the
registers of its domain use the synchronized reset synchronously. Both edges
of a reset act two to three edges of its clock later, and the clock has to
run while the reset is low. The ``core_reset`` bench run shows that a low
level over one rising edge of ``clk`` is enough. An edge that meets the
change of a reset may resolve either way, and we suggest holding a reset low
for at least three edges of its clock. The SDC bounds each reset pin to one
core clock period into its synchronizer and checks no hold, so the chip may
drive the resets from any clock or from none.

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
port. After a ring reset the core keeps the set that it applied last and
takes the defaults at the first ``PICTURE`` beat after its pull. The ring
master then writes its set again and commits it. A commit that meets a
pull in flight only causes a second pull.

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
core, 15 of 16  ``scan_in[i]``    ``scan_out[i]``    ``clk``       552    true      final-r2
core, 1 of 16   ``scan_in[8]``    ``scan_out[8]``    ``clk``       553    inverted  final-r2
ring            ``ring_scan_in``  ``ring_scan_out``  ``ring_clk``  158    true      final-r2
==============  ================  =================  ============  =====  ========  ========

The chain lengths are those of ``scan_chains.json`` of the run. All 17
chains, 8,991 scan flops, shift in the scan shift check on the final
netlist of ``final-r2`` (``scripts/check_scan.py``).

The ``shift`` mode runs both clocks at 10 ns with ``scan_en`` at 1. The
one hold miss of ``final-r2`` is on a scan input, ``scan_in[5]`` into
``u_merge_filter_gate.u_flag_map0.address_q[6]_reg``, by 2.7 ps at FF in
both modes. Until the block closes it, the chip should change
``scan_in[5]`` no earlier than 3 ps after the block's mean clock arrival,
for example with one delay cell on the chip's side.

``scan_en`` drives the scan enable of the scan flops in both domains and
the test enable of the clock gates. Sign-off holds it constant in both
modes. Only the flow's constraints (``constraints/flow.sdc``) time its
changes, as an input of ``clk`` with 333 ps from the mean arrival at the
functional period. Under those the flat netlist of ``final-r2`` meets
setup by 40.4 ps at SS, into the test enable of the coarse clock gate
``u_cg_search``, and by 44.6 ps into the ``ring_clk`` registers against
the one-period crossing bound. It meets hold by 17.8 ps at SS and by
19.0 ps at FF. These figures come from a trial session on the views, not
from ``make handoff-views``. The chip can therefore drive ``scan_en``
from a ``clk`` register at the full rate. The Liberty models have no arc
for it, and the chip's timing of ``scan_en`` has to come from the flat
netlist or from this budget.

Power
-----

The block has one supply, VDD, at 0.70 V at TT, and ground VSS. Its grid
is made by ``flow/pdn.tcl``.

======  ==========  ===================  ==========  ========================================  ========
layer   direction   width (um)           pitch (um)  use                                       run
======  ==========  ===================  ==========  ========================================  ========
M1, M2  horizontal  0.018                0.54        rails along the rows                      final-r2
M5      vertical    0.12                 5.4         straps, and 0.12 at 2.16 over the SRAMs   final-r2
M6      horizontal  0.288                5.4         straps                                    final-r2
M7      vertical    0.544                10.8        straps                                    final-r2
M8      horizontal  1.0, 2.0 over banks  10.8        mesh                                      final-r2
M9      vertical    2.0 over maps, 1.0   10.8        mesh and the block's supply pins          final-r2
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
VDD     x at 20, 60, 100, 140, 180 and y at 20, 60, 100, 140  20     7 of 19     98     final-r2
VSS     x at 40, 80, 120, 160, 200 and y at 40, 80, 120       15     8 of 20     96     final-r2
======  ====================================================  =====  ==========  =====  ========

==============================  ====================  ==================
figure                          value                 run
==============================  ====================  ==================
power on the workload at TT     45.24 mW (estimate)   final-r2, sign-off
of it in the eleven SRAMs       28.47 mW (estimate)   final-r2, sign-off
static drop of VDD at TT        0.75% (5.22 mV)       final-r2, sign-off
static drop of VSS at TT        0.67% (4.70 mV)       final-r2, sign-off
limit for the block, each rail  3% (21 mV at 0.70 V)  specification
==============================  ====================  ==================

The worst point of both rails lies at an SRAM clock buffer on the north
edge, under the bank row, which is the densest part of the block. The
SRAM power rests on the kit's abstract SRAM models, and with it the total
and the drop, so these figures are estimates. The specification counts
3 mW for each of the eight window banks, 5 mW for each of the two flag
maps and 2 mW for the vector store, 36 mW in all, which is an estimate on
the same abstract models. With those in place of the 28.47 mW of the
Liberty views, the block would draw about 53 mW on the workload at TT,
and we suggest the chip's power plan uses that figure.

Share of the drop
~~~~~~~~~~~~~~~~~

In the chip, the drop of the chip's grid from its bumps down to the
block's M9 straps adds to the drop inside the block. The block keeps its
3% per rail only if the chip's budget leaves it that much. With a chip
budget of 5% per rail, for example, the chip's grid may take at most 2%
(14 mV at 0.70 V) down to the block's straps. The 0.75% of ``final-r2``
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
  with the chip's drop computed for both loads together, about 90 mW on
  the workload at TT by ``final-r2`` or about 106 mW with the macro
  figures of the specification (estimates). The drop of ``final-r2`` is
  highest by the bank row along the north edge, and feeds near the north
  edges help most.

Checks of the views
-------------------

``make handoff-views`` (``scripts/handoff.mk`` and
``flow/views_load.tcl``) loads the views the way a chip would and writes
its results to ``build/handoff``. ``HANDOFF_VIEWS`` names the views, by
default ``build/views``. For ``final-r2`` it was run on the kept views of
the run, as ``make handoff-views HANDOFF_VIEWS=build/keep/final-r2/views``.

Load
~~~~

The first step reads the ASAP7 technology LEF and the LVT, RVT and SLVT
cell LEFs of the run-time kit copy, then the block's LEF and its TT
Liberty. It builds a top with a port for each signal pin of the block and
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
block pins reachable     711 of 711                          final-r2
supply pins              VDD 19 and VSS 20 straps on M9      final-r2
placement check          no fault                            final-r2
global route of the top  711 nets, no overflow, 18,642 um    final-r2
=======================  ==================================  ========

Port timing
~~~~~~~~~~~

The second step compares the Liberty models with the flat timing of the
same ports, in one OpenSTA session for each corner and side. The flat side
reads the corner's cell Liberty from the kit copy, the typical SRAM
Liberty, the block's netlist and SPEF, and ``constraints/func.sdc``. It
then sets the clock uncertainty and the input driver to zero, since the
models carry neither and the chip adds its own. The model side times the
corner's Liberty model in the top of the load step. Both give, for each
port, the setup and hold time that an input needs around the clock edge
at the block's clock pin, and the latest and earliest change of an output
after that edge into 4 fF. The table gives the worst port of each group
and the difference, flat minus Liberty, in ps. A positive difference on
setup, hold or latest, and a negative one on earliest, means that the
Liberty is optimistic. The run is ``final-r2``.

=======  ========  =====  ==========================  ==========================  ==========================
group    arc       ports  SS Liberty / flat / diff    TT Liberty / flat / diff    FF Liberty / flat / diff
=======  ========  =====  ==========================  ==========================  ==========================
fetch    setup       129    -97.5 /   -67.3 /  +30.2    -88.8 /   -67.3 /  +21.5    -84.9 /   -68.3 /  +16.6
fetch    hold        129    339.6 /   372.2 /  +32.6    259.9 /   283.8 /  +23.9    216.0 /   235.0 /  +19.0
fetch    latest        1    716.8 /   741.6 /  +24.9    514.9 /   533.5 /  +18.6    401.6 /   417.0 /  +15.4
fetch    earliest      1    702.7 /   638.7 /  -64.0    511.4 /   465.3 /  -46.1    401.5 /   365.9 /  -35.7
cur      setup        65     18.9 /    51.6 /  +32.8    -12.5 /    10.7 /  +23.3    -27.2 /    -9.2 /  +18.0
cur      hold         65    362.9 /   397.0 /  +34.1    267.3 /   292.3 /  +24.9    219.4 /   239.1 /  +19.7
cur      latest        1    714.0 /   739.0 /  +25.0    519.4 /   538.4 /  +19.0    409.5 /   425.1 /  +15.6
cur      earliest      1    696.7 /   632.9 /  -63.7    512.1 /   465.5 /  -46.6    406.7 /   370.7 /  -35.9
seed     setup        63   -176.7 /  -138.3 /  +38.5   -153.6 /  -126.0 /  +27.6   -134.1 /  -117.5 /  +16.6
seed     hold         63    340.0 /   373.1 /  +33.0    263.9 /   288.1 /  +24.2    221.8 /   241.0 /  +19.1
seed     latest        1    664.0 /   686.4 /  +22.4    483.9 /   501.0 /  +17.2    382.2 /   396.4 /  +14.2
seed     earliest      1    655.2 /   596.5 /  -58.7    480.6 /   437.6 /  -43.0    381.3 /   347.8 /  -33.5
result   setup         1     -9.0 /    36.3 /  +45.3    -24.2 /     8.4 /  +32.7    -30.7 /    -5.2 /  +25.5
result   hold          1    326.5 /   358.5 /  +32.1    250.9 /   274.1 /  +23.1    210.2 /   228.2 /  +18.1
result   latest       91    696.8 /   719.8 /  +23.0    497.8 /   515.0 /  +17.2    385.5 /   399.3 /  +13.7
result   earliest     91    603.7 /   544.0 /  -59.7    441.7 /   398.6 /  -43.1    348.6 /   316.6 /  -32.0
filter   setup         1    -60.0 /   -17.2 /  +42.8    -58.8 /   -27.9 /  +31.0    -55.6 /   -31.3 /  +24.3
filter   hold          1    321.6 /   354.0 /  +32.3    249.6 /   272.8 /  +23.2    210.2 /   228.3 /  +18.1
filter   latest       25    624.0 /   643.3 /  +19.3    454.3 /   469.3 /  +14.9    359.4 /   372.1 /  +12.6
filter   earliest     25    606.2 /   546.7 /  -59.5    442.2 /   400.8 /  -41.4    347.9 /   316.5 /  -31.4
ring     setup        11    306.6 /   336.1 /  +29.5    202.1 /   221.9 /  +19.8    154.6 /   170.0 /  +15.3
ring     hold         11     83.7 /    96.0 /  +12.3     60.7 /    69.4 /   +8.8     52.5 /    59.3 /   +6.7
ring     latest       11    288.7 /   291.3 /   +2.7    202.9 /   205.4 /   +2.5    154.4 /   156.9 /   +2.5
ring     earliest     11    276.1 /   240.9 /  -35.2    196.4 /   171.6 /  -24.9    149.5 /   131.3 /  -18.2
=======  ========  =====  ==========================  ==========================  ==========================

Bits that are not read or that are tied have no arc on either side, and
the two sides agree on which ports have arcs. The groups take
``fetch_*``, ``cur_*``, ``seed_*``, ``result_*``, ``filter_*``, and
``ring_in_*`` with ``ring_out_*``. Clocks, resets and scan ports are left
out.

The input arcs differ by the block's on-chip variation derates, 5% on
cells and wires and 10% on the SRAMs, which the flat timing applies and
the models cannot carry. A trial at TT with the derates removed as well
gave the same setup and hold figures as the Liberty to 0.01 ps. The
outputs differ more. A model holds one clock-to-output table for each
edge, made from the late path, so its earliest change is close to its
latest one. At SS the flat timing lets a result or filter output change
about 60 ps earlier than the Liberty says.

For the chip this means, port by port:

* Setup into the block is up to 45 ps worse than the Liberty says at SS
  and up to 26 ps worse at FF. The block's setup slack at SS is 46.0 ps,
  so a chip path that meets the Liberty by less than the difference may
  fail in the flat timing.
* Hold into the block is up to 38 ps worse at SS and 22 ps at FF.
* A chip register that takes a block output sees it change up to 64 ps
  earlier at SS, and 36 ps at FF, than the Liberty says. Hold checks on
  those paths need that margin.

We suggest the chip adds the differences of the table as margin on the
block's ports, or times the port paths with the block's flat netlist and
SPEF.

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
rotated placement, and ran no drop analysis at chip level. The ``shift``
mode has no Liberty model, and the comparison covers ``func`` only.
