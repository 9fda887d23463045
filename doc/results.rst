Brezice-GDR results
===================

These are the figures of the base layout of run ``final-r13``. It is a
clean ``make signoff`` of commit b408fcd in a fresh clone with 12
OpenROAD threads through the routing stage, taken up again from its final
stage with commit c9aeb65. Its RTL is that of commit e459490, which mends
two faults of the ring crossing (``runs/2026-12-25-crossing-fix.rst``).
Its sign-off passed 29 checks and failed only ``rebuilt``, because the
committed views were still those of ``final-r12``, and every project
script passed (withdrawn macro, floorplan, four-state reset, threshold
flavours, scan, idle power and the hand-off views). The checks
``frozen``, ``antenna``, ``levels`` and ``faults`` do not apply to the
block, and ``record`` found each of the 15 measured figures within its
tolerance of ``runs/signoff.csv``. The record commit 505d705 holds the
views and figures of ``final-r13``, and the sign-off run on it, on the
same build, ended SIGNOFF PASS with 30 checks passing, ``rebuilt`` and
``record`` among them.

The last section compares the base with the compact layout. Timing, power
and IR come from the sign-off run. Every figure through an SRAM rests on
the kit's typical-only SRAM views and is an estimate, which includes the
SRAM paths, the macro power and the IR drop.

Timing
------

Worst slack in each mode and corner, with 5% OCV and a clock uncertainty
of 33 ps for setup and 8 ps for hold. No endpoint fails, so the total
negative slack is 0 everywhere.

======  ======  ==========  ========  ====
mode    corner  setup       hold      TNS
======  ======  ==========  ========  ====
func    SS      +41.1 ps    +9.2 ps   0
func    TT      +181.0 ps   +10.1 ps  0
func    FF      +249.8 ps   +3.5 ps   0
shift   SS      +5.494 ns   +9.2 ps   0
shift   TT      +5.639 ns   +10.1 ps  0
shift   FF      +5.714 ns   +3.5 ps   0
======  ======  ==========  ========  ====

The worst path of each clock group in ``func``:

============  ======  ==========  ==========================================================================================
group         check   slack       path
============  ======  ==========  ==========================================================================================
``clk``       setup   +41.1 ps    ``filter_ready`` to ``u_result_packer.admit_credit_reg`` (SS)
``clk``       hold    +3.5 ps     ``filter_ready`` to ``u_result_packer.filter_valid_reg`` (FF)
``ring_clk``  setup   +3.494 ns   ``ring_in_start`` to ``u_ring_node.committed_width[3]_reg`` (SS)
``ring_clk``  hold    +9.5 ps     ``u_ring_node.address_q[4]_reg`` to the scan input of ``u_ring_node.shadow_step_q[11]_reg`` (FF)
path delay    setup   +891.9 ps   ``u_config_sync.status_data[7]_reg`` to ``u_ring_node.status_q[7]_reg`` (SS)
============  ======  ==========  ==========================================================================================

The worst setup path at SS runs from the input ``filter_ready`` to the
credit register of the result packer and meets its check by 41.1 ps. The
input's budget of 555 ps counts from the clock at the register nearest
the mean clock arrival, which for sign-off is
``u_pass_sequencer.block_q[462]_reg``, reached 489.5 ps after the edge
at the clock port on this path. The data passes the input buffer and nine
further cells and reaches the register at 1,476.6 ps. The flow's final
timing reads +36.8 ps on the same path with the same extraction, because
its session takes ``u_pass_sequencer.block_q[66]_reg`` as the register
nearest the mean, whose clock arrives 4.3 ps later.

The routing stage's ECO round (``flow/hooks/drt_post.tcl``, report
``5_2_eco.rpt``) found setup at +36.6 ps and hold at -9.4 ps, with 44
endpoints under its 5 ps hold target. It added 65 cells and routed 126
nets again, which left setup at +36.5 ps and hold at +4.8 ps with two
endpoints under the target. Its ECO route ended without a router
violation after six iterations.

