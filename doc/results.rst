Brezice-GDR results
===================

These are the figures of the released layout of release 1.1, from run
``final-r10``, the clean ``make signoff`` of the release commit. Sign-off
ended SIGNOFF PASS with 29 checks passing, ``rebuilt`` among them, and
every project script passed (withdrawn macro, floorplan, four-state
reset, threshold flavours, scan, idle power and the hand-off views). The
checks ``frozen``, ``antenna``, ``levels`` and ``faults`` do not apply to
the block, and ``record`` wrote the figures of ``runs/signoff.csv``, which
came out unchanged (``runs/2026-12-24-release-1.1.rst``).

The layout is that of ``final-r8`` (release 1.0) and of ``final-r9``, a
clean run of the same flow inputs. The 15 figures that sign-off records
are the same in all three, and ``final-r9`` and ``final-r10`` differ in no
figure of the sign-off report but the run time of one simulation. Timing, power and IR
come from the sign-off run. Every figure through an SRAM rests on the
kit's typical-only SRAM views and is an estimate, which includes the SRAM
paths, the macro power and the IR drop.

Timing
------

Worst slack in each mode and corner, with 5% OCV and a clock uncertainty
of 33 ps for setup and 8 ps for hold. No endpoint fails, so the total
negative slack is 0 everywhere.

======  ======  ==========  ========  ====
mode    corner  setup       hold      TNS
======  ======  ==========  ========  ====
func    SS      +29.1 ps    +18.2 ps  0
func    TT      +175.1 ps   +12.5 ps  0
func    FF      +259.3 ps   +5.3 ps   0
shift   SS      +5.468 ns   +18.2 ps  0
shift   TT      +5.628 ns   +12.5 ps  0
shift   FF      +5.711 ns   +5.3 ps   0
======  ======  ==========  ========  ====

The worst path of each clock group in ``func``:

============  ======  ==========  ==========================================================================================
group         check   slack       path
============  ======  ==========  ==========================================================================================
``clk``       setup   +29.1 ps    ``fetch_valid`` to the enable of clock gate ``_76391_`` (SS)
``clk``       hold    +5.3 ps     ``scan_in[15]`` to the scan input of ``u_pass_sequencer.best_y_q[21]_reg`` (FF)
``ring_clk``  setup   +3.468 ns   ``ring_in_data[0]`` to ``u_ring_node.ring_out_data[4]_reg`` (SS)
``ring_clk``  hold    +7.3 ps     ``ring_scan_in`` to ``u_config_sync.hold_height_q[4]_reg`` (FF)
path delay    setup   +933.0 ps   ``u_config_sync.status_data[8]_reg`` to ``u_ring_node.status_q[8]_reg`` (SS)
============  ======  ==========  ==========================================================================================

The worst setup path at SS runs from the input ``fetch_valid`` to the
enable of fine clock gate ``_76391_`` and meets its check by 29.1 ps. The
input's budget of 555 ps counts from the clock at the register nearest the
mean clock arrival (``u_pass_sequencer.seed_x_q[5]_reg``, 458.6 ps at SS).
The data passes the input buffer and three gates and reaches the enable at
1,311.8 ps. The clock of the gate arrives 321.1 ps after the edge at the
clock port, since the gate balance of the clock tree stage feeds the gate
from a copy of a buffer early in the tree, so that its registers arrive
with the others, and the enable then has less time. The routing stage's
ECO round (``flow/hooks/drt_post.tcl``) moved this path from -7.1 ps in
the flow to the +29.1 ps that sign-off now reads. The flow's final
timing, with the flow's extraction, reads +25.0 ps on the same path at SS.

The flow's stock final report reads the parasitics without a corner, which
leaves the fast corner on estimated wires. Its worst hold path at FF misses
by 2.3 ps (``u_pass_sequencer.retire_seed_y_q[8]_reg`` to
``u_pass_sequencer.done_y[8]_reg``), where the flow's summary, with the
parasitics read at each corner, and sign-off both read +6.0 ps on that
endpoint. Sign-off is the judge of timing.

Clocks
------

