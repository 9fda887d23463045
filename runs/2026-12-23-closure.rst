Closure pass: hold volume, clock leaves, ECO round
==================================================

This pass starts from the sign-off of ``final-r2``, which ended open on
hold at one scan input port path, clock slew at 3 register clock pins and
port skew at 7 port registers, with 9,310 hold buffers in the layout.

Hold buffers by class
---------------------

``flow/report_hold_buffers.tcl`` follows each hold buffer (cells named
``hold*``) back to the pin that its chain starts from and forward to the
pins that it delays, and counts buffers and endpoints by the kind of path.
A scan shift is a path from a register's output to a scan flop's ``SI``,
and it is split by where the two registers sit on the clock tree. The
full tables are in ``hold_classes.txt``.

=========================================  ============  ============  =============
class                                      final-r2      final-r2      cts-r3
                                           routed        clock tree    clock tree
=========================================  ============  ============  =============
scan shift, one leaf                       0             0             0
scan shift, two leaves of one gate group   120           98            20
scan shift, two gate groups                4,932         4,693         381
scan shift, gated and ungated groups       607           590           72
port input                                 741           714           731
functional                                 1,397         1,277         1,858
mixed (endpoints of several classes)       1,510         1,369         68
SRAM input, scan enable                    3             2             10
total                                      9,310         8,743         3,140
=========================================  ============  ============  =============

Five of every eight buffers sat on scan shifts between registers of
different gate groups. The chains were stitched by location after global
placement, before any arrival was known, and the fine gates' groups
arrive up to 68 ps apart at FF in ``final-r2`` (mean arrival per gate
group, 268 to 336 ps). A shift into a register clocked later than the one
that launches it needs that difference as delay.

Cause and fix: the chains are put in a new order once the tree is built
(``flow/scan_reorder.tcl``). Each chain keeps its registers and its ports,
and walks its leaves from the latest mean arrival at the slow corner to
the earliest, in 5 ps bins and by location within a bin. The shift wire
grows from 17 mm to 39 mm over all chains (``cts-r3_leaves_and_chains.txt``).

Clock slew at three pins
------------------------

In ``final-r2`` at TT on extracted wires, leaf ``clkbuf_2_3_0__39597_``
drove 10 sinks over a box of 139.9 um and read 85.4 ps at
``u_pass_sequencer.best_y_q[7]_reg/CLK``, and ``clkbuf_2_2__f__39598_``
drove 8 sinks over 145.5 um and read 54.8 ps. Both serve a small gated
group with seven registers of ``best_cost_q`` near x = 190 um and two of
``best_y_q`` near x = 87 um. The 893 other leaves spanned at most 70 um and
read at most 36 ps. No position of one buffer can serve both places.

Fix: a leaf whose sinks span more than 60 um is cut at the widest gap
along the longer side of its sink box, and the far part gets a copy of the
buffer on the same input net. The clock tree stage stops if a leaf is
still wider. ``cts-r3`` split 4 leaves and the widest left spans 59.8 um.

Port skew at SS
---------------

The 7 port registers that missed in ``final-r2`` (worst
``u_constraint_checker.distance_reference_q[12]_reg`` at 525.6 ps against
a mean of 462.7 ps) belong to late fine-gate groups. The reorder and the
leaf split do not move gate groups, and balancing the fine gates was not
tried in this pass, so this item is judged by the sign-off of the next
layout.

Runs ``cts-r3`` and ``grt-r4``
------------------------------

``cts-r3`` ran the clock tree stage with the reorder and the leaf split
on the placement of ``final-r2``, ``grt-r4`` the global route after it.

==========================  =========  =========  =========
figure                      final-r2   cts-r3     grt-r4
==========================  =========  =========  =========
hold buffers                8,743      3,140      3,529
clk setup, slow             +11.7 ps   +11.8 ps   +12.3 ps
hold, fast                  +9.5 ps    +9.8 ps    +9.8 ps
global route overflow       0          n/a        0
design area                 n/a        n/a        17,003 um2 (59%)
==========================  =========  =========  =========

The ``path delay`` group still reads -22.2 ps at global route: the flow's
SDC times ``scan_en`` at the functional period, which sign-off does not
(its modes hold ``scan_en`` constant in ``func`` and time it at 10 ns in
``shift``). This was left as it is.

ECO round in the routing session (``eco-t1``)
---------------------------------------------

The ECO round (``flow/hooks/drt_post.tcl``) was first tried on the
platform's own ``gcd`` example, with its margin raised to 60 ps so that it
had work to do. On the example at its stock 65% utilization, legalisation
of the new buffers failed with every older cell locked (DPL-0036, 28 of 32
buffers). At 35% it inserted 34 hold buffers, and the second detailed
route in the same session started from 17 violations and ended clean:

::

  before  setup WNS  -773.3 ps  hold WNS     8.9 ps  hold endpoints under 60 ps: 34
  changes: 34 cells added, 0 resized or moved, 68 nets routed again
  after   setup WNS  -772.7 ps  hold WNS    61.1 ps  hold endpoints under 60 ps: 0

