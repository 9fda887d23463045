Brezice-GDR results
===================

These are the measured figures of run ``final-r7``: a clean
``make signoff`` of commit ca47dea in a fresh clone, which ends SIGNOFF
PASS (see ``runs/2026-12-23-signoff-pass.rst``). The release run of the
same flow inputs, ``release-r1``, ended SIGNOFF FAIL at -2.9 ps of setup on
the worst path of the table below, since detailed routing did not repeat
exactly (``runs/2026-12-23-release-r1.rst``). The released layout,
``final-r8`` (release 1.0), adds a setup repair to the routing stage's ECO
round: setup at SS, TT and FF +29.1, +175.1 and +259.3 ps, hold +18.2,
+12.5 and +5.3 ps, clock slew 31.8 ps, port skew 45.9 ps, 52,145 placed
cells, 82.50 mW, and the other figures as below
(``runs/2026-12-23-release.rst``, ``runs/signoff.csv``). Timing,
power and IR come from the sign-off run (``runs/signoff.csv`` holds its
recorded figures). Every figure through an SRAM rests on the kit's
typical-only SRAM views and is an estimate, which includes the SRAM paths,
the macro power and the IR drop.

Timing
------

Worst slack in each mode and corner, with 5% OCV and the limits' clock
uncertainty. No endpoint fails, so the total negative slack is 0
everywhere.

======  ======  ==========  ========  ====
mode    corner  setup       hold      TNS
======  ======  ==========  ========  ====
func    SS      +0.5 ps     +18.9 ps  0
func    TT      +161.3 ps   +13.3 ps  0
func    FF      +250.0 ps   +5.0 ps   0
shift   SS      +5.469 ns   +18.9 ps  0
shift   TT      +5.628 ns   +13.3 ps  0
shift   FF      +5.711 ns   +5.0 ps   0
======  ======  ==========  ========  ====

The worst path of each clock group in ``func``:

============  ======  ==========  ==========================================================================================================
group         check   slack       path
============  ======  ==========  ==========================================================================================================
``clk``       setup   +0.5 ps     ``fetch_valid`` to the enable of clock gate ``_76391_`` (SS)
``clk``       hold    +5.0 ps     ``u_window_buffer.write_beat_q[317]_reg`` to ``u_window_buffer.gen_bank[0].u_bank.write_data_q[61]_reg`` (FF)
``ring_clk``  setup   +3.469 ns   ``ring_in_data[0]`` to ``u_ring_node.ring_out_data[4]_reg`` (SS)
``ring_clk``  hold    +7.7 ps     ``ring_scan_in`` to ``u_config_sync.hold_height_q[4]_reg`` (FF)
path delay    setup   +933.4 ps   ``u_config_sync.status_data[8]_reg`` to ``u_ring_node.status_q[8]_reg`` (SS)
============  ======  ==========  ==========================================================================================================

The setup margin at SS is 0.5 ps. The path runs from the input
``fetch_valid``, whose budget counts from the mean clock arrival at the
registers (458.6 ps at SS), through the input buffer and three gates to the
enable of fine clock gate ``_76391_``, whose clock arrives 321.2 ps after
the clock port: the gate balance of the clock tree stage feeds it from a
copy of a buffer early in the tree, so that its registers arrive with the
others, and the enable then has less time. The flow's own final timing,
with the flow's extraction, reads -5.3 ps on the same path at SS. The
flow's stock final report, which reads one parasitics file for all corners,
also lists 6 hold misses at FF, the worst -2.2 ps
(``u_pass_sequencer.retire_seed_y_q[8]_reg`` to
``u_pass_sequencer.done_y[8]_reg``), where sign-off, with the parasitics of
each corner, reads +5.9 ps on that endpoint. Sign-off is the judge of
both.

Clocks
------

Insertion delay, spread and slew at the 8,841 register clock pins of
``clk`` and the 164 of ``ring_clk`` (``flow/report_clocks.tcl`` with
sign-off's parasitics of each corner, ``runs/final-r7_clocks.txt``). The
clock slew limit is 60 ps at TT.

======  ==============  ===========  ===========  ===================  ==============
corner  ``clk`` mean    spread       worst slew   ``ring_clk`` mean    worst slew
======  ==============  ===========  ===========  ===================  ==============
SS      490.2 ps        114.0 ps     37.9 ps      162.0 ps             16.4 ps
TT      360.9 ps        97.6 ps      33.1 ps      116.9 ps             11.8 ps
FF      288.5 ps        88.3 ps      31.5 ps      91.3 ps              9.8 ps
======  ==============  ===========  ===========  ===================  ==============

The worst ``clk`` slew at every corner is at
``u_pass_sequencer.segment_block_row[30]_reg/CLK``; no pin is over the
limit. Sign-off's own skew figure is 106.3 ps.

Port skew counts from the mean arrival at the port registers, which
sign-off gives as 458.6 ps at SS, 337.9 ps at TT and 270.4 ps at FF for
``clk``. The limit is 55.6 ps.

======  ===========  =====================================================
corner  ``clk``      worst register
======  ===========  =====================================================
SS      45.5 ps      ``u_merge_filter_gate.stage3_q[5]_reg`` (early), none of 1,049 over
TT      34.6 ps      the same register, none over
FF      28.5 ps      the same register, none over
======  ===========  =====================================================

The latest ``clk`` port register at SS is
``u_merge_filter_gate.u_flag_map0.ce_q_reg`` at +44.0 ps
(``flow/report_port_skew.tcl``). The 115 ``ring_clk`` port registers lie
within 8.0 ps of their mean at every corner.

The set of port registers changes from layout to layout by a few
registers, since the scan chains are reordered after the clock tree and
the first and last flop of each chain face the ``scan_in`` and
``scan_out`` ports: ``final-r6`` had 1,050 for ``clk``, ``final-r7``
1,049.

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
total                         82.51 mW
SRAMs, Liberty and specified  65.47 mW
standard cells                17.04 mW
of which clock network        4.73 mW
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
sign-off configuration. The limit is 3% of 0.70 V per rail.

=====  =========  ========  ======================================================
rail   drop       volts     worst point
=====  =========  ========  ======================================================
VDD    1.46%      10.2 mV   window bank 7, (202.4, 119.6) um
VSS    1.38%      9.7 mV    flag map 0, (10.5, 44.1) um
=====  =========  ========  ======================================================

The drop maps are ``runs/final-r7_drop_VDD.png`` and
``runs/final-r7_drop_VSS.png``.

Threshold flavours
------------------

Of the 52,147 standard-cell instances (SRAMs, decap, fill and taps left
out), by ``scripts/check_vt_mix.py``:

=======  =========  ======
flavour  instances  share
=======  =========  ======
LVT      13,489     25.9%
RVT      31,501     60.4%
SLVT     7,157      13.7%
=======  =========  ======

SLVT stays below the specification's 28%.