Insertion delay, spread and slew at the 8,841 register clock pins of
``clk`` and the 164 of ``ring_clk`` (``flow/report_clocks.tcl`` with
sign-off's parasitics of each corner, ``runs/final-r10_clocks.txt``). The
clock slew limit is 60 ps at TT.

======  ==============  ===========  ===========  ===================  ==============
corner  ``clk`` mean    spread       worst slew   ``ring_clk`` mean    worst slew
======  ==============  ===========  ===========  ===================  ==============
SS      490.2 ps        115.7 ps     36.7 ps      161.9 ps             16.4 ps
TT      360.9 ps        99.1 ps      31.8 ps      116.8 ps             11.7 ps
FF      288.6 ps        89.7 ps      30.2 ps      91.3 ps              9.6 ps
======  ==============  ===========  ===========  ===================  ==============

The worst ``clk`` slew at every corner is at
``u_pass_sequencer.segment_block_row[30]_reg/CLK``, and no pin is over the
limit. At TT it is 31.8 ps, the figure of sign-off's slew check.
Sign-off's skew figure is 107.8 ps.

Port skew counts from the mean clock arrival at the registers, which
sign-off gives as 458.6 ps at SS, 338.0 ps at TT and 270.5 ps at FF for
``clk``. The limit is 55.6 ps.

======  ===========  =====================================================================
corner  ``clk``      worst register
======  ===========  =====================================================================
SS      45.9 ps      ``u_merge_filter_gate.stage3_q[5]_reg`` (early), none of 1,049 over
TT      35.1 ps      the same register, none over
FF      28.9 ps      the same register, none over
======  ===========  =====================================================================

The latest ``clk`` port register at SS is
``u_merge_filter_gate.u_flag_map0.ce_q_reg`` at +44.2 ps
(``flow/report_port_skew.tcl``). The 115 ``ring_clk`` port registers lie
within 8.1 ps of their mean at every corner.

The set of port registers can change from layout to layout by a few
registers, since the scan chains are reordered after the clock tree and
the first and last flop of each chain face the ``scan_in`` and
``scan_out`` ports. ``final-r10`` has 1,049 for ``clk``, as ``final-r8`` had.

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
total                         82.50 mW
SRAMs, Liberty and specified  65.47 mW
standard cells                17.04 mW
of which clock network        4.74 mW
of which registers            5.75 mW
of which combinational        6.55 mW
leakage, all cells            1.53 mW
============================  ==========

The idle run, with the ports idle and the clock running, takes 10.52% of
the standard-cell power of the workload (2.10 mW against 20.00 mW) in the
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

The drop maps are ``runs/final-r10_drop_VDD.png`` and
``runs/final-r10_drop_VSS.png``.

Threshold flavours
------------------

Of the 52,145 standard-cell instances (SRAMs, decap, fill and taps left
out), by ``scripts/check_vt_mix.py``:

=======  =========  ======
flavour  instances  share
=======  =========  ======
LVT      13,488     25.9%
RVT      31,499     60.4%
SLVT     7,158      13.7%
=======  =========  ======

SLVT stays below the specification's 28%.

Base against compact
--------------------

The compact variant is the same netlist in 80% of the area. Its figures
come from run ``compact-r3``, the clean ``make signoff VARIANT=compact
SIGNOFF_FLAGS=--record`` of release 1.2 from a fresh clone of commit
6171b64, whose sign-off failed only ``rebuilt`` (the committed models were
then those of ``compact-r2``) and passed it on the release run. The base's
come from ``final-r10``, which ``final-r11`` repeats. Timing, power and drop
are sign-off's, the rest the flow's own reports.

===================================  =====================  =====================
figure                               base (final-r10)       compact (compact-r3)
===================================  =====================  =====================
die area                             30,354 um2             24,255 um2
core area                            28,837 um2             22,900 um2
utilization at the floorplan         53.9%                  67.9%
utilization after routing            59.2%                  74.2%
placed cells                         52,145                 51,457
hold buffers                         4,402                  3,386
wire length                          414,761 um             454,714 um
setup at SS                          +29.1 ps               +19.0 ps
hold at SS, TT, FF                   +18.2, +12.5, +5.3 ps  +26.0, +10.7, +0.9 ps
mean clock arrival, SS               490.2 ps               521.0 ps
port skew, SS                        45.9 ps                49.7 ps
power on the workload, TT            82.50 mW               83.62 mW
idle share                           10.52%                 10.08%
static drop, VDD / VSS               1.46% / 1.38%          1.03% / 1.23%
SLVT share                           13.7%                  14.0%
``make signoff`` run time            2 h 6 min              2 h 41 min
===================================  =====================  =====================

The compact layout has 1,016 fewer hold buffers but 10% more wire, since
the bank block's channels send the read and write data of four banks each
over the banks on M5 and M6. Its worst setup path is the base's
(``filter_ready`` to the credit registers of the result packer), which
crosses the die from the south-east pins to the seed intake in the
north-west. Its hold margin at FF is 0.9 ps, on
``u_merge_filter_gate.stage1_q[31]_reg`` to ``stage2_q[31]_reg``: the
ECO round left three endpoints under its 5 ps target. Its run time was
measured beside the base's release run (``final-r11``) on the same 15
cores, which shared them for about an hour of it, so it is an upper
bound.
The mean clock arrival is that of ``flow/report_clocks.tcl`` over every
register; sign-off's own mean, from which it measures port skew, is
488.0 ps for the compact variant.
