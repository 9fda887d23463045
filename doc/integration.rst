Brezice-GDR integration
=======================

Brezice-GDR goes into a chip as one hard block. It is a flat ASAP7 layout of
212.922 x 142.560 um with eleven SRAM macros inside, and it runs on a core
clock at 900 MHz and a configuration ring clock at 125 MHz. This document is
written for the chip team that places and connects it. The function and the
ports are described in *Brezice-GDR specification* and *Brezice-GDR
interface*, and the way the layout is made in *Brezice-GDR implementation*.

The figures come from run ``final-r7``, the layout that a clean run of
``make signoff`` built from commit ca47dea, with the RTL of commit
c34d9fc. Where a table still names ``final-r2``, its figure comes from an
earlier layout, which has the same floorplan, pins and grid, and was not
measured again. The sign-off run of ``final-r7`` ends SIGNOFF PASS, with
setup and hold met at every corner in both modes, clock slew at most
33.1 ps at TT and every port register within 45.5 ps of the mean clock
arrival at SS. Its setup margin at SS is 0.5 ps, on an input path (see
*Port timing* below), and a second run of the same flow inputs missed it
by 2.9 ps. The released layout, ``final-r8`` (release 1.0, tag ``v1.0``),
adds a setup repair to the routing stage's ECO round and meets that path
by 29.1 ps; its hold, clock slew, port skew, power and drop differ from
those of ``final-r7`` by at most 1.3 ps, 0.01 mW and 0.01 points
(``runs/2026-12-23-release.rst``). The views and tables
here were made from ``final-r7`` and not again from ``final-r8``.

Views
-----

``make views`` writes the hand-off views of the flow's final layout into
``build/views``. Those of ``final-r7`` were built in the clone of the
clean run.