The second detailed route ran track assignment over every net again
(2,625 wires, against 2,539 in the first), so it is not limited to the
touched nets, but it starts from the first route's solution and converged
in two passes. (The example's setup miss is that of its own constraints.)

IR with the specification's macro power (``ir-r2``)
---------------------------------------------------

``signoff run --only power,ir`` on the layout of ``final-r2``, with
``macro_mw`` of 3 mW for each ``fakeram_256x64`` and 5 mW for each
``fakeram_256x128``, added by sign-off to each instance's Liberty power on
the workload. The vector store shares the window banks' macro and is
counted at 3 mW, 1 mW above the specification's figure.

==================  =============  =============
figure              final-r2       ir-r2
==================  =============  =============
power, total        45.24 mW       82.24 mW
power, macros       28.47 mW       65.47 mW
IR drop, VDD        0.75%          1.47% (10.3 mV)
IR drop, VSS        0.67%          1.38% (9.7 mV)
==================  =============  =============

The worst VDD drop sits at window bank 7 (202.4, 119.6 um), the worst VSS
drop at flag map 0 (10.5, 44.1 um). Both are estimates, since the macro
power rests on abstract models.

Clean run of commit a39a094 (``final-r3``)
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12 FLOW_CPUS=0-11`` in a
fresh clone with an empty ``build/``. The stages up to global route gave
exactly the databases of ``cts-r3`` and ``grt-r4``. Detailed routing took
45 minutes and ended with 0 violations, and the ECO round found 19 hold
endpoints under its margin, added 18 cells, routed 36 nets again and left
the router clean:

::

  before  setup WNS    25.5 ps  hold WNS    -3.5 ps  hold endpoints under 5 ps: 19
  changes: 18 cells added, 0 resized or moved, 36 nets routed again
  after   setup WNS    25.5 ps  hold WNS     2.0 ps  hold endpoints under 5 ps: 1

Sign-off ended SIGNOFF FAIL, on a fault of the scan reorder:

::

  FAIL  equiv   fail registers: 2 of 9005 registers' next states differ from the synthesised
                netlist: u_merge_filter_gate.stage3_flag_q_reg, u_merge_filter_gate.stage3_q[40]_reg
                fail macros: 1 of 953 macro inputs differ from the synthesised netlist:
                u_window_buffer.gen_bank[6].u_bank.u_ram/wd_in[54]
  ERROR power   the workload test=workload fails on the final netlist: BENCH FAIL: too many
                mismatches (cycle 2945, test workload)

The reorder rejoined each chain's end at the first buffer after the old
last register. Placement had buffered some of those output nets, and a
buffer there also drove the old last register's functional loads
(``scan_out[11]``: ``wire4736`` with 5 loads), which then took the new last
register's value. Commit 3d92ebf rejoins the chain at the stitch step's
own scan-out buffer only. ``signoff run --only equiv -D stage=4_cts`` then
passed on the clock tree database of the fixed stage (``cts-r5``, 3,138
hold buffers).

The rest of this run still tells about the layout, since the fault is in
three logic cones only:

=================================  ================  ================
figure (sign-off)                  final-r2          final-r3
=================================  ================  ================
placed cells                       57,015            51,276
hold buffers                       9,310             3,547
setup, func, SS                    +46.0 ps          +45.6 ps
hold, func, FF / TT / SS           -2.7 / +4.7 /     +2.0 / +12.3 /
                                   +4.6 ps           +10.5 ps
clock slew, TT                     85.4 ps (3 pins)  67.6 ps (1 pin)
port skew, SS                      63.0 ps (7)       75.1 ps (8)
data slew, SS                      no miss           10 pins, 0.424 ns
=================================  ================  ================

Hold now passes at every corner. The one clock pin over the limit,
``u_window_buffer.gen_bank[6].u_bank.write_data_q[44]_reg/CLK``, hangs
directly on a branch net of the tree (``clknet_3_5_0__39614_``, which
also drives five leaf buffers), 60 um from its driver. The leaf check looks
only at nets that drive no buffer, so it did not see it. The port skew
miss grew: the worst register, ``u_constraint_checker.legal_mask0[7]_reg``,
arrives at 536.1 ps against a mean of 461.0 ps. Neither was fixed in this
pass.

The data slew misses sit on the flow's ``scan_en`` tree: the scan enable
pin of ``u_window_buffer.gen_bank[6].u_bank.write_data_q[54]_reg`` hangs
on ``net4612``, a net of the tree's upper level that spans about 145 um.
The flow's SDC times ``scan_en`` at the functional period, and its path
delay group stays negative, so each repair round works on that tree.
Commit e87afea runs ``repair_design`` in the ECO round before hold repair.
Bounding ``scan_en`` by the shift period in the flow's constraints would
take the pressure off the tree at its cause, but it changes every stage
from synthesis on, and was not tried in this pass.

Port skew traced (final-r3)
---------------------------

The capture clock path of the worst port register at SS, from
``report_checks -format full_clock_expanded`` on the layout of
``final-r3`` with sign-off's SS parasitics (times in ps):

::

   56.1 1167.1 ^ clk (in)
   44.6 1211.7 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   32.3 1244.1 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
   24.6 1268.7 ^ delaybuf_29_clk/Y (BUFx12_ASAP7_75t_L)
        ...       delaybuf_30, 31, 32, 26, 27, 28, 24 and 25
   28.2 1523.3 ^ clkbuf_leaf_0_clk/Y (BUFx12_ASAP7_75t_L)
   23.8 1547.1 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_L)
   17.4 1564.6 ^ _76430_/GCLK (ICGx1_ASAP7_75t_L)
   23.5 1588.1 ^ clkbuf_0__39645_/Y (BUFx12_ASAP7_75t_L)
   23.7 1611.8 ^ clkbuf_1_0__f__39645_/Y (BUFx12_ASAP7_75t_L)
    0.6 1612.4 ^ u_constraint_checker.legal_mask0[7]_reg/CLK (SDFHx1_ASAP7_75t_L)