The thinnest hold margins in sign-off are on inputs at FF, +3.5 ps from
``filter_ready`` and +4.0 ps from ``result_ready`` into the result
packer, where the flow's final summary reads +4.8 and +5.3 ps on the same
endpoints. The flow's stock final report reads the parasitics without a
corner, which leaves the fast corner on estimated wires. Its worst hold
path at FF has +0.6 ps (``u_seed_intake.picture_set_q[2]_reg`` to
``u_boundary_tracker.filter_enable[2]_reg``), where sign-off reads
+5.4 ps on that endpoint. Sign-off is the judge of timing.

Clocks
------

Insertion delay, spread and slew at the 8,858 register clock pins of
``clk`` and the 164 of ``ring_clk`` (``flow/report_clocks.tcl`` with
sign-off's parasitics of each corner, ``runs/final-r13_clocks.txt``). The
clock slew limit is 60 ps at TT.

======  ==============  ===========  ===========  ===================  ==============
corner  ``clk`` mean    spread       worst slew   ``ring_clk`` mean    worst slew
======  ==============  ===========  ===========  ===================  ==============
SS      489.0 ps        100.5 ps     32.3 ps      159.9 ps             16.9 ps
TT      360.1 ps        75.1 ps      27.3 ps      115.5 ps             12.4 ps
FF      288.2 ps        63.0 ps      25.7 ps      90.4 ps              10.5 ps
======  ==============  ===========  ===========  ===================  ==============

The worst ``clk`` slew is at ``u_pass_sequencer.band_y_q[19]_reg/CLK`` at
SS and TT and at ``u_pass_sequencer.first_q[6]_reg/CLK`` at FF, and no pin
is over the limit. At TT it is 27.3 ps, the figure of sign-off's slew
check over 9,022 pins. Sign-off's skew figure is 97.2 ps.

Port skew counts from the mean clock arrival at the registers, which
sign-off gives as 457.5 ps at SS, 337.2 ps at TT and 270.2 ps at FF for
``clk``. The limit is 55.6 ps.

======  ===========  =====================================================================
corner  ``clk``      worst register
======  ===========  =====================================================================
SS      49.0 ps      ``u_constraint_checker.distance_valid_q_reg`` (late), none of 1,046 over
TT      38.2 ps      ``u_seed_intake.band_y_q[0]_reg`` (late), none over
FF      33.0 ps      the same register as at TT, none over
======  ===========  =====================================================================

At SS the margin is 6.6 ps. The final stage extracts the routed wires
with OpenRCX and gives each clock buffer or gate whose latest register
arrives more than 44 ps after the mean at SS its SLVT flavour, which has
the same footprint and pins, so no wire changes
(``flow/hooks/base_final_pre.tcl``). In ``final-r13`` it swapped 14
``BUFx12`` leaves of the register tree, which brought their registers
about 7 ps earlier, and undid none (``runs/final-r13_leaf_vt.txt``). Before the swap, OpenRCX
read ``u_constraint_checker.distance_valid_q_reg`` 55.8 ps after the
mean, just over the limit.

The five latest ``clk`` port registers at SS arrive 47.9 to 49.0 ps after
the mean. The earliest is ``u_merge_filter_gate.stage3_q[4]_reg`` at
-47.7 ps (``flow/report_port_skew.tcl``). The 114 ``ring_clk`` port
registers lie within 6.5 ps of their mean at every corner.

The set of port registers can change from layout to layout by a few
registers, since the scan chains are reordered after the clock tree and
the first and last flop of each chain face the ``scan_in`` and
``scan_out`` ports. ``final-r13`` has 1,046 for ``clk``, where
``final-r10`` had 1,049.

Power
-----

Sign-off's power on the sustained workload (``test=workload``) at TT, with
extracted parasitics and the activity of the final netlist. The macro
power is the SRAMs' Liberty power plus the specification's 3 mW for each
``fakeram_256x64`` and 5 mW for each ``fakeram_256x128``, so it is an
estimate.

============================  ==========
part                          power
============================  ==========
total                         82.94 mW
SRAMs, Liberty and specified  65.46 mW
standard cells                17.48 mW
of which clock network        4.93 mW
of which registers            5.80 mW
of which combinational        6.74 mW
leakage, all cells            1.54 mW
============================  ==========

The idle run, with the ports idle and the clock running, takes 11.03% of
the standard-cell power of the workload (2.26 mW against 20.47 mW) in the
project's own check, against the 15% limit (``scripts/check_power_idle.py``,
Icarus at zero delay, TT, the flow's own extraction).

IR drop
-------

Static drop at TT at the power above, fed at the bump points of the
sign-off configuration (98 for VDD, 96 for VSS). The limit is 3% of 0.70 V
per rail.

=====  =========  ========  ======================================================
rail   drop       volts     worst point
=====  =========  ========  ======================================================
VDD    1.46%      10.2 mV   window bank 7, (202.4, 119.6) um
VSS    1.38%      9.7 mV    flag map 0, (10.5, 44.1) um
=====  =========  ========  ======================================================

The drop maps are ``runs/final-r13_drop_VDD.png`` and
``runs/final-r13_drop_VSS.png``.

Threshold flavours
------------------

Of the 52,428 standard-cell instances (SRAMs, decap, fill and taps left
out), by ``scripts/check_vt_mix.py``:

=======  =========  ======
flavour  instances  share
=======  =========  ======
LVT      13,611     26.0%
RVT      30,766     58.7%
SLVT     8,051      15.4%
=======  =========  ======

SLVT stays below the specification's 28%.

Base against compact
--------------------

The compact variant is the same design in 80% of the area. Both layouts
come from the RTL of commit e459490. The compact figures come from run
``compact-r6``, ``make signoff VARIANT=compact SIGNOFF_FLAGS=--record``
from a fresh clone of commit 5d7ca19, taken up again from its final stage
with the ECO of commit a78577f (record ``2026-12-25-compact-bank-edge.rst``).
The base's figures come from ``final-r13``. Timing, power and drop are
sign-off's, the rest the flow's own reports.

===================================  =====================  =====================
figure                               base (final-r13)       compact (compact-r6)
===================================  =====================  =====================
die area                             30,354 um2             24,255 um2
core area                            28,837 um2             22,900 um2
utilization at the floorplan         54.5%                  68.6%
utilization after routing            59.5%                  75.1%
placed cells                         52,428                 53,300
hold buffers                         3,523                  4,081
wire length                          421,535 um             457,253 um
setup at SS                          +41.1 ps               +50.0 ps
hold at SS, TT, FF                   +9.2, +10.1, +3.5 ps   +19.9, +13.5, +5.1 ps
mean clock arrival, SS               489.0 ps               518.0 ps
port skew, SS                        49.0 ps                46.5 ps
power on the workload, TT            82.94 mW               83.83 mW
idle share                           11.03%                 10.26%
static drop, VDD / VSS               1.46% / 1.38%          1.04% / 1.23%
SLVT share                           15.4%                  15.2%
===================================  =====================  =====================

The compact layout has 558 more hold buffers and 8% more wire, since the
bank block's channels send the read and write data of four banks each
over the banks on M5 and M6. Global route keeps M2 to M4 out of the gcell
rows along the bank block's south edge. Its worst setup path at SS runs
from ``fetch_valid`` to the enable of a clock gate (+50.0 ps), and the
next from ``filter_ready`` to the credit register of the result packer
(+57.2 ps), the base's worst path. Its hold margin at FF is 5.1 ps, on
``u_merge_filter_gate.u_colloc_store.write_data_q[6]_reg``, whose
launching and capturing registers the ECO of the final stage moved to
RVT. Both runs were taken up again from their final stage. By their own
logs the stages of ``final-r13`` through routing and its final stage took
1 h 44 min, and the flow stages of ``compact-r6`` 2 h 9 min.

The mean clock arrival is that of ``flow/report_clocks.tcl`` over every
register. Sign-off's own mean, from which it measures port skew, is
457.5 ps for the base and 485.2 ps for the compact variant.
