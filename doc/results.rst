Brezice-GDR results
===================

These are the measured figures of the block's best routed layout, run
``final-r4``: a clean ``make signoff`` of commit e87afea, with its checks
on commit 0a39175 (see ``runs/2026-12-23-closure.rst``). Timing, power
and IR come from the sign-off run (``runs/signoff.csv`` holds its recorded
figures). Every figure through an SRAM rests on the kit's typical-only
SRAM views and is an estimate, which includes the SRAM paths, the macro
power and the IR drop.

The block is not signed off. The sign-off run ends SIGNOFF OPEN, and its
two open items are clock slew at one register clock pin and port skew at
8 port registers, both at the ``clocks`` check.

Timing
------

Worst slack in each mode and corner, with 5% OCV and the limits' clock
uncertainty. No endpoint fails, so the total negative slack is 0
everywhere.

======  ======  ==========  ========  ====
mode    corner  setup       hold      TNS
======  ======  ==========  ========  ====
func    SS      +51.9 ps    +8.5 ps   0
func    TT      +192.0 ps   +9.1 ps   0
func    FF      +267.1 ps   +3.8 ps   0
shift   SS      +5.464 ns   +8.5 ps   0
shift   TT      +5.623 ns   +9.1 ps   0
shift   FF      +5.702 ns   +3.8 ps   0
======  ======  ==========  ========  ====

The worst path of each clock group in ``func``:

============  ======  ==========  =====================================================================
group         check   slack       path
============  ======  ==========  =====================================================================
``clk``       setup   +51.9 ps    ``filter_ready`` to ``u_result_packer.credit_count_q[1]_reg`` (SS)
``clk``       hold    +3.8 ps     ``scan_in[3]`` to ``u_window_buffer.read_data[167]_reg`` (FF)
``ring_clk``  setup   +3.464 ns   ``ring_in_data[0]`` to ``u_ring_node.ring_out_data[0]_reg`` (SS)
``ring_clk``  hold    +10.8 ps    ``u_ring_node.committed_step[4]_reg`` to ``u_config_sync.hold_step_q[4]_reg`` (FF)
path delay    setup   +925.7 ps   ``u_config_sync.status_data[8]_reg`` to ``u_ring_node.status_q[8]_reg`` (SS)
============  ======  ==========  =====================================================================

Clocks
------

Insertion delay, spread and slew at the 8,841 register clock pins of
``clk`` and the 164 of ``ring_clk`` (``flow/report_clocks.tcl`` with
sign-off's parasitics of each corner, ``runs/final-r4_clocks.txt``). The
clock slew limit is 60 ps at TT.

======  ==============  ===========  ===========  ===================  ==============
corner  ``clk`` mean    spread       worst slew   ``ring_clk`` mean    worst slew
======  ==============  ===========  ===========  ===================  ==============
SS      492.3 ps        124.6 ps     73.1 ps      164.7 ps             17.1 ps
TT      362.3 ps        101.7 ps     69.2 ps      119.0 ps             12.4 ps
FF      289.4 ps        94.0 ps      69.0 ps      92.9 ps              10.3 ps
======  ==============  ===========  ===========  ===================  ==============

The worst slew at every corner is at
``u_window_buffer.gen_bank[6].u_bank.write_data_q[44]_reg/CLK``, the one
pin over the limit. Sign-off's own skew figure is 119.0 ps.

Port skew counts from the mean arrival at the port registers, which
sign-off gives as 460.7 ps at SS, 339.3 ps at TT and 271.4 ps at FF for
``clk``. The limit is 55.6 ps.

======  ===========  =====================================================
corner  ``clk``      worst register
======  ===========  =====================================================
SS      75.8 ps      ``u_constraint_checker.legal_mask0[7]_reg``, 8 of 1,049 over
TT      55.2 ps      the same register, none over
FF      43.8 ps      the same register, none over
======  ===========  =====================================================

``ring_clk`` port registers lie within 8.2 ps of their mean at every
corner.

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
total                         82.24 mW
SRAMs, Liberty and specified  65.47 mW
standard cells                16.77 mW
of which clock network        4.45 mW
of which registers            5.75 mW
of which combinational        6.57 mW
leakage, all cells            1.53 mW
============================  ==========

The idle run, with the ports idle and the clock running, takes 9.36% of
the standard-cell power of the workload (1.85 mW against 19.73 mW) in the
project's own check, against the 15% limit (``scripts/check_power_idle.py``,
Icarus at zero delay, TT, the flow's own extraction).

IR drop
-------

Static drop at TT at the power above, fed at the bump points of the
sign-off configuration. The limit is 3% of 0.70 V per rail.

=====  =========  ========  ======================================================
rail   drop       volts     worst point
=====  =========  ========  ======================================================
VDD    1.47%      10.3 mV   window bank 7, (202.4, 119.6) um
VSS    1.38%      9.7 mV    flag map 0, (10.5, 44.1) um
=====  =========  ========  ======================================================

The drop maps are ``runs/final-r4_drop_VDD.png`` and
``runs/final-r4_drop_VSS.png``.

Threshold flavours
------------------

Of the 51,691 standard-cell instances (SRAMs, decap, fill and taps left
out), by ``scripts/check_vt_mix.py``:

=======  =========  ======
flavour  instances  share
=======  =========  ======
LVT      13,426     26.0%
RVT      31,079     60.1%
SLVT     7,186      13.9%
=======  =========  ======

SLVT stays below the specification's 28%.
