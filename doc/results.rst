Brezice-GDR results
===================

These are the figures of the base layout of run ``final-r12``, a clean
``make signoff SIGNOFF_FLAGS=--record`` of commit e459490 in a fresh
clone, whose RTL mends two faults of the ring crossing
(``runs/2026-12-25-crossing-fix.rst``). Its sign-off passed 27 checks and
failed only ``rebuilt``, because the committed views were still those of
the layout before, and every project script passed (withdrawn macro,
floorplan, four-state reset, threshold flavours, scan, idle power and the
hand-off views). The record commit 8413743 holds the views that
``final-r12`` built, and the sign-off run on it, on the same build, ended
SIGNOFF PASS with 30 checks passing, ``rebuilt`` among them. The checks
``frozen``, ``antenna``, ``levels`` and ``faults`` do not apply to the
block, and ``record`` wrote the 15 figures of ``runs/signoff.csv``.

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
func    SS      +41.1 ps    +9.5 ps   0
func    TT      +180.2 ps   +8.4 ps   0
func    FF      +248.3 ps   +1.6 ps   0
shift   SS      +5.497 ns   +9.5 ps   0
shift   TT      +5.640 ns   +8.4 ps   0
shift   FF      +5.715 ns   +1.6 ps   0
======  ======  ==========  ========  ====

The worst path of each clock group in ``func``:

============  ======  ==========  ==========================================================================================
group         check   slack       path
============  ======  ==========  ==========================================================================================
``clk``       setup   +41.1 ps    ``filter_ready`` to ``u_result_packer.admit_credit_reg`` (SS)
``clk``       hold    +1.6 ps     ``scan_in[12]`` to the scan input of ``u_seed_intake.first_q[5]_reg`` (FF)
``ring_clk``  setup   +3.497 ns   ``ring_in_valid`` to ``u_ring_node.committed_width[3]_reg`` (SS)
``ring_clk``  hold    +9.9 ps     ``u_ring_node.address_q[4]_reg`` to the scan input of ``u_ring_node.shadow_step_q[11]_reg`` (FF)
path delay    setup   +891.6 ps   ``u_config_sync.status_data[7]_reg`` to ``u_ring_node.status_q[7]_reg`` (SS)
============  ======  ==========  ==========================================================================================

The worst setup path at SS runs from the input ``filter_ready`` to the
credit register of the result packer and meets its check by 41.1 ps. The
input's budget of 555 ps counts from the clock at the register nearest
the mean clock arrival, which for sign-off is
``u_merge_filter_gate.queue_q[3][27]_reg``, reached 489.6 ps after the edge
at the clock port on this path. The data passes the input buffer and nine
further cells and reaches the register at 1,475.6 ps. The flow's final
timing reads +36.7 ps on the same path with the same extraction, because
its session takes ``u_pass_sequencer.block_q[66]_reg`` as the register
nearest the mean, whose clock arrives 4.4 ps later.

The routing stage's ECO round (``flow/hooks/drt_post.tcl``, report
``5_2_eco.rpt``) found setup at +36.3 ps and hold at -7.7 ps, with 47
endpoints under its 5 ps hold target. It added 71 cells and routed 139
nets again, which left setup at +36.7 ps and hold at +3.8 ps with two
endpoints under the target. Its ECO route ended without a router
violation after five iterations.

The thinnest hold margins in sign-off are on inputs at FF, +1.6 ps from
``scan_in[12]`` and +2.1 ps from ``cur_data[52]`` into the seed intake,
where the flow's final summary reads +4.5 and +5.0 ps on the same
endpoints. The flow's stock final report reads the parasitics without a
corner, which leaves the fast corner on estimated wires. Its worst hold
path at FF misses by 0.5 ps (``u_seed_intake.picture_set_q[9]_reg`` to
``u_boundary_tracker.height[1]_reg``), where the flow's summary, with the
parasitics read at each corner, and sign-off both read +3.8 ps on that
endpoint. Sign-off is the judge of timing.

Clocks
------