The fine gate ``_76430_`` (18 registers) stands behind ten of the tree
builder's delay buffers, which its latency balancing (CTS-0033, 74 delay
buffers on ``clk``) put in front of the gate's small subtree. The group
arrives last of all fine-gate groups, as it already did in ``final-r2``
(335.6 ps at FF against 268 to 330 ps for the others). The balancing
overshoots for this gate, so the fix belongs after the tree is built:
move such a gate's clock input up its delay chain until its group's mean
arrival meets the mean of all registers, and remove the buffers left
without load. This was not done in this pass.

Clean run of commit e87afea (``final-r4``)
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12 FLOW_CPUS=0-11`` in a
fresh clone of commit e87afea with an empty ``build/``, which took 2 hours
and 3 minutes (03:08 to 05:11). Before the sign-off step began, the clone
was fast-forwarded to commit 0a39175, whose changes touch only documents,
the run records, a reporting script that no stage reads, and
``signoff/pending``, from which the rows for hold and the idle power check
had been taken. So the flow ran on the inputs of e87afea and the checks on
those of 0a39175, and no stage of the flow reads a file that differs
between the two.

Detailed routing ended with 0 violations. The ECO round repaired 10 slew
misses on extracted wires (13 buffers on 9 nets) and 10 hold endpoints,
and the second detailed route started from 1,076 violations and ended
clean after four passes:

::

  before  setup WNS    28.2 ps  hold WNS    -1.2 ps  hold endpoints under 5 ps: 10  slew violations: 10
  changes: 23 cells added, 0 resized or moved, 42 nets routed again
  after   setup WNS    41.4 ps  hold WNS     5.1 ps  hold endpoints under 5 ps: 0  slew violations: 0

Sign-off: SIGNOFF OPEN, 26 checks pass, and only ``clocks`` stays open on
the two pending rows. Every own check of ``make own-checks`` passed:
withdrawn macro, floorplan and scan plan, four-state reset, Vt mix, scan
shift through all 17 chains, and idle power.

==================================  ==================  ==================
figure                              final-r2            final-r4
==================================  ==================  ==================
placed cells (sign-off)             57,015              51,691
hold buffers                        9,310               3,944
placed instances with taps          61,217              55,893
setup, func, SS                     +46.0 ps            +51.9 ps
hold, func, FF / TT / SS            -2.7 / +4.7 /       +3.8 / +9.1 /
                                    +4.6 ps             +8.5 ps
clock slew, TT                      85.4 ps (3 pins)    69.2 ps (1 pin)
port skew, SS                       63.0 ps (7)         75.8 ps (8)
data slew and load                  pass                pass
power, TT, workload                 45.24 mW            82.24 mW (with the
                                                        specification's
                                                        macro power)
IR drop VDD / VSS                   0.75% / 0.67%       1.47% / 1.38%
idle / full standard-cell power     failed to run       9.36%
SLVT share                          12.6%               13.9%
wire length                         n/a                 419 mm
==================================  ==================  ==================

The hold buffers by class are in ``hold_classes.txt``: 604 on scan
shifts (5,659 in ``final-r2``), 756 behind ports, 2,472 on functional paths
between gate groups. The functional class grew from 1,397, since the
shifts no longer hide part of the skew between groups behind shared
buffers. Clock insertion, spread and slew at each corner are in
``final-r4_clocks.txt``. The drop maps of this run are
``final-r4_drop_VDD.png`` and ``final-r4_drop_VSS.png``.

What stays open, with its cause: the clock slew pin on a branch net of
the tree, and the port registers behind fine gate ``_76430_`` and other
late gate groups. Both need work in the clock tree stage. The functional
hold buffers would also fall with balanced fine gates.