======================  ====================================================  ========
view                    content                                               run
======================  ====================================================  ========
``brezice_gdr.lef``     abstract with outline, pins and obstructions          final-r7
``brezice_gdr_SS.lib``  timing model at SS (0.63 V, 100 C)                    final-r7
``brezice_gdr_TT.lib``  timing model at TT (0.70 V, 0 C)                      final-r7
``brezice_gdr_FF.lib``  timing model at FF (0.77 V, 25 C)                     final-r7
``brezice_gdr.gds``     full layout                                           final-r7
``brezice_gdr.def``     placed and routed layout with the supply grid         final-r7
``brezice_gdr.v``       netlist without physical cells                        final-r7
``brezice_gdr.spef``    parasitics from the platform's extraction rules       final-r7
``constraints/``        the SDC of the ``func`` and ``shift`` modes           final-r7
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
budgets rest on. The means come
from the flat timing of the views (``make handoff-views``, described
below) and agree with the sign-off run of ``final-r7`` to 0.1 ps. The
range here is the earliest and latest arrival at the register clock pins
(``flow/report_clocks.tcl`` with sign-off's parasitics of each corner).

======  ============  ==========  =================  ==========  ========
corner  ``clk`` mean  range (ps)  ``ring_clk`` mean  range (ps)  run
======  ============  ==========  =================  ==========  ========
SS      458.5 ps      442 to 556  150.6 ps           158 to 171  final-r7
TT      337.9 ps      324 to 422  108.9 ps           114 to 123  final-r7
FF      270.4 ps      258 to 346  85.2 ps            89 to 96    final-r7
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

For example, at SS the ``clk`` edge reaches the block's registers 458.5 ps
after it reaches the ``clk`` pin, on average. ``fetch_data`` then has to
be at its pins no later than 458.5 + 555 = 1013.5 ps after the edge at the ``clk`` pin,
and has to keep its old value until 458.5 ps after it.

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
mean. The limit is 55.6 ps, 5% of the core period. In ``final-r7`` all
1,049 ``clk`` port registers lie within it: the farthest,
``u_merge_filter_gate.stage3_q[5]_reg``, arrives 45.5 ps before the mean
at SS, 34.6 ps at TT and 28.5 ps at FF, and the latest 44.0 ps after it at
SS. The flat timing of the views uses the true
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
netlist of ``final-r7`` (``scripts/check_scan.py``). The order of the flops
along a chain is set after the clock tree (``scan_chains_cts.json``), so it
differs between runs, and the chip's test patterns must be written from
the record of the run that is taped out.

The ``shift`` mode runs both clocks at 10 ns with ``scan_en`` at 1. Hold
passes in both modes at every corner in ``final-r7``; the worst endpoint,
``u_window_buffer.gen_bank[0].u_bank.write_data_q[61]_reg``, has 5.0 ps at
FF.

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
power on the workload at TT     82.51 mW (estimate)   final-r7, sign-off
of it in the eleven SRAMs       65.47 mW (estimate)   final-r7, sign-off
static drop of VDD at TT        1.46% (10.2 mV)       final-r7, sign-off
static drop of VSS at TT        1.38% (9.7 mV)        final-r7, sign-off
limit for the block, each rail  3% (21 mV at 0.70 V)  specification
==============================  ====================  ==================

With the specification's macro power, the worst VDD drop lies at window
bank 7 in the north-east corner (202.4, 119.6 um) and the worst VSS drop
at flag map 0 on the west edge (10.5, 44.1 um), the two macro groups. The
SRAM power rests on the kit's abstract SRAM models, and with it the total
and the drop, so these figures are estimates. The specification counts
3 mW for each of the eight window banks, 5 mW for each of the two flag
maps and 2 mW for the vector store, 36 mW in all, which is an estimate on
the same abstract models. The sign-off run of ``final-r7`` counts them on
top of the 28.47 mW of the Liberty views, which gives the 82.51 mW above,
and we suggest the chip's power plan uses that figure.

Share of the drop
~~~~~~~~~~~~~~~~~

In the chip, the drop of the chip's grid from its bumps down to the
block's M9 straps adds to the drop inside the block. The block keeps its
3% per rail only if the chip's budget leaves it that much. With a chip
budget of 5% per rail, for example, the chip's grid may take at most 2%
(14 mV at 0.70 V) down to the block's straps. The 1.46% of ``final-r7``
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
  the workload at TT by ``final-r7``, with the macro figures of the
  specification counted on top of the SRAMs' Liberty power (estimates).
  The drop of ``final-r7`` is
  highest by the bank row along the north edge, and feeds near the north
  edges help most.

Checks of the views
-------------------

``make handoff-views`` (``scripts/handoff.mk`` and
``flow/views_load.tcl``) loads the views the way a chip would and writes
its results to ``build/handoff``. ``HANDOFF_VIEWS`` names the views, by
default ``build/views``. For ``final-r7`` it ran in the clone of the clean
run after ``make views``, and its table is kept in
``runs/final-r7_port_timing.txt``.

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
block pins reachable     711 of 711                          final-r7
supply pins              VDD 19 and VSS 20 straps on M9      final-r7
placement check          no fault                            final-r7
global route of the top  711 nets, no overflow, 18,642 um    final-r7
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
Liberty is optimistic. The run is ``final-r7``.

=======  ========  =====  ==========================  ==========================  ==========================
group    arc       ports  SS Liberty / flat / diff    TT Liberty / flat / diff    FF Liberty / flat / diff
=======  ========  =====  ==========================  ==========================  ==========================
fetch    setup       129      2.2 /    33.1 /  +30.9    -20.3 /     1.6 /  +21.9    -32.7 /   -15.8 /  +16.8
fetch    hold        129    331.1 /   361.7 /  +30.6    254.2 /   277.1 /  +22.9    213.4 /   231.6 /  +18.2
fetch    latest        1    762.8 /   789.4 /  +26.5    541.5 /   561.1 /  +19.6    419.3 /   435.1 /  +15.9
fetch    earliest      1    743.8 /   678.8 /  -65.0    537.5 /   491.1 /  -46.4    417.7 /   382.3 /  -35.4
cur      setup        65     29.9 /    62.1 /  +32.1     -0.3 /    22.4 /  +22.7    -14.9 /     2.5 /  +17.4
cur      hold         65    368.3 /   397.8 /  +29.5    268.3 /   290.1 /  +21.8    217.5 /   235.1 /  +17.7
cur      latest        1    713.4 /   738.3 /  +25.0    517.3 /   536.2 /  +18.9    406.6 /   422.0 /  +15.5
cur      earliest      1    697.4 /   634.6 /  -62.8    510.5 /   465.1 /  -45.4    403.9 /   369.1 /  -34.8
seed     setup        63   -122.3 /   -94.1 /  +28.2   -107.8 /   -87.7 /  +20.1    -96.6 /   -80.9 /  +15.7
seed     hold         63    348.2 /   377.6 /  +29.4    261.3 /   282.6 /  +21.3    216.7 /   236.1 /  +19.4
seed     latest        1    655.3 /   677.1 /  +21.8    476.3 /   492.9 /  +16.6    375.1 /   388.8 /  +13.7
seed     earliest      1    649.3 /   590.7 /  -58.6    474.1 /   431.9 /  -42.3    374.8 /   341.9 /  -32.9
result   setup         1     -3.6 /    44.3 /  +47.9    -26.1 /     8.2 /  +34.3    -35.2 /    -8.6 /  +26.6
result   hold          1    322.4 /   356.9 /  +34.5    249.9 /   274.6 /  +24.8    210.6 /   229.9 /  +19.3
result   latest       91    672.4 /   695.6 /  +23.2    484.9 /   502.0 /  +17.1    378.8 /   392.1 /  +13.4
result   earliest     91    602.9 /   542.5 /  -60.4    441.8 /   398.4 /  -43.4    349.7 /   316.5 /  -33.1
filter   setup         1    -54.6 /    -9.3 /  +45.3    -60.7 /   -28.2 /  +32.6    -60.1 /   -34.7 /  +25.4
filter   hold          1    331.6 /   365.9 /  +34.2    253.2 /   277.9 /  +24.7    210.4 /   229.8 /  +19.4
filter   latest       25    634.1 /   654.0 /  +19.9    460.3 /   475.5 /  +15.2    362.6 /   375.4 /  +12.8
filter   earliest     25    606.5 /   545.8 /  -60.7    444.5 /   401.0 /  -43.5    351.9 /   318.6 /  -33.3
ring     setup        11    309.0 /   338.4 /  +29.4    202.7 /   223.0 /  +20.3    150.8 /   165.9 /  +15.1
ring     hold         11     84.3 /    96.3 /  +12.1     61.0 /    69.6 /   +8.6     52.5 /    59.1 /   +6.6
ring     latest       11    302.6 /   306.1 /   +3.5    212.6 /   215.6 /   +3.0    160.3 /   162.9 /   +2.6
ring     earliest     11    275.2 /   239.2 /  -36.0    195.7 /   171.0 /  -24.7    149.1 /   131.3 /  -17.8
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
about 60 ps earlier than the Liberty says, and a fetch output 65 ps
earlier.

For the chip this means, port by port:

* Setup into the block is up to 48 ps worse than the Liberty says at SS
  and up to 27 ps worse at FF. The block's own setup slack at SS is
  0.5 ps, on the input ``fetch_valid`` into the enable of a clock gate, so
  the block leaves no room on that port: a chip path that meets the
  Liberty by less than the difference may fail in the flat timing.
* Hold into the block is up to 35 ps worse at SS and 20 ps at FF.
* A chip register that takes a block output sees it change up to 65 ps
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