Insertion delay, spread and slew at the 8,858 register clock pins of
``clk`` and the 164 of ``ring_clk`` (``flow/report_clocks.tcl`` with
sign-off's parasitics of each corner, ``runs/final-r12_clocks.txt``). The
clock slew limit is 60 ps at TT.

======  ==============  ===========  ===========  ===================  ==============
corner  ``clk`` mean    spread       worst slew   ``ring_clk`` mean    worst slew
======  ==============  ===========  ===========  ===================  ==============
SS      488.8 ps        107.2 ps     32.8 ps      160.4 ps             17.2 ps
TT      359.8 ps        80.1 ps      27.7 ps      115.9 ps             12.7 ps
FF      287.9 ps        66.0 ps      26.1 ps      90.7 ps              10.8 ps
======  ==============  ===========  ===========  ===================  ==============

The worst ``clk`` slew at every corner is at
``u_pass_sequencer.band_y_q[19]_reg/CLK``, and no pin is over the limit.
At TT it is 27.7 ps, the figure of sign-off's slew check. Sign-off's skew
figure is 103.0 ps.

Port skew counts from the mean clock arrival at the registers, which
sign-off gives as 457.3 ps at SS, 336.9 ps at TT and 269.9 ps at FF for
``clk``. The limit is 55.6 ps.

======  ===========  =====================================================================
corner  ``clk``      worst register
======  ===========  =====================================================================
SS      54.9 ps      ``u_constraint_checker.distance_valid_q_reg`` (late), none of 1,046 over
TT      42.7 ps      ``u_seed_intake.band_y_q[0]_reg`` (late), none over
FF      35.7 ps      the same register as at TT, none over
======  ===========  =====================================================================

At SS the margin is 0.7 ps. The five latest ``clk`` port registers there
arrive 54.1 to 54.9 ps after the mean, among them
``u_seed_intake.first_q[5]_reg``, the endpoint of the thinnest hold path
above. The earliest is ``u_merge_filter_gate.stage3_q[4]_reg`` at
-47.8 ps (``flow/report_port_skew.tcl``). The 114 ``ring_clk`` port
registers lie within 6.1 ps of their mean at every corner.

The set of port registers can change from layout to layout by a few
registers, since the scan chains are reordered after the clock tree and
the first and last flop of each chain face the ``scan_in`` and
``scan_out`` ports. ``final-r12`` has 1,046 for ``clk``, where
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
total                         82.89 mW
SRAMs, Liberty and specified  65.46 mW
standard cells                17.43 mW
of which clock network        4.89 mW
of which registers            5.80 mW
of which combinational        6.74 mW
leakage, all cells            1.54 mW
============================  ==========

The idle run, with the ports idle and the clock running, takes 10.93% of
the standard-cell power of the workload (2.24 mW against 20.44 mW) in the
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

The drop maps are ``runs/final-r12_drop_VDD.png`` and
``runs/final-r12_drop_VSS.png``.

Threshold flavours
------------------

Of the 52,434 standard-cell instances (SRAMs, decap, fill and taps left
out), by ``scripts/check_vt_mix.py``:

=======  =========  ======
flavour  instances  share
=======  =========  ======
LVT      13,626     26.0%
RVT      30,771     58.7%
SLVT     8,037      15.3%
=======  =========  ======

SLVT stays below the specification's 28%.

Base against compact
--------------------

The compact variant is the same design in 80% of the area. Both layouts
come from the RTL of commit e459490. The compact figures come from run
``compact-r6``, ``make signoff VARIANT=compact SIGNOFF_FLAGS=--record``
from a fresh clone of commit 5d7ca19, taken up again from its final stage
with the ECO of commit a78577f (record ``2026-12-25-compact-bank-edge.rst``).
The base's figures come from ``final-r12``. Timing, power and drop are
sign-off's, the rest the flow's own reports.

===================================  =====================  =====================
figure                               base (final-r12)       compact (compact-r6)
===================================  =====================  =====================
die area                             30,354 um2             24,255 um2
core area                            28,837 um2             22,900 um2
utilization at the floorplan         54.5%                  68.6%
utilization after routing            59.5%                  75.1%
placed cells                         52,434                 53,300
hold buffers                         3,524                  4,081
wire length                          421,594 um             457,253 um
setup at SS                          +41.1 ps               +50.0 ps
hold at SS, TT, FF                   +9.5, +8.4, +1.6 ps    +19.9, +13.5, +5.1 ps
mean clock arrival, SS               488.8 ps               518.0 ps
port skew, SS                        54.9 ps                46.5 ps
power on the workload, TT            82.89 mW               83.83 mW
idle share                           10.93%                 10.26%
static drop, VDD / VSS               1.46% / 1.38%          1.04% / 1.23%
SLVT share                           15.3%                  15.2%
===================================  =====================  =====================

The compact layout has 557 more hold buffers and 8% more wire, since the
bank block's channels send the read and write data of four banks each
over the banks on M5 and M6. Global route keeps M2 to M4 out of the gcell
rows along the bank block's south edge. Its worst setup path at SS runs
from ``fetch_valid`` to the enable of a clock gate (+50.0 ps), and the
next from ``filter_ready`` to the credit register of the result packer
(+57.2 ps), the base's worst path. Its hold margin at FF is 5.1 ps, on
``u_merge_filter_gate.u_colloc_store.write_data_q[6]_reg``, whose
launching and capturing registers the ECO of the final stage moved to
RVT. The run times of the two layouts are not comparable. ``final-r12``
was measured beside the compact runs ``compact-r4`` and ``compact-r5`` on
the same machine, and it includes 1 h 36 min in which the process of its
detailed route stood stopped while memory ran short. The flow stages of
``compact-r6`` took 2 h 9 min by their own logs, and the run was taken up
again from the final stage.
The mean clock arrival is that of ``flow/report_clocks.tcl`` over every
register. Sign-off's own mean, from which it measures port skew, is
457.3 ps for the base and 485.2 ps for the compact variant.
